"""Fixed-point helpers shared by the Guava-PRACH model."""


def saturate(value, bits):
    """Clamp a signed integer to a two's complement width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    """Clamp a non-negative integer to an unsigned width."""
    return max(0, min((1 << bits) - 1, value))


def round_shift(value, shift):
    """Shift right arithmetically after adding half an LSB of the result."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def narrow(value, shift, bits):
    """Round half up by a right shift, then saturate to a signed width."""
    return saturate(round_shift(value, shift), bits)


def to_unsigned(value, bits):
    """Two's complement bit pattern of a signed integer."""
    return value & ((1 << bits) - 1)


def to_signed(pattern, bits):
    """Signed integer of a two's complement bit pattern."""
    pattern &= (1 << bits) - 1
    if pattern >> (bits - 1):
        return pattern - (1 << bits)
    return pattern


def pack_complex(real, imag):
    """A 32-bit word with I in bits 15:0 and Q in bits 31:16."""
    return (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)


def unpack_complex(word):
    """I and Q of a 32-bit word."""
    return to_signed(word, 16), to_signed(word >> 16, 16)


def bit_reverse(value, bits):
    """Reverse the low bits of an index."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result
