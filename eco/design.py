#!/usr/bin/env python3
"""Write the second stepping's design description.

usage: design.py BASE_JSON SOURCE_DIR
The RTL and testbench come from the patched copy in SOURCE_DIR; everything
else is the base revision's.
"""

import json
import os
import sys

base_path, source = sys.argv[1:]
design = json.load(open(base_path))


def patched(path):
    copy = os.path.join(source, path)
    return copy if os.path.exists(copy) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
if missing:
    sys.exit(f"design.py: missing {missing}")
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
