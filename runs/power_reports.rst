Power reports of release 1.2
============================

The three power runs of release 1.2's layout (run 37, ``make signoff`` of a
clean clone of commit cfed24b, eco variant) were made by sign-off's power
check at TT in the function mode, inside that run's ``make check-power``,
with the activity of a zero-delay gate-level run of the bench: the
sustained workload (full load), ``in_valid`` on half the cycles (half load)
and ``in_valid`` low with the transmit bus at full activity (idle). Power
is averaged over the steady window that each bench run prints
(``steady_start_ns`` to ``steady_end_ns``), not over the whole run. The
tables below are the output of ``make power-report`` on those three runs,
and replace release 1.1's (run 25), whose totals are given for comparison.
The first routed layout's tables (commit 57ce53f) had half load at 72.79%
and the macros at 10.8 and 8.5 mW, because the macro views then still
carried their Liberty power groups.

Totals
------

========= ================== ========= ============ ================ ======== ================
load      window (ns)        total mW  macros mW    standard cells   share    release 1.1:
                                       (estimate)   mW                        cells, share
========= ================== ========= ============ ================ ======== ================
full      1,393 to 3,637     115.38    47.15        68.23            100%     69.32, 100%
half      1,981 to 6,355     89.39     47.08        42.30            62.01%   43.07, 62.13%
idle      43 to 3,043        52.24     47.00        5.24             7.67%    5.54, 8.00%
========= ================== ========= ============ ================ ======== ================

The share is standard-cell power against full load, the figure that the
specification limits to 65% at half load and 16% at idle; both are met
(``make check-power``: idle 7.67%, half 62.01%, PASS). Against release 1.1
the standard cells draw 1.09 mW less at full load; the largest changes by
unit are the sub-decoders' logic (-0.37 mW), the pass-through (-0.28 mW)
and the canceller (-0.21 mW), while the clock tree is within 0.04 mW of
release 1.1's in every unit.

Standard cells by unit
----------------------

Cells are grouped by their unit in the hierarchy. Cells that synthesis or
repair left without a hierarchical name join the unit that most of their
loads belong to, or failing that the unit of their drivers. Clock buffers
are counted with the unit whose gated clock they drive, and the root tree
that feeds the gates and the ungated registers is the trunk. The half and
idle columns give each unit's power as a share of its own full-load power.

.. code-block:: text

   =================================== ======== ======== ======== ======== ========
   unit                                 full mW  half mW  idle mW     half     idle
   =================================== ======== ======== ======== ======== ========
   backend.subdecoder                     36.49    21.09     0.33      58%       1%
   clock tree, backend.subdecoder         10.09     5.85     0.01      58%       0%
   frontend.canceller                      6.64     4.00     0.03      60%       0%
   passthrough                             3.52     3.53     3.53     100%     100%
   clock tree, frontend.canceller          1.75     1.06     0.00      61%       0%
   frontend.adaptation                     1.74     1.11     0.01      64%       1%
   backend.transpose                       1.61     0.91     0.00      57%       0%
   clock tree, trunk                       1.38     1.38     1.29     100%      94%
   backend.history                         1.02     0.62     0.00      61%       0%
   clock tree, frontend.adaptation         0.90     0.54     0.00      60%       0%
   clock tree, backend.transpose           0.60     0.34     0.00      56%       0%
   frontend.framing                        0.54     0.35     0.00      64%       0%
   frontend.block_buffer                   0.49     0.56     0.00     114%       1%
   clock tree, backend.history             0.37     0.28     0.00      76%       0%
   backend.output_port                     0.26     0.15     0.00      58%       0%
   clock tree, frontend.framing            0.22     0.14     0.00      65%       0%
   backend.reorder                         0.20     0.12     0.00      62%       0%
   backend.control                         0.18     0.11     0.00      59%       1%
   clock tree, backend.output_port         0.08     0.05     0.00      58%       0%
   clock tree, backend.control             0.05     0.03     0.00      61%       0%
   clock tree, backend.reorder             0.04     0.04     0.00     100%       0%
   clock tree, frontend.block_buffer       0.02     0.02     0.00      75%       2%
   bus_bridge                              0.01     0.01     0.00      73%      38%
   registers                               0.01     0.01     0.01      97%      93%
   reset synchronizers                     0.01     0.01     0.01     100%     100%
   standard cells                         68.23    42.30     5.24      62%       8%
   =================================== ======== ======== ======== ======== ========

Half load delivers 57% of the full-load frames, and most units follow the
frames (56% to 65%); the block buffer (114%) and the pass-through and trunk
(100%) do not. At idle only the pass-through (3.53 mW) and the clock trunk
(1.29 mW) remain, which is the fixed share of both ratios.

Macros
------

The memories have abstract views, so their power is an estimate. The flow
gives sign-off Liberty views of the macros without their power groups, so
each macro counts the power that the specification states for it (8 mW for
a 256 x 128, 3 mW for a two-port macro) plus the switching power of the nets
that it drives, which OpenSTA counts with the driving instance (at most
0.05 mW here).

.. code-block:: text

   ================================================= ==================== ======== ======== ========
   macro (estimate)                                  cell                  full mW  half mW  idle mW
   ================================================= ==================== ======== ======== ========
   backend.history.ram0                              fakeram_256x128          8.01     8.01     8.00
   backend.history.ram1                              fakeram_256x128          8.05     8.03     8.00
   backend.reorder.ram0.deep                         fakeregfile_128x64       3.01     3.00     3.00
   backend.reorder.ram1.deep                         fakeregfile_128x64       3.00     3.00     3.00
   frontend.adaptation.accumulators.shallow          fakeregfile_64x64        3.03     3.02     3.00
   frontend.block_buffer.frame_memory[0].memory      fakeram_256x128          8.04     8.02     8.00
   frontend.block_buffer.frame_memory[1].memory      fakeram_256x128          8.01     8.00     8.00
   frontend.canceller.delay_line[0].memory.shallow   fakeregfile_64x64        3.00     3.00     3.00
   frontend.canceller.delay_line[1].memory.shallow   fakeregfile_64x64        3.01     3.00     3.00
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
