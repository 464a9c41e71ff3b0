"""Sequencer test vectors: none, the testbench draws its own occasions."""

import sys

print(f"sequencer: no vectors for {sys.argv[1]}, the testbench draws its own occasions")
