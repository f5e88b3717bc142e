Release 1.1
===========

Release 1.1 is the layout of run 25: ``make signoff`` at eight threads in a
fresh clone of commit b7006da, placed beside the locked limits so that
sign-off's lock check applies. Nothing changed in the clone during the run.
Every figure below comes from that run and the runs on its layout that
follow. Timing, power and IR figures rest on the abstract SRAM views and are
estimates.

Release commit
--------------

The flow inputs of b7006da equal those of commit 0734924, whose ``make
signoff`` was run 24 (eco_routed):

.. code-block:: text

   git diff --stat 0734924 b7006da -- rtl constraints flow scripts signoff Makefile design.json models
    flow/Makefile.inc     |   9 ++++
    flow/clock_probes.tcl | 130 ++++++++++++++++++++++++++++++++++++++++++++++++++
    signoff/pending       |   1 -
    3 files changed, 139 insertions(+), 1 deletion(-)

The two flow files add the ``make clock-probes`` target and its script,
which ``make signoff`` does not run. ``signoff/pending`` held one row, the
project's own port-skew row of run 23, and was removed once run 24 met it;
sign-off reads the pending list only for its verdict, and with the release
bars nothing may be open, so the release needs it gone.

Release run
-----------

The clone lay at the same depth as the working checkout, so that the
locked limits sat beside it. ``make signoff`` ran from 21:40 to 02:44 the next
morning (303 minutes, exit status 0), with nothing else running
during its two detailed routes. The base flow took 137 minutes (8,234 s by
the flow's own log). Its routed and final databases have the checksums
that were given for an earlier clean-checkout ``make signoff`` of b7006da
(that run is not in these records):

.. code-block:: text

   2d1c35eab4d01dcb1357cba146e3e642  build/flow/results/asap7/turmeric/base/5_2_route.odb
   4ba64a311deb710ffdb17ce2f5eee62c  build/flow/results/asap7/turmeric/eco/6_final.odb

The routed repair printed the same lines as run 24's:

.. code-block:: text

   eco: 785 port registers, mean arrival 396.8 ps at the slow corner
   eco: port register backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at +32.3 ps of the mean moves from clknet_leaf_37_... to clknet_2_3__leaf_... through a BUFx12_ASAP7_75t_L of its own beside the net's driver, estimated +21.2
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 256 hold buffers.
   eco: 290 cells new, moved or resized, 562 nets routed again

Its detailed route ended with 0 violations in 82 minutes (the step's peak
36.6 GB). The
sign-off run of ``make signoff`` (``build/logs/signoff.log``):

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 84 of the die's 420 windows; --seed draws others
           note: 42937 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  record       21 of 21 items passed
   figures: ... cell_area_um2=15314 wire_length_um=7.4711e+05 power_mw=116.48 period_ns=1 setup_slack_ns=0.015142 hold_slack_ns=0.004922 ...
   SIGNOFF PASS turmeric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that do not apply: the configuration freezes nothing and
lists no rebuilt view, the kit has no antenna rules, no macro is a
hardened block (the block is one flat level), and no fault list is given. The own checks, the scan shift and the
four-state reset check (``build/logs``):

.. code-block:: text

   gating share: 99.91% of 12675 flip-flops outside the pass-through, limit at least 92.0% PASS
   slvt share: 19513 of 115805 logic cells, 16.85%, limit at most 25.0% PASS
   utilization at floorplan: 54.74%, limit 54.0% within 1.0 points PASS
   chain balance: 16 chains of 825 to 826 flops, max/min 1.001, limit at most 1.10 PASS
   power ratios: idle 8.00% (limit at most 16%), half 62.13% (limit at most 65%) of full load PASS
   port skew: 28.8 ps from the mean arrival, limit at most 30 ps PASS
   own checks: pass
   SCAN_SHIFT PASS
   RESET_X PASS
   make signoff took 303 minutes


Comparison with run 24
----------------------

Every figure equals run 24's, as the identical databases lead one to
expect:

=================================== ================ ================
figure                              run 24           run 25 (release)
=================================== ================ ================
verdict                             SIGNOFF PASS, 28 SIGNOFF PASS, 29
                                    (lock N/A)       (lock passes)
setup at SS                         15.1 ps          15.142 ps
hold at FF, both modes              4.9 ps           4.922 ps
clock slew at TT                    44.1 ps          44.115 ps
pin slew at SS                      287 ps           286.8 ps
port skew at SS (core_clk)          28.8 ps          28.79 ps
clock skew                          -                98.7 ps
IR drop VSS / VDD                   1.38% / 1.03%    1.376% / 1.033%
power, full load                    116.5 mW         116.48 mW
cell area                           15,314 um2       15,314 um2
DRC, routing, LVS                   clean            clean
gating share                        99.91%           99.91%
SLVT share                          16.85%           16.85%
chains                              825 to 826       825 to 826
idle / half load                    8.00% / 62.13%   8.00% / 62.13%
=================================== ================ ================

The one difference in the verdict is the lock check, which could not apply
in run 24's clone and passes here.

Hand-off views
--------------

``make handoff`` in the release run wrote every view from the eco
variant's ``6_final.odb`` and its check passed (``build/logs/handoff.log``,
the tightest line of each port group kept here):

