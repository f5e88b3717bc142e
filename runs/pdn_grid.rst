Power grid: memory straps and via pitches
=========================================

The first sign-off failed the IR and DRC checks on the grid alone:

.. code-block:: text

   ir    drop/VDD 8.6456 % (at most 3), 60.5 mV at frontend.canceller.delay_line[1].memory.shallow.macro (20.542, 48.24)
   ir    drop/VSS 8.6593 % (at most 3), 60.6 mV at frontend.adaptation.accumulators.shallow.macro (135.67, 70.896)
   drc   rule/M7.W.2 23 of 'Max. horizontal width of M7 : 640nm' at (61.82, 37.92) in turmeric, ...
   drc   rule/V8.S.1-2 3510 of 'Min. spacing between V8 : 57.nm' at (40.16, 98.55) in turmeric, ...

Cause
-----

The memories' supply pins are horizontal M4 stripes, and the memory grid
reached them only through horizontal M8 straps. Two parallel layers connect
only where they overlap, so each 1.6 um M8 strap landed on about one M4
stripe of its net, and the current of the other stripes had no short path to
the grid. The worst points were the register files, which have the highest
current density.

The rail stacks from M2 to M9 used one cut pitch of 78 nm on every via layer.
That pitch meets the V6 rule, but the 40 nm V8 cut needs 57 nm of space, so a
pitch of at least 97 nm. The M7 width markers came from the M4 to M8 stacks
over the memories. Where an M8 strap overlaps a pin stripe, the stack's M5 and
M7 pads run the whole width of the memory along the stripe, far beyond the
maximum widths of those vertical layers (0.48 um on M5, 0.64 um on M7).
Sign-off's sample of windows found them only on one block-buffer RAM, but
they sit on every memory.

The IR analysis also ran at 135.1 mW, because sign-off adds the stated macro
power (47 mW) on top of the 38.9 mW in the macros' own Liberty views.

Fix
---

Vertical M5 straps (0.216 um, 2.4 um pitch per net) now run over every memory
and cross every M4 pin stripe, joined to it by the PDK's wide power via, whose
bar cut spans the strap. Horizontal M8 straps join the M5 straps to M9 through
5 x 3 arrays at 78 nm on V5 to V7, five rows keeping the M6 pads under their
maximum width. The rail stacks use a 0.1 um cut pitch, which meets the
spacing rule of every via layer from V2 to V8. The M8 to M9 arrays keep their
0.114 um pitch. At pdngen's default of 0.097 um their 16 rows put every cut
half a nanometre off the 1 nm manufacturing grid (50,592 V8 cuts in a trial
GDS), while at 0.114 um no shape on any grid layer is off the grid. The sizes
are derived in the specification (Power grid).

``scripts/macro_views.py`` writes copies of the three macro Liberty files
without their ``internal_power`` groups and leakage, so that sign-off counts
only the stated 8 and 3 mW. The sign-off configuration does not name these
views yet, so the IR runs below used a copy of it with a ``lib`` entry for
each macro.

IR drop
-------

The trial database is the released routed layout with its grid removed and
the new grid built in its place, so signal wires overlap some straps there.
The check was ``signoff run ... --only ir -D variant=pdn``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 549 s
   drop/VDD 1.0947 % (at most 3), 7.66 mV at hold27918 (267.921, 71.55)
   drop/VSS 1.3441 % (at most 3), 9.41 mV at clkbuf_2_3_0_backend.transpose.array_clk (255.582, 75.6)

=================== =============== ============== ============ ============
grid                macro views     total power    VDD drop     VSS drop
=================== =============== ============== ============ ============
first (released)    platform        135.1 mW       8.65%        8.66%
first (released)    without power   110 mW         3.05%        3.07%
new                 without power   110 mW         1.09%        1.34%
=================== =============== ============== ============ ============

With the first grid the views alone bring the drop down to 3.1%, still over
the limit at the same register files. The new grid takes it to 1.3%, and the
worst points move from the register files to clock and hold buffers in the
rows beside the reorder RAMs, which the hand estimate of the specification
(about 0.7%) does not resolve.

DRC
---

The new grid was built in a floorplan run of its own and streamed to GDS
with the standard cells. The memories have no layout, so their M4 supply
stripes from the LEF were drawn in their place. The PDK's deck ran on the
whole die for the rules from V2 to V9 and M4 to M9, and in full on six
windows (register files, a block-buffer RAM, the accumulator RAM, a reorder
RAM and two row areas). The first grid was built on the same floorplan for
comparison.

====================== ============= ==========
rule (whole die)       first grid    new grid
====================== ============= ==========
V8.S.1-2               12,871        0
M7.W.2                 182           0
M5.W.2                 182           0
V4.M5.AUX.2            33,462        0
V6.M7.AUX.2            33,462        2,945
V7.M8.AUX.2            59,568        34,577
V5.M6.AUX.2            13,053        21,706
V2.M3.AUX.2            25,742        25,742
M8.W.2                 25,742        25,742
any other V*.S* rule   0             0
====================== ============= ==========

Every rule left on the new grid is one that stock ASAP7 blocks also break and
that sign-off does not judge. In the six windows the first grid had 426
V8.S.1-2, 36 M7.W.2 and 36 M5.W.2 markers and the new grid none. The other
markers there were cut by the window edge or are front-end and M1 markers of
the tie cells, which the floorplan stacks at the memory pins until placement
legalizes them, and they are the same for both grids.

Not checked
-----------

No routed run has been made with the new grid, so routing against the M5
straps over the memories, timing and the sign-off DRC of a routed layout are
still open. The full deck was not run on the whole die, and the layers below
V2 were checked only in the six windows. The IR figures rest on the abstract
memory views and the specification's macro power, and are estimates.
