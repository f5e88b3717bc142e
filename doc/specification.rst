Turmeric-MLSE specification
===========================

Turmeric is a reduced-state maximum-likelihood sequence detector for one
quarter of a 53.125 GBd PAM4 lane. It takes 16 equalized samples per cycle
from the lane equalizer in the west, removes two far echoes, cuts the stream
into frames of overlapping 256-symbol blocks and decodes every block with its
own four-state trellis. The branch references come from a 64-entry pattern
table that adapts to the modulator nonlinearity. Decisions leave in the east
in time order, 16 symbols per cycle, towards the FEC decoder. A 264-bit
transmit bus crosses the block from north to south through two register
stages.

The block is one flat level named ``turmeric`` on ASAP7. It runs on
``core_clk`` at 1.0 GHz, with an AHB-Lite control port on ``fabric_clk`` at
400 MHz. Ports and registers are given in the interface description
(Turmeric-MLSE interface, all sections). Because there is no hardened
partition inside it, timing and IR drop are closed on the one flat level, and
flat timing across levels does not apply.

The RTL is frozen at commit 4786bff. Later RTL changes need a reason from a
report, a review or a failing test, and are made as an ECO on the frozen
design.

The RTL has changed twice since the freeze. The first change was for
half-load power. The first
routed layout drew 72.79% of its full-load standard-cell power at half load
against the limit of 65% (Power ratios of the first routed layout), and the
canceller drew more at half load than at full load, because its stages
loaded on every cycle while its clock gate stayed open for words that came
every other cycle. The change holds the data registers of the canceller and
of the table adaptation still between words, and adds the nested clock gates
described under clock gating. It is a change of the RTL itself, not an ECO,
so the layout is rebuilt from it. Decisions, outputs, register reads and
every cycle at the ports are unchanged.

The second change, from release 1.3, ends every ``ACC`` access within a
bound. An access that has waited 256 cycles for a free update slot holds
``in_ready`` low for one cycle (Throughput). ``rtl/`` stays as frozen, and
the change is a patch that the build applies to a copy. The layout's netlist
is the frozen RTL's synthesis with the change added as mapped cells, because
a flat synthesis of the patched RTL maps the unchanged logic differently.

Symbols and levels
------------------

A symbol is carried as its code ``c``, 0 to 3, which stands for the level
``L(c) = 2c - 3`` (-3, -1, +1, +3). Samples are 8-bit two's complement. Every
slicer in the block uses the three thresholds ``T0``, ``T1`` and ``T2`` of the
``THRESHOLDS`` register:

``slice(y) = [y >= T0] + [y >= T1] + [y >= T2]``

where ``[x]`` is 1 when ``x`` holds. The nominal levels ``N(c)`` of the
``LEVELS`` register are used only by the echo weight adaptation.

Rounding ``rnd(v / 2^k)`` is to nearest with ties away from zero, that is
``(v + 2^(k-1)) >> k`` for ``v >= 0`` and ``-((-v + 2^(k-1)) >> k)`` for
``v < 0``. ``sat8`` saturates to -128 to 127.

Stream and frames
-----------------

A word is 16 samples. Lane ``i`` of ``in_data`` (bits ``8i+7:8i``) holds the
symbol ``16w + i`` of word ``w``, so lane 0 is the earliest. A word is
accepted in a cycle with ``in_valid`` and ``in_ready`` both high.

A frame is ``F = 14 x SUBDECODERS`` words (224 at the planned 16). Words that
belong to frames enter the echo canceller and are numbered ``w = 0, 1, 2 ...``
from the last core reset. Framing follows ``in_sof``:

- After a core reset, and after the last word of every frame, a frame start
  is due. An accepted word with ``in_sof`` low is then discarded. It does not
  enter the canceller and is counted in ``DROPPED_WORDS``.
- An accepted word with ``in_sof`` high always starts a frame. If a frame was
  in progress, its words are abandoned and counted in ``ABANDONED_FRAMES``.
  The abandoned words have passed the canceller and the table adaptation, and
  their effect there stays.
- Every other accepted word is the next word of the current frame.

For a frame with words ``f0`` to ``f(F-1)``:

- its carry is the last word of the frame completed before it, or a word of
  zeros for the first frame after a core reset;
- its tail is the first word that enters the canceller after ``f(F-1)``.
  If no word enters the canceller during 256 cycles in which ``in_ready`` is
  high, counted from the cycle after ``f(F-1)`` was accepted, the frame is
  flushed: its tail is ``f(F-1)`` itself, and ``FLUSHES`` counts it.

Only complete frames are decoded, and every complete frame is decoded and
delivered, in order. Apart from a flush, their decisions depend only on the
accepted words (and on the register settings, see below), never on
``in_valid`` gaps, ``out_ready`` back-pressure or the cycle in which a frame
starts.

Echo canceller
--------------

For symbol ``n = 16w + i`` the canceller computes

``v(n) = 16 x(n) - W1 e1(n) - W2 e2(n)``