.. code-block:: text

   turmeric.v: 825 ports, 117065 routed nets, 48 without a wire
   turmeric.lef: 825 signal pins
   turmeric_ss.lib: 0.63 V, 100.0 C
   turmeric_ff.lib: 0.77 V, 0.0 C
   haddr hold at FF                     haddr[11]         -30.8 ps inside,    -10.0 ps allowed
   in_ready clock-to-output at SS       in_ready          430.3 ps inside,    570.0 ps allowed
   in_valid setup at SS                 in_valid          394.7 ps inside,    570.0 ps allowed
   out_valid clock-to-output at SS      out_valid         420.8 ps inside,    520.0 ps allowed
   tx_in setup at SS                    tx_in[171]        225.1 ps inside,    420.0 ps allowed
   tx_out clock-to-output at SS         tx_out[231]       199.8 ps inside,    420.0 ps allowed
   check_handoff: pass

The 48 nets without a wire are the check's count of nets with one pin, or
ports with none, which no extraction can cover; it leaves them out of the
parasitics comparison, and the first routed layout's hand-off counted the
same 48.

Release bars and record
-----------------------

``signoff run signoff/turmeric.toml --release`` on the release layout, in
the same clone, six threads, started once the views were written and run
beside ``make signoff``'s own sign-off (``--out build/signoff/release``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  mutants      2 of 2 items passed, 1787 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS turmeric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run (``"release": true``, nothing
left unrun), and its figures equal those of ``make signoff``'s own run.
Its record check compared the layout with the record then committed, run
19's, within its bounds.

``signoff run signoff/turmeric.toml --record`` on the same layout, four
threads, after ``make signoff``'s own sign-off had ended (``--out
build/signoff/record``):

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS turmeric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record, committed with this release as ``runs/signoff.csv``, replaces
run 19's. Five figures changed: cell area 15,292.2 to 15,314.4 um2, hold
slack -0.006039 to +0.004922 ns, power 116.415 to 116.477 mW, setup slack
0.012503 to 0.015142 ns and wire length 746,807 to 747,109 um.

DRC on other windows
--------------------

Each sign-off draw runs the kit's deck on 84 of the die's 420 windows, so
DRC was read on sampled windows. Besides the default draw of ``make
signoff``'s run and the release run (the same windows), four more draws ran
on the release layout, each with ``signoff run signoff/turmeric.toml --only
drc --seed N -j 3`` and its own ``--out build/signoff/drc_seedN``, two at a
time beside the record run:

========= ======= =============== ====================================
seed      verdict violations      markers in the rules that stock
                                  blocks break too (not judged)
========= ======= =============== ====================================
default   pass    0               42,937 in 18 rules
31        pass    0               41,734 in 18 rules
47        pass    0               42,686 in 17 rules
59        pass    0               39,624 in 17 rules
73        pass    0               41,634 in 18 rules
========= ======= =============== ====================================

Each draw also passed its two GDS comparisons (wires and cells against the
database). The draws may share windows, so together they read fewer than
five times 84 of the 420 windows, and no run read all of them.

Known weaknesses of the released layout
---------------------------------------

