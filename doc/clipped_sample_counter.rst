Clipped-sample counter (planned)
================================

This is the plan of a change that is in no release: a read-only register
``CLIPPED_SAMPLES`` at 0x038, reset value 0, that counts the canceller
outputs changed by saturation, with ``ID`` reading version 2 (0x544D0210 at
16 sub-decoders). It was planned as an ECO on release 1.2's routed layout.
Its patches, its make rules and its sign-off configuration are in ``eco/``,
outside the build and CI, and they run at commit 40c71a1. The current
sources do not apply them, and the block described by the specification and
the interface has neither the register nor version 2.

Function
--------

The canceller counts the outputs that the saturation
changes. A sample is clipped when ``rnd(v(n) / 16)`` lies outside -128 to
127, that is when ``v(n)`` is at least 2,040 or at most -2,056. Every word
that enters the canceller adds the number of its clipped lanes, 0 to 16, to
``CLIPPED_SAMPLES`` in one core cycle, and words discarded at the input add
nothing. Flushes add nothing. The count does not depend on the weights'
adaptation being enabled, only on ``v(n)``. Where a setting changes
during traffic, the word that first uses it is free, and so is the count
from then on.

Reads of 0x038 and its aliases follow the interface's rules for counters,
and a read includes all of a word's clipped lanes or none.

The counter is added to release 1.2 as an ECO on its final routed database.
It adds no pipeline stage to any existing path, and every port sees the
same cycles as in release 1.2. The clipped-sample count and ``ID``'s version
are the only visible changes.

Logic
-----

In stage 3 of the canceller each lane's 14-bit sum ``s`` (``v(n)``, held in
``s3_sums``) gives a clip flag without the rounding adder:

``clip = ~s[13] & (s[12] | s[11] | &s[10:3]) | s[13] & (~s[12] | ~s[11] & ~(&s[10:3] & |s[2:0]))``

The first term is ``s`` at least 2,040 and the second ``s`` at most -2,056.
The RTL takes the same flag from the saturation test after its rounding
adder; the two agree for every 14-bit sum, and equivalence compares them
as functions.
Since ``|v(n)|`` is at most 2,048 + 2 x 512 x 3 = 5,120, the sum never wraps.
The 16 flags are added into a 5-bit count, which a new stage-4 register
``s4_clipped`` takes together with the other stage-4 registers, on the same
gated clock. The canceller passes ``s4_clipped`` on while ``s4_valid`` is
set, and 0 otherwise. ``s4_valid`` marks a word only: a flush travels with
``s4_valid`` clear and its own ``s4_flush`` bit, so a flush or an empty
stage adds nothing, even though ``s4_clipped`` reloads on a flush.

The register file keeps the 32-bit ``clipped_count``. Its own clock gate is
enabled by the synchronized core reset or a non-zero count from the
canceller, and it adds that count in one cycle. It reads at index 14
(address 0x038) through the read multiplexer. ``ID`` reads 0x544D0210 at 16
sub-decoders.

The patch applies to release 1.2's RTL, which is the frozen RTL of the
repository (the freeze plus the half-load power change above). The reason
for the change is the firmware's need to see when the echo weights or the
equalizer's gain drive the canceller into saturation.

In the routed database the read path changes only in front of the bus
bridge's 32 read-data registers. These load only through their own clock
gate, on the synchronized bridge reset or when a read completes, and take
``access_read_data`` then, or 0 in reset. All ten bits of the captured word
address are compared. Address 0x038 read 0 in release 1.2, so for bit ``b``
the new data input is the old one OR ``clipped_count[b]``, where the
address is 0x038 and the bridge reset is not active. For address 0x000 and
no bridge reset, bit 8 of the old input is cleared and bit 9 set, so that
``ID`` reads version 2 and not 3. The synchronized resets are formed again
in the patch from the synchronizers' second stages, ``test_mode`` and the
reset pins, exactly as the reset synchronizers form them. Every other
register, and the read of every other address, keeps its old cone.

Clocking, scan and placement
----------------------------

The five ``s4_clipped`` flip-flops are leaves of the canceller's stage-4
gate, on the leaf net of that gate's subtree nearest to them. The counter's
32 flip-flops sit behind one new clock gate and one leaf buffer, the same
cells as the other counters' gates and leaf buffers, so that they are
clocked at the same tree level as the other counters. The gate's clock input
joins the ungated tree net nearest to it that already clocks the register
file's gates. Its test enable is ``scan_en``, like every other gate's.

All 37 new flip-flops are scan flip-flops of the same cell as the rest. Each
group (the five ``s4_clipped`` flip-flops and the 32 counter flip-flops) is
stitched in as one segment, in the order of a walk from nearest to nearest,
into the nearest chain link that joins two ``core_clk`` flip-flops of which
neither is a synchronizer stage. So no lockup latch is added, no
synchronizer stage gains a load, chain ends stay as they are, and the 16
chains stay within 10% of each other in length. Chain lengths, and whether a
chain inverts, change, and are read from the netlist again.

New cells are placed next to their loads: the clip logic beside each lane's
``s3_sums`` and ``s4_samples`` registers in the west strip, the counter
beside the five event counters, and the read-data logic beside the bus
bridge. Every cell of release 1.2 keeps its place, size and connections
apart from the pins that the change rewires. The new cells are repaired
alone, with every start cell and untouched net held: slew and capacitance
with a 10% margin, setup with 5 ps and hold with 10 ps, in the flow's
constraints, which time the scan shift paths as well. Fill is removed and
inserted again around the new cells. Only the new nets and the nets whose
pins changed are routed again, and the rest of the routing is kept.

Sign-off
--------

The ECO has a sign-off configuration of its own with the same limits. Its
``[frozen]`` table starts from release 1.2's final database, identified by
its MD5 (e4f8c3401764b0128017ec75a6a30f62). Equivalence is proved against a
synthesis of the patched RTL. Power ratios, the gating share and the SLVT
share must still meet their limits, and setup and hold may not fall below
zero on any path.

The testbench and the reference model get patches of their own, applied to
the same copy. The patched testbench checks the count against the patched
model in runs that clip and runs that don't, in a read during traffic, in a
read right after a core reset, and checks the new ``ID``.
