#!/usr/bin/env python3
import argparse
import json
import os
import sys


class Unmeasured(Exception):
    pass


def standard_cell_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unmeasured(f"{path}: {error}")

    # a power check that failed or was not run gives no figure to trust
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise Unmeasured(f"{path}: the power check's status is {status}")

    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Unmeasured(f"{path}: no figure {name}")
        values[name] = float(value)
    cells = values["power_mw"] - values["macro_power_mw"]
    if cells < 0.0:
        raise Unmeasured(f"{path}: macro power exceeds the total")
    print(f"{path}: total {values['power_mw']:.3f} mW, macros {values['macro_power_mw']:.3f} mW, "
          f"standard cells {cells:.3f} mW")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="report.json of the workload run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--half", required=True, help="report.json of the half-load run")
    parser.add_argument("--idle-max", type=float, default=float(os.environ.get("POWER_IDLE_MAX_PCT", 16.0)))
    parser.add_argument("--half-max", type=float, default=float(os.environ.get("POWER_HALF_MAX_PCT", 65.0)))
    arguments = parser.parse_args()

    try:
        full = standard_cell_power(arguments.full)
        idle = standard_cell_power(arguments.idle)
        half = standard_cell_power(arguments.half)
        if full <= 0.0:
            raise Unmeasured(f"full-load standard-cell power is {full:.3f} mW")
    except Unmeasured as error:
        print(f"power ratios: not measured, {error}, limits idle at most {arguments.idle_max:g}% "
              f"and half at most {arguments.half_max:g}% of full load FAIL")
        return 1

    idle_ratio = 100.0 * idle / full
    half_ratio = 100.0 * half / full
    passed = idle_ratio <= arguments.idle_max and half_ratio <= arguments.half_max
    print(f"power ratios: idle {idle_ratio:.2f}% (limit at most {arguments.idle_max:g}%), "
          f"half {half_ratio:.2f}% (limit at most {arguments.half_max:g}%) of full load "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