``y(n) = sat8(rnd(v(n) / 16))``

``d(n) = slice(y(n))``

where ``W1`` and ``W2`` are the 10-bit signed weights (four fractional bits)
and ``ek(n)`` is ``L(d(n - Dk))`` for the delay ``Dk`` of tap ``k``. The
term is zero, and that lane gives no product to the weight adaptation, when
``n - Dk < 0``, that is for decisions from before the first word after a
reset. Delays lie from 64 to 2,000 symbols, so word ``w`` needs the decisions
of words ``w - q - 1`` and ``w - q`` with ``Dk = 16q + r``.

The weights adapt by sign-sign LMS once per word. For word ``w`` and tap
``k``

``S(w) = sum over i of sgn(y(n) - N(d(n))) x sgn(ek(n))``

with ``sgn(0) = 0``. The step is +1 for ``S > 0``, -1 for ``S < 0`` and 0
otherwise, and 0 for a word cancelled while the tap's ``LMS_ENABLE`` bit is
clear. Steps already made are still applied. Steps saturate the weight at
-512 and 511. The step of word ``w`` is first used by word ``w + 8``: word
``w`` is cancelled with the weight after the steps of all
words up to ``w - 8``. This latency is counted in words, so the result does
not depend on gaps in the input.

The canceller feeds ``y`` to the block buffer and to the table adaptation.
Its pipeline has a valid bit in every stage and drains on idle cycles. The
data registers of a stage load only when the stage before holds a word or a
flush, so between words the datapath, the block buffer's write data and the
adaptation's sample stay at the last word's values.

Block buffer and blocks
-----------------------

Block ``k`` of a frame (``k = 0`` to ``SUBDECODERS - 1``) is 256 samples
``s(t)``, ``t = 0`` to 255, taken from 16 consecutive words of the sequence
carry, ``f0`` ... ``f(F-1)``, tail. Its first word is ``f(14k - 1)``, where
``f(-1)`` is the carry and ``fF`` is the tail, and ``s(t)`` is lane
``t mod 16`` of word ``f(14k - 1 + t div 16)``. Neighbouring blocks overlap by
16 samples at each end.

Each frame is held in one of two 256 x 128 single-port RAMs, address ``a``
holding ``f(a - 1)`` (address 0 the carry, address ``F + 1`` the tail).

Sub-decoders
------------

``SUBDECODERS`` identical sub-decoders decode the blocks of a frame in lock
step, one trellis step per cycle. The state is the previous symbol. For every
step ``t`` of block ``k``:

- ``c(t) = slice(s(t))``, with ``c(-1) = c(-2) = 0``;
- the reference of the transition from ``a`` to ``b`` is
  ``R(a, b) = table[16 c(t-2) + 4a + b]``, from the working table of the
  frame;
- the branch metric is ``B(a, b) = |s(t) - R(a, b)|``;
- the path metrics are 10-bit modulo numbers, all zero before step 0. For
  each state ``b`` the candidates are ``P(a) + B(a, b)`` for ``a = 0`` to 3.
  Candidate ``x`` is at most ``y`` when ``(x - y) mod 1024`` is 0 or at least
  512. The survivor ``a*`` is the lowest ``a`` whose candidate is at most every
  other, the new metric of ``b`` is that candidate, and ``a*`` is stored as the
  survivor of ``b`` at step ``t``.

The metric spread is at most 255, so candidates differ by less than 512 and
the modulo comparison is exact.

After step 255 the end state is the lowest state whose metric is at most
every other. Traceback starts there and follows the survivors back: the
state at step 255 is the end state, and the state at step ``t - 1`` is the
survivor stored for the state at step ``t``, for ``t = 255`` down to 17. The
decision for step ``t`` is the state at step ``t`` (the symbol at ``t``).
Steps 16 to 239 are kept. They are the symbols of words ``f(14k)`` to
``f(14k + 13)``.

Output
------

The decisions of a frame leave as ``F`` words in the order of the frame's
input words. Output word ``m`` carries the decisions for input word ``fm``,
symbol ``i`` in bits ``2i+1:2i``. ``out_sof`` is high on word 0 of every
frame. A word is taken in a cycle with ``out_valid`` and ``out_ready`` both
high, and ``out_valid``, ``out_sof`` and ``out_data`` hold while ``out_ready``
is low.

Table adaptation
----------------

Every word that enters the canceller updates one accumulator. For word ``w``
the lane is ``j = w mod 16`` and ``n = 16w + j``. The pattern is

``p = 16 d(n-2) + 4 d(n-1) + d(n)``

from the canceller's decisions, with decisions before the first word after a
reset taken as code 0. While ``ADAPT_ENABLE`` is set the 24-bit signed
accumulator of ``p`` becomes

``acc = acc + (((y(n) << 16) - acc) >>> mu)``

