Integration notes
=================

``turmeric`` is a hard block for the transceiver DSP. Each lane spreads its
symbols over four instances, so the die carries 16. Ports and registers are
in the interface description (Turmeric-MLSE interface, all sections).

The figures come from release 1.3: run 45 of the run records, ``make
signoff`` at twelve threads in a clean clone of commit 4b5915a, and the
hand-off, sign-off and power runs on its layout (run records, Release 1.3).
That layout is signed off: ``signoff run --release`` on it ends SIGNOFF
PASS. Every figure that rests on the
memories' abstract views (timing, memory power, IR drop) is an estimate.

Outline and placement
---------------------

========================= ===============================================
item                      value
========================= ===============================================
die (outline)             279.72 x 142.02 um, origin at the south-west
                          corner
core                      2.16 um inside the die on every side
orientation               R0 only. A mirror swaps the sample and decision
                          edges (MY) or the transmit input and output
                          edges (MX)
routing blockage          M1 to M9 over the whole outline, so no chip wire
                          crosses the block
signal pins               on all four edges, 0.3 um deep, on M4 and M6
                          (west, east) and M5 and M7 (north, south)
supply pins               VDD and VSS straps on M9, see Power grid
========================= ===============================================

Every edge carries pins, and the abstract blocks every routing layer over
the block, so instances cannot abut. A channel must be left on each side for
the wires to the pins. The horizontal step between instances must be a
multiple of the 8 um M9 pitch, because the die width is not, so that every
instance's straps land on the same chip straps (for example a step of 288 um
leaves 8.28 um channels). The vertical step is free as far as the grid is
concerned, because the straps run the full height.

Pin map
-------

Positions run from the south-west corner, along the edge, and give the
centres of the first and last pin of each group.

====== ============================== ========= ===================
edge   ports                          layers    position (um)
====== ============================== ========= ===================
west   ``in_ready``, ``in_sof``       M4        y 11.34, 13.21
west   ``in_valid``                   M6        y 12.30
west   ``in_data[127:0]``             M4, M6    y 14.10 to 130.67
east   ``out_ready``, ``out_sof``     M4        y 42.59, 45.95
east   ``out_valid``                  M6        y 44.30
east   ``out_data[31:0]``             M4, M6    y 47.63 to 99.42
north  AHB, ``hsel`` to ``hrdata``    M5, M7    x 44.75 to 123.08
north  ``core_rst_n``, ``core_clk``,  M5        x 136.86 to 142.86
       ``fabric_clk``,
       ``fabric_rst_n``
north  ``tx_in[263:0]``               M5, M7    x 167.72 to 201.17
south  ``scan_en``                    M5        x 74.17
south  ``test_mode``                  M7        x 75.73
south  ``scan_in[15:0]``              M5, M7    x 77.29 to 100.82
south  ``scan_out[15:0]``             M5, M7    x 102.40 to 125.90
south  ``tx_out[263:0]``              M5, M7    x 167.72 to 201.17
====== ============================== ========= ===================

Each bus alternates between its two layers, bit by bit. ``tx_out[i]`` lies
directly below ``tx_in[i]``, so the transmit bus can run straight from the
host interface block above the instance to the transmit DSP below it.

Clocks
------

=============== ========== ===================================================
clock           period     notes
=============== ========== ===================================================
``core_clk``    1.0 ns     functional, 10 ns in ``shift``
``fabric_clk``  2.5 ns     asynchronous to ``core_clk``, 10 ns in ``shift``
                           from the same tester source as ``core_clk``
=============== ========== ===================================================

The port budgets count from the mean clock arrival over all of the clock's
registers (Turmeric-MLSE specification, Clocks and timing). To time the
block against its neighbours as the budgets assume, the chip tree must
deliver each clock at the block's clock pin earlier than at the neighbouring
registers by that mean arrival, given in the table below.

============== ====== ================ ================== ================ ==================
clock          corner mean arrival,    farthest port      mean arrival,    earliest / latest
                      all registers    register from the  hand-off session clock pin of the
                      (sign-off, ps)   mean (sign-off)    (ps)             model (ps)
