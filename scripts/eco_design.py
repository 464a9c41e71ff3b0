"""Write the design description of the patched copy: design.json with every path moved into the copy."""

import json
import sys

source, root, target = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("spec", "model"):
    design[key] = moved(design[key])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
design["flow"]["config"] = moved(design["flow"]["config"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={root}/tests/cases" for entry in bench["plusargs"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {target}, {len(design['files'])} RTL files under {root}")
