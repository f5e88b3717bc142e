#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", match.group(2)):
                names.update(name for name in re.split(r"[\s,]+", declaration.group(1))
                             if name and name not in ("input", "output", "inout", "reg", "wire"))
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"no module {top} in {path}")
    body = module.group(1)

    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = net_name(pin.group(2))
        instances[net_name(match.group(2))] = (cell, pins)

    assigns = {}
    for match in re.finditer(r"\bassign\s+(\\\S+\s|[^=;]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body):
        assigns[net_name(match.group(1))] = net_name(match.group(2))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="turmeric")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.models)
    instances, assigns = read_netlist(args.netlist, args.top)

    drivers = {}
    unknown = set()
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)
    if unknown:
        print(f"scan_chains: no model for {', '.join(sorted(unknown))}")
        return 1

    errors = []
    lines = []
    total = 0
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        source = f"scan_in[{chain}]"
        flops = inverters = latches = buffers = 0
        seen = set()
        while net != source:
            if net in seen:
                errors.append(f"chain {chain} loops at net {net}")
                break
            seen.add(net)
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                if re.fullmatch(r"scan_in\[\d+\]", net):
                    errors.append(f"chain {chain}: reaches {net} after {flops} flops")
                else:
                    errors.append(f"chain {chain}: net {net} has no driver after {flops} flops")
                break
            name, pin = drivers[net]
            cell, pins = instances[name]
            if cell.startswith("SDFH") and pin == "QN":
                flops += 1
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                buffers += 1
                net = pins.get("A", "")
            elif cell.startswith("INV") and pin == "Y":
                inverters += 1
                net = pins.get("A", "")
            elif cell.startswith("DLL") and pin == "Q":
                latches += 1
                net = pins.get("D", "")
            else:
                errors.append(f"chain {chain}: net {net} comes from {cell} {name} pin {pin} after {flops} flops")
                break
        else:
            # every SDFH passes SI to QN inverted
            inverted = (flops + inverters) % 2
            total += flops
            lines.append(f"{chain} {flops} {inverted} {latches}")
            print(f"chain {chain:2d} traced: {flops} flops, {latches} lockup latches, {buffers} buffers, {inverters} inverters")

    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDFH"))
    plain_flops = sum(1 for cell, _ in instances.values() if re.match(r"(DFF|SDFL|DHL)", cell))
    if not errors and total != scan_flops:
        errors.append(f"the chains hold {total} of {scan_flops} scan flops")
    if plain_flops:
        errors.append(f"{plain_flops} flip-flops are not scan flops")

    for error in errors:
        print(f"scan_chains: {error}")
    if errors:
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chains: {scan_flops} scan flops in {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
