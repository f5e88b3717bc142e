include = "signoff/turmeric.limits.toml"
design = "build/source/design.json"
patience = 4

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/$variant/$stage.odb"
gds = "$results/$variant/6_final.gds"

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
# eco is the routed repair of the base layout, and the final one
variant = "eco"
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
