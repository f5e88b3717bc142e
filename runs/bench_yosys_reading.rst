Mutant bench on the RTL as Yosys reads it
=========================================

The first mutant run failed before any mutant was drawn:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 29 s
     error run: with no mutant on, run test=workload of turmeric_tb does not
     pass on the RTL as Yosys reads it: BENCH FAIL workload: sustained frame 0
     word 0 (output word 0): expected sof 1 data 4a89bf98, got sof 1 data
     0040a804

The bench passed on the RTL itself. Each unit was read by Yosys alone,
flattened and put back into the bench in place of its source. Only the
adaptation unit failed, and a side-by-side simulation of both versions of it
showed the shadow table resetting to ``a0`` in entry 0 and 0 everywhere else.
The reset loop over the 64 entries shared its always block with the indexed
write of one entry, and Yosys kept only the first iteration. Each entry now
has its own always block.

The second run then drew its mutants and fell short in control logic (13 of
20). The bench gained a test-mode phase, an echo-delay change, an end-state
case and lone words while a frame start is due.

============================ ============ ============ ============
figure                       first        second       third
============================ ============ ============ ============
all modules (26 needed)      not drawn    29 of 30     29 of 30
control (14 needed)          not drawn    13 of 20     17 of 20
============================ ============ ============ ============

The three control survivors left are a clock-gate enable stuck at 1 in the
canceller, the end pulse of sub-decoder 5, which nothing reads, and the
canceller's remembered echo delay updated in every gated cycle. The last one
differs only when a delay write lands in the few cycles in which a word is
draining, and the interface leaves the first word that uses such a write
free, so no test at the ports can tell.