with a 25-bit difference and an arithmetic shift. The result always lies
between the old value and ``y(n) << 16``, so it cannot overflow. Every update
also writes ``rnd(acc / 2^16)``, saturated to 8 bits, into the shadow table.
An accumulator that has not been written since a core reset reads as
``N0(p mod 4) x 2^16``, with ``N0`` = -96, -32, 32, 96 (the reset value of
``LEVELS``), and the shadow table resets to ``N0(p mod 4)``.

Updates of one pattern in consecutive words forward their results, so every
update sees all earlier ones.

Three copies of the table exist: the shadow table, which every update writes;
the pending table, which copies the shadow table once the adaptation has
applied a frame's tail word (or at the frame's flush); and the working table,
which copies the pending table when the sub-decoders start the frame. Frame
``f`` is therefore decoded with the shadow table as it stood after the update
of its tail word, or at its flush for a flushed frame. The copies are made
whether or not adaptation is enabled, so a table written over the bus
reaches the decoders from the next copy on.

Control
-------

The AHB-Lite slave on ``fabric_clk`` forwards each access to the register
file in the core domain over a four-phase request and acknowledge handshake,
and holds ``hreadyout`` low until the acknowledge returns. The core half of
the handshake (request synchronizer, acknowledge and read data) is reset by
the fabric reset alone, so a core reset cannot end an acknowledged read
early.

Throughput
----------

Every stage hands over whole frames and repeats every 256 cycles in steady
state. A frame starts decoding once it is complete with its tail, the
previous table copy has been taken, and the history RAM that it will use is
free. With ``in_valid`` and ``out_ready`` held high the block delivers one
frame every 256 core cycles, that is ``224 x SUBDECODERS / 256`` decisions a
cycle (14 at 16). Back-pressure stops the chain frame by frame and finally
lowers ``in_ready``. An ``ACC`` access that has found no free update slot in
256 cycles also lowers ``in_ready`` for one cycle (Interface, Accesses that
meet the data path). In the steady state above every access finds a free
slot sooner, so the throughput holds.

Pass-through
------------

``tx_out`` is ``tx_in`` delayed by exactly two ``core_clk`` registers, with no
reset and no clock gate.

Resets
------

Both resets are asynchronous at the pins and synchronized by two register
stages in their own domain. A reset acts two rising edges of its clock after
its pin falls and ends two rising edges after its pin rises. The fabric sees
the core reset begin and end two ``fabric_clk`` edges after ``core_rst_n``
falls and rises. While ``test_mode`` is high the synchronized resets follow
the pins directly. Every other register has a synchronous reset or none.

``core_rst_n`` must stay low for at least 10 ``core_clk`` cycles and at least
4 ``fabric_clk`` cycles (10 ns at the functional clocks). It clears the whole
core domain apart from the core half of the bus handshake: every frame in
flight is lost, ``in_ready`` and ``out_valid`` are low in every cycle in
which the synchronized core reset is active, the registers and counters
return to their reset values, the weights to zero and the accumulators to
unwritten. The pass-through keeps running. The fabric domain sees the core
reset through a synchronizer. A bus access that is not acknowledged when the
fabric sees the core in reset ends with an ERROR response, and every access
while the fabric sees the core in reset also ends with ERROR. A request that
reaches the core half while the core is in reset is never carried out, even
if the reset ends before the request is withdrawn.

``fabric_rst_n`` must stay low for at least 4 ``fabric_clk`` cycles and at
least 10 ``core_clk`` cycles. It resets the AHB slave and the core half of the
handshake. While it lasts ``hreadyout`` is high, ``hresp`` is OKAY and
transfers are ignored. The core domain keeps decoding, and the register
contents stay. A write in progress when the fabric reset starts may or may
not take effect.

Both resets together, at their minimum length from any state, return the
block to its reset state. A transfer is accepted from the first cycle after
a reset ends. For the AHB port a core reset ends when the fabric sees it
end. The fabric takes the core reset from the pin, so after both resets
together the first access after the fabric reset ends is accepted.

Clock gating and test
---------------------

Every pipeline group and every sub-decoder has its own clock gate. A gate is
enabled by its group's valid bits or by its domain's synchronized reset, so
every gated register sees the synchronous reset. The gates' test enable is
``scan_en``. All registers except those of the pass-through and of the
synchronizers sit behind a gate.

In the canceller, the table adaptation and the history the gates are nested.
Each of these units has a gate on its whole clock branch, enabled whenever
any gate below it is, so the branch stops when the unit has nothing to do.
In the canceller and the adaptation, the valid bits have one gate below it,
and the data registers of each pipeline stage have their own, enabled by the
valid bits of the stage before, so the data hold still between words. The
canceller's weight update and majority vote have one gate each. In the
history, the survivor row and the end states have their own gates below the
unit's gate. The sub-decoders keep one gate each and no gate above them,
because the tree above their 16 gates is a few buffers.

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run
at 100 MHz from one tester source. All flip-flops become scan flip-flops
(SDFH, QN only, so chains invert) on 16 chains whose lengths lie within 10%
of each other. A chain that passes between the two clocks passes a lockup
latch. The chains are stitched in the clock tree's order once the tree is
built (see Clock tree below), so their membership and order are free and
are read from the netlist.

