Trial synthesis and the sub-decoder count
=========================================

The full RTL with ``SUBDECODERS`` = 16 was synthesized at the slow corner
twice: once with the hierarchy kept, only to count cells per unit
(``make synth-units``), and once flat as the flow runs it (``make synth``).

.. code-block:: text

   111651 2.07E+04 turmeric                      (hierarchical)
     3353   426.45   turmeric_subdecoder ...     (plus 4 x 415 add-compare-select)
    13539 1.65E+03   turmeric_echo ...
     7436 1.02E+03   turmeric_adapt ...
    99322 1.94E+04 cells                         (flat)

The count per unit is in the specification (Size). The sub-decoders take 72%
of the cells, and the canceller is five times its estimate because each of
its 32 lane products is an add of shifted weights with its own rounding and
saturation. The flat netlist has 13,191 flip-flops and 54 clock gates, and
19.1% of its cells are SLVT.

The count nearest 52,000 would be reached with the lowest allowed number of
sub-decoders, 13. That count cannot meet the half-load power ratio, because
half load accepts 0.5 words a cycle against 0.711 at full load, which needs
at least 70% of full-load power before fixed power. ``SUBDECODERS`` therefore
stays at 16, where full load accepts 0.875 words a cycle, and the outline is
sized for 16.

==================================== ===================== ==============
figure                               plan                  measured
==================================== ===================== ==============
cells at 16 (flat)                   about 70,000          99,322
cells at 16 (hierarchical)           about 70,000          111,651
cells of one sub-decoder             3,400                 5,013
flip-flops of one sub-decoder        468                   451
standard-cell area                   about 10,000 um2      12,671 um2
==================================== ===================== ==============

A second hierarchical run of the same sources counted 124,876 cells, with one
add-compare-select at 610 cells instead of 415, because each kept module is
mapped alone and the result moves between runs. The flat count is the one the
flow and the size check use.

Not run: a synthesis at 13, 14 or 15 sub-decoders. The power figures behind
the choice are the ratio of accepted words, not a power run.
