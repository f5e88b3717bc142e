Power ratios of the first routed layout
=======================================

The power of each load was measured by ``signoff run --only power`` on the
released base layout of signoff_first, with the bench run chosen by
``-D load=workload``, ``idle`` and ``half``, at TT, and the ratios of
standard-cell power (total less the macros' stated estimates) were taken by
``make check-power``.

Over whole runs the ratios were 12.78% (idle) and 78.04% (half load). The
sustained run spends its first 1.4 us filling the pipeline before output
frames flow, which lowers the full-load average, so each run now prints its
steady window and the power check reads only that window (output frames 2 to
12 under load, the settled 3,000 cycles of the idle run):

===== ============ ================== ================= =======
load  window (ns)  standard cells mW  macros mW (est.)  share
===== ============ ================== ================= =======
full  2,560        63.28              85.97             100%
half  4,480        46.06              86.00             72.79%
idle  3,000        6.15               85.82             9.72%
===== ============ ================== ================= =======

.. code-block:: text

   power ratios: idle 9.72% (limit at most 16%), half 72.79% (limit at most 65%) of full load FAIL

Idle meets its limit, and half load misses. Half load delivers 57% of the
full-load frames per unit time, and the power by unit (from
``power/instances.tsv``, standard cells only) shows which parts do not
follow:

======================== ========= ========= ======
unit                     full mW   half mW   share
======================== ========= ========= ======
logic with flat names    30.09     21.44     71%
clock tree               14.01     10.38     74%
sub-decoders             11.51     7.27      63%
canceller (named cells)  2.87      3.04      106%
pass-through             1.58      1.58      100%
transpose                1.20      0.70      58%
adaptation               0.96      0.81      85%
======================== ========= ========= ======

The sub-decoders and the back end scale with the frames. The canceller does
not, and most of the unnamed logic is likely its datapath (13,500 of the
synthesized cells). With a word every other cycle its inputs change every
cycle while its gate opens for every word, so it toggles as much as at full
load. This was not traced further in this session. Isolating the canceller's
lane inputs when no word enters, within the existing stage, is the likely
fix, and it needs an RTL change against the frozen RTL with this run as its
reason. Power rests on the abstract memory views and on a zero-delay
simulation without glitches, so all figures are estimates.
