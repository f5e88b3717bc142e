#!/usr/bin/env python3
# the clock tree's own targets, beyond the specification's limits: hold
# buffers in the final netlist, port registers against the mean at every
# corner with none moved by the routed repair, and standard-cell area and
# full-load power below release 1.1's
import argparse
import json
import re
import sys

from check_port_skew import function_port_skew_ps

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--signoff", required=True, help="sign-off report.json of the final layout")
parser.add_argument("--power", required=True, help="report.json of the full-load power run")
parser.add_argument("--eco-log", required=True, help="log of the routed repair")
parser.add_argument("--hold-buffers", type=int, default=4000)
parser.add_argument("--port-skew-ps", type=float, default=20.0)
parser.add_argument("--area-um2", type=float, default=15314.365)
parser.add_argument("--power-mw", type=float, default=69.32)
args = parser.parse_args()

failures = 0


def verdict(name, text, passed):
    global failures
    if not passed:
        failures += 1
    print(f"{name}: {text} {'PASS' if passed else 'FAIL'}")


def figure(report, check, name):
    entry = report["checks"][check]
    if entry.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"check {check} did not run ({entry.get('status')})")
    return float(entry["figures"][name]["value"])


# hold buffers
try:
    with open(args.netlist) as handle:
        count = len(re.findall(r"^\s*\S+\s+hold\d+\s*\(", handle.read(), re.M))
    verdict("hold buffers", f"{count} in the final netlist, at most {args.hold_buffers}", count <= args.hold_buffers)
except OSError as error:
    verdict("hold buffers", f"cannot read {args.netlist}: {error!r}", False)

# port registers
try:
    with open(args.signoff) as handle:
        signoff = json.load(handle)
    skew_ps, item = function_port_skew_ps(signoff)
    verdict("port registers", f"{skew_ps:.1f} ps from the mean at the worst corner ({item}), at most {args.port_skew_ps:.0f}",
            skew_ps <= args.port_skew_ps)
    area = figure(signoff, "placement", "cell_area_um2")
    verdict("standard-cell area", f"{area:.2f} um2, below {args.area_um2:.2f}", area < args.area_um2)
except (OSError, ValueError, KeyError, TypeError) as error:
    verdict("port registers and area", f"cannot read {args.signoff}: {error!r}", False)

try:
    with open(args.eco_log) as handle:
        moved = re.findall(r"^eco: (\d+) port registers moved", handle.read(), re.M)
    if len(moved) != 1:
        raise ValueError(f"{len(moved)} lines on moved port registers")
    verdict("registers moved by the routed repair", f"{moved[0]}, none allowed", int(moved[0]) == 0)
except (OSError, ValueError) as error:
    verdict("registers moved by the routed repair", f"cannot read {args.eco_log}: {error!r}", False)

# full-load power
try:
    with open(args.power) as handle:
        power = json.load(handle)
    cells_mw = figure(power, "power", "power_mw") - figure(power, "power", "macro_power_mw")
    verdict("full-load standard-cell power", f"{cells_mw:.2f} mW, below {args.power_mw:.2f}", cells_mw < args.power_mw)
except (OSError, ValueError, KeyError, TypeError) as error:
    verdict("full-load standard-cell power", f"cannot read {args.power}: {error!r}", False)

print(f"tree targets: {'PASS' if failures == 0 else 'FAIL'}")
sys.exit(0 if failures == 0 else 1)
