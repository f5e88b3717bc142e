#!/usr/bin/env python3
# generates the table of power by unit in the power reports (runs/, power_reports)
# from signoff's power runs of the sustained, half-load and idle workloads
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
MACRO_PREFIX = "fake"
LOADS = ("full", "half", "idle")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def read_report(folder):
    path = f"{folder}/report.json"
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise Unreadable(f"{path}: the power check's status is {check.get('status')}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise Unreadable(f"{path}: no figure {name}")
    corner = re.search(r"corner (\w+)", " ".join(item.get("text", "") for item in check.get("items", [])))
    window = re.search(r"counted from (\S+) to (\S+) ns", " ".join(check.get("notes", [])))
    if not corner or not window:
        raise Unreadable(f"{path}: no corner or activity window in the power check")
    return figures, corner.group(1), (float(window.group(1)), float(window.group(2)))


def read_instances(folder):
    path = f"{folder}/power/instances.tsv"
    rows = read_text(path).splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        raise Unreadable(f"{path}: no instance table")
    power = {}
    cells = {}
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        try:
            power[fields[0]] = float(fields[5]) * 1e3
        except (IndexError, ValueError):
            raise Unreadable(f"{path}, line {number}: not an instance row")
        cells[fields[0]] = fields[1]
    return power, cells


def read_netlist(path):
    text = read_text(path)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        inputs, outputs = [], []
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            names = [net.strip().lstrip("\\") for net in nets.strip("{} \n").split(",") if net.strip()]
            (outputs if pin in OUTPUT_PINS else inputs).extend(names)
        instances[name.lstrip("\\")] = (inputs, outputs)
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def unit_of(name, cell):
    if cell.startswith(("FILLER", "TAP", "DECAP")) or name.startswith(("FILLER", "TAP", "PHY")):
        return "fill and tap cells"
    if name.startswith(("clkbuf_", "clkload", "delaybuf_", "memory_clock_buffer")):
        found = re.search(r"(frontend|backend)\.(\w+)", name)
        return f"clock tree, {found.group(1)}.{found.group(2)}" if found else "clock tree, trunk"
    if name.startswith("scan_lockup"):
        return "scan lockup latches"
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0].endswith("_reset_sync"):
        return "reset synchronizers"
    if parts[0] in ("frontend", "backend"):
        return parts[0] + "." + re.sub(r"\[\d+\]", "", parts[1])
    return parts[0]