These are released as they are, each with the figure of the release run
and the record that found it:

- Port registers lie within 28.8 ps of the mean arrival at SS
  (``bridge_reset_sync.stage2``), 1.2 ps inside the specification's 30 ps.
  The figure is reached only because the routed repair moves one port
  register, ``backend.subdecoder[11].unit.path_metrics[37]``, onto a leaf
  buffer of its own (+32.3 ps of the mean before the move, +20.1 ps after,
  eco_routed, run 24). The two reset synchronizers sit just under the
  repair's 29 ps bar and are not moved.
- The ``backend.subdecoder[11]`` clock gate's subtree: its level-2 nets
  each drive about 13 leaf buffers over about 60 um. ``make clock-probes``
  on the release layout, with sign-off's parasitics, read the net that
  feeds the moved register's buffer (``clknet_2_3__leaf_...``) at 42.7 ps
  of slew at its driver and 69.4 ps at its slowest of 13 input pins at SS,
  and the gate's 54 leaves between +12.8 and +46.9 ps of the mean. On run
  23's layout, where the moved register's buffer hung at that net's far
  end, the same pin read 77.5 ps (eco_routed). The other three level-2
  nets were not probed in the release run.

  .. code-block:: text

     probe: mean clock arrival of the registers 396.9 ps at SS
     probe: port_clock_buffer_0 (BUFx12_ASAP7_75t_L) on clknet_2_3__leaf_backend.subdecoder\[11\].unit.clock_gate.gated_clk: input -23.7 ps of the mean, 43.0 ps slew; delay 36.5 ps
     probe:   its net's driver clkbuf_2_3__f_backend.subdecoder\[11\].unit.clock_gate.gated_clk: -26.1 ps of the mean, 42.7 ps slew; 13 input pins, the slowest 69.4 ps slew
     probe:   54 leaves of backend.subdecoder\[11\].unit.clock_gate.icg, their buffers' outputs from +12.8 to +46.9 ps of the mean
     probe:   backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at 60.3 um: +20.1 ps of the mean, 29.9 ps slew

  The probe counts against its own mean (396.9 ps, in an OpenROAD session
  with sign-off's parasitics), not sign-off's 371.3 ps; the two were not
  reconciled.
- 12,790 hold buffers (cells named ``hold*`` in the final netlist, 11% of
  its 115,805 logic cells, counted from the netlist outside the project's
  checks). Following each buffer's output through further
  hold buffers to the pins it reaches: 9,521 reach only scan inputs (SI),
  770 scan inputs and logic, 819 only D pins, 1,670 logic gates or other
  buffers, and 10 ports. The chains are ordered before the tree exists, and
  a flop's QN drives the next flop's SI directly (cts_trials, Hold
  margin).
- Clock skew is 98.7 ps in sign-off's clocks check (``clock_skew_ns``), a
  tenth of the period. The gated branches arrive about 100 ps ahead of the
  register leaves after the tree builder's balancing, and the reason was
  never traced (cts_trials, Not checked).
- The hand-off sessions' mean clock arrival (``turmeric_ss_clocks.txt``:
  343.3 ps for ``core_clk``) lies 28 ps below sign-off's (371.3 ps), and
  the hand-off SDC's port delays refer to a register near the former. The
  cause was not traced.

What was not checked
--------------------

- The memories have abstract views: their GDS cells are empty, LVS takes
  them as black boxes with their LEF pins, their timing is typical only
  with a 10% derate, and their power is the specification's stated figure.
  Every timing, power and IR figure that rests on them is an estimate.
- ASAP7 has no LVS deck in sign-off: the GDS's metal and vias were traced
  to the cells' pins, and no device was extracted.
- DRC ran on sampled windows only (DRC on other windows above); no draw
  covered every window.
- Power was computed at TT only, from gate-level runs without cell delays,
  so glitch power is left out.
- Equivalence and the RTL comparison held ``scan_en`` and ``test_mode`` at
  0 and did not compare the 16 ``scan_out`` ports; the chains were checked
  by ``make check-chains`` and the scan shift instead.
- No fault list is given, so no stuck-at coverage was computed.
- The timing models were not used in a chip-level run, and the hand-off
  views were checked only by reading them back (``make handoff``).
