#!/usr/bin/env python3
import argparse
import pathlib
import re

POWER_GROUPS = ("internal_power", "leakage_power")
LEAKAGE_ATTRIBUTE = re.compile(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", re.MULTILINE)


def strip_groups(text):
    # drop each power group together with its braces and the rest of its line
    pattern = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.MULTILINE)
    kept = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if match is None:
            kept.append(text[position:])
            return "".join(kept)
        kept.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if text.startswith("\n", index):
            index += 1
        position = index


def main():
    parser = argparse.ArgumentParser(description="macro Liberty views without power groups")
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for lib in map(pathlib.Path, args.libs):
        text = strip_groups(lib.read_text())
        text = LEAKAGE_ATTRIBUTE.sub("", text)
        (out / lib.name).write_text(text)


if __name__ == "__main__":
    main()
