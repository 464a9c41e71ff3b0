"""Canceller passes, their bank schedules and expected residuals."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import canceller  # noqa: E402
import params  # noqa: E402
import trig  # noqa: E402
from fixed import pack_complex, round_shift, to_unsigned  # noqa: E402

SCHEDULE_LINES = 900
FULL_SCALE = 32767

folder = sys.argv[1]
peak_count = int(sys.argv[2]) if len(sys.argv) > 2 else params.NPEAK
generator = random.Random(839)


def random_tone(limit):
    return (generator.randint(-limit, limit), generator.randint(-limit, limit))


def random_peak(valid):
    return {
        "valid": valid,
        "bin": generator.randrange(1024),
        "delta": generator.randint(-32, 31),
        "amplitude": [random_tone(16000) for _ in range(params.ANTENNAS)],
    }


def make_case(name, slot, mirror, peaks, residual=None, abort=0, gap=3, restart=0):
    if residual is None:
        residual = [[random_tone(20000) for _ in range(params.TONES + 1)] for _ in range(params.ANTENNAS)]
    roots = [generator.getrandbits(128) for _ in range(256)]
    return {
        "name": name,
        "slot": slot,
        "mirror": mirror,
        "peaks": peaks,
        "residual": residual,
        "roots": roots,
        "abort": abort,
        "gap": gap,
        "restart": restart,
    }


def thetas_of(case):
    base = params.ROOT_SLOT_WORDS * case["slot"]
    thetas = []
    for tone in range(params.TONES):
        word = case["roots"][base + tone // 10]
        thetas.append((word >> (12 * (tone % 10))) & 4095)
    return thetas


def narrowings_saturated(case, thetas):
    count = 0
    for peak in case["peaks"]:
        if not peak["valid"]:
            continue
        for tone in range(params.TONES):
            phi = canceller.angle(tone, thetas[tone], case["mirror"], peak["bin"], peak["delta"])
            cosine, sine = trig.cos_sin(phi)
            for real, imag in peak["amplitude"]:
                for product in (real * cosine - imag * sine, real * sine + imag * cosine):
                    if abs(round_shift(product, canceller.PRODUCT_SHIFT)) > FULL_SCALE:
                        count += 1
    return count


def residual_words(residual):
    """Bank images of four antennas; lane 3 of word 209 is tone 839."""
    words = []
    for antenna in range(params.ANTENNAS):
        for word in range(params.RESIDUAL_WORDS):
            value = 0
            for lane in range(4):
                real, imag = residual[antenna][4 * word + lane]
                value |= pack_complex(real, imag) << (32 * lane)
            words.append(value)
    return words


# fixed bins and offsets at both ends of the profile, then the rest at random
edge_bins = [(3, 17), (1021, -29), (512, 0)]
cases = []

peaks = []
for peak in range(peak_count):
    entry = random_peak(1)
    entry["bin"], entry["delta"] = edge_bins[peak]
    peaks.append(entry)
cases.append(make_case("root, every peak valid, start repeated in cycle 200", 0, 0, peaks, restart=200))

peaks = [random_peak(0) for _ in range(peak_count)]
peaks[0] = {"valid": 1, "bin": 0, "delta": -32, "amplitude": [random_tone(16000) for _ in range(4)]}
cases.append(make_case("mirror, one valid peak", 1, 1, peaks))

corners = [(FULL_SCALE, FULL_SCALE), (-32768, -32768), (FULL_SCALE, -32768), (-32768, FULL_SCALE)]
peaks = []
for peak in range(peak_count):
    step = [(1023, 31), (1, -1), (700, -17)][peak]
    peaks.append({"valid": 1, "bin": step[0], "delta": step[1], "amplitude": corners[peak:] + corners[:peak]})
extremes = [FULL_SCALE, -32768]
residual = [[(generator.choice(extremes), generator.choice(extremes)) for _ in range(params.TONES + 1)]
            for _ in range(params.ANTENNAS)]
cases.append(make_case("full scale", 2, 0, peaks, residual))

cases.append(make_case("no valid peak", 0, 1, [random_peak(0) for _ in range(peak_count)], gap=0))

cases.append(make_case("random, aborted by reset", 1, 0, [random_peak(1) for _ in range(peak_count)], abort=400))

cases.append(make_case("random, right after reset", 2, 1, [random_peak(1) for _ in range(peak_count)], gap=0))

cases.append(make_case("random, back to back", 1, 0, [random_peak(generator.randint(0, 1)) for _ in range(peak_count)],
                       gap=0))

accesses_total = {}
residual_in = []
residual_out = []
roots_image = []
peak_lines = []
settings = []
schedule_lines = []

for number, case in enumerate(cases):
    thetas = thetas_of(case)
    old = [tones[:params.TONES] for tones in case["residual"]]
    new = canceller.cancel(old, thetas, case["mirror"], case["peaks"])
    new = [tones + [case["residual"][antenna][params.TONES]] for antenna, tones in enumerate(new)]

    # count saturated results to show that the full-scale case reaches the limits
    rebuilt = canceller.rebuild(thetas, case["mirror"], case["peaks"])
    limited = 0
    for antenna in range(params.ANTENNAS):
        for tone in range(params.TONES):
            for part in range(2):
                if abs(old[antenna][tone][part] - rebuilt[antenna][tone][part]) > FULL_SCALE:
                    limited += 1
    changed = sum(1 for antenna in range(4) for tone in range(params.TONES)
                  if new[antenna][tone] != old[antenna][tone])
    narrowed = narrowings_saturated(case, thetas)
    print(f"canceller vectors: case {number} ({case['name']}): {changed} tones changed, "
          f"{narrowed} products and {limited} differences saturated")
    if case["name"] == "full scale" and (narrowed == 0 or limited == 0):
        sys.exit("canceller vectors: the full-scale case reaches no limit")

    residual_in += residual_words(case["residual"])
    residual_out += residual_words(new)
    roots_image += case["roots"]

    for peak in case["peaks"]:
        amplitude = 0
        for antenna, (real, imag) in enumerate(peak["amplitude"]):
            amplitude |= pack_complex(real, imag) << (32 * antenna)
        line = (peak["valid"] << 152) | (peak["bin"] << 136) | (to_unsigned(peak["delta"], 8) << 128) | amplitude
        peak_lines.append(line)

    accesses, total = canceller.schedule(case["slot"])

    # hold the write-back distance to at most 12 cycles and off the read slots
    reads = {word: cycle for cycle, kind, word in accesses if kind == "read"}
    writes = {word: cycle for cycle, kind, word in accesses if kind == "write"}
    distances = {writes.get(word, -1) - cycle for word, cycle in reads.items()}
    bank_cycles = [cycle for cycle, kind, word in accesses if kind != "root"]
    if sorted(reads) != list(range(params.RESIDUAL_WORDS)) or sorted(writes) != sorted(reads) or len(distances) != 1:
        sys.exit(f"canceller vectors: case {number} does not write back every word once at one distance")
    if len(set(bank_cycles)) != len(bank_cycles):
        sys.exit(f"canceller vectors: case {number} has a read and a write in one cycle")
    distance = distances.pop()
    if not 0 < distance <= 12 or distance % 4 == 0:
        sys.exit(f"canceller vectors: write-back {distance} cycles after the read")
    settings.append(case["slot"] | (case["mirror"] << 4) | (case["gap"] << 8) | (case["abort"] << 16)
                    | (total << 32) | (case["restart"] << 48))

    expected = [0] * SCHEDULE_LINES
    for cycle, kind, word in accesses:
        if kind == "root":
            expected[cycle] |= (1 << 18) | (word << 10)
        elif kind == "read":
            expected[cycle] |= (1 << 9) | word
        else:
            expected[cycle] |= (1 << 9) | (1 << 8) | word
    expected[total] |= 1 << 19
    schedule_lines += expected


def write(name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


write("residual_in.hex", residual_in, 32)
write("residual_out.hex", residual_out, 32)
write("roots.hex", roots_image, 32)
write("peaks.hex", peak_lines, 40)
write("settings.hex", settings, 16)
write("schedule.hex", schedule_lines, 8)
write("info.hex", [len(cases) | (peak_count << 8) | (SCHEDULE_LINES << 16)], 8)
print(f"canceller vectors: {len(cases)} passes at NPEAK = {peak_count}, write-back {distance} cycles after the read")
