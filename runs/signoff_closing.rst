Closing run
===========

``make signoff`` was run on a clean clone of commit 77cc5a9 with eight
threads. It took 184 minutes: the flow 2 h 11 min (detailed routing 80
minutes, 36.9 GB at its peak, 14 iterations to no violation), then the
hand-off views, ``signoff run`` (21 minutes) and the project's own checks.
Later commits change only documents, run records, the floorplan check that
CI runs, the port-skew script's reading of an open check, and the pending
list.

.. code-block:: text

   SIGNOFF FAIL turmeric (not signed off): 22 passed; failed: ir, drc, slack, record;
   open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ir and drc failures are only their pending rows, which nothing failed
under any more (IR 1.38%, DRC clean), and lock was not applicable because
the clone has no locked copy beside it. The misses:

============ ================================================================== ================================
check        item                                                               first run (signoff_first)
============ ================================================================== ================================
slack        setup func SS -31.0 ps, 3 endpoints (bus bridge access address to  -71.3 ps, 124 endpoints
             read data)
slack        hold func FF -2.8 ps, 1 endpoint (scan_in[14] to a scan input)     -1.2 ps, 4 endpoints
slack        hold shift FF -2.8 ps, the same path; shift at SS met              -234.7 ps at SS, 50 endpoints
slack        output setup: met (``tx_out`` clock-to-output 241 ps of 420 ps)   -57.5 ps, 52 ports
electrical   slew 442 ps on 75 pins of one 79-load repair net                   474 ps on 204 pass-through pins
clocks       port skew 76.3 ps at SS (278 of 784 registers over 50 ps)          103.3 ps, 2 registers
clocks       clock slew 120 ps at TT on 2 sub-decoder flops                     117 ps on the 5 lockup latches
ir           1.38% (pass)                                                       8.66%
drc          clean (pass)                                                       3,533 markers
record       figures changed from the first run's record                        first run
============ ================================================================== ================================

The project's own checks on the same layout:

.. code-block:: text

   gating share: 99.91% of 12675 flip-flops outside the pass-through, limit at least 92.0% PASS
   slvt share: 19270 of 116534 logic cells, 16.54%, limit at most 25.0% PASS
   utilization at floorplan: 54.74%, limit 54.0% within 1.0 points PASS
   chain balance: 16 chains of 825 to 826 flops, max/min 1.001, limit at most 1.10 PASS
   power ratios: idle 8.40% (limit at most 16%), half 62.28% (limit at most 65%) of full load PASS
   port skew: 76.3 ps from the mean arrival, limit at most 30 ps FAIL
   SCAN_SHIFT PASS
   RESET_X PASS
   check_handoff: pass

The port-skew script first failed because it took the clocks check's status
``open`` (failed, with a pending row) for a check that did not run; it was
corrected and gave the figure above on the same report.

Power on the sustained window was 117.53 mW, of which 47.15 mW are the
memories' stated estimates, so standard cells drew 70.4 mW; half load
90.91 mW and idle 52.91 mW in total. The new grid met the IR limit with the
memories at the specification's power alone. The hand-off views were
written and their check passed, with every port inside its budget.

Causes of what is left, read from the reports: the clock tree lost the
balance that trial 5 had. Its memory buffers hung on delay-chain nets again
(``delaynet_40`` and ``delaynet_11``), the register tree's mean arrival at
the port registers rose from 376 ps in the trial to 468 ps at the clock
tree, and the port registers spread by up to 76 ps after routing. The setup
miss lies in the bus bridge's read path and the hold miss on one scan input
at a port. The slew miss is one repair buffer that routing loaded beyond
its estimate, as happened to the pass-through before. All timing, power and
IR figures rest on the abstract memory views and are estimates.
