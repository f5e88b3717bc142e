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
