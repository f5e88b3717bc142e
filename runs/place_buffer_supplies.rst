Repair buffers without supply nets
==================================

The first placement check of the stand-in design failed on the supply rule:

.. code-block:: text

   FAIL supply pin max_cap8354/VDD has no net
   FAIL supply pin wire8355/VSS has no net
   check_place (func): 60 failures

``check_power_grid`` passed on both nets, because it only follows the pins
that are on them. The 30 buffers that ``repair_design`` added after global
placement had no supply nets at all: the flow runs ``global_connect`` when it
builds the grid and not after later cell insertions. A ``global_connect`` now
runs after detailed placement (``POST_DETAIL_PLACE_TCL``), and the scan
stitching runs its own after adding the lockup latches and scan-in buffers.
The placement check keeps its own test for supply pins without a net, since
``check_power_grid`` cannot see them (shown again on a copy of the placed
database with one flop's VDD disconnected).

=============================== ============ ============
figure (stand-in, placed)       before       after
=============================== ============ ============
supply pins without a net       60           0
check_place (func)              fail         pass
=============================== ============ ============
