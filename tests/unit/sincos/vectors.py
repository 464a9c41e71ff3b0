"""Expected cosine and sine for every angle."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import trig  # noqa: E402
from fixed import to_unsigned  # noqa: E402

folder = sys.argv[1]
print("sincos: writing 4096 vectors")
with open(os.path.join(folder, "sincos.hex"), "w") as handle:
    for theta in range(4096):
        cosine, sine = trig.cos_sin(theta)
        handle.write(f"{to_unsigned(sine, 16):04x}{to_unsigned(cosine, 16):04x}\n")
