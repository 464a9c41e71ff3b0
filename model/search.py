"""Window search of the power profile."""

from fixed import round_shift, saturate_unsigned
from params import NPEAK, PASS_LIMIT_MAX, POINTS, TONES

POWER_BITS = 16
FACTOR_FRACTION = 8
LOCAL_REACH = 2
SIDELOBE_REACH = 8
SIDELOBE_RATIO = 32
ABOVE_COUNT_BITS = 11

# The mirror root's profile peaks one 839-rate sample early, so its windows
# start one sample earlier than the root's.
MIRROR_OFFSET = -1


def threshold(noise_mean, factor):
    """Noise mean times an unsigned 8.8 factor, rounded and saturated."""
    return saturate_unsigned(round_shift(noise_mean * factor, FACTOR_FRACTION), POWER_BITS)


def qualifies(profile, index, limit):
    """True when a bin is a peak under the threshold, local and sidelobe rules."""
    power = profile[index]
    if power <= limit:
        return False

    # strictly above the two bins below, at least the two bins above
    for distance in range(1, LOCAL_REACH + 1):
        if profile[(index - distance) % POINTS] >= power:
            return False
        if profile[(index + distance) % POINTS] > power:
            return False

    # no bin within reach holds more than the ratio times this one
    for distance in range(1, SIDELOBE_REACH + 1):
        for other in (index - distance, index + distance):
            if profile[other % POINTS] > SIDELOBE_RATIO * power:
                return False
    return True


def effective_ncs(ncs):
    """Ncs of 0 or above 839 gives one window over the whole profile."""
    if ncs == 0 or ncs > TONES:
        return TONES
    return ncs


def round_bins(samples):
    """Nearest bin, halves up, of a delay in 839-rate samples."""
    return (2 * samples * POINTS + TONES) // (2 * TONES)


def window_samples(ncs, mirror):
    """First and end sample of windows 0 to V-1, unwrapped."""
    shift = effective_ncs(ncs)
    offset = MIRROR_OFFSET if mirror else 0

    # shift v peaks at (d - v * Ncs) mod 839, so window v >= 1 sits below the wrap
    spans = [(offset, shift + offset)]
    for window in range(1, TONES // shift):
        spans.append((TONES - window * shift + offset, TONES - (window - 1) * shift + offset))
    return spans


def window_bins(ncs, mirror):
    """Start and end bin of every window, which holds the bins from start to end - 1 modulo 1024."""
    return [(round_bins(first), round_bins(end)) for first, end in window_samples(ncs, mirror)]


def window_starts(ncs, mirror):
    """Start bin of every window, unwrapped (the mirror's window 0 starts at -1)."""
    return [first for first, _ in window_bins(ncs, mirror)]


def pack_record(power, noise_mean, delay, window, mirror, slot, carrier):
    """A 64-bit detection record."""
    return ((1 << 63)
            | (carrier << 55)
            | (slot << 53)
            | (int(mirror) << 52)
            | (window << 42)
            | (delay << 32)
            | (noise_mean << 16)
            | power)


def unpack_record(record):
    """Fields of a 64-bit detection record."""
    return {
        "power": record & 0xFFFF,
        "noise_mean": (record >> 16) & 0xFFFF,
        "delay": (record >> 32) & 0x3FF,
        "window": (record >> 42) & 0x3FF,
        "mirror": (record >> 52) & 1,
        "slot": (record >> 53) & 3,
        "carrier": (record >> 55) & 0xF,
        "valid": record >> 63,
    }


def scan_own(profile, noise_mean, ncs, threshold_factor, mirror, slot, carrier):
    """Records of the own root and the count of qualifying peaks in the windows."""
    limit = threshold(noise_mean, threshold_factor)
    records = []
    above = 0
    for window, (first, end) in enumerate(window_bins(ncs, mirror)):
        best = None
        for position in range(first, end):
            index = position % POINTS
            if not qualifies(profile, index, limit):
                continue
            above += 1

            # ties keep the smaller delay
            if best is None or profile[index] > best[0]:
                best = (profile[index], position - first)
        if best is not None:
            records.append(pack_record(best[0], noise_mean, best[1], window, mirror, slot, carrier))
    return records, min(above, (1 << ABOVE_COUNT_BITS) - 1)


def search_own(profile, noise_mean, ncs, threshold_factor, mirror, slot, carrier):
    """One record for each window of the own root that holds a peak."""
    records, _ = scan_own(profile, noise_mean, ncs, threshold_factor, mirror, slot, carrier)
    return records


def list_limit(pass_limit):
    """Entries kept in the ranked list."""
    return min(pass_limit, PASS_LIMIT_MAX) * NPEAK


def search_neighbor(profile, noise_mean, threshold_factor, pass_limit):
    """Ranked bins of the strongest peaks, and the count of all peaks."""
    limit = threshold(noise_mean, threshold_factor)
    peaks = [(profile[index], index) for index in range(POINTS) if qualifies(profile, index, limit)]

    # strongest first, ties to the lower bin
    peaks.sort(key=lambda peak: (-peak[0], peak[1]))
    kept = [index for _, index in peaks[:list_limit(pass_limit)]]
    return kept, min(len(peaks), (1 << ABOVE_COUNT_BITS) - 1)
