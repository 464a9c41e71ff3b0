"""Profiles, settings and expected results of the window search test."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import search  # noqa: E402
from params import POINTS, TONES  # noqa: E402

FULL_POWER = 60000
END_OF_CASES = (1 << 64) - 1

# ready patterns of the record port
READY_ALWAYS = 0
READY_RANDOM = 1
READY_BURSTS = 2


def kernel(offset):
    """Amplitude of a zero-padded 839-tone preamble at a fractional bin offset."""
    if abs(offset) < 1e-12:
        return 1.0
    return math.sin(math.pi * offset * TONES / POINTS) / (TONES * math.sin(math.pi * offset / POINTS))


def profile_of(preambles, floor, generator):
    """Integer powers of preambles given as (bin position, power) over a noise floor."""
    power = [0.0] * POINTS
    for position, strength in preambles:
        for index in range(POINTS):
            offset = ((index - position + POINTS / 2) % POINTS) - POINTS / 2
            power[index] += strength * kernel(offset) ** 2
    return [min(65535, int(value + 0.5) + generator.randint(0, floor)) for value in power]


def edge(window, ncs, mirror):
    """Unrounded start bin of a window."""
    return search.window_samples(ncs, mirror)[window][0] * POINTS / TONES


def window_of(index, ncs, mirror):
    """Window that holds a bin, or None for a bin between windows."""
    for window, (first, end) in enumerate(search.window_bins(ncs, mirror)):
        if (index - first) % POINTS < end - first:
            return window
    return None


def fields_of(results):
    return [(field["window"], field["delay"]) for field in map(search.unpack_record, results)]


class Case:
    def __init__(self, name, profile, noise_mean, factor, neighbor=0, mirror=0, ncs=13,
                 slot=2, carrier=5, pass_limit=4, ready=READY_RANDOM):
        self.name = name
        self.profile = profile
        self.noise_mean = noise_mean
        self.factor = factor
        self.neighbor = neighbor
        self.mirror = mirror
        self.ncs = ncs
        self.slot = slot
        self.carrier = carrier
        self.pass_limit = pass_limit
        self.ready = ready

    def expected(self):
        if self.neighbor:
            bins, above = search.search_neighbor(self.profile, self.noise_mean, self.factor, self.pass_limit)
            return bins, above
        return search.scan_own(self.profile, self.noise_mean, self.ncs, self.factor,
                               self.mirror, self.slot, self.carrier)

    def words(self):
        results, above = self.expected()
        settings = (self.neighbor
                    | (self.mirror << 1)
                    | (self.slot << 2)
                    | (self.carrier << 4)
                    | (self.ncs << 8)
                    | (self.pass_limit << 18)
                    | (above << 21)
                    | (self.noise_mean << 32)
                    | (self.factor << 48))
        header = len(results) | (self.ready << 16)
        profile = []
        for word in range(POINTS // 4):
            value = 0
            for lane in range(4):
                value |= self.profile[word + 256 * lane] << (16 * lane)
            profile.append(value)
        return [settings, header] + profile + list(results)


def both(name, profile, noise_mean, factor, **settings):
    """The own-root and the neighbor search of one profile."""
    return [Case(name + " own", profile, noise_mean, factor, **settings),
            Case(name + " neighbor", profile, noise_mean, factor, neighbor=1, **settings)]


def without_sidelobe_rule(case):
    saved = search.SIDELOBE_RATIO
    search.SIDELOBE_RATIO = 1 << 30
    try:
        return case.expected()
    finally:
        search.SIDELOBE_RATIO = saved


def directed(generator):
    cases = []
    noise_mean = 20
    factor = 20 << 8

    # Place peaks half a bin either side of window starts at Ncs 13, root and
    # mirror. A peak below a start lands in the next window, so no two windows
    # of one profile are neighbors.
    for windows in ((0, 2, 5, 10, 20, 30, 40, 50, 61, 63), (1, 3, 7, 62)):
        for mirror in (0, 1):
            for side in (-0.5, 0.5):
                preambles = [(edge(window, 13, mirror) + side, FULL_POWER) for window in windows]
                profile = profile_of(preambles, 10, generator)
                for case in both(f"edge {side:+.1f} windows {windows[0]} mirror {mirror}", profile, noise_mean,
                                 factor, mirror=mirror, pass_limit=7):
                    results, above = case.expected()
                    assert above == len(windows), case.name
                    assert case.neighbor or len(results) == len(windows), case.name
                    cases.append(case)

    # shift 1 with 0.4 samples of delay peaks at bin 1008.62, beside window 1's start at 1008.13
    for mirror in (0, 1):
        position = ((0.4 - 13 + search.MIRROR_OFFSET * mirror) % TONES) * POINTS / TONES
        profile = profile_of([(position, FULL_POWER)], 10, generator)
        for case in both(f"shift 1 at 0.4 samples mirror {mirror}", profile, noise_mean, factor,
                         mirror=mirror, pass_limit=1):
            results, above = case.expected()
            assert above == 1, case.name
            if not case.neighbor:
                assert fields_of(results) == [(1, 1 - mirror)], fields_of(results)
            cases.append(case)

    # peaks across the quarter edges and the wrap
    for positions in ((255.5, 511.5, 767.5, 1023.5), (255.3, 511.7, 767.2, 1023.8), (255.8, 511.2, 767.6, 1023.2)):
        preambles = [(position, FULL_POWER) for position in positions]
        profile = profile_of(preambles, 0, generator)
        for mirror, ncs in ((0, 13), (0, 1), (1, 13), (1, 119)):
            # an exact half keeps the lower of two equal bins
            inside = [position for position in positions
                      if window_of(math.ceil(position - 0.5) % POINTS, ncs, mirror) is not None]
            for case in both(f"quarter edges {positions[0]} mirror {mirror} ncs {ncs}", profile, noise_mean,
                             factor, mirror=mirror, ncs=ncs, pass_limit=4):
                results, above = case.expected()
                assert above == (4 if case.neighbor else len(inside)), case.name
                assert case.neighbor or len(results) == len(inside), case.name
                if case.neighbor and (mirror or ncs != 13):
                    continue
                cases.append(case)

    # zero delay at window 12's start, bin 833.6, beside a preamble 6 dB weaker at bin 826 in window 13
    start = edge(12, 13, 0)
    profile = profile_of([(start, FULL_POWER), (start - 7.6, FULL_POWER / 4)], 10, generator)
    assert abs(profile[834] / FULL_POWER - 0.69) < 0.01 and abs(profile[833] / FULL_POWER - 0.42) < 0.01
    for case in both("zero delay at 833.6", profile, noise_mean, factor, ncs=13, pass_limit=1):
        results, _ = case.expected()
        if not case.neighbor:
            assert fields_of(results) == [(12, 0), (13, 8)], fields_of(results)
        cases.append(case)

    # sampled sidelobes of one strong peak at bin 105, next to window 58's start at bin 104
    amplitudes = {100: 0.055, 101: 0.091, 102: 0.113, 103: 0.103, 104: 0.02, 105: 0.96}
    profile = [0] * POINTS
    for index in range(POINTS):
        offset = ((index - 105.2 + POINTS / 2) % POINTS) - POINTS / 2
        amplitude = amplitudes.get(index, abs(kernel(offset)))
        profile[index] = int(65000 * amplitude * amplitude + 0.5)
    assert window_of(102, 13, 0) == 59 and window_of(105, 13, 0) == 58
    for case in both("sidelobes of bin 105", profile, 30, 10 << 8, ncs=13):
        results, _ = case.expected()
        loose, _ = without_sidelobe_rule(case)
        assert len(results) == 1 and len(loose) > 1, case.name
        cases.append(case)

    # two equal peaks 16 bins apart in window 5 at Ncs 119, bins 298 to 442
    profile = profile_of([(300.0, FULL_POWER / 2), (316.0, FULL_POWER / 2), (700.0, FULL_POWER)], 0, generator)
    assert profile[300] == profile[316]
    for case in both("equal peaks 16 apart", profile, noise_mean, factor, ncs=119, pass_limit=2):
        results, _ = case.expected()
        if case.neighbor:
            assert results == [700, 300, 316][:search.list_limit(2)], results
        else:
            assert fields_of(results) == [(3, 700 - 588), (5, 2)], fields_of(results)
        cases.append(case)

    # a flat top of two equal bins, inside a window and across the wrap
    profile = [generator.randint(0, 20) for _ in range(POINTS)]
    for top in (600, 1023):
        for offset, power in ((-2, 1000), (-1, 9000), (0, 30000), (1, 30000), (2, 9000), (3, 1000)):
            profile[(top + offset) % POINTS] = power
    for case in both("flat tops", profile, noise_mean, factor, ncs=0):
        results, above = case.expected()
        assert above == 2 and len(results) == 1 + case.neighbor, case.name
        cases.append(case)

    # at Ncs 13 the top at 1023 is the last bin of the root's window 1 and the first of the mirror's window 0
    for mirror, expected in ((0, (1, 15)), (1, (0, 0))):
        case = Case(f"flat tops at Ncs 13 mirror {mirror}", profile, noise_mean, factor, mirror=mirror, ncs=13)
        results, above = case.expected()
        assert above == 2 and len(results) == 2 and expected in fields_of(results), fields_of(results)
        cases.append(case)

    # peaks between windows give no record, a peak in a window still does
    for mirror, ncs, gap in ((0, 13, 20.0), (0, 13, 16.4), (1, 13, 19.0), (0, 420, 700.0), (1, 420, 512.0)):
        inner = 300.0
        profile = profile_of([(gap, FULL_POWER), (inner, FULL_POWER / 2)], 10, generator)
        assert window_of(round(gap), ncs, mirror) is None and window_of(round(inner), ncs, mirror) is not None
        for case in both(f"gap at {gap} mirror {mirror} ncs {ncs}", profile, noise_mean, factor,
                         mirror=mirror, ncs=ncs, pass_limit=1):
            results, above = case.expected()
            assert above == (2 if case.neighbor else 1), case.name
            assert case.neighbor or len(results) == 1, case.name
            if case.neighbor and (mirror or gap != 20.0):
                continue
            cases.append(case)

    # a bin exactly 32 times a peak keeps it, one unit more rejects it
    profile = [10] * POINTS
    for center, strong, power in ((200, 205, 32000), (400, 405, 32001), (600, 595, 32000), (800, 792, 32001)):
        profile[center] = 1000
        profile[strong] = power
    for case in both("sidelobe ratio limit", profile, noise_mean, factor, ncs=0, pass_limit=7):
        results, above = case.expected()
        assert above == 6, above
        cases.append(case)

    # threshold rounding, a peak at the threshold and one just above
    profile = [0] * POINTS
    profile[100] = 2
    profile[300] = 3
    cases += both("threshold rounding", profile, 5, 77, ncs=0)
    assert search.threshold(5, 77) == 2
    cases += both("threshold saturation", [65535 if index % 7 == 0 else 0 for index in range(POINTS)],
                  65535, 65535, ncs=0)

    # a peak in every third bin, one window per sample, under long stalls
    profile = [30000 if index % 3 == 0 else 100 for index in range(POINTS)]
    cases += both("dense peaks", profile, noise_mean, factor, ncs=1, pass_limit=7, ready=READY_BURSTS)
    return cases


def random_cases(generator, count):
    cases = []
    choices = (0, 1, 13, 15, 18, 22, 26, 32, 38, 46, 59, 76, 93, 119, 167, 279, 419, 420, 839, 840, 1023)
    for number in range(count):
        preambles = []
        for _ in range(generator.randint(0, 10)):
            preambles.append((generator.uniform(0, POINTS), FULL_POWER * 10 ** (-generator.uniform(0, 3))))
        floor = generator.randint(0, 400)
        profile = profile_of(preambles, floor, generator)
        noise_mean = max(1, floor // 2)
        factor = generator.randint(1, 40 << 8)
        cases.append(Case(f"random {number}", profile, noise_mean, factor,
                          neighbor=generator.randint(0, 1),
                          mirror=generator.randint(0, 1),
                          ncs=generator.choice(choices),
                          slot=generator.randint(0, 3),
                          carrier=generator.randint(0, 11),
                          pass_limit=generator.randint(0, 7),
                          ready=generator.randint(0, 2)))
    return cases


def main():
    folder = sys.argv[1]
    generator = random.Random(11)
    cases = directed(generator) + random_cases(generator, 24)
    print(f"search: writing {len(cases)} cases")
    with open(os.path.join(folder, "cases.hex"), "w") as handle:
        for case in cases:
            for word in case.words():
                handle.write(f"{word:016x}\n")
        handle.write(f"{END_OF_CASES:016x}\n")
    with open(os.path.join(folder, "names.txt"), "w") as handle:
        for case in cases:
            handle.write(case.name + "\n")


if __name__ == "__main__":
    main()
