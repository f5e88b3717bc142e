Global placement diverging in the transmit-bank regions
=======================================================

The first clean-checkout run of the CI script, on commit a8b94b7 with five
threads, stopped in global placement:

.. code-block:: text

      510 |   1.1727 |  6.074576e+05 |   +0.00% |  4.90e+00 |  (transmit_north)
      510 |   1.1727 |  6.074576e+05 |   +0.00% |  5.60e+00 |  (transmit_south)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The same settings had placed cleanly at four threads. The two transmit banks
(264 flip-flops each) were held in 8 um regions along the north and south
edges, and the placer iterates each region as a group of its own. Their
overflow never moved from 1.17 while the density penalty grew by a factor of
about 1.4 every ten iterations, until the step length overflowed. Whether
that happened before the main group converged depended on the thread count,
and a later run at four threads with other changes diverged the same way.

The regions are gone. After global placement the banks are placed in ten
rows next to their pins, in the pins' x order, and the scan chains are
stitched after that, so that they follow the final places. The flow's thread
count is pinned at four in the CI script, since the placer's result depends
on it.

=============================== ================ ================
figure                          regions          placed rows
=============================== ================ ================
global placement                GPL-0305         completes
placed WNS (SS, func)           not reached      -2.94 ps
placed checks, early sign-off   not reached      see the table
=============================== ================ ================
