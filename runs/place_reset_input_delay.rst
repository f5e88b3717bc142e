Reset pins inside the 1 ns bound
================================

The first run of the full design through placement met every core and fabric
path but missed the bound on the fabric reset:

.. code-block:: text

   Startpoint: fabric_rst_n (input port clocked by fabric_clk)
   Endpoint: fabric_reset_sync.stage1$_DFF_P_
   -87.0   slack (VIOLATED)
   worst slack max -87.04
   tns max -257.34

The constraints gave each reset pin 40% of its clock period as input delay
(1,000 ps on ``fabric_clk``) and bounded the same path to 1 ns with
``set_max_delay -ignore_clock_latency``. The input delay counts inside that
bound, so only the core reset, at 400 ps, could meet it. In function the bound
is meant from the pin to the first synchronizer stage, so the resets now carry
no input delay in ``func``; ``shift`` keeps the 40% budget, because there
``test_mode`` passes the pin straight to the reset tree.

An earlier stand-in run had shown the opposite fault: without any input delay
``check_setup`` reported the two pins and both first stages as unconstrained,
since a ``set_max_delay`` alone does not constrain them.

============================== =========== ===========
figure (SS, placed, ideal)     before      after
============================== =========== ===========
WNS                            -87.0 ps    -21.2 ps
TNS                            -257.3 ps   -25.9 ps
worst path                     fabric_rst  core_clk
============================== =========== ===========

The -21.2 ps of the second run lay on the step counter's fan-out into the
sub-decoders' slicers, on ``core_clk``, which later runs
brought to -6.0 ps and -1.75 ps (see the table of runs).
