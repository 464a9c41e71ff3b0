"""Copy a netlist with the scan outputs turned into internal wires.

The equivalence check compares the functional ports only: the RTL ties the
scan outputs low and the layout stitches the chains to them.
"""

import sys

source, target = sys.argv[1], sys.argv[2]
print(f"strip scan outputs: {source} -> {target}")
with open(source) as handle:
    text = handle.read()

header_end = text.index(");")
header = text[:header_end]
if ", scan_out" not in header:
    sys.exit("strip scan outputs: no scan_out port in the module header")
text = header.replace(", scan_out", "", 1) + text[header_end:]

declaration = "  output [7:0] scan_out;"
if declaration not in text:
    sys.exit("strip scan outputs: no scan_out declaration")
text = text.replace(declaration, "  wire [7:0] scan_out;", 1)

with open(target, "w") as handle:
    handle.write(text)
