"""Capture cases: IFFT-like profiles, peak lists and the expected peaks."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import capture  # noqa: E402
import params  # noqa: E402
from fixed import bit_reverse, pack_complex, saturate, to_unsigned  # noqa: E402


def profile(preambles, shift_total, noise, generator):
    """Four antennas of 1,024 bins: sum of A D(b - tau) / 2^S, plus noise."""
    outputs = []
    for antenna in range(params.ANTENNAS):
        bins = []
        for position in range(params.POINTS):
            value = complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise))
            for tau, amplitudes in preambles:
                offset = (position - tau + params.POINTS / 2) % params.POINTS - params.POINTS / 2
                value += amplitudes[antenna] * capture.dirichlet(offset) / (1 << shift_total)
            bins.append((saturate(math.floor(value.real + 0.5), 16), saturate(math.floor(value.imag + 0.5), 16)))
        outputs.append(bins)
    return outputs


def random_profile(generator):
    """Full-range random bins, to reach every saturation."""
    outputs = []
    for _ in range(params.ANTENNAS):
        bins = []
        for _ in range(params.POINTS):
            real = generator.choice([-32768, 32767, generator.randint(-32768, 32767)])
            imag = generator.choice([-32768, 32767, generator.randint(-32768, 32767)])
            bins.append((real, imag))
        outputs.append(bins)
    return outputs


def amplitudes(generator, level):
    """Complex amplitude of each antenna, with a random phase."""
    result = []
    for _ in range(params.ANTENNAS):
        magnitude = level * generator.uniform(0.6, 1.0)
        phase = generator.uniform(-math.pi, math.pi)
        result.append(magnitude * complex(math.cos(phase), math.sin(phase)))
    return result


def make_cases():
    generator = random.Random(7)
    cases = []

    def add(name, outputs, entries, length, pass_index, gain):
        bins = list(entries) + [generator.randrange(params.POINTS) for _ in range(params.LIST_DEPTH - len(entries))]
        cases.append((name, outputs, bins[:params.LIST_DEPTH], length, pass_index, gain))

    def preamble_case(name, taus, length, pass_index, shift_total=6, level=1900.0, noise=2.0, centers=None):
        preambles = [(tau, amplitudes(generator, level)) for tau in taus]
        outputs = profile(preambles, shift_total, noise, generator)
        first = pass_index * params.NPEAK
        entries = [generator.randrange(params.POINTS) for _ in range(first)]
        if centers is None:
            centers = [int(math.floor(tau + 0.5)) % params.POINTS for tau in taus]
        entries += centers
        add(name, outputs, entries, length, pass_index, capture.rebuild_gain(shift_total))

    preamble_case("offsets of both signs", [100.3, 517.8], 2, 0)
    preamble_case("wrap below bin 0", [1023.7, 400.15], 4, 1, centers=[0, 400])
    preamble_case("wrap the other way", [1023.4, 511.9], 6, 2, shift_total=7, level=3800.0)
    preamble_case("one valid peak", [300.0], 1, 0)
    preamble_case("half a bin up moves the peak", [1023.5, 640.497], 8, 3, centers=[1023, 640])
    preamble_case("half a bin down", [77.5, 900.5001], 2, 0, centers=[78, 901])
    preamble_case("no valid peak", [12.0, 13.0], 0, 0)
    preamble_case("second peak past the list", [45.6, 700.2], 5, 2)
    preamble_case("neighboring peaks share a bin", [200.1, 202.4], 2, 0)
    preamble_case("weak preambles", [333.33, 444.44], 2, 0, shift_total=2, level=20.0, noise=0.5)
    preamble_case("strong, small shift", [12.9, 813.05], 2, 0, shift_total=9, level=16000.0)
    for index in range(16):
        taus = [generator.uniform(0, params.POINTS) for _ in range(params.NPEAK)]
        pass_index = generator.randrange(params.PASS_LIMIT_MAX)
        length = generator.randint(pass_index * params.NPEAK + 1, params.LIST_DEPTH)
        preamble_case(f"random offsets {index}", taus, length, pass_index, shift_total=generator.randint(5, 8))
    add("random bins, largest gain", random_profile(generator),
        [0, 1023, 5, 6, 511, 512, 3, 1000], 8, 0, 0xFFFF)
    add("random bins, random gain", random_profile(generator),
        [generator.randrange(params.POINTS) for _ in range(params.LIST_DEPTH)], 7, 1, generator.randrange(65536))
    return cases


def stream_order(generator):
    """(antenna, bin, gap) in IFFT output order: bit-reversed, with idle cycles."""
    order = []
    for antenna in range(params.ANTENNAS):
        for index in range(params.POINTS):
            roll = generator.random()
            gap = 0 if roll < 0.8 else (1 if roll < 0.95 else generator.randint(2, 9))
            order.append((antenna, bit_reverse(index, 10), gap))
    return order


def main():
    folder = sys.argv[1]
    cases = make_cases()
    generator = random.Random(11)
    print(f"capture: writing {len(cases)} cases")
    config_lines = []
    stream_lines = []
    expected_lines = []
    for name, outputs, bins, length, pass_index, gain in cases:
        peaks = capture.capture(outputs, bins, length, pass_index, gain)
        summary = ", ".join(
            f"bin {peak['bin']} delta {peak['delta']}" if peak["valid"] else "invalid" for peak in peaks)
        print(f"capture: case '{name}': pass {pass_index}, length {length}: {summary}")
        config_lines += [f"{pass_index:08x}", f"{length:08x}", f"{gain:08x}"]
        config_lines += [f"{entry:08x}" for entry in bins]
        for antenna, position, gap in stream_order(generator):
            real, imag = outputs[antenna][position]
            word = (gap << 48) | (antenna << 44) | (position << 32) | pack_complex(real, imag)
            stream_lines.append(f"{word:016x}")
        for peak in peaks:
            header = (int(peak["valid"]) << 16) | (peak["bin"] << 6) | to_unsigned(peak["delta"], 6)
            expected_lines.append(f"{header:08x}")
            expected_lines += [f"{pack_complex(real, imag):08x}" for real, imag in peak["amplitude"]]
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write(f"{len(cases):08x}\n")
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.write("\n".join(config_lines) + "\n")
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        handle.write("\n".join(stream_lines) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected_lines) + "\n")


if __name__ == "__main__":
    main()