Memories
--------

Every RAM is an ASAP7 platform macro behind a project wrapper
(``turmeric_ram_sp`` for the single-port, ``turmeric_ram_2p`` for the two-port
macros). The macros have abstract views with typical timing only, so timing
that involves them is derated by 10% and every figure that rests on them is an
estimate.

================== ====================== ===== ===============================
use                macro                  count sizing
================== ====================== ===== ===============================
block buffer       ``fakeram_256x128``    2     a frame needs 14 x 16 + 2 = 226
                                                of 256 words: carry, frame,
                                                tail
decision history   ``fakeram_256x128``    2     256 steps x 16 decoders x 8 bits
reorder            ``fakeregfile_128x64`` 2     224 of 256 decision words a
                                                frame, two a row, masked writes
echo delay lines   ``fakeregfile_64x64``  2     one per tap, 128 decision words
                                                of 32 bits, two a row. The
                                                longest delay needs words back
                                                to w - 126, so two words spare
                                                cover the write latency
pattern            ``fakeregfile_64x64``  1     64 accumulators of 24 bits
accumulators
================== ====================== ===== ===============================

For IR drop each 256 x 128 macro counts 8 mW and each two-port macro 3 mW,
which are estimates.

Size
----

The first synthesis of the full design, at the slow corner with
``SUBDECODERS`` = 16 and the hierarchy kept for counting, gave 111,651 cells
(flat synthesis 99,322). The plan's estimate was about 70,000.

======================================== ========= ===========
unit                                     cells     plan
======================================== ========= ===========
sub-decoders, 16 x 5,013                 80,208    54,400
echo canceller with delay-line control   13,539    2,500
table adaptation and the three tables    7,436     4,300
input framing and block buffer           1,888     700
history, traceback, transpose            3,672     3,200
reorder and output                       908       300
pass-through                             1,056     550
AHB slave, bridge and registers          2,795     2,500
======================================== ========= ===========

A sub-decoder holds 3,353 cells of its own and four add-compare-select
units of 415 cells. The canceller is over its estimate because each of its 32
lane products is a shift-and-add of a 10-bit weight, with rounding and
saturation for every lane. Flat synthesis merges logic across the units and
gives 99,322 cells, within 1.5 times the planned 104,000.

``SUBDECODERS`` stays at 16, although the count nearest 52,000 cells would be
the lowest allowed. Half load accepts 0.5 words a cycle and full load
``14 x SUBDECODERS / 256``, so at 13 sub-decoders half load needs at least
70% of full-load power before any fixed power is counted, above the 65%
limit. At 16 the ratio is 57% before fixed power.

Floorplan
---------

The core is a 2:1 rectangle with the long edges north and south. At the
first synthesis the cells take 12,671 um2, 13,634 um2 once every flip-flop is
a scan flip-flop, and the macros 6,882 um2. At 54% utilization this gives a
core of 275.40 x 137.70 um (37,923 um2) inside a die of 279.72 x 142.02 um
(39,726 um2). The 84 um RAMs fit the height with 53 um of rows above them.
The outline is fixed with the RTL. The first routed layout holds 15,205 um2
of standard cells, 58.6% of the core with the macros, after scan, the clock
trees and the timing repairs.

The data flow runs west to east:

============================= ====================================================
region (west to east)         contents
============================= ====================================================
west strip                    input registers, echo canceller, the two delay-line
                              RAMs
block-buffer column           both block-buffer RAMs, flush with the south edge,
                              pins facing east, an 8 um channel between them
centre                        sub-decoder array, the working table and the
                              accumulator RAM at its centroid
history column                both history RAMs, flush with the south edge, pins
                              facing west
east strip                    traceback, transpose, the two reorder RAMs, output
                              registers
============================= ====================================================

The transmit bus runs straight from its north pins to its south pins through
a macro-free column in the east third of the decoder array. Its first bank
lies next to the north pins and its second next to the south pins. Pins are
placed by interface:

=========== ======================================================
edge        pins
=========== ======================================================
west        ``in_*``
east        ``out_*``
north       ``tx_in`` (east third), AHB (west half), clocks and
            resets (middle)
south       ``tx_out`` (below ``tx_in``), ``scan_*`` and
            ``test_mode`` (west half)
=========== ======================================================

Signals use M2 to M7. The block's static IR drop budget is 2.5% of the 3%
limit per rail, measured from the M9 straps (Power grid, Drop). The chip
grid above the block adds its own drop within the remaining 0.5%.

Power grid
~~~~~~~~~~

The grid has three parts. The M1 and M2 cell rails run along every row.
Vertical M9 straps cover the core and are the block's supply pins. Over each
memory a local grid of vertical M5 straps and horizontal M8 straps reaches
the memory's M4 supply pins. Via stacks from M2 to M9 join the rails to the
straps wherever a rail crosses an M9 strap of its net.

