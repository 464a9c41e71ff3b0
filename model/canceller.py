"""Canceller model: rebuild of the captured peaks and their subtraction."""

import params
import trig
from fixed import narrow, saturate

# phase step 4(k + delta/64) with 10 fraction bits, accumulated modulo 2**22
PHASE_FRACTION = 10
PHASE_BITS = 22

# rebuilt tone of one peak: 32-bit product narrowed by 15 bits to 16 bits
PRODUCT_SHIFT = 15
REBUILT_BITS = 16

# sum over the peaks is exact in 18 bits for NPEAK up to 3
SUM_BITS = 18
RESIDUAL_BITS = 16

# root bank reads, counted from the start cycle (cycle 0)
ROOT_FIRST = 1
ROOT_PERIOD = 10

# tone n forms its angle in cycle TONE_FIRST + n and loads its sum over the
# peaks LANE_LOAD cycles later
TONE_FIRST = 3
LANE_LOAD = 6

# Word m is read one cycle before the sum of tone 4m+3 is loaded. Its read
# data and its new value are each registered, so it is written back three
# cycles after the read.
READ_FIRST = TONE_FIRST + LANE_LOAD + 2
WRITE_DELAY = 3


def phase_step(bin_index, delta):
    """Phase step 4(k + delta/64) in units of 2**-10 of 2*pi/4096."""
    return ((64 * bin_index + delta) * 64) % (1 << PHASE_BITS)


def angle(tone, theta, mirror, bin_index, delta):
    """12-bit angle of one tone of one peak, rounded half up."""
    stored = -theta if mirror else theta
    step = phase_step(bin_index, delta)
    exact = (stored << PHASE_FRACTION) - tone * step
    half = 1 << (PHASE_FRACTION - 1)
    return ((exact + half) >> PHASE_FRACTION) & 4095


def rebuild_peak(thetas, mirror, peak):
    """Rebuilt tones of one valid peak: 4 antennas of 839 (i, q), 16 bits each."""
    result = [[] for _ in range(params.ANTENNAS)]
    for tone in range(params.TONES):
        phi = angle(tone, thetas[tone], mirror, peak["bin"], peak["delta"])
        cosine, sine = trig.cos_sin(phi)
        for antenna in range(params.ANTENNAS):
            real, imag = peak["amplitude"][antenna]
            product_real = real * cosine - imag * sine
            product_imag = real * sine + imag * cosine
            result[antenna].append((
                narrow(product_real, PRODUCT_SHIFT, REBUILT_BITS),
                narrow(product_imag, PRODUCT_SHIFT, REBUILT_BITS),
            ))
    return result


def rebuild(thetas, mirror, peaks):
    """Sum of the rebuilt tones of the valid peaks, 18 bits, exact."""
    total = [[(0, 0)] * params.TONES for _ in range(params.ANTENNAS)]
    for peak in peaks:
        if not peak["valid"]:
            continue
        tones = rebuild_peak(thetas, mirror, peak)
        for antenna in range(params.ANTENNAS):
            total[antenna] = [
                (sum_real + real, sum_imag + imag)
                for (sum_real, sum_imag), (real, imag) in zip(total[antenna], tones[antenna])
            ]
    for tones in total:
        for real, imag in tones:
            assert saturate(real, SUM_BITS) == real and saturate(imag, SUM_BITS) == imag
    return total


def cancel(residual, thetas, mirror, peaks):
    """New residual: the old one less the rebuilt peaks, saturated to 16 bits."""
    rebuilt = rebuild(thetas, mirror, peaks)
    result = []
    for antenna in range(params.ANTENNAS):
        tones = []
        for (real, imag), (rebuilt_real, rebuilt_imag) in zip(residual[antenna], rebuilt[antenna]):
            tones.append((
                saturate(real - rebuilt_real, RESIDUAL_BITS),
                saturate(imag - rebuilt_imag, RESIDUAL_BITS),
            ))
        result.append(tones)
    return result


def schedule(slot=0):
    """Bank accesses of one pass and its cycle count.

    Each access is (cycle, kind, word): kind 'root' is a read of the roots
    bank at its absolute word, 'read' and 'write' are accesses of the four
    residual banks at one shared word. The count runs from the start cycle
    to the done cycle.
    """
    accesses = []
    for word in range(params.ROOT_SLOT_WORDS):
        cycle = ROOT_FIRST + ROOT_PERIOD * word
        accesses.append((cycle, "root", (params.ROOT_SLOT_WORDS * slot + word) & 255))
    for word in range(params.RESIDUAL_WORDS):
        read_cycle = READ_FIRST + 4 * word
        accesses.append((read_cycle, "read", word))
        accesses.append((read_cycle + WRITE_DELAY, "write", word))
    accesses.sort()
    last_write = READ_FIRST + 4 * (params.RESIDUAL_WORDS - 1) + WRITE_DELAY
    return accesses, last_write + 1
