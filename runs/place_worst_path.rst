Worst path after placement
==========================

Run 7 (commit 580b49f) misses setup at SS by 2.9 ps on one path, which
starts at the step counter of the sub-decoder control and ends in the
slicer history of a sub-decoder:

.. code-block:: text

   backend.control.step_count[1]$_SDFFE_PP0P_/QN      68.4   68.4
   place15777/Y (BUFx6f)   fanout 10                  33.5  101.9
   place15757/Y (BUFx5)    fanout 23                  90.6  192.5
   place15756/Y (BUFx10)   fanout 39                  43.5  235.9
   place15743/Y (BUFx5)    fanout 58                 149.6  385.5
   place15741/Y (BUFx2)    fanout 30                 109.6  495.1
   ... lane select, slicer (NAND2, OA211, OR3, AND3, AO21, MAJ x3) ...
   backend.subdecoder[10].unit.code_back1[1]$_DFFE_PP_/D     949.4
   data required time                                        946.4
   slack (VIOLATED)                                           -2.9

Half of the path is the buffer tree that carries one counter bit to the
lane selects of all 16 sub-decoders, which sit across the 140 um wide decoder
array. The fix is in the RTL: each sub-decoder, or each group of four, gets
its own copy of the step lane, registered in the control, so that the fan-out
tree shrinks to a few loads. It has not been made yet. Every other path in
the function mode meets timing, and the shift mode has no failing path.

The congestion picture (doc/images/place_congestion.png) shows the densest
wiring in the transmit column, just east of the accumulator RAM, where the
bus crosses the decoder array. Global routing has not been run, so its
overflow is not known.