============== ====== ================ ================== ================ ==================
``core_clk``   SS     382.7            -17.2 ps           382.7            127.9 / 410.3
``core_clk``   TT     285.5            +15.8 ps           -                -
``core_clk``   FF     230.7            +16.4 ps           230.7            78.5 / 264.1
``fabric_clk`` SS     147.9            -4.0 ps            147.9            117.7 / 128.5
``fabric_clk`` TT     108.1            -3.0 ps            -                -
``fabric_clk`` FF     86.4             -2.5 ps            86.4             73.9 / 81.0
============== ====== ================ ================== ================ ==================

The first two columns come from sign-off's clocks check of the release
layout, over 790 port registers of ``core_clk`` and 80 of ``fabric_clk``
in the function mode. For ``core_clk`` the farthest port register is
``core_reset_sync.stage2`` at SS and
``backend.subdecoder[12].unit.path_metrics[35]`` at TT and FF; for
``fabric_clk`` it is ``ahb_slave.ready_level``. All lie within the
specification's 30 ps at every corner and within the clock-tree target of
20 ps. The sign-off means are the reference of the port budgets. The port
delays of the hand-off SDC refer to the clock pins of the registers nearest
the sign-off mean at SS, and the same pins serve at FF. The hand-off column
is the mean that the hand-off sessions wrote beside the timing models
(``turmeric_ss_clocks.txt``, ``turmeric_ff_clocks.txt``); it equals
sign-off's to 0.1 ps. The last column holds the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` of the timing models.
The arcs of the timing models already count from the clock pin, so chip
timing with the models needs no latency of its own for the block.

The hand-off check found every port arc of both timing models within its
budget (Hand-off views). At SS the tightest are ``out_ready`` (437.8 ps of
520 ps setup), ``in_valid`` (401.7 of 570 setup), ``out_valid`` (379.3 of
520 clock-to-output), ``in_ready`` (319.3 of 570 clock-to-output) and, on
the transmit bus, ``tx_in[238]`` (226.4 of 420 setup) and ``tx_out[5]``
(155.7 of 420). At FF the check reads every hold and clock-to-output figure
at -10 ps or less, and the nearest is ``hwdata[30]`` hold at -37.7 ps.

The two domains meet only inside the block, in the AHB handshake, with paths
bounded to 1.0 ns and no hold check. The chip level needs no exception for
them.

Resets
------

Both resets are asynchronous at the pins and synchronized in their own
domain by two register stages. Both clocks must run while either reset is
low, because every other register resets synchronously.

================ ============================== =====================================
reset            minimum low time               ends
================ ============================== =====================================
``core_rst_n``   10 ``core_clk`` cycles and     two ``core_clk`` edges after the pin
                 4 ``fabric_clk`` cycles        rises, and for the AHB port two
                 (10 ns at the functional       ``fabric_clk`` edges after it
                 clocks, 100 ns in ``shift``)
``fabric_rst_n`` 4 ``fabric_clk`` cycles and    two ``fabric_clk`` edges after the
                 10 ``core_clk`` cycles         pin rises
================ ============================== =====================================

At power-up both resets are held low together for the minimum time with the
clocks running, and may be released in either order. ``in_ready`` and
``out_valid`` stay low while the core domain is in reset. The first sample
word and the first AHB transfer are accepted in the first cycle after their
reset ends. A core reset alone drops every frame in flight and leaves the
pass-through running, and bus accesses end with ERROR until the fabric domain
sees it end. A fabric reset alone leaves the decoding and the register
contents untouched. The specification (Resets) gives the details. In
``shift`` (``test_mode`` high) the synchronizers are bypassed and the resets
act directly.

Data ports
----------

The samples enter on the west edge and the decisions leave on the east edge.
The lane equalizer must present a frame start with ``in_sof`` and must
tolerate ``in_ready`` low at any time. With ``out_ready`` high the block
takes one frame of 14 x SUBDECODERS words every 256 cycles, 0.875 words a
cycle at 16 sub-decoders against the 0.83 words a cycle that a quarter lane
delivers.

The transmit bus enters on the north edge and leaves on the south edge with
a latency of exactly two ``core_clk`` cycles. Its registers are never reset
or gated.

Power
-----

Power of one instance at TT in the function mode, over the steady window of
each bench run, from the power runs of the release layout (run records,
Release 1.3). The memory figures are the specification's
stated power (8 mW for a 256 x 128, 3 mW for a two-port macro), with the
switching power of the nets that the memories drive, and are estimates.

========= =========================== ============== ============ ==============
load      bench run                   standard cells memories     total mW
                                      mW             mW (est.)    (16 instances)