M8 is used only over the memories. A wide M8 strap needs 1 um of space to
any other M8 shape, so over the rows it would remove the rail stacks of the
opposite net along its whole length and leave those rails unconnected.

================= ========== ======== ============== ==========================
layer             direction  width    pitch per net  where
================= ========== ======== ============== ==========================
M1, M2 rails      horizontal 0.018 um 0.54 um        every row
M9 straps         vertical   1.6 um   8 um           whole core, VSS at
                                                     x = 4.16 + 8k um, VDD at
                                                     x = 8.16 + 8k um
M8 straps         horizontal 1.6 um   10 um          each memory, offset 1 um,
                                                     reaching into the 2 um
                                                     halo to the M9 straps
M5 straps         vertical   0.216 um 2.4 um         each memory, offset 0.6 um
================= ========== ======== ============== ==========================

Each via layer is given a cut pitch that meets its own spacing rule in the
PDK's DRC deck.

============ ========================= =========================================
connection   vias                      rule met
============ ========================= =========================================
M1 to M2     V1 along the rails        V1 spacing, 18 nm
M2 to M9     two cuts a layer at       V2 and V3 spacing 18 nm, V4 and V5 33 nm,
             0.1 um on V2 to V8        V6 45 nm, V7 46 nm and V8 57 nm, which
                                       needs 0.097 um for the 40 nm V8 cut
M4 to M5     two bar cuts of 0.216 x   V4 spacing 33 nm, and the cut spans the
             0.024 um at 58 nm, the    strap width
             PDK's wide power rule
M5 to M8     5 x 3 cuts at 0.078 um on V5 33 nm, V6 45 nm and V7 46 nm
             V5, V6 and V7             spacing; five rows keep the M6 landing
                                       pad under its 0.64 um maximum width
M8 to M9     14 x 14 cuts at 0.114 um  V8 spacing, 57 nm, with every cut on the
                                       1 nm grid, which the default 0.097 um
                                       pitch misses
============ ========================= =========================================

Only two cuts are used in the rail stacks so that most M3, M5 and M7 tracks
under an M9 strap stay free for signals.

Current
^^^^^^^

The supply is 0.7 V at TT. The standard cells draw 63 mW at full load over
about 15,200 um2 of cells. The rows cover the 275.4 x 137.7 um core less the
6,882 um2 of memories, about 31,000 um2. At the placement density of 0.62 the
densest regions draw 63 mW x 0.62 / 15,200 um2 / 0.7 V, or about 3.7 uA/um2.

================== ===== ============= ============== ============
region             power current       area           density
================== ===== ============= ============== ============
standard cells     63 mW 90 mA         31,000 um2     3.7 uA/um2
                                                      (densest)
fakeram_256x128    8 mW  11.4 mA each  16.72 x 84 um  8.1 uA/um2
fakeregfile_128x64 3 mW  4.3 mA each   8.36 x 33.6 um 15.3 uA/um2
fakeregfile_64x64  3 mW  4.3 mA each   8.36 x 28 um   18.3 uA/um2
================== ===== ============= ============== ============

The memory figures are the estimates used for IR analysis, so every drop that
depends on them is an estimate.

Drop
^^^^

The drop is counted from the M9 straps, which the chip grid feeds, and the
block's budget is 2.5% (17.5 mV) of the 3% limit per rail. The sums below use
the PDK's sheet resistances (M1 1.268, M2 0.832, M4 0.487, M5 0.463 and
M8 0.401 ohm/sq) and cut resistances (V2 and V3 17.2, V4 and V5 11.8, V6 and
V7 8.2, V8 6.3 ohm).

A VDD rail feeds 0.54 um of rows, so at 3.7 uA/um2 it carries 2.0 uA per um.
M1 and M2 in parallel give 27.9 ohm/um. Between stacks 8 um apart the
midpoint drops 2.0 uA/um x 27.9 ohm/um x (8 um)^2 / 8, or 0.45 mV. Each stack
carries 16 uA through 46 ohm (two cuts a layer, and one on V5), which adds
0.74 mV. The cells therefore see about 1.2 mV (0.2%), and the 8 um M9 pitch
is set by the memories and by the chip grid, not by the rows.

The worst memory is ``fakeregfile_64x64``, with the highest current density.
Each net has 20 pin stripes, three M5 straps and three M8 straps over it.

======================================== ===========================================
step                                     drop
======================================== ===========================================
M4 pin stripe to the nearest M5 strap    0.21 mA a stripe, 5.1 ohm/um, 2.4 um
                                         between straps: 0.1 mV
V4, two bar cuts (5.9 ohm)               71 uA a crossing: 0.4 mV
M5 strap between M8 straps 10 um apart   1.43 mA over 28 um, 2.14 ohm/um: 1.4 mV
M5 to M8 stack, 15 cuts a layer          0.48 mA through 1.9 ohm: 0.9 mV
M8 strap to the M9 strap, up to 4 um     1.43 mA, 0.25 ohm/um: 0.7 mV
V8, 14 x 14 cuts                         below 0.1 mV
total                                    about 3.5 mV (0.5%)
======================================== ===========================================

