Mean clock arrival of the hand-off views
========================================

The port budgets count from the mean clock arrival at a clock's registers
(Turmeric-MLSE specification, Clocks and timing). On release 1.2's layout
(runs/, release_1_2) four sessions read that mean for ``core_clk`` at SS, and
they gave three different figures:

================================= ============================== =========
session                           read from                      mean (ps)
================================= ============================== =========
sign-off, check ``clocks``        ``signoff run``                385.3
hand-off, SS timing view          ``turmeric_ss_clocks.txt``     357.0
routed repair                     ``eco_repair.log``             411.7
subtree probe, sign-off's SPEF    ``subtree_probe.log``          411.8
================================= ============================== =========

Every figure in this record was read again on the rebuilt release layout,
whose ``eco/6_final.odb`` has run 37's MD5 (e4f8c3401764b0128017ec75a6a30f62).
The hand-off views were written twice, with the script before and after the
change, and sign-off's clocks check ran on the same database:

.. code-block:: text

   make handoff FLOW_CORES=4 HANDOFF_DIR=DIR HANDOFF_ODB=RESULTS/eco/6_final.odb
   signoff run signoff/turmeric.toml --only clocks -D results=RESULTS --out DIR -j 2

   PASS  clocks       16 of 16 items passed, 2039 s
   port_skew/func/SS/core_clk: 0.016563 ns (at most 0.05), backend.output_port.out_data[21]$_DFFE_PP_/CLK at 0.3688, mean 0.3853; 0 of 790 port registers over

The other sessions below are replays of the hand-off, repair and probe
sessions in the flow's environment, at four threads and 2.1 to 3.1 GB each,
from scratch scripts that are not kept.

How the sessions differ
-----------------------

Sign-off and the hand-off take the mean with ``mean_clock_arrival`` of the
sign-off helper. It averages every register clock pin of the clock at its
active edge, midway between the early and the late arrival, and leaves out
the memories and the clock gates (13,116 pins of ``core_clk``). The routed
repair (``mean_register_arrival``) and the probe average ``arrival_max_rise``,
which is the late arrival.

========================= ===================== ===================== =====================
item                      sign-off and          routed repair         subtree probe
                          hand-off
========================= ===================== ===================== =====================
registers                 13,116 clock pins     13,125, the nine      13,116 scan flops
                                                memory clock pins     traced to the port
                                                included
arrival                   mid of early and      late                  late
                          late
clock port driver         ``BUFx4_ASAP7_75t_R`` ``BUFx4_ASAP7_75t_R`` ``BUFx4_ASAP7_75t_R``
                          (hand-off: none)
corners loaded            one                   slow and fast         slow and fast
parasitics                extraction of         extraction of         sign-off's SS SPEF,
                          ``6_final.odb``       ``5_eco_start.odb``   slow corner only
                                                (the routed base),
                                                read at both
constraints               ``func`` (hand-off    ``flow``              ``flow``, with
                          without               (``scan_en`` free)    ``scan_en`` and
                          ``set_driving_cell``)                       ``test_mode`` at 0
Liberty                   platform (sign-off:   platform              platform
                          the clock gate's arc
                          condition removed,
                          memory views of
                          build/views)
========================= ===================== ===================== =====================

All four read the 5% early and late derates of the constraints and
propagate the clocks. Both extractions use the platform's rules with the
same via resistances (17.2 ohm on V1 to V3 down to 6.3 ohm on V8), and the
hand-off's SS SPEF equals sign-off's byte for byte but for the date line.

One factor at a time
--------------------

Each step changes one thing in the session of the step before it, on
``6_final.odb`` unless the row says otherwise:

==== ===================================================== ========= ========
step session                                               mean (ps) change
==== ===================================================== ========= ========
1    hand-off SS session as written                        356.97
2    after ``write_timing_model``                          356.97    0.00
3    driving cells of the constraints applied again        385.34    +28.37
4    SPEF read again, OCV analysis set as sign-off does    385.34    0.00
5    sign-off's SS SPEF instead of the session's own       385.34    0.00
6    late arrival instead of the mid                       411.78    +26.44
7    the nine memory clock pins added                      411.71    -0.07
8    routed repair's session on ``5_eco_start.odb``        411.72    +0.01
9    subtree probe's session with sign-off's SPEF          411.78
==== ===================================================== ========= ========

Step 1 reproduces the hand-off figure, step 5 sign-off's (385.343 ps in its
report), step 7 the routed repair's and step 9 the probe's. Sign-off's own
list of the 13,204 sinks at SS equals step 5 pin by pin within 0.001 ps, so
its copy of the clock gate's view and its memory views move nothing.

Cause
-----

The hand-off session reads the constraints without ``set_driving_cell``,
because ``write_timing_model`` would count the clock port's driver into
every arc, and it then took the mean in that same state. The constraints
put ``BUFx4_ASAP7_75t_R`` on every input, the clock ports included. With it,
the clock port sees a 52 ps edge instead of an ideal one, the first clock
buffers start 17 to 19 ps later, and they take 9 to 12 ps longer at that
slew. Mid arrivals as the hand-off read them (A) and with the driving cells
applied (B):

