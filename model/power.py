"""Power combining of the Guava-PRACH model."""

import fixed
import params

# arithmetic
POWER_BITS = 16
NOISE_SHIFT = 10
NOISE_BITS = 16
SHIFT_MAX = 31

# profile bank: bin b is in word b mod 256, lane b / 256
PROFILE_WORDS = 256
PROFILE_LANES = 4

# cycles from a sample on the input to its profile access, and from the
# last sample of antenna 3 to done
ACCESS_LATENCY = 5
DONE_LATENCY = 7


def sample_power(i, q, shift):
    """I squared plus Q squared, rounded by shift bits to 16 bits unsigned."""
    return fixed.saturate_unsigned(fixed.round_shift(i * i + q * q, shift), POWER_BITS)


def accumulate(ifft_outputs_by_antenna, shift):
    """Profile and noise mean of one correlation pass.

    ifft_outputs_by_antenna holds four lists of 1,024 (i, q) in natural
    bin order. Antenna 0 writes its power, and antennas 1 to 3 add theirs
    with saturation.
    """
    profile = [0] * params.POINTS
    for antenna, outputs in enumerate(ifft_outputs_by_antenna):
        for bin_index, (i, q) in enumerate(outputs):
            power = sample_power(i, q, shift)
            if antenna == 0:
                profile[bin_index] = power
            else:
                profile[bin_index] = fixed.saturate_unsigned(profile[bin_index] + power, POWER_BITS)
    noise_mean = fixed.saturate_unsigned(fixed.round_shift(sum(profile), NOISE_SHIFT), NOISE_BITS)
    return profile, noise_mean


def profile_word(profile, word):
    """The 64-bit profile bank word that holds bins word + 256 * lane."""
    value = 0
    for lane in range(PROFILE_LANES):
        value |= profile[word + PROFILE_WORDS * lane] << (POWER_BITS * lane)
    return value


def output_order(bits=10):
    """Natural bins in the order the IFFT gives them out (bit-reversed)."""
    return [fixed.bit_reverse(index, bits) for index in range(1 << bits)]
