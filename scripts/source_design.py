#!/usr/bin/env python3
"""Write the design description of the patched copy of the sources.

The frozen sources (rtl/, tb/, model/) stay as they are; make applies the
patches in patches/ to a copy in build/source, and this file writes the
copy's design.json, with every path of those folders moved under the copy.
The bench reads its cases from tests/cases in the project's root.
"""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design", type=Path)
parser.add_argument("copy", type=Path)
arguments = parser.parse_args()

design = json.loads(arguments.design.read_text())
copy = arguments.copy.as_posix()


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