.. code-block:: text

   root A core_clk load clkbuf_0_core_clk/A (BUFx12_ASAP7_75t_L) mid 6.02 (5.55/6.50) slew 19.61
   root A core_clk output clkbuf_0_core_clk/Y mid 34.88 (32.67/37.09) slew 20.03
   root B core_clk port mid 0.00 (0.00/0.00) slew 51.97
   root B core_clk load clkbuf_0_core_clk/A (BUFx12_ASAP7_75t_L) mid 24.65 (22.77/26.52) slew 56.90
   root B core_clk output clkbuf_0_core_clk/Y mid 62.74 (58.56/66.92) slew 21.57

Every ``core_clk`` register moves by 28.30 to 30.05 ps (``fabric_clk`` by
21.65 to 23.59 ps), so the offsets of the port registers from the mean do
not change by more than 1.7 ps.

The routed repair and the probe take the late arrival, which lies 26.44 ps
above the mid at SS. With the derates set to 1.0 the mean is 384.98 ps and
the late arrival still 7.2 ps above it, because the timer loads the early
edge with the lower and the late edge with the upper pin capacitance of
the views' ranges (0.344 and 0.461 fF on a ``SDFHx1`` clock pin). The 5%
derates give the other 19.3 ps. Against its own late mean the repair reads
every register's offset 3.6 ps lower to 5.5 ps higher than sign-off does,
so its 29 ps bar sits on a scale about 7% wider. The memories, the flow
mode, the second corner and the routed base database each move the mean by
0.07 ps or less.

Fix
---

``flow/handoff.tcl`` keeps the ``set_driving_cell`` calls that it holds back
from the timing model, and makes them once the model is written, before
``mean_clock_arrival``. The clock files that ``make handoff`` wrote on the
release layout, before and after:

============== ====== ============ ============ ==============
clock          corner before (ps)  after (ps)   sign-off (ps)
============== ====== ============ ============ ==============
``core_clk``   SS     357.0        385.3        385.3
``fabric_clk`` SS     123.3        146.4        146.4
``core_clk``   FF     222.5        232.5        232.5
``fabric_clk`` FF     77.0         85.4         85.4
============== ====== ============ ============ ==============

Both timing models, the netlist, the abstract, the GDS and both SDC files
are byte for byte those of the run before the change, and the SPEF files
differ only in their date line. The hand-off SDC needed no change. It is
written in the abstract session, which reads the constraints with their
driving cells, so its reference pins were already sign-off's choices at SS
(``backend.subdecoder[3].unit.next_row[29]$_DFFE_PP_/CLK`` at 385.34 ps,
``ahb_slave.request_write_data[8]$_DFF_P_/CLK`` at 146.43 ps). Only the
clock files and the hand-off check carried 357.0 ps.

The check passes before and after. It adds the mean to the setup arcs and
subtracts it from the clock-to-output arcs, so at SS every setup figure
rises by the change of the mean (28.3 ps for ``core_clk``, 23.1 ps for
``fabric_clk``) and every clock-to-output figure falls by as much. At FF
the hold figures fall and the clock-to-output figures rise by 10.0 ps for
``core_clk`` and 8.4 ps for ``fabric_clk``. The tightest after the change:

.. code-block:: text

   out_ready setup at SS                out_ready         416.1 ps inside,    520.0 ps allowed
   in_valid setup at SS                 in_valid          419.7 ps inside,    570.0 ps allowed
   out_valid clock-to-output at SS      out_valid         322.1 ps inside,    520.0 ps allowed
   haddr hold at FF                     haddr[11]         -39.5 ps inside,    -10.0 ps allowed
   out_data clock-to-output at FF       out_data[9]       -42.4 ps inside,    -10.0 ps allowed
   check_handoff: pass

What each figure measures
-------------------------

============ ===============================================================
figure       meaning
============ ===============================================================
385.3 ps     mid arrival from an ideal edge at the input of the clock
             port's driving cell (``BUFx4_ASAP7_75t_R``) to the registers.
             This is the reference of the port budgets, the figure in the
             hand-off clock files, and the one that integration uses.
357.0 ps     the same from the clock pin with an ideal edge. The timing
             models count their arcs this way, with scalar values and no
             input slew.
411.7 ps     late arrival of every register, memories included. The
             routed repair ranks port registers against it.
411.8 ps     late arrival of the scan flops. The probe reports offsets
             against it.
============ ===============================================================

With sign-off's figure the chip tree must bring the clock to the input of
the cell that drives the block's clock pin 385.3 ps ahead of the
neighbouring registers. At the pin itself that is about 18 ps less, the
driving cell's own delay, and a cell of another strength moves both.

Not checked
-----------

- No chip-level timing was run with the timing models or with the netlist
  and the hand-off SDC.
- The timing models start from an ideal clock edge, so they leave out the
  9 to 12 ps that a real driver's slew adds at the first clock buffers.
  This record does not change that.
- The hand-off check uses one mean for both directions. For the
  clock-to-output arcs, which count from the pin, it now also subtracts
  the driving cell's share (28.3 ps at SS). Every clock-to-output arc still
  has 198 ps or more to spare at SS, but whether the check should use the
  figure from the pin for those arcs was not settled.
- The hand-off SDC keeps the SS reference register at FF, where sign-off
  picks ``backend.subdecoder[5].unit.next_row[37]$_DFFE_PP_/CLK``. Flat FF
  timing against either register was not compared.
- TT has no hand-off view. Sign-off reads 287.5 ps there.
- The integration notes (Clocks, Known weaknesses of release 1.2) still
  give the hand-off figures of 357.0 and 222.5 ps and call the cause
  untraced.
