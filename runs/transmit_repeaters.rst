Pass-through repeaters and south-bank drive
===========================================

The first sign-off found the pass-through's second stage slow on both
sides:

.. code-block:: text

   electrical  slew 474 ps at the south bank's D pins, 204 pins (limit 320 ps)
   slack       output setup func SS -57.5 ps, 52 tx_out ports

Cause
-----

The 264 bits run about 130 um from the north bank to the south bank. The
placer put each bit's inverter (the scan flop has only QN) anywhere along
the run, and placement's repair buffered the longer halves. The flow's own
final report, with extracted parasitics, shows the rest:

.. code-block:: text

   Net passthrough.north_bank[29]
    Wire capacitance: 28.762-28.762
   Driver pins
    _127857_/Y output (INVx1_ASAP7_75t_R) (171, 106)
   Load pins
    passthrough.tx_out[29]$_DFF_P_/D input (SDFHx1_ASAP7_75t_L) (168, 5)

An INVx1 drove 101 um of a bus whose wires run side by side. Extraction gave
0.285 fF/um there, about half again the 0.17 to 0.19 fF/um that placement
and global-route estimates use for a lone wire, so the repair saw these nets
within the 320 ps limit and routing put them at 474 ps. On the output side,
the south flop's QN drove a repair buffer far up the column and back to the
inverter beside the pin:

.. code-block:: text

   2   26.4933  0.3494  0.1764  0.5393 ^ passthrough.tx_out[142]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1   24.6668  0.1724  0.1413  0.6805 ^ place16545/Y (BUFx2_ASAP7_75t_L)

Fix
---

The bank script now builds the column itself after global placement. The
inverter behind each north flop sits beside it, three BUFx4f repeaters
stand in the bit's column at a quarter, a half and three quarters of the
run, and the south bank uses SDFHx2 flops whose inverter and port buffer sit
beside them. No register stage is added, so the bus keeps exactly two. The
repeaters keep each segment to about 33 um, short enough that the coupling
the estimates miss costs little.

In the trial placement, placement's repair found 36 slew misses where the
released flow had found 210 (Clock tree trials, placement).