A ``fakeram_256x128`` has seven M5 straps of each net, each crossed by eight
or nine M8 straps, and comes to about 1.5 mV. With the cells' drop on top, the
estimate stays below 5 mV (0.7%). The rest of the 2.5% budget is kept as
margin, because clock buffers and other dense clusters draw several times the
average density, the memory currents are estimates, and the chip grid's own
drop to the M9 straps comes on top of the block's.

The widths follow from rules more than from the drop. The M5 width of
0.216 um is the one at which the PDK's wide power via spans the strap, and
the 2.4 um pitch puts three straps of each net over the 8.36 um register
files. The M8 pitch of 10 um puts at least three straps of each net over the
28 um register file, and 1.6 um on M8 and M9 stays under the 2.0 um maximum
width.

Clocks and timing
-----------------

``core_clk`` runs at 1.0 ns at SS (0.63 V, 100 C), with hold also met at FF.
Setup uncertainty is 30 ps and hold uncertainty 10 ps, with 5% early and late
derates on cells and nets and 10% on the macros, whose views are typical
only. A register-to-register path therefore has about 920 ps for the
clock-to-output, logic, wire and setup together (970 ps after uncertainty,
less the 5% late derate), or about 850 ps of logic and wire, before the
derate on the part of the clock paths that the two registers do not share.

``fabric_clk`` runs at 2.5 ns with 75 ps setup and 10 ps hold uncertainty.
The paths between the clocks are bounded by ``set_max_delay`` of 1.0 ns with
no hold check. Each ends at a two-stage synchronizer or at data that the
four-phase handshake holds stable while the request is high.

Port budgets count from the mean clock arrival over all of the clock's
registers, and the registers at the ports lie within 30 ps of that mean at
every corner. Inputs have 400 ps (samples), 450 ps (``out_ready``), 550 ps
(transmit) and 1.1 ns (AHB) outside the block, so each input register sees
between 420 ps and 1.3 ns of wire and buffering after uncertainty and
derates.

The planned critical paths are the add-compare-select loop and the
reference select with the branch metrics in the sub-decoders, and the
accumulator update loop in the adaptation. The loop compares all six
candidate pairs of a state at once by the sign of their 10-bit difference.
The accumulator update is one three-operand addition with a carry-in.
Because the low 16 bits of ``y << 16`` are zero and mu is below 16,
``((y << 16) - acc) >>> mu`` equals ``((y << 16) >>> mu) + ~(acc >>> mu)``,
plus one when the low mu bits of ``acc`` are zero, so the loop also holds a
zero detect over those bits.

In ``shift`` both clocks run at 10 ns from one tester source, so the two
domains are timed together there, and every port is held to 40% of the
period. The tester holds both resets inactive through shift, so they are
constants there. ``scan_en`` is not held in the shift constraints but timed
as an input at 100 MHz, because OpenSTA passes no clock through a clock gate
whose test enable is held at 1. Every flip-flop therefore stays clocked in
shift, and the mode times the scan paths, ``scan_en`` into the flip-flops
and the gates, and the D paths as well. Every flip-flop captures its scan
input while ``scan_en`` is high, so a path from one clock into a D pin of the
other clock's scan flip-flops is never captured in shift, and its hold is not
timed. The chains' own crossings, into scan inputs through the lockup
latches, are timed.

The flow itself times a third set of constraints, ``flow``, which is the
function mode with ``scan_en`` left free. The scan paths between neighbouring
flip-flops then get hold repair against the built tree, which the function
mode, with ``scan_en`` held at 0, would not give them. Setup from ``scan_en``
is not timed there, because the enable only switches in ``shift``, where the
shift mode times it at 100 MHz. The flow set also times hold from each clock
into the other clock's scan inputs, as shift does, so the chains' crossings
get hold repair too. Sign-off times only ``func`` and ``shift``. The flow
repairs hold with a 12 ps margin, of which routing took up to 11 ps in the
first routed layout. The flow set also keeps every net to 24 loads:
in the closing run the placement repair had buffered a 79-load net and a
113-load net whose routed wires came out far slower than their estimates
(442 ps of slew, and 200 ps of wire ahead of a setup miss). Sign-off limits
no fanout.

Clock tree
~~~~~~~~~~

Each clock has one tree, built by the flow's tree builder with BUFx12 (LVT)
buffers and wires estimated as M5. The 69 clock gates are resized from the
wrapper's ICGx1 (RVT) to ICGx4 (LVT) before the tree is built, because the
small gate's slow edge added about 100 ps to every gated branch. The builder
balances the gated branches against the ungated flip-flops with delay
buffers.

