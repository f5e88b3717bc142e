Clipped-sample ECO
==================

Release 1.3 adds the clipped-sample counter as an ECO on release 1.2's
final routed database (Turmeric-MLSE specification, Clipped-sample
counter). These runs built the ECO and tried it before a release run.

Patched copy
------------

``make clip-source`` copies the frozen RTL, model, bench and design
description to ``build/clip``, applies ``eco/rtl.patch``,
``eco/model.patch``, ``eco/cases.patch`` and ``eco/bench.patch``, runs the
model's self-test (73 of 73 checks) and generates the cases (18 s). The
patched bench has one run more than the frozen one (``clipping``) and
three new cases, among them ``clip_long`` with 68,000 clipped samples, so
that the count passes 2^16.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 396 s

That is ``make clip-function`` in the working copy (6.7 minutes), which CI
now runs after the frozen design's function checks. With the patched
model and bench on the frozen RTL, 8 of the 12 runs fail (on ``ID`` and on
the final counts), which is the bench's check of a bad input. Fifteen
hand-made mutants of the new RTL each failed at least one run; a 13-bit and
a 16-bit counter survived until ``clip_long`` was added.

ECO stage on run 30's layout (run 41)
-------------------------------------

Release 1.2's database was being rebuilt (run 40), so the ECO stage was
first run on the final layout of run 30, an earlier candidate of release
1.2 from the same flow (``eco/6_final.odb`` MD5
c2cd95febdd0ecdf9654da1f9ea74c9a, not the release's). The stage was run
by hand with its detailed routing left out, so that everything before
routing could be judged; the results are therefore placed, not routed.

.. code-block:: text

   clip: 380 patch cells, 37 flops, one clock gate and its leaf buffer added
   clip: 5 flops stitched in ahead of frontend.canceller.s6_valid$_SDFF_PP0_
   clip: 32 flops stitched in ahead of registers.counter\[0\].count\[16\]$_SDFF_PP0_
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 17 instances: 5 up, 0 up match, 0 down, 12 VT
   clip: 429 cells added, none of the start cells moved, 709 nets routed again

Legalization moved no new cell more than 6.2 um. With placement estimates
for the new nets, the worst new endpoint before repair was the counter's
top bit, whose sum carries across 27 bits after a 5-bit increment that
comes from the canceller; repair of the new cells alone (every start cell
and start net held) took it up with threshold swaps:

======================================= ============= =============
new endpoints, placement estimates      placed        repaired
======================================= ============= =============
worst setup (``clipped_count[30]/D``)   -34.4 ps      met (worst new endpoint +9.2 ps at ``read_data[27]/D``)
worst hold (``s4_clipped[4]/SI``)       +19.0 ps      +18.7 ps
======================================= ============= =============

A carry-select form of the counter's adder was tried in the patch and
was worse (-48.6 ps before repair), so the plain adder stays. The old
paths' figures in the same session rest on placement estimates for routed
nets and were not judged.

``signoff run signoff/turmeric_clip.toml --only equiv,frozen`` on that
database (``-D stage=5_2_route``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  frozen       7 of 7 items passed, 222 s
           note: clock_tree: frozen.except allows 39 changes

The first try failed equivalence on the five ``s4_clipped`` registers: the
stage took the nearest clock net among all ``s4_*`` registers, and
``s4_valid`` and ``s4_flush`` sit on the valid chain's gate, not the data
registers', so the enable differed. The stage now takes the leaves of the
``s4_samples`` registers. The first try also listed the fill cells under
``except``, and frozen failed because nothing matched: the check does not
count fill, so the entry went.

Routing the touched nets
------------------------

The detailed router cannot be held to a list of nets, and with the old
wires kept its first pass counts about 1.6 million markers over the whole
block (Turmeric-MLSE specification, Routed repair). The ECO therefore
routes the touched nets in a second OpenROAD session on a cut-down copy of
the block, in which the nets near them are special nets with exact copies
of their wires, and reads the result back (``flow/eco_route_procs.tcl``).

The procedure first adds the old nets whose wires run over a touched
cell's pins, groups the nets west to east so that each routing session
covers at most 60 router tiles, and in each session destroys the old access
points, holds the nets within 3 um as special wiring, removes the rest,
routes with four iterations and routes any nets with markers again on
their own. Earlier forms crashed in the router's write-back (stale access
points of removed cells) or looped on shorts with held wires over new
flops.

On a test ECO of 32 cells in run 30's layout (19 buffers splitting nets, 6
scan flops on one clock leaf), 77 nets were routed in six sessions with 0
violations at the end of each, in 18.6 minutes at four threads (peak 5.5 GB
in one process). The routing of all 107,755 other nets was unchanged in the
DEF, no touched net was open, and ``check_antennas`` and
``check_placement`` after fill were clean. ``drt::check_drc`` showed 35
corner-spacing markers between new and neighbouring wires (9 in the same
areas of the original), of the kind of the deck's M2.S.6 and M3.S.6; the
kit's deck was not run on it. The clipped-sample ECO itself (710 nets) was
not routed: scaled from the test it would take about an hour at four
threads, an estimate. ``make clip-layout`` has not been run to its end.

