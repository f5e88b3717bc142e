Shift-mode constraints
======================

The first sign-off missed hold in the shift mode at SS:

.. code-block:: text

   slack  hold shift SS -234.7 ps, 50 endpoints, fabric_rst_n to bridge_reset_sync.stage1

   Startpoint: ahb_slave.request$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by fabric_clk)
   Endpoint: bus_bridge.request_sync.stage1$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   0.2928 v bus_bridge.request_sync.stage1$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   -0.1698   slack (VIOLATED)

Cause
-----

The shift mode timed two kinds of path that shift never exercises. The
reset pins carried an input delay, although the tester holds both resets
inactive through shift, and reached the first stage of every synchronizer.
The bus crossings were timed into the D pins of the other clock's flops, and
every flop is a scan flop whose D pin captures nothing while ``scan_en`` is
high. The flow's own constraints timed neither, so nothing repaired them.

Fix
---

The shift mode now holds ``core_rst_n`` and ``fabric_rst_n`` at 1 by case
analysis, and its only exception drops hold from each clock into the D pins
of the other clock's scan flops. The pins are found by query (scan flops
only, D only), so the crossings' scan inputs, where a chain passes from one
clock to the other through a lockup latch, stay timed. The scan shift
simulation of the routed netlist shows every chain shifting through every
flop with ``scan_en`` high, which is what makes those D pins dead in shift.

The flow's constraint set times function with ``scan_en`` free, as before,
and now also times hold from each clock into the other clock's scan inputs,
so the chains' crossings get hold repair in the flow. The routed-repair set
of the first ECO attempt, which freed ``test_mode`` and timed the reset
pins, is no longer needed and was removed.

On the clock-tree database of an earlier run of the frozen RTL, before its
repair, the two modes read:

.. code-block:: text

   flow   hold worst fabric_reset_sync.stage1$_DFF_P_/SI  -11.30 (before repair)
   shift  hold worst passthrough.tx_out[140]$_DFF_P_/SI   -2.20 (before repair)

The figures after routing come from the closing run.
