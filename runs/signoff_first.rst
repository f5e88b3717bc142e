First routed layout and first full sign-off
===========================================

``make signoff`` was run on a clean clone of commit 57ce53f with eight
threads (``RELEASE_CORES=8``). The flow took the design from synthesis to GDS
in 148 minutes, of which detailed routing took 73 (13 iterations, 40,250
violations after the first, none after the last, 36 GB at its peak). The
whole target took 153 minutes. The hand-off views were written, and the own
checks that run after ``signoff`` failed at once, because the clone did not
yet hold them; they were run by hand afterwards (below).

``signoff run signoff/turmeric.toml`` on that layout (base variant) ended:

.. code-block:: text

   SIGNOFF FAIL turmeric (not signed off): 23 passed; failed: ir, drc, slack,
   clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
   levels, faults

Every function and logic check passed: bench, coverage (99.8% of lines,
98.7% of branches), mutants (30 of 30, 18 of 20 in control), gatesim,
equivalence with the synthesized netlist, the match with the RTL, structure
and crossings. Placement, macros, grid, routing (no router violation), LVS,
parasitics, corners, constraints, exceptions and the SDC check passed too.
The misses:

=========== ================================================================ =====================================
check       worst item                                                       cause
=========== ================================================================ =====================================
slack       setup func SS -71.3 ps, 124 endpoints, block-buffer RAM          13 hold buffers on the write-data
            ``wd_in``                                                        path, for a memory clocked late
slack       output setup func SS -57.5 ps, 52 ``tx_out`` ports               south-bank flip-flop output with a
                                                                             349 ps edge
slack       hold shift SS -234.7 ps, 50 endpoints, ``fabric_rst_n`` to       reset pins and bus crossings, whose
            ``bridge_reset_sync.stage1``                                     hold the flow never timed
slack       hold func FF -1.2 ps, 4 endpoints (``scan_in`` to a scan input)  10 ps margin at global route
electrical  slew 474 ps at the south bank's D pins, 204 pins (limit 320 ps)  pass-through wires north to south
clocks      port skew 103 ps (limit 50 ps), ``core_reset_sync.stage2``,      one late leaf of the root tree
            2 of 784 port registers
clocks      clock slew 117 ps at TT (limit 60 ps), the 5 lockup latches      latches on unbuffered clock wires
ir          8.66% static drop on VSS (8.65% on VDD), limit 3%, at the        macro supply reached only by M8
            register-file macros                                             stripes over each macro
drc         V8.S.1-2, 3,510 markers; M7.W.2, 23 markers                      via arrays of the grid's M2 to M9
                                                                             stacks and the memories' M4 to M8
                                                                             stacks
record      no row in runs/signoff.csv                                       first run
=========== ================================================================ =====================================

The IR and DRC misses both come from the power grid script and need a new
floorplan stage. The memories' supply pins are horizontal M4 stripes 96 nm
tall at a 1.536 um pitch, and the memory grid crosses them only with
horizontal M8 stripes, 1.6 um wide at a 10 um pitch, so each M8 stripe lands
on about one M4 stripe of its net and the macro's current runs along the thin
M4 stripes. Vertical M5 stripes over each macro, joined to M4 and to M8,
would cross every pin stripe. The V8 markers sit in the via stacks from the
cell rails to the M9 straps, whose 78 nm cut pitch suits V6 but is below the
V8 spacing rule; the M8 to M9 connection of the memory grid uses 114 nm. The
M7 width markers lie at x = 61.82 um, on the block-buffer RAM column, in the
memory grid's M4 to M8 stacks. None of this was changed in this run.

The clock arrival at the flops averaged 318 ps at SS (191 ps at FF), and
power on the sustained workload was 135.1 mW, of which 85.9 mW are the
macros' stated estimates, so standard cells draw 49.1 mW. Utilization was
58.6% over the core (54.1% at the floorplan).

Setup in ``shift`` has over 1.5 ns of slack at every corner, and hold in
``func`` at SS and TT is met.

The flow's own final report, which reads one SPEF for both corners, agreed
with sign-off on the worst setup (-71.3 ps). The repair at global route had
left +10.6 ps of setup and +10.0 ps of hold with its 10 ps margins, so
detailed routing cost about 80 ps on the RAM write path.

The own checks on the same database (``CHECK_DATABASE`` set to the base
variant) passed: gating share 99.91% of 12,677 flip-flops outside the
pass-through (12 synchronizer flip-flops ungated), SLVT 11.82% of 115,278
logic cells, utilization 54.10% at the floorplan, and 16 chains of 825 or 826
flip-flops (max/min 1.001).

The timing, power and IR figures rest on the abstract memory views (typical
only, derated by 10%, power as stated in the specification) and are
estimates.
