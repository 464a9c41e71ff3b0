"""Register file test vectors: none, the testbench draws its own values."""

import sys

print(f"registers: no vectors for {sys.argv[1]}, the testbench draws its own values")
