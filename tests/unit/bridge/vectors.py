"""Bridge test vectors: none, the testbench draws its own accesses."""

import sys

print(f"bridge: no vectors for {sys.argv[1]}, the testbench draws its own accesses")