========= =========================== ============== ============ ==============
full      sustained workload          68.61          47.16        115.76 (1,852)
half      ``in_valid`` half the       42.58          47.09        89.66 (1,435)
          cycles
idle      ``in_valid`` low, transmit  5.32           47.00        52.32 (837)
          bus at full activity
========= =========================== ============== ============ ==============

Power was not computed at SS or FF, and the gate-level runs have no cell
delays, so glitch power is left out. Half load is 62.06% and idle 7.75% of
full load (standard cells), within the limits of 65% and 16%.

Power grid
----------

The block's grid uses the M1 and M2 cell rails, M9 straps over the whole
core and an M8 grid over the memories. The chip grid must land on the M9
straps, which are the block's supply pins. The table holds the settings of
the grid script, which the release run used. Positions are in block
coordinates.

================================= ==================================================
setting                           value
================================= ==================================================
M9 straps                         vertical, 1.6 um wide, 2.4 um apart, one VDD and
                                  one VSS in every 8 um
M9 offset                         first strap centred 2 um east of the core edge,
                                  which is at x = 2.16 um
M9 strap centres (release 1.3     VSS at x = 4.16 + 8k um (35 straps), VDD at
abstract)                         x = 8.16 + 8k um (34 straps), y = 2.12 to 139.90 um
cell rails                        M1 and M2, 18 nm wide on the 0.54 um row pitch
memory grid                       M8 horizontal, 1.6 um wide, 3.4 um apart, 10 um
                                  pitch, offset 1 um, and M5 vertical, 0.216 um
                                  wide, 2.4 um pitch, offset 0.6 um, over each
                                  memory with a 2 um halo
================================= ==================================================

The specification gives the block 2.5% (17.5 mV) of the 3% static IR drop
limit per rail, measured from the M9 straps with ideal supplies. The drop of
the chip grid down to the M9 straps adds to the block's and must fit in the
remaining 0.5%. The release run drops 1.52% (10.62 mV, VSS) and 1.41%
(9.88 mV, VDD) at worst, with the memories at the specification's stated
power, an estimate because it rests on those figures. The first routed
layout, with an earlier grid, dropped 8.66%.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. In ``shift`` both
are 1 and both clocks are driven by one 100 MHz tester clock. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``.

============ ============ =============== =====================================
chains       length       output          lockup latch
============ ============ =============== =====================================
0, 1, 6, 9,  828 flops    not inverted    none
10
2, 13        823 flops    inverted        none
3, 4         827 flops    inverted        none
5            827 flops    inverted        one
7, 12        826 flops    not inverted    none
8, 15        825 flops    inverted        none
11           821 flops    inverted        none
14           822 flops    not inverted    none
============ ============ =============== =====================================

The scan flip-flops have only an inverted output, so a chain of odd length
inverts the shifted data. The lockup latch sits where chain 5 passes from
``fabric_clk`` to ``core_clk`` flip-flops. A full load or unload takes 828
shift cycles. The chain lengths and latches are those that ``make
check-chains`` read from the release layout, and all 16 chains were shifted
through in a simulation of its netlist (``make scan-shift`` in the release
run).

Faults of earlier releases
--------------------------

Releases 1.0 to 1.2 have two faults that release 1.3 mends.

- An ``ACC`` access with ADAPT_ENABLE set waits for a core cycle in which no
  word leaves the canceller. While words enter in every cycle and no frame
  completes (every frame abandoned by the next ``in_sof``), no such cycle
  comes, and ``hreadyout`` stays low, which stalls the AHB bus. Software
  avoids it in those releases by clearing ADAPT_ENABLE around ``ACC``
  accesses. From release 1.3 an access ends within the bound that the
  interface gives (Turmeric-MLSE interface, Accesses that meet the data
  path).
- Their shift-mode constraints, in sign-off and in the hand-off
  ``turmeric_shift.sdc``, hold ``scan_en`` at 1, and OpenSTA then passes no
  clock through the clock gates, so the shift mode timed almost no gated
  flip-flop. Use the shift constraints of release 1.3, which leave
  ``scan_en`` free.

Known weaknesses of release 1.3
-------------------------------

The release layout passes sign-off and every project check. These are its
known weaknesses, with the figures of the release run:

