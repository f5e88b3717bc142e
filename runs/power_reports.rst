Power reports of the first routed layout
========================================

The three power runs of the released layout (commit 57ce53f, base variant,
first routed run in signoff_first) were made by sign-off's power check at TT
in the function mode, with the activity of a zero-delay gate-level run of the
bench: the sustained workload (full load), ``in_valid`` on half the cycles
(half load) and ``in_valid`` low with the transmit bus at full activity
(idle). Power is averaged over the steady window that each bench run prints
(``steady_start_ns`` to ``steady_end_ns``), not over the whole run.

Totals
------

========= ================== ========= ============ ================ ========
load      window (ns)        total mW  macros mW    standard cells   share
                                       (estimate)   mW
========= ================== ========= ============ ================ ========
full      1,393 to 3,953     149.25    85.97        63.28            100%
half      1,981 to 6,461     132.06    86.00        46.06            72.79%
idle      43 to 3,043        91.97     85.82        6.15             9.72%
========= ================== ========= ============ ================ ========

The share is standard-cell power against full load, the figure that the
specification limits to 65% at half load and 16% at idle. Half load misses
its limit (power_ratios). The full-load window is 2,560 ns, output frames 2
to 12, which is also sign-off's ``workload_ns``.

Standard cells by unit
----------------------

The table is made by ``make power-report`` from the instance table of each
run. Cells are grouped by their unit in the hierarchy. Cells that synthesis
or repair left without a hierarchical name (100,174 of the 115,278 logic
cells) join the unit that most of their loads belong to, or failing that the
unit of their drivers. Clock buffers are counted with the unit whose gated clock they
drive, and the root tree that feeds the gates and the ungated registers is
the trunk. The half and idle columns give each unit's power as a share of
its own full-load power.

=================================== ======== ======== ======== ======== ========
unit                                 full mW  half mW  idle mW     half     idle
=================================== ======== ======== ======== ======== ========
backend.subdecoder                     31.99    19.97     0.26      62%       1%
clock tree, backend.subdecoder          9.17     5.75     0.01      63%       0%
frontend.canceller                      6.10     5.85     0.02      96%       0%
passthrough                             4.53     4.53     4.53     100%     100%
backend.transpose                       1.69     0.99     0.00      58%       0%
frontend.adaptation                     1.68     1.53     0.01      91%       1%
clock tree, frontend.canceller          1.43     1.75     0.00     123%       0%
clock tree, trunk                       1.28     1.28     1.28     100%     100%
backend.history                         1.18     0.84     0.00      71%       0%
frontend.block_buffer                   0.92     1.20     0.00     130%       0%
clock tree, frontend.adaptation         0.75     0.60     0.00      80%       0%
clock tree, backend.transpose           0.62     0.36     0.00      57%       0%
frontend.framing                        0.43     0.31     0.00      73%       0%
clock tree, backend.history             0.40     0.40     0.00     100%       0%
backend.reorder                         0.27     0.16     0.00      61%       0%
backend.output_port                     0.26     0.15     0.00      58%       0%
clock tree, frontend.framing            0.18     0.13     0.00      72%       0%
backend.control                         0.18     0.11     0.00      63%       0%
clock tree, backend.output_port         0.08     0.05     0.00      57%       0%
clock tree, backend.control             0.05     0.04     0.00      65%       0%
clock tree, backend.reorder             0.03     0.03     0.00     100%       0%
clock tree, frontend.block_buffer       0.02     0.02     0.00      81%       2%
registers                               0.02     0.02     0.01     102%      35%
reset synchronizers                     0.01     0.01     0.01     104%      71%
bus_bridge                              0.01     0.01     0.00      97%      83%
standard cells                         63.28    46.06     6.15      73%      10%
=================================== ======== ======== ======== ======== ========

The sub-decoders, the back end and their clock branches follow the frames
(about 60% at half load, where half load delivers 57% of the full-load
frames), while the canceller stays at 96%, its clock branches at 123% and
the block buffer at 130%. Had those three units followed the frames, half
load would draw 4.0 mW less, against the 4.9 mW by which it exceeds 65% of
full load. At idle only the pass-through
(4.53 mW) and the clock trunk (1.28 mW) remain, which is the fixed share of
both ratios.

Macros
------

The memories have abstract views, so their power is an estimate. Each figure
is the internal power that the macro's Liberty view gives for its clock and
accesses, plus the power that the specification states for the macro (8 mW
for a 256 x 128, 3 mW for a two-port macro), as sign-off counts them. The
Liberty part is almost constant, because the macro clocks run in every
cycle, so the macro power hardly depends on the load.

================================================= ==================== ======== ======== ========
macro (estimate)                                  cell                  full mW  half mW  idle mW
================================================= ==================== ======== ======== ========
backend.history.ram0                              fakeram_256x128         10.83    10.83    10.82
backend.history.ram1                              fakeram_256x128         10.87    10.85    10.82
backend.reorder.ram0.deep                         fakeregfile_128x64       8.52     8.51     8.51
backend.reorder.ram1.deep                         fakeregfile_128x64       8.51     8.51     8.51
frontend.adaptation.accumulators.shallow          fakeregfile_64x64        8.54     8.55     8.51
frontend.block_buffer.frame_memory[0].memory      fakeram_256x128         10.85    10.84    10.82
frontend.block_buffer.frame_memory[1].memory      fakeram_256x128         10.83    10.83    10.82
frontend.canceller.delay_line[0].memory.shallow   fakeregfile_64x64        8.51     8.54     8.51
frontend.canceller.delay_line[1].memory.shallow   fakeregfile_64x64        8.51     8.54     8.51
================================================= ==================== ======== ======== ========

Script
------

``scripts/power_by_unit.py`` stops with an error when a report or instance
table is missing or unreadable, when a power check did not pass, and when
the sums differ from sign-off's totals by more than 0.05 mW. Two bad inputs
were tried:

.. code-block:: text

   make power-report CHECK_OUT=build/docs/power_missing
   power by unit: build/docs/power_missing/power_workload/report.json: [Errno 2] No such file or directory
   make: *** [scripts/layout_checks.mk:55: power-report] Error 1

   make power-report CHECK_OUT=build/docs/power_bad      (idle table cut off in a row)
   power by unit: build/docs/power_bad/power_idle/power/instances.tsv, line 1001: not an instance row
   make: *** [scripts/layout_checks.mk:55: power-report] Error 1

All figures come from a simulation without cell delays, so glitch power is
left out, and the macro figures are estimates. The attribution of unnamed
cells by their loads is a judgement of the script, not of the tools, and a
cell that serves two units is counted with one of them.
