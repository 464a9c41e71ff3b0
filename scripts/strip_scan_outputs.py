"""Copy a netlist with the scan outputs turned into internal wires.

The equivalence check compares the functional ports only: the RTL ties the
scan outputs low and the layout stitches the chains to them.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
print(f"strip scan outputs: {source} -> {target}")
with open(source) as handle:
    text = handle.read()

header_end = text.index(");")
header, count = re.subn(r",\s*scan_out\b", "", text[:header_end], count=1)
if count != 1:
    sys.exit("strip scan outputs: no scan_out port in the module header")
text = header + text[header_end:]

text, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text, count=1)
if count != 1:
    sys.exit("strip scan outputs: no scan_out declaration")

with open(target, "w") as handle:
    handle.write(text)
