Hand-off views of the first routed layout
=========================================

The hand-off views were written from the released layout of the first
routed run (commit 57ce53f, base variant, signoff_first) by
``make handoff HANDOFF_DIR=build/docs/handoff FLOW_CORES=4``, with
``HANDOFF_ODB`` set to that run's ``6_final.odb``.

The four OpenROAD sessions (SS timing model, FF timing model, abstract with
netlist and function SDC, shift SDC) took six minutes together. The netlist,
the abstract and the function SDC are byte for byte those of the hand-off
that the first routed run wrote itself. The shift SDC differs, because it
was read from the working constraints, whose shift mode was being changed. Each timing
model is written in a session that has loaded one corner's Liberty only, from
the constraints read without ``set_driving_cell``.

Cause
-----

The earlier check read the views for presence, the operating point of each
model, two sample arcs and the abstract pins against the netlist. It did not
compare the timing models' pins with the netlist, did not look into the GDS,
took any SPEF with one net as complete, found only the core clock in the
SDC files, and had no way to relate the model arcs to the port budgets,
because the budgets count from the mean clock arrival at the registers and a
Liberty arc counts from the clock pin.

Fix
---

Each timing session now also writes the mean clock arrival of both clocks at
its corner (``turmeric_ss_clocks.txt``, ``turmeric_ff_clocks.txt``), taken
the same way as the SDC's reference pins. The check reads every view back:

- the GDS starts with a GDS header and defines the structure ``turmeric``,
  which no other structure places,
- the ports of the netlist, the signal pins of the abstract and the pins of
  both timing models agree in name and direction, and VDD and VSS have
  shapes on M9 in the abstract,
- each SPEF carries a net for every net of the netlist that has a wire (a
  net with one pin and an unused input port have none),
- both SDC files create ``core_clk`` and ``fabric_clk``,
- the FF model's clock-to-output on ``tx_out[0]`` is faster than the SS one,
- every port arc with a budget in the function SDC fits the budget once the
  mean arrival of its corner is added back: setup and clock-to-output at SS
  against the period less the outside delay and the setup uncertainty, hold
  and the earliest output change at FF against the hold uncertainty. The
  test ports are left out, because the models hold the function mode only.

Results
-------

========================== ===================== ==========================
item                       before                after
========================== ===================== ==========================
pins compared              LEF against netlist   LEF, SS and FF Liberty
                                                 against netlist (825 each)
SPEF coverage              one ``*D_NET``        116,538 of 116,586 nets,
                                                 48 without a wire
GDS                        size only             top cell ``turmeric``
SDC clocks                 ``core_clk``          both clocks, both modes
port arcs                  two samples, SS       every budgeted port, SS
                           against FF            and FF, against the budget
verdict                    pass                  **fail**, 40 ``tx_out`` bits
========================== ===================== ==========================

Mean clock arrival at the registers in the hand-off sessions:

========== ========== ==========
clock      SS (ps)    FF (ps)
========== ========== ==========
core_clk   292.1      181.4
fabric_clk 171.6      110.0
========== ========== ==========

Some lines of the check on the released views:

.. code-block:: text

   turmeric.gds: top cell turmeric
   turmeric.v: 825 ports, 116538 routed nets, 48 without a wire
   turmeric_ss.spef: 116538 nets with parasitics
   in_data setup at SS                  in_data[113]      158.7 ps inside,    570.0 ps allowed
   out_valid clock-to-output at SS      out_valid         480.3 ps inside,    520.0 ps allowed
   tx_out clock-to-output at SS         tx_out[142]       468.8 ps inside,    420.0 ps allowed
   tx_in hold at FF                     tx_in[142]        -41.4 ps inside,    -10.0 ps allowed
   FAIL tx_out[142] clock-to-output at SS uses 468.8 ps of 420.0 ps
   check_handoff: 40 failures

Every failure is a ``tx_out`` bit whose clock-to-output at SS exceeds the
420 ps that its 550 ps output budget leaves, by up to 48.8 ps. It is the
``tx_out`` setup miss that sign-off found on the same layout (-57.5 ps on 52
ports, with 5% derates that the model does not carry), so the models
describe the layout correctly, and the layout misses its budget. The
``tx_out[0]`` clock-to-output at the smallest load is 432.9 ps at SS and
255.0 ps at FF, so the corners were kept apart.

Failing case
------------

``make handoff-damaged HANDOFF_DIR=build/docs/handoff
HANDOFF_DAMAGED=build/docs/handoff_damaged`` writes a copy of the views
without the pin ``in_sof`` in the abstract and without the first net of the
SS parasitics. The check on that copy adds the two expected failures to the
40 above:

.. code-block:: text

   FAIL port in_sof of turmeric.v has no pin in turmeric.lef
   FAIL turmeric_ss.spef has no parasitics for 1 nets of turmeric.v, first _000000_
   check_handoff: 42 failures

Not checked
-----------

The GDS is not compared with the abstract or the netlist (LVS in sign-off
covers the layout). The shift-mode SDC is checked for its clocks only. The
timing models are compared with the budgets, not with sign-off's own port
timing, and they carry no derates. Both SPEF files come from the kit's one
set of extraction rules and are identical.
