"""Input blocks and expected bins for the IFFT unit test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import ifft  # noqa: E402
import trig  # noqa: E402
from fixed import pack_complex  # noqa: E402
from params import ANTENNAS, POINTS  # noqa: E402

PASSES = 5
FULL_SCALE = 32767
random.seed(20)


def random_block(amplitude):
    return [(random.randint(-amplitude - 1, amplitude), random.randint(-amplitude - 1, amplitude))
            for _ in range(POINTS)]


def impulse(position, real, imag):
    block = [(0, 0)] * POINTS
    block[position] = (real, imag)
    return block


def tone(frequency, scale):
    block = []
    for index in range(POINTS):
        cosine, sine = trig.cos_sin(4 * frequency * index)
        block.append(((cosine * scale) >> 15, (sine * scale) >> 15))
    return block


def constant(real, imag):
    return [(real, imag)] * POINTS


def rotated_tones(amplitude):
    # tones 839 to 1023 are zero, as the rotator sends them
    block = random_block(amplitude)
    return block[:839] + [(0, 0)] * (POINTS - 839)


def gaps(style):
    if style == "none":
        return [0] * POINTS
    result = []
    for _ in range(POINTS):
        draw = random.random()
        if style == "sparse" and draw < 0.03:
            result.append(random.randint(20, 60))
        elif draw < 0.25:
            result.append(random.randint(1, 4))
        else:
            result.append(0)
    return result


# shift register value, input gap style, and four antenna blocks
passes = [
    (0x3FF, "none", [random_block(FULL_SCALE), impulse(0, FULL_SCALE, -FULL_SCALE - 1),
                     tone(37, 30000), rotated_tones(FULL_SCALE)]),
    (0x155, "dense", [random_block(2000), tone(300, 20000), impulse(3, 30000, 0), random_block(500)]),
    (0x000, "sparse", [constant(FULL_SCALE, -FULL_SCALE - 1), random_block(FULL_SCALE),
                       tone(5, FULL_SCALE), impulse(1000, -FULL_SCALE - 1, FULL_SCALE)]),
    (0x2AA, "dense", [random_block(8000), constant(-FULL_SCALE - 1, -FULL_SCALE - 1),
                      tone(1, 12000), random_block(16000)]),
    (0x3E0, "dense", [random_block(FULL_SCALE), random_block(300), impulse(1023, 1, -1),
                      tone(511, FULL_SCALE)]),
]
assert len(passes) == PASSES

folder = sys.argv[1]
input_lines = []
expected_lines = []
shift_lines = []
saturated = 0
for number, (shift, style, blocks) in enumerate(passes):
    assert len(blocks) == ANTENNAS
    print(f"ifft: pass {number}, shift 0x{shift:03x}, gaps {style}")
    shift_lines.append(f"{shift:03x}")
    zero = [(0, 0)] * POINTS
    for block_index, block in enumerate(blocks + [zero]):
        real = 1 if block_index < ANTENNAS else 0
        for sample, gap in zip(block, gaps(style)):
            input_lines.append(f"{gap:02x}{real:02x}{pack_complex(*sample):08x}")
    for block in blocks:
        bins = ifft.ifft(block, shift)
        saturated += sum(1 for value in bins if FULL_SCALE in value or -FULL_SCALE - 1 in value)
        expected_lines += [f"{pack_complex(*value):08x}" for value in bins]
print(f"ifft: {saturated} expected bins at full scale")
if saturated == 0:
    sys.exit("ifft: no vector reaches saturation")

# model against the exact inverse DFT on random blocks that do not saturate
for shift, block, limit in ((0x3E0, passes[4][2][1], 6), (0x2AA, passes[3][2][0], 16),
                            (0x155, passes[1][2][0], 32)):
    error = ifft.check_against_exact(block, shift)
    print(f"ifft: model against exact inverse DFT, shift 0x{shift:03x}: largest error {error:.2f} LSB",
          flush=True)
    if error > limit:
        sys.exit(f"ifft: model error {error:.2f} over {limit} LSB")

with open(os.path.join(folder, "ifft_input.hex"), "w") as handle:
    handle.write("\n".join(input_lines) + "\n")
with open(os.path.join(folder, "ifft_expected.hex"), "w") as handle:
    handle.write("\n".join(expected_lines) + "\n")
with open(os.path.join(folder, "ifft_shift.hex"), "w") as handle:
    handle.write("\n".join(shift_lines) + "\n")
with open(os.path.join(folder, "ifft_timing.hex"), "w") as handle:
    handle.write(f"{ifft.LATENCY:08x}\n{ifft.FILL:08x}\n")
print(f"ifft: wrote {len(input_lines)} inputs and {len(expected_lines)} expected bins")