Release 1.2 rebuilt (run 40)
----------------------------

``make finish`` and ``make eco`` at eight threads in a clean clone of
3adc77d, whose flow inputs equal release 1.2's commit cfed24b (the later
commits add a probe script and its target, and documents), beside the
development of this session. The placement, the clock tree and the routed
base database equal release 1.2's:

.. code-block:: text

   097d4bb022e97743dddb9fd2f4ddc479  base/5_2_route.odb
   db022659ea366274e2505665db6d8a72  base/3_5_place_dp.odb
   4f5c0fde0fca2d3c067826c0be7a1758  base/4_cts.odb
   e4f8c3401764b0128017ec75a6a30f62  eco/6_final.odb

The final database, the ECO's start, has release 1.2's MD5, so release
1.2 rebuilds byte for byte from the repository.

The stages took (file times of the results):

============================ =========== =========
stage                        ended       minutes
============================ =========== =========
synthesis                    23:19       5
floorplan and placement      about 23:35 16
clock tree                   00:06       31
global route                 00:21       15
detailed route               02:15       114
fill, final report, GDS      02:26       11
routed repair, route, GDS    04:23       117
============================ =========== =========

Release 1.2's ``make signoff`` took 303 to 347 minutes, of which the flow
to release 1.2's final database is about five hours here. The release run
of release 1.3 adds the ECO, its routing, fill and GDS, the hand-off views
and a sign-off run to that, so it will not end within six hours of a
session unless the rebuild is shorter; each stage's minutes are printed by
``make signoff`` so that the cause can be recorded.

ECO stage on release 1.2's database (run 42)
--------------------------------------------

The same stage, routing again left out, on run 40's final database at
eight threads took 3.6 minutes:

.. code-block:: text

   clip: 380 patch cells, 37 flops, one clock gate and its leaf buffer added
   clip: 5 flops stitched in ahead of frontend.canceller.s6_valid$_SDFF_PP0_
   clip: 32 flops stitched in ahead of registers.counter\[0\].count\[16\]$_SDFF_PP0_
   [INFO RSZ-0051] Resized 29 instances: 5 up, 0 up match, 0 down, 24 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   clip: 430 cells added, none of the start cells moved, 710 nets routed again

With placement estimates for the new nets the worst new endpoint went from
-28.9 ps (``clipped_count[30]/D``) to +9.2 ps (``read_data[27]/D``) for
setup, and hold on the new endpoints is +18.7 ps at the least. The
resized instances are new cells; the stage checks that no start cell
moved or changed size.

``signoff run signoff/turmeric_clip.toml --only equiv,frozen`` on that
database, whose ``[frozen]`` start is run 40's ``eco/6_final.odb``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 208 s
   PASS  frozen       7 of 7 items passed, 226 s
           note: clock_tree: frozen.except allows 39 changes

Hand-off clock reference
------------------------

Release 1.2's records give three mean arrivals of ``core_clk`` at SS:
385.3 ps at sign-off, 357.0 ps beside the hand-off timing models, and
411.7 ps in the routed repair's session. On run 40's databases, sessions
of this work read 411.72 ps over 13,125 clock pins with the routed
repair's procedure, 411.79 ps over 13,116 flops with the subtree probe's,
and 385.32 ps with the constraints' own ``mean_clock_arrival`` when the
constraints are read with their driving cells. The hand-off session reads
the constraints without ``set_driving_cell`` (so that the timing models
leave the clock port's driver out), and so its mean lacked the driver's
delay. ``flow/handoff.tcl`` now applies the driving cells again after the
models are written and before the mean is computed, so that the hand-off
files' figure is sign-off's. The hand-off views have not been rebuilt
with this change in the release run; the routed repair's higher figure
(26.4 ps above sign-off's) is the late arrival against sign-off's mid
arrival (runs, handoff_clock_reference).

Not run
-------

No ECO layout has been routed, filled and streamed, so no sign-off run of
the ECO's configuration beyond equivalence and frozen has been made, and
none on release 1.2's own database. The release run of release 1.3, its
hand-off views, power reports and DRC draws are still to come.
