"""Print the RTL file list of design.json, one path a line."""

import json
import sys

with open("design.json") as handle:
    design = json.load(handle)

key = sys.argv[1] if len(sys.argv) > 1 else "files"
if key == "files":
    paths = design["files"]
elif key == "bench":
    paths = design["bench"]["files"]
else:
    sys.exit(f"filelist: unknown list {key}")
print("\n".join(paths))
