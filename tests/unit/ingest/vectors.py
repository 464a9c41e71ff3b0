"""Ingest test vectors: none, the testbench draws its own tones."""

import sys

print(f"ingest: no vectors for {sys.argv[1]}, the testbench draws its own tones")
