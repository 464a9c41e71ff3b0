"""Radix-2^2 inverse FFT of the delay profile, bit-exact to u_ifft."""

import cmath

import trig
from fixed import narrow, bit_reverse
from params import POINTS

PAIRS = 5
STAGES = 2 * PAIRS
SAMPLE_BITS = 16
TWIDDLE_SHIFT = 15

# output position m of block b is produced by input POINTS * b + FILL + m and
# leaves LATENCY cycles after that input
FILL = POINTS - 1
LATENCY = 41


def shift_list(shift):
    """Ten stage shifts from a list or from the IFFT_SHIFT register value."""
    if isinstance(shift, int):
        return [(shift >> stage) & 1 for stage in range(STAGES)]
    shifts = [int(value) for value in shift]
    if len(shifts) != STAGES:
        raise ValueError("ifft: ten stage shifts expected")
    return shifts


def stage_delay(stage):
    """Delay line length of butterfly stage 0 (512) to 9 (1)."""
    return (POINTS // 2) >> stage


def rotate(sample):
    """Multiply by +j, exactly (the result may need 17 bits)."""
    real, imag = sample
    return -imag, real


def butterfly(first, second, shift):
    """Sum and difference, each rounded half up by shift and saturated."""
    total = (narrow(first[0] + second[0], shift, SAMPLE_BITS),
             narrow(first[1] + second[1], shift, SAMPLE_BITS))
    difference = (narrow(first[0] - second[0], shift, SAMPLE_BITS),
                  narrow(first[1] - second[1], shift, SAMPLE_BITS))
    return total, difference


def butterfly_stage(stream, stage, shift):
    """One delay feedback butterfly over a stream in its time order."""
    delay = stage_delay(stage)
    second_of_pair = stage % 2 == 1
    result = list(stream)
    for start in range(0, POINTS, 2 * delay):
        # the second butterfly of a pair rotates the odd half by +j
        odd_half = second_of_pair and (start // (2 * delay)) % 2 == 1
        for offset in range(delay):
            first = stream[start + offset]
            second = stream[start + offset + delay]
            if odd_half:
                second = rotate(second)
            total, difference = butterfly(first, second, shift)
            result[start + offset] = total
            result[start + offset + delay] = difference
    return result


def twiddle_angle(pair, position):
    """12-bit angle of the twiddle after a pair, for a stream position."""
    block = POINTS >> (2 * pair)
    quarter = block // 4
    within = position % block
    column = within % quarter
    row = ((within // (block // 2)) & 1) + 2 * ((within // quarter) & 1)
    return (4 * column * row * (4 ** pair)) % 4096


def twiddle(sample, angle):
    """Complex product with cos_sin(angle), rounded by 15 bits and saturated."""
    cosine, sine = trig.cos_sin(angle)
    real, imag = sample
    product_real = real * cosine - imag * sine
    product_imag = real * sine + imag * cosine
    return (narrow(product_real, TWIDDLE_SHIFT, SAMPLE_BITS),
            narrow(product_imag, TWIDDLE_SHIFT, SAMPLE_BITS))


def ifft_output_order(samples, shift):
    """Outputs in the order that the pipeline gives them (bit-reversed bins)."""
    shifts = shift_list(shift)
    if len(samples) != POINTS:
        raise ValueError("ifft: 1,024 samples expected")
    stream = [(int(real), int(imag)) for real, imag in samples]
    for pair in range(PAIRS):
        stream = butterfly_stage(stream, 2 * pair, shifts[2 * pair])
        stream = butterfly_stage(stream, 2 * pair + 1, shifts[2 * pair + 1])
        if pair < PAIRS - 1:
            stream = [twiddle(value, twiddle_angle(pair, position))
                      for position, value in enumerate(stream)]
    return stream


def ifft(samples, shift):
    """Inverse DFT of 1,024 (i, q) samples, as 1,024 (i, q) in natural bin order."""
    stream = ifft_output_order(samples, shift)
    bins = [None] * POINTS
    for position, value in enumerate(stream):
        bins[bit_reverse(position, 10)] = value
    return bins


def exact_ifft(samples, scale_shift):
    """Floating point inverse DFT divided by 2**scale_shift, for checks."""
    table = [cmath.exp(2j * cmath.pi * index / POINTS) for index in range(POINTS)]
    values = [complex(real, imag) for real, imag in samples]
    result = []
    for frequency in range(POINTS):
        total = 0j
        for index, value in enumerate(values):
            if value:
                total += value * table[(index * frequency) % POINTS]
        result.append(total / (1 << scale_shift))
    return result


def check_against_exact(samples, shift):
    """Largest error of ifft() against the exact inverse DFT, in output LSBs."""
    shifts = shift_list(shift)
    exact = exact_ifft(samples, sum(shifts))
    fixed = ifft(samples, shifts)
    return max(abs(complex(*value) - reference) for value, reference in zip(fixed, exact))
