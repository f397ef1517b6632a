#!/usr/bin/env python3
# A1 design file

import json
import os
import sys

# Print the A1 sources for synthesis
if sys.argv[1] == "--files":
    print(" ".join(json.load(open(sys.argv[2]))["files"]))
    sys.exit(0)

# Point the design at the patched copy, with any new source after the package
source, a1_dir = sys.argv[1], sys.argv[2]
design = json.load(open(source))
files = [os.path.join(a1_dir, path) if path.startswith("rtl/") else path for path in design["files"]]
patched = sorted(os.path.join(a1_dir, "rtl", name) for name in os.listdir(os.path.join(a1_dir, "rtl"))
                 if name.endswith(".sv") and os.path.join(a1_dir, "rtl", name) not in files)
design["files"] = files[:1] + patched + files[1:]

# Take the bench from the copy when the A1 test patch made one
bench = design["bench"]
if os.path.isdir(os.path.join(a1_dir, "tb")):
    bench["files"] = [os.path.join(a1_dir, path) if path.startswith("tb/") else path for path in bench["files"]]
    bench["data"] = [os.path.join(a1_dir, path) if path.startswith("tests/") else path for path in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +a1=1" for plusargs in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
