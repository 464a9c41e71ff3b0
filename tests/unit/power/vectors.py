"""IFFT outputs and expected profile accesses for the power combining test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import params  # noqa: E402
import power  # noqa: E402
from fixed import bit_reverse, to_unsigned  # noqa: E402

folder = sys.argv[1]
generator = random.Random(11)
FULL_SCALE = (-32768, -32767, 32767)

# shift, largest amplitude, random gaps, reset in the middle of the pass before
CASES = [
    (10, 4096, True, False),
    (0, 32768, True, False),
    (7, 1024, False, False),
    (15, 32768, True, False),
    (0, 64, True, False),
    (31, 32768, False, False),
    (20, 32768, True, False),
    (3, 256, True, False),
    (14, 16384, True, True),
]


def random_output(amplitude):
    if amplitude == 32768 and generator.random() < 0.25:
        return generator.choice(FULL_SCALE), generator.choice(FULL_SCALE)
    return generator.randint(-amplitude, amplitude - 1), generator.randint(-amplitude, amplitude - 1)


print(f"power: writing {len(CASES)} passes")
with open(os.path.join(folder, "cases.hex"), "w") as cases_file, \
        open(os.path.join(folder, "samples.hex"), "w") as samples_file, \
        open(os.path.join(folder, "accesses.hex"), "w") as accesses_file, \
        open(os.path.join(folder, "profile.hex"), "w") as profile_file:
    for number, (shift, amplitude, gaps, reset_before) in enumerate(CASES):
        outputs = [[random_output(amplitude) for _ in range(params.POINTS)] for _ in range(params.ANTENNAS)]
        profile, noise_mean = power.accumulate(outputs, shift)
        cases_file.write(f"{int(reset_before)}{int(gaps)}{shift:02x}{noise_mean:04x}\n")

        # samples in output order: antenna, last, natural bin, I and Q
        for antenna in range(params.ANTENNAS):
            for index, bin_index in enumerate(power.output_order()):
                i, q = outputs[antenna][bin_index]
                last = int(index == params.POINTS - 1)
                samples_file.write(f"{antenna}{last}{bin_index:03x}{to_unsigned(q, 16):04x}{to_unsigned(i, 16):04x}\n")

        # accesses in order: write flag, word, data; antenna 0 writes only
        sums = [power.accumulate(outputs[:count], shift)[0] for count in range(1, params.ANTENNAS + 1)]
        for antenna in range(params.ANTENNAS):
            for group in range(power.PROFILE_WORDS):
                word = bit_reverse(group, 8)
                if antenna > 0:
                    accesses_file.write(f"0{word:02x}{0:016x}\n")
                accesses_file.write(f"1{word:02x}{power.profile_word(sums[antenna], word):016x}\n")
        for word in range(power.PROFILE_WORDS):
            profile_file.write(f"{power.profile_word(profile, word):016x}\n")

        single = sum(power.sample_power(i, q, shift) == 65535 for antenna in outputs for i, q in antenna)
        total = sum(value == 65535 for value in profile)
        print(f"power: pass {number}, shift {shift}, {single} saturated powers, {total} saturated bins, "
              f"noise mean {noise_mean}")

with open(os.path.join(folder, "timing.hex"), "w") as timing_file:
    timing_file.write(f"{power.ACCESS_LATENCY:04x}\n{power.DONE_LATENCY:04x}\n")
