Design review
=============

The plan was reviewed before the RTL was written, by reading it against the
requirements and working concrete cases through it. A second reading added
the cases F1 to F5. Each row gives the failing case, its severity, the change
made to the plan or the reason for none, and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - O1
     - Traceback of all 256 rows starts after row 255 is written and ends
       after the next-but-one frame needs the same history RAM, so two frames
       take 514 to 530 cycles (13.5 to 13.95 decisions a cycle at 16).
     - serious
     - Traceback reads rows 255 to 17 only (239 reads). The decoder start
       waits until the traceback of the frame before last has ended.
     - ``workload`` (decisions a cycle equal 224 x SUBDECODERS / 256)
   * - O2
     - With D1 = 2,000 the first 125 words read delay-line rows that were
       never written, and X spreads into every later decision and weight.
     - minor
     - Decisions from before the first word after reset count as zero, with
       no echo term and no LMS product.
     - ``echo``
   * - L1
     - At reset a group's valid clears, its gate closes and the registers
       behind it keep power-up or scan values, so ``out_valid`` can be X.
     - serious
     - Every gate is enabled by its valid bits or its domain's synchronized
       reset.
     - four-state reset check, ``both_resets``
   * - L2
     - After input stops, the last frame waits for the next frame's first
       word and is never delivered.
     - serious
     - The canceller drains on idle cycles, and a frame with no next word for
       256 cycles of ``in_ready`` high is flushed with its last word as tail.
     - ``framing``, every case's end of stream
   * - L3
     - Under back-pressure, frame n+1 is decoded into the other history RAM
       and overwrites the end state that frame n still needs.
     - serious
     - One end-state register set for each history RAM.
     - ``backpressure``
   * - L4
     - The working table loaded from the shadow at decoder start depends on
       how long back-pressure delayed the start.
     - serious
     - The pending table captures the shadow once the frame's tail word has
       been applied, and the working table loads from it.
     - ``backpressure`` against ``workload`` (same expected decisions)
   * - L5
     - A read acknowledged just before a core reset can complete OKAY with the
       read data cleared by that reset.
     - serious
     - The core half of the handshake is reset by the fabric reset alone. Only
       a request not yet acknowledged when the fabric sees the core reset ends
       with ERROR.
     - ``core_reset`` (reset at every cycle of a read)
   * - B1
     - The add-compare-select with a two-level compare tree needs about
       975 ps at SS against about 900 ps available.
     - serious
     - All six candidate pairs are compared at once, with the branch-metric
       differences prepared in stage 2. SLVT is allowed within its share.
     - placed timing at SS (runs table)
   * - B2
     - The size estimate was low. A sub-decoder is about 3,400 cells and the
       tables about 4,300, so 16 decoders need about 70,000 cells.
     - serious
     - The size table was corrected and the first synthesis counts each
       unit. SUBDECODERS is set by F1.
     - trial synthesis record in runs/
   * - B3
     - The accumulator read-modify-write from the RAM output through
       subtract, shift and add needs about 1,005 ps.
     - serious
     - The RAM output is registered first. The update runs register to
       register, and forwarding covers every stage with an unwritten result.
     - ``adapt``, placed timing at SS
   * - B4
     - Transmit port budgets seemed to lose the clock insertion delay.
     - none
     - Port budgets count from the mean clock arrival at the registers, so
       insertion delay does not enter. Port registers stay ordinary leaves
       of the balanced tree.
     - port timing at both corners
   * - F1
     - The rule "SUBDECODERS nearest 52,000 cells" selects 13, at which half
       load (0.5 words a cycle) against full load (0.711 words a cycle)
       needs at least 70% of full-load power, above the 65% limit.
     - serious
     - SUBDECODERS stays 16 (full load 0.875 words a cycle, ratio near 57%
       before fixed power). The requirements allow 16, and 52,000 cells is
       an estimate. The outline is sized for 16.
     - trial synthesis record, power runs
   * - F2
     - Output back-pressure holds the next frame's first word at the port
       for 256 cycles, so the 256-cycle rule flushes a frame whose real tail
       was waiting.
     - serious
     - The flush count advances only in cycles with ``in_ready`` high and no
       word entering the canceller, and clears when a word enters.
     - ``backpressure``
   * - F3
     - Weight steps applied by cycle make ``y`` depend on input gaps, so
       sustained and half-load runs of one stream differ.
     - serious
     - The step of word w is first used by word w + 8, counted in words.
       Steps that finish early wait in a queue.
     - ``half`` against ``workload`` (same expected decisions)
   * - F4
     - An AHB accumulator write between an update's read and its write-back
       is overwritten, and a table written by software never reaches the
       decoders while adaptation is off.
     - serious
     - Bus accumulator accesses pass through the update pipeline in a cycle
       without a word update, with the same forwarding and shadow write. The
       table copies run whether or not adaptation is enabled.
     - ``registers``
   * - F5
     - The frame position after a core reset in mid-frame is undefined when
       the input resumes mid-frame.
     - serious
     - Words are discarded until ``in_sof`` whenever a frame start is due,
       and an early ``in_sof`` abandons the partial frame.
     - ``framing``, ``core_reset``

