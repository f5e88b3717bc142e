Routed timing repair (ECO), first attempts
==========================================

The ECO stage (``make eco``) copies the routed base database into the
``eco`` variant, extracts it with the platform's rules, reads the SPEF for
each corner, repairs it, reroutes the nets of every new, moved or resized
cell and finishes it. It was run on the layout of signoff_first, with six
threads for the repair and eight for routing.

The first repair used the flow constraints (function mode with ``scan_en``
free). Against the extracted parasitics it started at -71.3 ps of setup and
-1.05 ps of hold, and ended with setup met with its 5 ps margin after 115
resizes (102 of them threshold swaps) and hold met after 59 hold buffers,
leaving 2,735 nets to reroute. It was stopped before routing, because the
sign-off run had meanwhile shown the shift-mode hold misses and the slew
misses, which these constraints do not see.

The second repair used the new ``repair`` constraints (``test_mode`` free,
hold timed on the reset pins and between the clocks, no setup from the test
and reset pins) and ran ``repair_design`` first. The first try of those
constraints still timed setup through the synchronizer bypass and read
-1,227 ps, so setup from ``test_mode`` and the reset pins was cut. Then:

.. code-block:: text

   worst slack max -71.30      (extracted, before repair)
   worst slack min -240.86
   [INFO RSZ-0034] Found 92 slew violations.
   [INFO RSZ-0038] Inserted 130 buffers in 92 nets.
   [INFO RSZ-0094] Found 189 endpoints with setup violations.
   [INFO RSZ-0051] Resized 141 instances: 16 up, 0 up match, 0 down, 125 VT
   [INFO RSZ-0032] Inserted 190 hold buffers.
   eco: 4584 nets routed again

The detailed routing of that database did not converge. Its first pass
counted 1,497,198 markers at 40% and 2,413,148 at 60%, while the log
repeated the same few markers ("marker bloat 4x width but could not find two
grids to add marker cost") on one net, and the router held 38 GB. The base
run's first pass had ended at 40,250. It was stopped after 22 minutes, and
the base layout stays the released one. The cause was not found in this
session. The likely suspects are the wires of the 4,584 nets destroyed before
the incremental global route, and the fill cells removed before the repair,
whose sites the router may still see; the next attempt should reroute only
the nets that the repair changed and check the database with
``check_placement`` and the router's own checker before detailed routing.

Second attempt
--------------

The stage was rewritten. It now starts from the routed database before fill
(``5_2_route.odb``), times the flow constraints, locks every cell that the
repair did not add or resize while the new cells are legalized, reroutes the
nets of the changed cells only, checks that each of them has a global route,
and writes a global-routed database that the flow's own detailed routing,
fill and finish steps take from there. On the released layout, with four
threads:

.. code-block:: text

   worst slack max -71.30
   worst slack min -1.05
   [INFO RSZ-0038] Inserted 130 buffers in 92 nets.
   [INFO RSZ-0051] Resized 141 instances: 16 up, 0 up match, 0 down, 125 VT
   [INFO RSZ-0032] Inserted 69 hold buffers.
   eco: 356 cells new, moved or resized, 692 nets routed again

Locking the unchanged cells cut the rerouted nets from 4,584 to 692. The
router's first pass reached 10% in 4 minutes with no violation, where the
first attempt had counted 1.5 million markers, but the detailed router works
on the whole block whatever the change, and it grew to 34.5 GB and was
killed by the kernel for memory while two trial flows ran beside it. The
repeated "marker bloat" warning of the first attempt came back on one net at
(64.48, 96.70) on M3, beside the block-buffer RAM column, and was not traced.
A routed ECO therefore costs a full detailed-routing run, about an hour at
eight threads, and runs alone. It was not run again in this session, and
``make signoff`` does not include it.
