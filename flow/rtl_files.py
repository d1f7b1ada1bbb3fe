#!/usr/bin/env python3

import glob
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())

files = []
for pattern in design["files"]:
    matched = sorted(glob.glob(str(root / pattern)))
    if not matched:
        sys.exit(f"design.json: {pattern} matches no file")
    files += [path for path in matched if path not in files]

print(" ".join(files))