- Setup at SS has 8.0 ps of margin, on the path from
  ``backend.control.step_count[0]`` to
  ``backend.subdecoder[5].unit.code_back1[0]``, and hold at FF 6.8 ps, on
  the write data of ``backend.history.ram0``, whose timing view is an
  estimate.
- Clock skew is 90.7 ps, about a tenth of the period, because the gated
  branches arrive ahead of the ungated register leaves.
- The clock subtrees of the ``backend.subdecoder[11]`` and
  ``backend.subdecoder[5]`` gates were probed on release 1.2's layout
  only. There the first had one buffer level more than the other gates of
  its size, and their branch nets had up to 91 and 118 ps of slew at SS.
  On release 1.3 sign-off reads the clock slew at TT within 43.5 ps and
  every port register within 17.2 ps of the mean.
- The netlist holds 3,355 hold buffers, below the clock-tree target of
  4,000.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff``
and checks them. ``HANDOFF_ODB`` selects another database. Every view comes
from one database, so the views, the GDS and the sign-off run describe the
same layout.

=========================== =====================================================
file                        contents
=========================== =====================================================
``turmeric.gds``            the layout, a copy of the flow's final GDS
``turmeric.lef``            abstract of the outline and the pins, with the M9
                            supply pins and every layer blocked over the block
``turmeric.v``              gate-level netlist, without the fill, tap and decap
                            cells
``turmeric_ss.lib``         timing model at SS (0.63 V, 100 C)
``turmeric_ff.lib``         timing model at FF (0.77 V, 0 C)
``turmeric_ss_clocks.txt``  mean clock arrival at the registers at SS and FF,
``turmeric_ff_clocks.txt``  in ps, as sign-off reads it
``turmeric_ss.spef``        parasitics of the routed block, one file for each
``turmeric_ff.spef``        corner
``turmeric.sdc``            function-mode constraints as read against the built
                            tree
``turmeric_shift.sdc``      shift-mode constraints as read against the built tree
=========================== =====================================================

The timing models are written by OpenSTA (``write_timing_model``) in
function mode, with the clocks propagated through the built tree and the
parasitics of the same corner annotated. Each corner is written in an
OpenROAD session that has loaded only that corner's Liberty, because with
both corners loaded the fast model takes the slow clock-to-output. The
constraints are read without their port driving cell, because the model
would otherwise count the driver of the clock ports into every arc, so input
arcs start from the transition that the chip level applies at the pin.

The check that ends ``make handoff`` reads every view back. It fails when a
view is missing or empty, when the GDS does not hold ``turmeric`` as its top
cell, when the pins of the abstract or of either timing model differ from the
netlist's ports, when the abstract has no M9 supply pins, when a SPEF misses a
net of the netlist, when an SDC lacks one of the clocks, when a timing model
states another corner, and when a port arc of a timing model does not fit
the port budget at its corner. On the release layout it passes (Clocks
gives the tightest arcs); on the first routed layout it failed on 40
``tx_out`` bits.

Caveats
~~~~~~~

The memories are platform macros with abstract views and typical timing
only. Their GDS cells are empty, because the kit gives them no layout, and
the chip level must supply a layout for each of them. Inside the block their
timing is derated by 10% at both corners, so every timing figure of the
block that rests on them is an estimate.

The timing models hold the function mode only (``scan_en`` and
``test_mode`` at 0), so they have no scan arcs. Shift timing at the chip
level uses the netlist with its SPEF and ``turmeric_shift.sdc``. The models
list VDD and VSS as input pins without capacitance, which the chip level
must tie to its supplies or ignore. Their cell area (21,408.8 um2 in the
release layout) is the sum of the cell areas, while the outline in the
abstract is 39,726 um2.

The models carry no on-chip variation, so the chip level applies its own to
the ``turmeric`` cell. The kit has one set of extraction rules, so both SPEF
files carry the same resistance and capacitance, and the corners differ only
in the cell views.

The port delays in both SDC files refer to the clock pin of the register
nearest the mean clock arrival inside the block (``-reference_pin``). They
apply to the netlist with its SPEF, for example in flat timing of the chip,
and not to the Liberty cell, whose arcs already count from the clock port.

Estimates
~~~~~~~~~

Every figure on this page that involves the memories is an estimate: timing
(typical views derated by 10%), memory power (Liberty internal power and the
specification's stated figures) and IR drop (the stated figures). The power
figures also rest on gate-level runs without cell delays.
