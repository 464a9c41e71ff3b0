"""Suppression of one neighbor preamble over its delay."""

import argparse
import math
import sys

import canceller
import capture
import ifft
import params
import rotator
import scenario

REQUIRED_DB = 30.0
ROOT = 129
AMPLITUDES = [2000, 1700, 2300, 1900]
PHASES = [0.3, 2.1, -1.2, 4.0]
IFFT_SHIFT = 0b0000111111


def shift_total(shift):
    return bin(shift & 0x3FF).count("1")


def power(tones):
    return sum(real * real + imag * imag for antenna in tones for real, imag in antenna)


def suppression_at(delay, root, mirror, gain, integer_grid=False):
    stored = scenario.root_angles(root)
    transmitted = 839 - root if mirror else root
    preamble = scenario.Preamble(transmitted, delay, AMPLITUDES, PHASES)
    received = scenario.received_tones([preamble])

    # correlate every antenna
    profiles = []
    for antenna in range(params.ANTENNAS):
        profiles.append(ifft.ifft(rotator.rotate(received[antenna], stored, mirror), IFFT_SHIFT))

    # take the strongest bin as the search would
    totals = [sum(profiles[a][b][0] ** 2 + profiles[a][b][1] ** 2 for a in range(params.ANTENNAS))
              for b in range(params.POINTS)]
    strongest = max(range(params.POINTS), key=lambda b: totals[b])
    list_bins = [strongest] + [0] * (params.LIST_DEPTH - 1)

    # capture and cancel
    peaks = capture.capture(profiles, list_bins, 1, 0, gain)
    if integer_grid:
        # rebuild at bin k alone, without the offset estimate
        amplitude = [capture.correct(profiles[a][strongest], 0, gain) for a in range(params.ANTENNAS)]
        peaks[0] = {"valid": True, "bin": strongest, "delta": 0, "amplitude": amplitude}
    residual = canceller.cancel(received, stored, mirror, peaks)
    before = power(received)
    after = power(residual)
    if after == 0:
        return math.inf, peaks[0]
    return 10.0 * math.log10(before / after), peaks[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--span", type=float, default=26.0, help="delays swept, in 839-rate samples")
    parser.add_argument("--steps", type=int, default=16, help="delay steps per sample")
    parser.add_argument("--start", type=float, default=0.0, help="first delay")
    parser.add_argument("--root", type=int, default=ROOT)
    parser.add_argument("--mirror", action="store_true", help="transmit the mirror root")
    parser.add_argument("--integer-grid", action="store_true", help="rebuild at bin k with no offset")
    arguments = parser.parse_args()

    gain = capture.rebuild_gain(shift_total(IFFT_SHIFT))
    print(f"suppression: root {arguments.root}{' mirror' if arguments.mirror else ''}"
          f"{', integer grid' if arguments.integer_grid else ''}, "
          f"IFFT shift 0x{IFFT_SHIFT:03x}, REBUILD_GAIN {gain}")

    count = int(round(arguments.span * arguments.steps))
    figures = []
    for index in range(count):
        delay = arguments.start + index / arguments.steps
        figure, peak = suppression_at(delay, arguments.root, arguments.mirror, gain, arguments.integer_grid)
        figures.append(figure)
        position = delay * params.POINTS / params.TONES
        print(f"delay {delay:8.4f} bin {position:8.3f} peak {peak['bin']:4d} delta {peak['delta']:3d} "
              f"suppression {figure:6.2f} dB", flush=True)

    worst = min(figures)
    mean = sum(figures) / len(figures)
    print(f"suppression: {len(figures)} delays, worst {worst:.2f} dB, mean {mean:.2f} dB, required {REQUIRED_DB:.0f} dB")
    verdict = "PASS" if worst >= REQUIRED_DB else "FAIL"
    print(f"suppression: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
