include = "signoff/turmeric.limits.toml"
name = "turmeric-clip"
# the patched copy that make clip-source writes
design = "build/clip/design.json"
patience = 4

[files]
# the patched RTL's synthesis, which equivalence proves the ECO against
synth = "$results/clip_synth/1_2_yosys.v"
odb = "$results/clip/$stage.odb"
gds = "$results/clip/6_final.gds"

[frozen]
start = "$results/eco/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
except = ["frontend.canceller.s4_clipped*", "registers.clipped_count*", "registers.clipped_gate*", "registers.clipped_leaf*"]
reason = "the start is release 1.2's final database (MD5 e4f8c3401764b0128017ec75a6a30f62), which make clip-layout checks; the 37 new scan flops, their clock gate and its leaf buffer join the tree (the five s4_clipped flops on stage-4 leaves of the canceller, the counter's on the new gate)"

[[mode]]
name = "func"
sdc = ["constraints/turmeric.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/turmeric.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = "build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = "build/views/fakeregfile_64x64.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low"

[power]
workload = "test=$load"
# output frames 2 to 12 under load, and the settled part of the idle run
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# the bench run that gives the activity; the power ratios also run idle and half
[vars]
load = "workload"
# the ECO's own layout; eco is release 1.2's, which it starts from
variant = "clip"
# the final database; an earlier one serves power estimates before routing
stage = "6_final"
# the flow's results folder; a trial run elsewhere gives its own
results = "build/flow/results/asap7/turmeric"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from fabric_clk flip-flops to core_clk flip-flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only the first stage of a two-stage reset synchronizer in each clock that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.request", "bus_bridge.acknowledge"]
reason = "four-phase bus handshake: the request level into core_clk and the acknowledge level into fabric_clk, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.request_address", "ahb_slave.request_write", "ahb_slave.request_write_data"]
reason = "the bus request is held in fabric_clk registers while the request is high and captured in core_clk on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bus_bridge.read_data"]
reason = "read data is held in core_clk registers while the acknowledge is high and captured in fabric_clk on the rising edge of the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "an AHB-Lite slave of single word registers needs neither burst nor protection information, and treats NONSEQ and SEQ alike"

# the ECO's own targets, set before its first run
# added: 380 cells of the mapped patch (flow/clip_patch.tcl on
# eco/clip_patch.v), 37 scan flops, one clock gate and its leaf buffer make
# 419; repair may add one buffer on each of the 70 new endpoints and the 32
# read-data inputs, about 100 more
[[goal]]
figure = "cells_added"
max = 520.0

# no start cell is removed (fill aside), moved or resized
[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

# routed again: about 440 new nets (patch outputs, flop outputs, the gate's
# two clock nets) and about 350 start nets that gain or lose a pin (224 stage-3
# sums, 10 address bits, 32 old read-data inputs, the valid bit, two
# synchronizer outputs, three reset and test-mode nets, up to six clock nets,
# scan enables and two scan links), about 800; 1,000 leaves room for repair
[[goal]]
figure = "nets_rerouted"
max = 1000.0
