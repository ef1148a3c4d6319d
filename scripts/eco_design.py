#!/usr/bin/env python3
# Design file of a patched copy

import json
import os
import sys

design_file, source_dir = sys.argv[1], sys.argv[2]
extra_runs = sys.argv[3] if len(sys.argv) > 3 else None
with open(design_file) as handle:
    design = json.load(handle)


# point RTL and bench sources at the copy
def moved(path):
    copy = os.path.join(source_dir, path)
    if not os.path.exists(copy):
        sys.exit(f"eco_design: {copy} is missing")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
# add the bench runs of the ECO, one line each
if extra_runs and os.path.exists(extra_runs):
    with open(extra_runs) as handle:
        design["bench"]["plusargs"] += [line.strip() for line in handle if line.strip()]

json.dump(design, sys.stdout, indent=2)
print()