The builder stops splitting a branch at 15 sinks, so below a sub-decoder's
gate a bottom net drives 9 to 19 leaf buffers over 60 to 120 um, with up to
290 ps of slew at SS, and the leaf buffers of one gate see their inputs
80 ps apart. Its tap points on the trunk leave the gates' group means 90 ps
apart, and the flip-flops' arrivals spread over 170 ps at SS. The builder's
own options do not change this. A rebuild of the gated branches below their
gates, with every gate moved to a balanced tap, brought the port registers
within 18 ps of the mean at SS and halved the spread, but added about 510
clock buffers and 92 ps of insertion delay, and hold repair then needed
4,802 buffers at the clock tree against 2,915 without it. It is not part of
the flow, and the builder's branches stand.

The nine memories are held out of the tree builder, which would otherwise
clock them from its tree of clock gates, ahead of the flip-flops. After the
tree is built each memory gets its own BUFx12 beside its clock pins, and a
register file's read and write clocks stay on one net. The memories ask
50 ps of hold on every input, and most of their write data comes from
flip-flops behind clock gates, whose branches arrive ahead of the register
leaves. Each memory's buffer is therefore driven from the ungated tree net,
within 50 um of its pins, that leaves most in hand of 15 ps of hold and
60 ps of setup before repair: the parent of its nearest register leaf, or
one of the eight nearest nets of the register tree and of the branches that
feed the clock gates. An earlier clock gives the read side, with its 218 ps
clock-to-output, what the write side's setup loses. The arrival that each
memory gets is listed below.

The arrivals below come from the closing run's clock-tree database (commit
77cc5a9) with placement parasitics, against a mean of 433.0 ps at SS and
258.7 ps at FF over all registers. Hold and setup are the worst at the
memory's data pins before repair, as the selection saw them. They rest on
the abstract memory views and are estimates.

====================================== ============================ ======== ======== ========= =========
memory                                 tree net                     SS (ps)  FF (ps)  hold (ps) setup (ps)
====================================== ============================ ======== ======== ========= =========
``backend.history.ram0``               parent of its register leaf  485.7    286.7    -97.3     332.1
``backend.history.ram1``               register tree delay chain    434.0    257.2    -30.5     381.9
``backend.reorder.ram0``               leaf feeding clock gates     352.0    207.8    90.8      163.0
``backend.reorder.ram1``               leaf feeding clock gates     349.1    204.6    70.4      340.9
``frontend.adaptation.accumulators``    branch feeding clock gates   180.3    100.4    146.8     274.9
``frontend.block_buffer`` RAM 0        register tree delay chain    363.9    211.5    19.3      83.7
``frontend.block_buffer`` RAM 1        register tree delay chain    363.6    211.2    12.9      48.7
``frontend.canceller.delay_line`` 0    parent of its register leaf  546.3    332.3    -133.8    -12.8
``frontend.canceller.delay_line`` 1    parent of its register leaf  586.6    368.3    -191.2    5.4
====================================== ============================ ======== ======== ========= =========

Where no net within 50 um gave a better balance, the memory stays on the
parent of its nearest register leaf, and hold repair buffers its inputs
(the two canceller delay lines and ``backend.history.ram0`` in the closing
run). Timing is then repaired at SS and FF against the constraints read
with the tree built, so that port budgets count from the real mean arrival.

The tree builder balances the ungated register tree against the gated
branches with a chain of delay buffers ahead of the register tree, about
25 ps each at SS, and the registers at the die's edges, the pass-through
banks and the reset synchronizers, then arrive 40 to 90 ps after the mean.
After the memories are clocked, the port registers are brought to the mean
step by step: the latest leaf of port registers loses the lowest delay
buffer on its path, or, with none left, its leaf buffer is driven from one
level higher. A step is kept only if the port registers' squared excess
beyond 8 ps of the mean shrinks, no leaf of port registers is taken more
than 8 ps ahead of the mean, and no clock net's slew passes 45 ps at SS,
and the delay buffers left without a load are removed. The constraints are
then read again, since the mean has moved. Registers that share a branch
with the port registers move with them.

