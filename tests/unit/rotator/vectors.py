"""Bank contents and expected samples for the rotator test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import params  # noqa: E402
import rotator  # noqa: E402
import trig  # noqa: E402
from fixed import to_unsigned  # noqa: E402

folder = sys.argv[1]
generator = random.Random(7)
BANK_WORDS = 256
FULL_SCALE = (-32768, -32767, 32767)

# slot, mirror, full-scale contents, reset in the middle of the pass before
CASES = [
    (0, 0, False, False),
    (1, 1, False, False),
    (2, 0, True, False),
    (2, 1, True, False),
    (1, 0, False, True),
]


def random_tone(full_scale):
    if full_scale:
        return generator.choice(FULL_SCALE), generator.choice(FULL_SCALE)
    return generator.randint(-32768, 32767), generator.randint(-32768, 32767)


def random_angle(full_scale):
    # angles at odd multiples of 45 degrees give the largest sums
    if full_scale and generator.random() < 0.75:
        return generator.choice((512, 1536, 2560, 3584)) + generator.randint(-8, 8)
    return generator.randint(0, 4095)


def residual_bank(tones_by_antenna):
    # tone n in word n/4, lane n mod 4; unused lanes and words hold junk
    words = []
    for antenna in range(params.ANTENNAS):
        for word in range(BANK_WORDS):
            value = 0
            for lane in range(4):
                tone = 4 * word + lane
                if tone < params.TONES:
                    i, q = tones_by_antenna[antenna][tone]
                else:
                    i, q = generator.randint(-32768, 32767), generator.randint(-32768, 32767)
                value |= ((to_unsigned(q, 16) << 16) | to_unsigned(i, 16)) << (32 * lane)
            words.append(value)
    return words


def roots_bank(angles_by_slot):
    # angle n of a slot in word 84 * slot + n/10, position n mod 10
    words = []
    for word in range(BANK_WORDS):
        slot, offset = divmod(word, params.ROOT_SLOT_WORDS)
        value = generator.getrandbits(128)
        if slot < 3:
            value &= ~((1 << 120) - 1)
            for position in range(10):
                tone = 10 * offset + position
                angle = angles_by_slot[slot][tone] if tone < params.TONES else generator.randint(0, 4095)
                value |= angle << (12 * position)
        words.append(value)
    return words


# the hardware forms the mirror result by negating the angle, which needs an odd sine table
print("rotator: checking cos_sin(-theta) = (c, -d) for 4096 angles")
for theta in range(4096):
    cosine, sine = trig.cos_sin(theta)
    if trig.cos_sin(-theta) != (cosine, -sine):
        sys.exit(f"rotator: angle {theta} has no mirror image in the table")

print(f"rotator: writing {len(CASES)} passes")
with open(os.path.join(folder, "cases.hex"), "w") as cases_file, \
        open(os.path.join(folder, "residual.hex"), "w") as residual_file, \
        open(os.path.join(folder, "roots.hex"), "w") as roots_file, \
        open(os.path.join(folder, "expected.hex"), "w") as expected_file:
    for number, (slot, mirror, full_scale, reset_before) in enumerate(CASES):
        saturated = 0
        tones = [[random_tone(full_scale) for _ in range(params.TONES)] for _ in range(params.ANTENNAS)]
        angles = [[random_angle(full_scale) for _ in range(params.TONES)] for _ in range(3)]
        cases_file.write(f"{int(reset_before)}{mirror}{slot}\n")
        for word in residual_bank(tones):
            residual_file.write(f"{word:032x}\n")
        for word in roots_bank(angles):
            roots_file.write(f"{word:032x}\n")
        for i, q, real in rotator.correlation_pass(tones, angles[slot], mirror):
            saturated += (i in (-32768, 32767)) + (q in (-32768, 32767))
            expected_file.write(f"{real}{to_unsigned(q, 16):04x}{to_unsigned(i, 16):04x}\n")
        print(f"rotator: pass {number}, slot {slot}, mirror {mirror}, {saturated} components at full scale")

with open(os.path.join(folder, "timing.hex"), "w") as timing_file:
    timing_file.write(f"{rotator.START_LATENCY:04x}\n{rotator.DONE_LATENCY:04x}\n")
