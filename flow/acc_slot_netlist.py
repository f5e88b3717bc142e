#!/usr/bin/env python3
"""Add the ACC slot mend to the frozen RTL's synthesized netlist.

The frozen netlist keeps every cell and net. The mapped patch logic
(flow/acc_slot_patch.v through flow/acc_slot_map.tcl), nine flip-flops on the
adaptation's pipeline clock, and two rewired pins are added: the D pin of
frontend.framing.ready and the ENA pin of frontend.framing.control_gate.icg.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("frozen", help="netlist of the frozen RTL")
parser.add_argument("patch", help="mapped acc_slot_patch module")
parser.add_argument("output")
arguments = parser.parse_args()

PREFIX = "frontend.adaptation.acc_slot."
FLOP = "DFFHQNx1_ASAP7_75t_L"
PIPELINE_CLOCK = "\\frontend.adaptation.pipeline_clk "


def fail(message):
    print(f"acc_slot_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return "\\" + name + " "


text = open(arguments.frozen).read()
top_start = text.find("module turmeric(")
if top_start < 0:
    fail("no module turmeric in the frozen netlist")
top_end = text.find("\nendmodule", top_start)


def instance(cell, name):
    """The text of one instance of the top module and its pin map."""
    pattern = re.compile(r"  " + re.escape(cell) + r" " + re.escape(escaped(name)) + r" \((.*?)\n  \);", re.S)
    found = [m for m in pattern.finditer(text, top_start, top_end)]
    if len(found) != 1:
        fail(f"{len(found)} instances {cell} {name}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[0].group(1)))
    return found[0], pins


_, stage2 = instance(FLOP, "core_reset_sync.stage2$_DFF_P_")
_, acc_request = instance(FLOP, "registers.acc_request$_SDFFE_PP0P_")
_, bus_busy = instance(FLOP, "frontend.adaptation.bus_busy$_SDFFE_PP0P_")
_, result_valid = instance(FLOP, "frontend.canceller.result_valid$_SDFF_PP0_")
_, adapt_enable = instance(FLOP, "registers.control[0]$_SDFF_PP1_")
ready_match, ready = instance(FLOP, "frontend.framing.ready$_SDFF_PP1_")
gate_match, gate = instance("ICGx1_ASAP7_75t_R", "frontend.framing.control_gate.icg")
if PIPELINE_CLOCK.strip() not in text[top_start:top_end]:
    fail("no net frontend.adaptation.pipeline_clk")

# nets of the patch's ports
ports = {
    "test_mode": "test_mode",
    "core_rst_n": "core_rst_n",
    "core_stage2_n": stage2["QN"],
    "acc_request_n": acc_request["QN"],
    "bus_busy_n": bus_busy["QN"],
    "result_valid_n": result_valid["QN"],
    "adapt_enable_n": adapt_enable["QN"],
    "word_hold_n": escaped(PREFIX + "word_hold_n"),
    "ready_load": ready["D"],
    "control_enable": gate["ENA"],
    "word_hold_next": escaped(PREFIX + "word_hold_next"),
    "ready_next": escaped(PREFIX + "ready_next"),
    "control_enable_next": escaped(PREFIX + "control_enable_next"),
}
for bit in range(8):
    ports[f"bus_wait_n[{bit}]"] = escaped(PREFIX + f"bus_wait_n[{bit}]")
    ports[f"bus_wait_next[{bit}]"] = escaped(PREFIX + f"bus_wait_next[{bit}]")

# the mapped patch: its cells, with internal nets and names under the prefix
patch = open(arguments.patch).read()
body = patch[patch.find(");", patch.find("module acc_slot_patch")) + 2:patch.rfind("endmodule")]
if re.search(r"^\s*assign\b", body, re.M):
    fail("the mapped patch holds an assign, which this script does not carry over")
internal = set(re.findall(r"^\s*wire (?:\[\d+:\d+\] )?(_\d+_);", body, re.M))


def net(reference):
    reference = reference.strip()
    if reference in ports:
        return ports[reference]
    if reference in internal:
        return escaped(PREFIX + reference)
    if re.fullmatch(r"1'h[01]", reference):
        return reference
    fail(f"patch net {reference} is neither a port nor an internal wire")


cells = []
for cell, name, pins in re.findall(r"^  (\w+) (\w+) \((.*?)\n  \);", body, re.M | re.S):
    connections = re.findall(r"\.(\w+)\((.*?)\)", pins)
    lines = ",\n".join(f"    .{pin}({net(reference)})" for pin, reference in connections)
    cells.append(f"  {cell} {escaped(PREFIX + name)} (\n{lines}\n  );")
if not cells:
    fail("the mapped patch holds no cell")

# new nets, declared after the top's header since rewired pins use them
header_end = text.find(");\n", top_start) + 3
wires = []
for reference in sorted(internal):
    wires.append(f"  wire {escaped(PREFIX + reference)};")
for name in ["word_hold_n", "word_hold_next", "ready_next", "control_enable_next"]:
    wires.append(f"  wire {escaped(PREFIX + name)};")
for bit in range(8):
    wires.append(f"  wire {escaped(PREFIX + f'bus_wait_n[{bit}]')};")
    wires.append(f"  wire {escaped(PREFIX + f'bus_wait_next[{bit}]')};")

# cells and flip-flops
added = list(cells)
flops = [(f"frontend.adaptation.bus_wait[{bit}]$_SDFF_PP0_", f"bus_wait_next[{bit}]", f"bus_wait_n[{bit}]")
         for bit in range(8)]
flops.append(("frontend.adaptation.word_hold$_SDFF_PP0_", "word_hold_next", "word_hold_n"))
for name, data, output in flops:
    added.append(f"  {FLOP} {escaped(name)} (\n    .CLK({PIPELINE_CLOCK}),\n"
                 f"    .D({ports[data]}),\n    .QN({ports[output]})\n  );")

# rewired pins, then the additions before the top's endmodule
edits = [
    (ready_match, ".D(" + ready["D"] + ")", ".D(" + ports["ready_next"] + ")"),
    (gate_match, ".ENA(" + gate["ENA"] + ")", ".ENA(" + ports["control_enable_next"] + ")"),
]
pieces = [text[:header_end], "\n".join(wires) + "\n"]
position = header_end
for match, old, new in sorted(edits, key=lambda edit: edit[0].start()):
    chunk = match.group(0)
    if chunk.count(old) != 1:
        fail(f"pin {old} not found once in {chunk.splitlines()[0].strip()}")
    pieces.append(text[position:match.start()])
    pieces.append(chunk.replace(old, new))
    position = match.end()
pieces.append(text[position:top_end])
pieces.append("\n" + "\n".join(added))
pieces.append(text[top_end:])

with open(arguments.output, "w") as handle:
    handle.write("".join(pieces))
print(f"acc_slot_netlist: {len(cells)} patch cells, {len(flops)} flip-flops, 2 pins rewired")
