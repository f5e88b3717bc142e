ACC wait and the shift-mode clock
=================================

Two faults of release 1.2, mended together for release 1.3 and laid out in
one new run of the whole flow (run 44). Run 43, the same flow from a flat
synthesis of the patched RTL, was stopped after its base routing because of
the synthesis below.

ACC access that never ends
--------------------------

An ``ACC`` access enters the update pipeline of the table adaptation only in
a cycle in which no word leaves the canceller, because a word update takes
precedence (``bus_issue = acc_request & ~bus_busy & ~word_update``). The
input lowers ``in_ready`` only while completed frames hold the block-buffer
RAMs or the table copy, so while every frame is abandoned by the next
``in_sof`` a word enters in every cycle and the access waits for ever. In
ordinary traffic the wait ends in the 32 idle input cycles of each 256.

The adaptation now counts the cycles in which a waiting access is passed
over. At 256 it raises ``word_hold`` for one cycle, the input holds
``in_ready`` low in the next cycle, and the word that is kept out leaves a
free slot at the adaptation seven cycles later (``patches/rtl.patch``). The
counter and the hold add nine flip-flops, on the adaptation's pipeline clock.

The bench run ``acc_wait`` (``patches/tb.patch``, written from the
specification by another author than the RTL's) drives the failing stream:
both resets at their minimum, ``in_valid`` high from the first core cycle,
``in_sof`` on every 100th word, an ``ACC[7]`` read after 1,000 cycles and a
write later in the same stream. It checks the data phase against the
interface's bound, that ``in_ready`` is low in exactly one cycle for each
waiting access and never before 256 cycles of the access, the values read
and written, the counters and that no frame completes. Verilator, one run
each:

====================================== ====================================================
sources                                ``acc_wait``
====================================== ====================================================
frozen RTL                             BENCH FAIL, read of ``ACC[7]``: ``hreadyout`` still
                                       low after the 400-cycle watchdog
patched RTL                            BENCH PASS: read 113 ``fabric_clk`` cycles (282.5 ns),
                                       write 113 (282.5 ns), bound 300 ns; ``in_ready`` low
                                       in one cycle each, 264 and 263 cycles into the access
patched RTL with the wait stretched    BENCH FAIL on the bound (347.5 ns), a copy made only
to 320 cycles                          to see the check fail
====================================== ====================================================

The eleven earlier bench runs pass on the patched RTL, the workload run's
throughput check among them.

Synthesis of the patched RTL
----------------------------

Run 43 synthesized the patched RTL flat, as the flow synthesizes the frozen
RTL. Its netlist came out 6.5% larger, and a CI rehearsal on that commit
failed the floorplan check:

.. code-block:: text

   utilization at floorplan: 58.1% (22039 um2 over 37923 um2)
   FAIL utilization 58.1% is outside 54.0 +- 3.0%

The mend itself is nine flip-flops and a few gates. ORFS synthesis
(``synth_stat.txt``), one run each:

=============================================== =============== ===========
RTL                                             chip area (um2) cells
=============================================== =============== ===========
frozen                                          19,651.6        reference
patched                                         20,930.3        +12,063
patched, files read in reverse order            20,930.3        same
frozen, files read in reverse order             19,651.6        same
=============================================== =============== ===========

The added cells are spread over the whole block (1,075 fewer XNOR2x2_R and 1,685
fewer MAJ cells, and more AO, OA and NAND cells), so ABC mapped unchanged
logic differently. A hierarchical synthesis of both (``make synth-units``)
shows the same: each of the 16 identical sub-decoders, whose RTL did not
change, maps to 425.7 um2 with the patch and 444.1 um2 without it. The
mapping of the flat block depends on all of its logic, so a post-freeze change
cannot be synthesized with the rest.

The layout's netlist is therefore the frozen RTL's synthesis with the mend
added to it (``flow/acc_slot_patch.v``, mapped by ``flow/acc_slot_map.tcl``
and joined by ``flow/acc_slot_netlist.py``): 30 cells (2.8 um2) and the nine
flip-flops, with the D pin of ``frontend.framing.ready`` and the enable of
its clock gate rewired. The RTL patch was written to match it (``ready`` loads
``ready_next & ~word_hold``, and ``word_hold`` opens the input's control
gate). Sign-off's equiv and rtl checks prove the layout against that
netlist and against the patched RTL.

Shift mode without a clock behind the gates
-------------------------------------------

The shift branch of the constraints held ``scan_en`` at 1 by case analysis.
``scan_en`` is the test enable of every clock gate, and OpenSTA propagates
no clock through the kit's ICG while its SE pin is held at 1, so in shift
every flip-flop behind a gate had no clock. The shift mode now leaves
``scan_en`` free and times it as an input at 100 MHz. The flow's own set
already left it free for hold repair, so the layout is not affected.

``check_setup`` in shift on run 43's databases (``openroad``, the
committed constraints against the previous commit's):

================================== ============================ ===============
database                           shift constraints            ``check_setup``
================================== ============================ ===============
``1_synth.odb``                    ``scan_en`` held at 1        11,446 unconstrained endpoints
``1_synth.odb``                    ``scan_en`` free             clean
``3_3_place_gp.odb``               ``scan_en`` held at 1        24,118 unconstrained endpoints
``3_3_place_gp.odb``               ``scan_en`` free             clean
================================== ============================ ===============

With ``scan_en`` free, shift times the scan inputs, ``scan_en`` into every
flip-flop's and gate's SE pin, and the D paths at 100 MHz. On the globally
placed database, before any repair, the worst ``scan_en`` setup slack was
1,246.8 ps, to an SE pin of ``backend.transpose``. The placement check
(``flow/check_place.tcl``) now holds shift to a clean ``check_setup`` as
well.

Run 44, the base layout
-----------------------

Run 44 is ``make finish`` at twelve threads in a clean clone of commit
8a9b080: the frozen RTL's synthesis, the mend added to its netlist, and the
flow to GDS without the routed repair. It took 125 minutes (synthesis 5, floorplan 3,
placement 17, clock tree 27, global route 11, detailed route 57 with 0
violations, fill and reports 6). The global route had no overflow, and the
clock tree stage inserted 3,055 hold buffers.

``signoff run signoff/turmeric.toml -D variant=base`` on its ``6_final``,
with the constraints of commit 5aed5c2, took 17 minutes at ten jobs:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 24 pins over; worst place15414/A 0.3589 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 78.022 ps (at most 60), backend.history.history_free[1]$_SDFF_PP1_/CLK; 2 of 13213 pins over
   FAIL  record       18 of 21 items passed
         fail timed_endpoints: 69284, recorded as 55966 (within 1.12e+03)
   SIGNOFF FAIL turmeric (not signed off): 26 passed; failed: clocks, electrical, record

Setup is 11.3 ps and hold 2.4 ps at FF, and the shift mode reads the same
hold as the function mode at every corner (6.8 ps at SS, ``scan_in[12]``
into a scan input). The equivalence and RTL checks prove the layout against
the mended netlist and the patched RTL. The slew misses are those that the
routed repair exists to mend, and the routed repair was not run to its end
in this session. The record misses come from the shift constraints: 13,318
more endpoints are timed with ``scan_en`` free, and one exception fewer (the
case analysis on ``scan_en``) stands. Release 1.3 needs a new record.

With ``scan_en`` timed in shift, sign-off counts every ``core_clk``
flip-flop as a port register there (13,125 of them, within 49.0 ps of the
mean against its 500 ps). The project's port checks now read the function
mode's items, where the 790 port registers lie within 17.5, 14.8 and
15.1 ps at SS, TT and FF.

The project's own checks on the base layout, in the same clone:

=============================== ===============================================
check                           result
=============================== ===============================================
hand-off views                  written and read back, pass
scan shift, 16 chains           pass; chains of 821 to 828 (1.009)
four-state reset, netlist       pass
gating share                    99.91%
SLVT share                      18.14% of logic cells
utilization at the floorplan    54.76%
hold buffers                    3,164
=============================== ===============================================

Run 44, the routed repair
-------------------------

``make eco`` in the same clone then repaired the routed base database
against extracted parasitics and routed the block again. It took 60 minutes
(repair 4, detailed route 51 with 0 violations, fill and reports 6). The
repair moved the two far sinks of ``backend.history.end_gate``'s leaf net
(85.1 ps of slew) to a split leaf, mended 18 slew violations with 35
buffers, added 191 hold buffers and moved no port register. 227 cells were
new, moved or resized.

Sign-off of run 44
------------------

On the routed repair's layout, in the same clone with the checks of commit
120c121 (whose layout inputs equal 8a9b080's), the remaining steps of
``make signoff`` ran side by side in 22 minutes:

.. code-block:: text

   signoff run signoff/turmeric.toml --record --out build/signoff/turmeric -j 10
   setup/func/SS 0.008006 ns, backend.control.step_count[0]$_SDFFE_PP0P_/QN to backend.subdecoder[5].unit.code_back1[0]$_DFFE_PP_/D
   hold/func/FF 0.006757 ns, backend.history.row[41]$_DFF_P_/QN to backend.history.ram0.macro/wd_in[41]
   hold/shift/SS 0.010772 ns, scan_in[8] to backend.subdecoder[9].unit.code_back2[0]$_SDFFCE_PP0P_/SI
   setup/shift/SS 1.1211 ns, scan_en to backend.output_port.out_data[3]$_DFFE_PP_/SE
   slew/func/TT 43.54 ps (at most 60); slew/func/SS 0 pins over, worst 0.297 ns
   SIGNOFF PASS turmeric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   port skew: 17.2 ps from the mean arrival (port_skew/func/SS/core_clk), limit at most 30 ps PASS
   power ratios: idle 7.75% (limit at most 16%), half 62.06% (limit at most 65%) of full load PASS
   hold buffers: 3355 in the final netlist, at most 4000 PASS
   standard-cell area: 14670.59 um2, below 15314.36 PASS
   full-load standard-cell power: 68.61 mW, below 69.32 PASS
   registers moved by the routed repair: 0, none allowed PASS

The scan shift of all 16 chains, the four-state reset check on the final
netlist and on the patched RTL, the hand-off views and the gating, SLVT,
utilization and chain checks pass as well. Timing, power and IR drop rest on
the abstract SRAM views and are estimates.

Not run: ``signoff run --release``, further DRC seeds, and ``make signoff``
in one piece from a clean clone of the release commit. The stage times above
add up to about four and a half hours for that run at twelve threads.
Run 45 ran them on commit 4b5915a (release_1_3).
