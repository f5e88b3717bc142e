#!/usr/bin/env python3
# signoff judges port registers against 50 ps of the mean arrival; the
# specification allows 30 ps, so its figure is held to that here
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--limit-ps", type=float, default=30.0)
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
    clocks = report["checks"]["clocks"]
    skew_ps = float(clocks["figures"]["port_skew_ns"]["value"]) * 1000.0
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"port skew: cannot read {args.report}: {error!r} FAIL")
    sys.exit(1)

if clocks.get("status") not in ("pass", "fail", "open"):
    print(f"port skew: the clocks check did not run ({clocks.get('status')}) FAIL")
    sys.exit(1)

verdict = "PASS" if skew_ps <= args.limit_ps else "FAIL"
print(f"port skew: {skew_ps:.1f} ps from the mean arrival, limit at most {args.limit_ps:.0f} ps {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