The port registers are judged in these steps, and for the chain ends below,
with a clock wire of their own, M5's resistance with 0.115 fF/um, and the
rest of the stage keeps the M5 estimate. Against sign-off's extraction the
M5 estimate runs the gated branches late and the ungated register tree
early, and it placed the port registers up to 31 ps from where sign-off has
them against the mean (standard deviation 10.8 ps over release 1.1's); the
lighter wire came within 9.7 ps (2.4 ps) on that layout. The value is a fit
to two routed layouts, and its cause was not traced.

A leaf buffer whose port registers then lie more than 8 ps from the mean at
SS or FF moves to the tree net of the same gate, within 40 um, whose
arrival plus 0.08 ps a micron of wire fits best. The move is kept only if
the worse of the two offsets shrinks and the new net stays within 45 ps of
slew, and a branch left without a load is removed.

The chains are then stitched again in the tree's order. A flip-flop's QN
drives the next one's SI directly, so a step onto a leaf that is clocked
later misses hold, and with the derates a step between leaves of different
branches loses a further 10 to 15 ps at FF. The placement-time chains ran
through horizontal bands regardless of the tree, and before repair 6,336 of
their 13,203 scan inputs lay within the 12 ps hold margin. The new order
walks the tree from each clock's root: the flip-flops of a net first, by
falling early arrival, then its subtrees, each as a whole and by falling
mean early arrival. The fabric flip-flops lead, so one chain changes clock,
through one lockup latch clocked from the leaf of the flip-flop that
launches into it. The sequence is cut into 16 chains of equal length,
never between a synchronizer's first stage and its second, which follows it
wherever it sits in the tree. A chain's first flip-flop is captured from
its ``scan_in`` port and its last one drives its ``scan_out`` port, so both
are port registers in every mode. Each chain's ends are therefore taken
from the flip-flops of its clock, outside synchronizer pairs, that lie
within 3 ps of the mean at SS and at FF with the port registers' wire, the
nearest to the chain's end, even from another chain, so that the chains
hold 819 to 828 flip-flops on release 1.1's placement. The chains take the scan ports from west to
east by the place of their first flip-flop. A ``scan_out`` port whose old
buffer also drove logic gets a BUFx2 of its own, so that every port that
switches is driven by a buffer. A step of more than 20 um gets
a BUFx2 beside the launching flip-flop, so
that the flip-flop's QN, which often also drives a critical path, does not
drive the long wire. Slew is then repaired once more for the scan nets, and
timing repair follows.

The clock tree and the scan order are held to these targets, which are the
design's own and come on top of the limits above:

================================================ ====================== ====================== ======================
target                                           release 1.1 (run 25)   release 1.2 (run 37)   release 1.3 (run 45)
================================================ ====================== ====================== ======================
at most 4,000 hold buffers in the final netlist  12,790                 2,939                  3,355
port registers within 20 ps of the mean at SS,   28.8 ps at SS, through 16.6 / 13.9 / 12.9 ps  17.2 / 15.8 / 16.4 ps
TT and FF, with no register moved by the routed  the routed repair's    at SS / TT / FF, none  at SS / TT / FF, none
repair                                           register move          moved                  moved
standard-cell area below release 1.1's           15,314.4 um2           14,634.4 um2           14,670.6 um2
full-load standard-cell power below release      69.32 mW               68.23 mW               68.61 mW
1.1's
================================================ ====================== ====================== ======================

The idle and half-load ratios, the gating share and the SLVT share keep
their limits: in release 1.3 they are 7.75%, 62.06%, 99.91% and 18.12%
(release 1.2: 7.67%, 62.01%, 99.91% and 18.23%; release 1.1: 8.00%,
62.13%, 99.91% and 16.85%).


Routed repair
~~~~~~~~~~~~~

Routing takes up part of the hold and slew margins that the estimates
leave, so the routed database is repaired once more before fill, against
parasitics extracted with the platform's rules and read at SS and FF:

- A leaf whose flops see more than 60 ps of clock slew at SS (about 55 ps at
  TT, against sign-off's 60 ps there) gives the flops within 20 um of its
  farthest one, if that lies over 30 um from the leaf buffer, a copy of the
  leaf buffer beside them, driven from the same net.
- A port register more than 29 ps from the mean arrival at SS moves to
  another net of its own clock gate's subtree: a leaf of that gate or a
  leaf's parent, or a net above its own leaf up to the gate's output. Each
  candidate is judged by the arrival at its input pin nearest the register,
  which must lie within 30 um, plus 0.15 ps for each micron between them;
  of the candidates that bring the register within 25 ps, the one that
  shifts it least is taken, so that its own paths move as little as
  possible; where none does, the register stays. A net whose pin nearest
  the register has more than 40 ps of slew at SS takes it only through a
  leaf buffer of its own, a copy of the net's tree buffer beside the net's
  driver, where the net's edge is sharpest, within 80 um of the register.
  The copy is timed there in the repair's session with its real input slew
  and 0.17 fF for each micron of wire to the register (the platform's M5
  capacitance, which the tree is built with), plus the same 0.15 ps a
  micron. A copy beside the register, counted at the fastest tree buffer's
  delay, left its input slew out: at the far end of a parent net with 77 ps
  of slew it took 39 ps, and the register so moved ended at 32.7 ps (runs,
  eco_routed, run 23).
  The routed repairs of releases 1.2 and 1.3 moved no register (their
  estimates put every port register within 29 ps), so the clock-tree target
  was met by the tree alone; the move stays as a last resort, and the clock-tree targets fail
  a layout on which it moves anything.
- Slew and capacitance are repaired with a 10% margin, setup with 5 ps, and
  hold with 10 ps at both corners without breaking setup. The repair uses
  the flow's dont-use list, as every other stage does.

Cells that the repair did not add or resize stay where they are while the
new ones are legalized. Every signal wire is then removed, and the flow's
detailed routing step routes the block anew from the global route, which
keeps the first route's guides for unchanged nets and routes the touched
ones incrementally. Given the old wires to keep, the detailed router's first
pass counted 1.6 million markers.