Clock tree and scan order
-------------------------

The changed clocking plan (a rebuild and balancing of the gated branches,
the scan order after the tree, the port-register steps and the targets of
the clock tree) was read against the requirements alone and worked through
with the plan's own figures before the changes were built. The rebuild was
then tried at the clock tree and not adopted. Each row gives
the failing case, its severity, the change or the reason for none, and the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - The steps cannot reach 20 ps at every corner with no register moved:
       the port step stops at 15 ps at SS, routing moved registers by up to
       11 ps, and the routed move only acts beyond 29 ps and keeps the
       candidate that shifts a register least (+32 ps goes to +24 ps).
     - serious
     - Partly fixed. A step after the port step moves leaves of port
       registers within their gate, judged at SS and FF. Run 28's sign-off
       then showed two causes outside the plan: the chain ends are port
       registers that the steps did not count, and the M5 estimate runs the
       gated branches late and the ungated tree early against sign-off.
       The chain ends are now taken within 3 ps of the mean, and the port
       registers are judged with a clock wire fitted to sign-off; at the
       clock tree (run 35) they lie within -6.5 to +13.0 ps at SS. In
       release 1.2 (run 37) sign-off puts them within 16.6 ps at SS, 13.9
       ps at TT and 12.9 ps at FF, and the routed repair moved none. The
       routed move stays as a last resort, and a move fails the target.
     - ``make tree-targets`` (sign-off's worst corner, moves read from the
       repair's log)
   * - C2
     - A reset synchronizer's stages shift data, and an asserting level in
       the last stage would clear every flip-flop that it resets.
     - none
     - No fault. Every flip-flop other than the synchronizers takes the
       synchronized reset through its D logic, which shift ignores, and
       ``test_mode`` bypasses the synchronizers in shift.
     - ``make scan-shift`` (all 16 chains)
   * - C3
     - Every balancing step is judged at SS, and paths whose FF to SS ratio
       runs from 0.557 to 0.628 put a register accepted at +15 ps at SS
       22.6 ps late at FF.
     - moderate
     - Open. The port step is judged at SS; the port-leaf step and the
       choice of chain ends at SS and FF. TT is read only by sign-off,
       whose worst corner the target check takes. Release 1.2 meets the
       target at every corner (13.9 ps at TT), which does not remove the
       gap.
     - ``make tree-targets`` (worst of SS, TT and FF)
   * - C4
     - The port step runs after the memories are clocked, and removing a
       25 ps delay buffer takes 25 ps from the write setup and enable setup
       of everything below it.
     - moderate
     - Kept. The step moves few buffers once the rebuild has balanced the
       port leaves, and timing repair with the memory pins follows it.
     - sign-off slack at the memory and gate pins
   * - C5
     - The delay lines' clocks in the memory table miss hold by up to
       191 ps and setup by 13 ps on one net, which repair cannot close with
       hold buffers alone and which costs up to 2,560 buffers.
     - moderate
     - The table is the closing run's. The selection keeps the net with the
       best balance of hold and setup, and the hold buffers that it leaves
       count against the 4,000 of the target.
     - ``make tree-targets``, sign-off slack
   * - C6
     - The walk steps from the earliest flip-flop of one leaf to the latest
       of the next, and each of at least 880 leaf changes loses 10 to 15 ps
       of derate.
     - moderate
     - The walk sorts on early arrival at FF, and most leaf changes are
       between sibling leaves that share all but their leaf buffers. On
       release 1.1's placement 222 of 13,203 scan inputs lay within the
       12 ps margin before repair, against 6,336.
     - runs/, cts_scan_order
   * - C7
     - Balancing delay above the gates toggles at idle, and each added mW of
       ungated clock power raises the idle ratio by 1.2 points and counts
       against the full-load target.
     - moderate
     - Accepted as a cost. The idle and half-load ratios keep their limits
       and full-load power its target.
     - ``make check-power``, ``make tree-targets``
   * - C8
     - The stated register-to-register budget of 900 ps of logic and wire
       leaves out the 5% late derate and the clock-to-output and setup.
     - minor
     - The budget is restated (920 ps for the whole path, about 850 ps of
       logic and wire).
     - sign-off slack
   * - C9
     - A rebuilt gate drives its flip-flops through three buffer levels, so
       its enable, checked at the gate's clock pin, has 75 to 100 ps less
       than a register path with the same logic.
     - moderate
     - The rebuild was tried at the clock tree and is not adopted: it added
       about 510 clock buffers and 92 ps of insertion delay, and hold repair
       needed 4,802 buffers against 2,915 without it.
     - runs/, cts_scan_order
   * - C10
     - After the routed repair every wire is removed and the block routed
       again with no extraction before fill, so a path repaired to +10 ps
       can end at -1 ps.
     - moderate
     - No change. Sign-off extracts the final route and checks hold, slew
       and port skew on it, and the repair's margins come from routed runs.
     - sign-off slack and clocks
   * - C11
     - The accumulator update is not one three-operand addition, because
       the shift of a difference is not the difference of the shifts.
     - minor
     - The RTL already adds the carry-in from a zero detect over the low mu
       bits. The specification now states the exact form.
     - ``adaptation`` bench runs, mutants
   * - C12
     - The walk can separate a synchronizer's first stage from its second.
     - minor
     - No fault. The stitch keeps the second stage right behind the first
       as one unit, and the wording says so.
     - scan order's own line in the clock-tree log; no script checks it
   * - C13
     - The memory buffers are hung after the balancing rounds and load nets
       whose delay chains were tuned without them.
     - minor
     - No change, since the balancing rounds are not adopted (C9). Each
       memory adds one buffer input and a stub of at most 50 um.
     - sign-off clock skew, ``make tree-targets``
   * - C14
     - ``scan_en`` is timed in no mode, since shift holds it at 1.
     - minor
     - Outside this change. Listed among the known weaknesses.
     - none
   * - C15
     - The plan says that sign-off limits no fanout, while the requirements
       list fanout among sign-off's checks.
     - minor
     - Outside this change. Sign-off's electrical check reads slew and
       capacitance against the Liberty limits and reported no fanout item in
       release 1.1's run. The flow keeps every net to 24 loads.
     - sign-off electrical
   * - C16
     - The specification names commits and runs beside its figures.
     - minor
     - No change. A figure names the run that made it.
     - none

Clipped-sample counter
----------------------

The plan of the clipped-sample counter (Clipped-sample counter (planned), a
change that is in no release) was read against the requirements before the ECO was built, by a
reader who had no part in it, working the boundary cases of the clip
condition, the read path, resets, clocking, scan and timing through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix or reason
     - covered by
   * - K1
     - The plan changed ``ID`` bits 8 and 9 "the same way", an OR, which
       cannot clear bit 8: ``ID`` would read 0x544D0310, version 3.
     - serious
     - Bit 8 is cleared and bit 9 set for address 0x000. The patch had it
       so; the text now says it.
     - equivalence with the patched RTL's synthesis; ``registers`` (``ID``
       reads 0x544D0210)
   * - K2
     - An OR at the read-data registers' data inputs acts whenever they
       are clocked, and a fabric reset while the captured address is 0x000
       or 0x038 would leave them holding the ID bits or the count.
     - serious
     - The registers load only through their own gate, on a completed read
       or the bridge reset, and the new terms are qualified by the bridge
       reset (not the core reset, as the plan first said), formed again
       from its synchronizer.
     - equivalence; ``fabric_reset`` and ``both_resets``
   * - K3
     - The plan had no testbench change, so a read of 0x038 would fail the
       frozen bench or nothing would watch the counter.
     - serious
     - Patches of the reference model and the testbench, applied to the
       same copy, check the count in runs that clip and runs that don't,
       during traffic and after a core reset, and the new ``ID``.
     - ``clipping`` and the counts in every other run's final registers;
       15 hand-made mutants of the new RTL, and sign-off mutants on the
       patched copy
   * - K4
     - The new gate drove its 32 flops directly, so they were clocked a
       leaf buffer ahead of their neighbours, and new scan steps had no
       hold repair.
     - serious
     - The gate drives one leaf buffer of the same cell as the other
       counters'. Each group gets its own scan-entry and scan-enable
       buffers, and the new cells are repaired alone (slew, setup 5 ps,
       hold 10 ps, in the flow's constraints, which time shift too).
     - sign-off slack in both modes, clocks
   * - K5
     - "``s[11]`` clear while ``s[10:3]`` are not all set with a non-zero
       ``s[2:0]``" can be read two ways; the second misses 256 sums, among
       them -2,056.
     - minor
     - The rule is written as an expression. Both readings were checked over
       every sum.
     - model self-test at -2,056 and -2,055; the ``clip_edges`` case of
       ``clipping``; equivalence
   * - K6
     - The compare width of the address is not stated; dropping upper bits
       would OR the count into ``ACC[14]``, ``TABLE[14]`` and aliases.
     - minor
     - All ten bits of the word address are compared, and the text says so.
     - equivalence; ``clipping`` reads 0x03C, 0x078, 0x0B8, 0x438 and
       0x838 as 0 while a count stands
   * - K7
     - A flush must not add, yet ``s4_clipped`` reloads on a flush.
     - minor
     - ``s4_valid`` marks words only and qualifies the count; stated.
     - equivalence; ``clipping``, whose flushed frames end on fully clipped
       words
   * - K8
     - The base RTL of the patch was ambiguous (the freeze or release 1.2),
       and no reason for the change was stated.
     - minor
     - The base is release 1.2's RTL, the repository's frozen RTL, and the
       reason is stated.
     - ``make clip-source`` applies the patches to that RTL
   * - K9
     - Nothing compared the result with release 1.2's database, and the ECO
       had no targets of its own.
     - minor
     - The ECO's sign-off has a ``[frozen]`` table on release 1.2's final
       database, and goals on cells added, removed, moved and resized and
       on nets routed again; the ECO stage checks the start database's MD5
       and stops if a start cell moved or changed size.
     - sign-off frozen and goals
   * - K10
     - The nearest link could be a synchronizer's, or a chain end.
     - minor
     - Links next to a synchronizer stage are skipped, and new flops go in
       ahead of an existing flop, so no chain end changes.
     - ``make check-chains``, scan shift of all 16 chains, crossings
