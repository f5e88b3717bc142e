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
