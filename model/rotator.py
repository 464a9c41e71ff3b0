"""Root rotator of the Guava-PRACH model."""

import fixed
import params
import trig

# arithmetic
SAMPLE_BITS = 16
PRODUCT_SHIFT = 15

# pass schedule
BLOCKS = params.ANTENNAS + 1
BLOCK_SAMPLES = params.POINTS
PASS_SAMPLES = BLOCKS * BLOCK_SAMPLES

# cycles from the start pulse to the first sample_valid, and from the last
# sample_valid to done
START_LATENCY = 10
DONE_LATENCY = 1

# memory layout
TONES_PER_RESIDUAL_WORD = 4
ANGLES_PER_ROOT_WORD = 10
ANGLE_BITS = 12


def rotate(residual_antenna, thetas, mirror):
    """One antenna's residual times the conjugate of the stored root.

    residual_antenna holds 839 (i, q) tones and thetas 839 stored angles.
    The result is 1,024 (i, q) samples, zero from tone 839 on.
    """
    samples = []
    for tone in range(params.POINTS):
        if tone >= params.TONES:
            samples.append((0, 0))
            continue
        u, v = residual_antenna[tone]
        c, d = trig.cos_sin(thetas[tone])
        uc = u * c
        vd = v * d
        vc = v * c
        ud = u * d
        if mirror:
            real = uc - vd
            imag = vc + ud
        else:
            real = uc + vd
            imag = vc - ud
        samples.append((fixed.narrow(real, PRODUCT_SHIFT, SAMPLE_BITS),
                        fixed.narrow(imag, PRODUCT_SHIFT, SAMPLE_BITS)))
    return samples


def correlation_pass(residual, thetas, mirror):
    """The 5,120 samples of one pass as (i, q, real) in the order sent.

    residual holds four antennas of 839 tones. The fifth block is zeros
    with the real flag low.
    """
    stream = []
    for antenna in range(params.ANTENNAS):
        for i, q in rotate(residual[antenna], thetas, mirror):
            stream.append((i, q, 1))
    for _ in range(BLOCK_SAMPLES):
        stream.append((0, 0, 0))
    return stream
