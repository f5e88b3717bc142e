#!/usr/bin/env python3
# Wire demand by layer inside a box, from the global router's guides: each
# guide counts its length along the layer's direction, and the demand is set
# against the box's raw tracks on that layer (pitch from the technology LEF).
import argparse
import re
import sys


def read_layers(lef_path):
    layers = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
                layers.setdefault(name, {})
            elif name and words[:1] == ["DIRECTION"]:
                layers[name]["direction"] = words[1]
            elif name and words[:1] == ["PITCH"]:
                layers[name]["pitch"] = float(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return {k: v for k, v in layers.items() if "direction" in v and "pitch" in v}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    args = parser.parse_args()

    layers = read_layers(args.lef)
    wanted = args.layers.split(",")
    missing = [layer for layer in wanted if layer not in layers]
    if missing:
        print(f"congestion: no direction or pitch for {missing} in {args.lef} FAIL")
        return 1
    x1, y1, x2, y2 = (value * args.dbu for value in args.box)
    length = {layer: 0.0 for layer in wanted}
    guides = 0
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    try:
        with open(args.guides) as stream:
            for line in stream:
                match = pattern.match(line.strip())
                if not match:
                    continue
                gx1, gy1, gx2, gy2 = (int(match.group(i)) for i in range(1, 5))
                layer = match.group(5)
                guides += 1
                if layer not in length:
                    continue
                ox = min(gx2, x2) - max(gx1, x1)
                oy = min(gy2, y2) - max(gy1, y1)
                if ox <= 0 or oy <= 0:
                    continue
                if layers[layer]["direction"] == "HORIZONTAL":
                    length[layer] += ox
                else:
                    length[layer] += oy
    except OSError as error:
        print(f"congestion: cannot read {args.guides}: {error} FAIL")
        return 1
    if guides == 0:
        print(f"congestion: no guides in {args.guides} FAIL")
        return 1

    width = (x2 - x1) / args.dbu
    height = (y2 - y1) / args.dbu
    print(f"box {args.box[0]:g} {args.box[1]:g} {args.box[2]:g} {args.box[3]:g} um, {guides} guides read")
    print("layer  direction   guide length (um)  track length (um)  demand")
    for layer in wanted:
        pitch = layers[layer]["pitch"]
        tracks = (height if layers[layer]["direction"] == "HORIZONTAL" else width) / pitch
        span = width if layers[layer]["direction"] == "HORIZONTAL" else height
        capacity = tracks * span
        demand = length[layer] / args.dbu
        print(f"{layer:6s} {layers[layer]['direction']:11s} {demand:17.0f}  {capacity:17.0f}  {100 * demand / capacity:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
