"""One occasion of Guava-PRACH, composed of the unit models in sequencer order."""

import canceller
import capture
import ifft
import params
import power
import rotator
import search

ANGLE_BITS = 12
ANGLES_PER_WORD = 10
NEIGHBOR_SLOTS = (0, 1)
OWN_SLOT = 2
SLOTS = 3

# u_detect sends this record, with tlast, for an occasion without a detection
EMPTY_RECORD = 0

# record bits of the neighbor slots' peaks left in the residual
NEIGHBOR_LEFT_SHIFT = 59


def slot_angles(roots):
    """Stored angles of the three slots, from 252 root words or 3 lists of 839 angles."""
    if len(roots) == SLOTS:
        return [list(angles) for angles in roots]
    if len(roots) != SLOTS * params.ROOT_SLOT_WORDS:
        raise ValueError(f"expected 3 angle lists or {SLOTS * params.ROOT_SLOT_WORDS} root words")
    slots = []
    for slot in range(SLOTS):
        angles = []
        for word in roots[slot * params.ROOT_SLOT_WORDS:(slot + 1) * params.ROOT_SLOT_WORDS]:
            for position in range(ANGLES_PER_WORD):
                angles.append((word >> (ANGLE_BITS * position)) & ((1 << ANGLE_BITS) - 1))
        slots.append(angles[:params.TONES])
    return slots


def ifft_outputs(residual, thetas, mirror, ifft_shift):
    """IFFT output of every antenna for one rotator pass, in natural bin order."""
    return [ifft.ifft(rotator.rotate(residual[antenna], thetas, mirror), ifft_shift)
            for antenna in range(params.ANTENNAS)]


def own_search(profile, noise_mean, settings, mirror):
    """Records of the own slot and the count of peaks above threshold."""
    arguments = (profile, noise_mean, settings["ncs"], settings["threshold_own"], mirror, OWN_SLOT,
                 settings["carrier"])
    if hasattr(search, "scan_own"):
        return search.scan_own(*arguments)
    return search.search_own(*arguments), None


def mark_record(record, neighbor_left):
    """A record as sent, with the occasion's neighbor flags in bits 60:59."""
    return record | (neighbor_left << NEIGHBOR_LEFT_SHIFT)


def neighbor_left_register(last, running):
    """NEIGHBOR_LEFT: the last finished occasion's flags in bits 1:0, the running flags in 3:2."""
    return (running << 2) | last


def run_occasion(tones, roots, settings):
    """Run one occasion as the sequencer does.

    tones holds 4 antennas of 839 (i, q). roots holds the 252 root words or
    the 3 slots' 839 angles. settings holds the per-occasion registers by
    name (carrier, neighbor_enable, ncs, threshold_own, threshold_neighbor,
    pass_limit, ifft_shift, power_shift, rebuild_gain).

    The result holds the own records in the order sent, the records as sent
    with their tlast flags (the empty record when there is none), the final
    residual, the last profile and noise mean, the last search's count above
    threshold, the passes in order, the cancel passes per neighbor root, and
    the neighbor flags (bit s set when a search of neighbor slot s counted
    more peaks above threshold than its ranked list kept).
    """
    angles = slot_angles(roots)
    residual = [list(antenna) for antenna in tones]
    passes = []
    cancel_passes = {}
    records = []
    profile = None
    noise_mean = None
    above_count = None
    neighbor_left = 0

    # neighbor slots, root then mirror
    for slot in NEIGHBOR_SLOTS:
        if not (settings["neighbor_enable"] >> slot) & 1:
            continue
        for mirror in (False, True):
            outputs = ifft_outputs(residual, angles[slot], mirror, settings["ifft_shift"])
            profile, noise_mean = power.accumulate(outputs, settings["power_shift"])
            passes.append(("correlation", slot, mirror))
            list_bins, above_count = search.search_neighbor(profile, noise_mean, settings["threshold_neighbor"],
                                                            settings["pass_limit"])
            passes.append(("search", slot, mirror))
            list_length = len(list_bins)
            if above_count > list_length:
                neighbor_left |= 1 << slot
            count = 0
            while list_length > count * params.NPEAK and count < settings["pass_limit"]:
                outputs = ifft_outputs(residual, angles[slot], mirror, settings["ifft_shift"])
                peaks = capture.capture(outputs, list_bins, list_length, count, settings["rebuild_gain"])
                passes.append(("capture", slot, mirror, count))
                residual = canceller.cancel(residual, angles[slot], mirror, peaks)
                passes.append(("cancel", slot, mirror, count))
                count += 1
            cancel_passes[(slot, mirror)] = count

    # own slot, root then mirror
    for mirror in (False, True):
        outputs = ifft_outputs(residual, angles[OWN_SLOT], mirror, settings["ifft_shift"])
        profile, noise_mean = power.accumulate(outputs, settings["power_shift"])
        passes.append(("correlation", OWN_SLOT, mirror))
        found, above_count = own_search(profile, noise_mean, settings, mirror)
        records += found
        passes.append(("search", OWN_SLOT, mirror))

    # the flags are settled before the first record leaves
    if records:
        sent = [(mark_record(record, neighbor_left), int(index == len(records) - 1))
                for index, record in enumerate(records)]
    else:
        sent = [(mark_record(EMPTY_RECORD, neighbor_left), 1)]

    return {
        "records": records,
        "sent": sent,
        "empty_record": EMPTY_RECORD,
        "residual": residual,
        "profile": profile,
        "noise_mean": noise_mean,
        "above_count": above_count,
        "passes": passes,
        "cancel_passes_by_root": cancel_passes,
        "cancel_passes": sum(cancel_passes.values()),
        "neighbor_left": neighbor_left,
    }