# cells without a name of the hierarchy join the unit that most of their loads
# belong to, and failing that the unit of their drivers
def attribute(units, instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (inputs, outputs) in instances.items():
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            loads[net].append(name)

    def spread(neighbours, changed):
        while changed:
            candidates = set()
            for name in changed:
                candidates.update(neighbours(name, reverse=True))
            changed = []
            decided = {}
            for name in candidates:
                if units.get(name) is not None:
                    continue
                votes = Counter(units[other] for other in neighbours(name) if units.get(other) is not None)
                if votes:
                    decided[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
            units.update(decided)
            changed = list(decided)

    def towards_loads(name, reverse=False):
        inputs, outputs = instances.get(name, ((), ()))
        if reverse:
            return [drivers[net] for net in inputs if net in drivers]
        return [other for net in outputs for other in loads.get(net, ())]

    def towards_drivers(name, reverse=False):
        inputs, outputs = instances.get(name, ((), ()))
        if reverse:
            return [other for net in outputs for other in loads.get(net, ())]
        return [drivers[net] for net in inputs if net in drivers]

    spread(towards_loads, [name for name, unit in units.items() if unit is not None])
    spread(towards_drivers, [name for name, unit in units.items() if unit is not None])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="signoff output folder of the sustained run")
    parser.add_argument("--half", required=True, help="signoff output folder of the half-load run")
    parser.add_argument("--idle", required=True, help="signoff output folder of the idle run")
    parser.add_argument("--netlist", required=True, help="netlist of the layout that the runs measured")
    parser.add_argument("--limits", required=True, help="limits with the stated macro power")
    arguments = parser.parse_args()

    try:
        try:
            stated = tomllib.loads(read_text(arguments.limits))["power"]["macro_mw"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise Unreadable(f"{arguments.limits}: no stated macro power ({error})")
        reports = {load: read_report(getattr(arguments, load)) for load in LOADS}
        tables = {load: read_instances(getattr(arguments, load)) for load in LOADS}
        instances = read_netlist(arguments.netlist)
    except Unreadable as error:
        print(f"power by unit: {error}", file=sys.stderr)
        return 1

    cells = tables["full"][1]
    units = {name: unit_of(name, cell) for name, cell in cells.items()}
    attribute(units, instances)

    # standard cells by unit, macros by instance
    logic = defaultdict(lambda: dict.fromkeys(LOADS, 0.0))
    macros = defaultdict(lambda: dict.fromkeys(LOADS, 0.0))
    for load in LOADS:
        power, load_cells = tables[load]
        if set(power) != set(cells):
            print(f"power by unit: the {load} run measured other instances than the full run", file=sys.stderr)
            return 1
        for name, value in power.items():
            cell = load_cells[name]
            if cell.startswith(MACRO_PREFIX):
                if cell not in stated:
                    print(f"power by unit: no stated power for {cell}", file=sys.stderr)
                    return 1
                macros[(name.removesuffix(".macro"), cell)][load] += value + stated[cell]
            else:
                logic[units[name] or "unattributed"][load] += value

    # the sums must give signoff's own figures
    for load in LOADS:
        figures = reports[load][0]
        cell_sum = sum(row[load] for row in logic.values())
        macro_sum = sum(row[load] for row in macros.values())
        expected = figures["power_mw"] - figures["macro_power_mw"]
        if abs(cell_sum - expected) > 0.05 or abs(macro_sum - figures["macro_power_mw"]) > 0.05:
            print(f"power by unit: the {load} table sums to {cell_sum:.2f} and {macro_sum:.2f} mW, "
                  f"signoff reports {expected:.2f} and {figures['macro_power_mw']:.2f} mW", file=sys.stderr)
            return 1

    for load in LOADS:
        figures, corner, (start, end) = reports[load]
        print(f"{load}: corner {corner}, window {start:g} to {end:g} ns ({figures['workload_ns']:g} ns), "
              f"total {figures['power_mw']:.2f} mW, macros {figures['macro_power_mw']:.2f} mW (estimate)")
    print()

    width = max(len(name) for name in list(logic) + ["standard cells"]) + 2
    rule = "=" * width + " " + " ".join(["=" * 8] * 5)
    print(rule)
    print(f"{'unit':<{width}} {'full mW':>8} {'half mW':>8} {'idle mW':>8} {'half':>8} {'idle':>8}")
    print(rule)

    def line(name, row):
        shares = [f"{100 * row[load] / row['full']:.0f}%" if row["full"] > 0.005 else "-" for load in ("half", "idle")]
        print(f"{name:<{width}} {row['full']:>8.2f} {row['half']:>8.2f} {row['idle']:>8.2f} {shares[0]:>8} {shares[1]:>8}")

    for name, row in sorted(logic.items(), key=lambda item: -item[1]["full"]):
        if max(row.values()) >= 0.005:
            line(name, row)
    line("standard cells", {load: sum(row[load] for row in logic.values()) for load in LOADS})
    print(rule)
    print()

    width = max(len(name) for name, cell in macros) + 2
    rule = "=" * width + " " + "=" * 20 + " " + " ".join(["=" * 8] * 3)
    print(rule)
    print(f"{'macro (estimate)':<{width}} {'cell':<20} {'full mW':>8} {'half mW':>8} {'idle mW':>8}")
    print(rule)
    for (name, cell), row in sorted(macros.items()):
        print(f"{name:<{width}} {cell:<20} {row['full']:>8.2f} {row['half']:>8.2f} {row['idle']:>8.2f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
