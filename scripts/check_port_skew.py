#!/usr/bin/env python3
# signoff judges port registers against 50 ps of the mean arrival; the
# specification allows 30 ps, so its figure is held to that here. Only the
# function mode counts: in shift scan_en is a timed input of every flip-flop,
# so sign-off counts all of them as port registers there, against 500 ps.
import argparse
import json
import re
import sys


def function_port_skew_ps(report):
    """Worst port-register offset of the function mode, in ps, and its item."""
    clocks = report["checks"]["clocks"]
    if clocks.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"the clocks check did not run ({clocks.get('status')})")
    values = []
    for item in clocks.get("items", []):
        name = item.get("name", "")
        if not name.startswith("port_skew/func/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) ns", item.get("text", ""))
        if not match:
            raise ValueError(f"unread item {name}: {item.get('text')!r}")
        values.append((float(match.group(1)) * 1000.0, name))
    if not values:
        raise ValueError("no port_skew/func item in the clocks check")
    return max(values)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit-ps", type=float, default=30.0)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            skew_ps, item = function_port_skew_ps(json.load(handle))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"port skew: cannot read {args.report}: {error!r} FAIL")
        sys.exit(1)

    verdict = "PASS" if skew_ps <= args.limit_ps else "FAIL"
    print(f"port skew: {skew_ps:.1f} ps from the mean arrival ({item}), limit at most {args.limit_ps:.0f} ps {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)
