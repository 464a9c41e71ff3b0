"""Amplitude capture of the neighbor peaks."""

import cmath
import math
import sys

import params
from fixed import narrow, to_unsigned

QUOTIENT_FRACTION = 12
QUOTIENT_BITS = QUOTIENT_FRACTION + 1
OFFSET_STEPS = 64
OFFSET_LIMIT = 32
SEARCH_BITS = 6
GAIN_FRACTION = 14
REBUILD_FRACTION = 15
AMPLITUDE_BITS = 16


def _round_half_up(value):
    return int(math.floor(value + 0.5))


def dirichlet(offset):
    """D(x), the sum of exp(j 2 pi n x / 1024) over the 839 tones."""
    if offset == 0:
        return complex(params.TONES, 0.0)
    half_turn = math.pi * offset / params.POINTS
    magnitude = math.sin(params.TONES * half_turn) / math.sin(half_turn)
    return cmath.exp(1j * half_turn * (params.TONES - 1)) * magnitude


def offset_ratio(offset):
    """Side-bin power over center plus side-bin power, for 0 <= offset <= 1/2."""
    side = abs(dirichlet(1.0 - offset)) ** 2
    center = abs(dirichlet(offset)) ** 2
    return side / (center + side)


def threshold_table():
    """Quotient threshold of offset magnitude m, halfway between m - 1 and m.

    Entry 0 is never compared.
    """
    table = [0] * (OFFSET_LIMIT + 1)
    for magnitude in range(1, OFFSET_LIMIT + 1):
        boundary = (magnitude - 0.5) / OFFSET_STEPS
        table[magnitude] = _round_half_up(offset_ratio(boundary) * (1 << QUOTIENT_FRACTION))
    return table


def gain_table():
    """Inverse normalized Dirichlet gain 839 / D(-m/64), S1.14, by offset magnitude m.

    A negative code takes the conjugate, since D(-x) is the conjugate of D(x).
    """
    table = []
    for magnitude in range(OFFSET_LIMIT + 1):
        gain = params.TONES / dirichlet(-magnitude / OFFSET_STEPS)
        scale = 1 << GAIN_FRACTION
        table.append((_round_half_up(gain.real * scale), _round_half_up(gain.imag * scale)))
    return table


THRESHOLDS = threshold_table()
GAINS = gain_table()


def rebuild_gain(shift_total):
    """REBUILD_GAIN for IFFT right shifts summing to shift_total: 2^S/839 in U1.15."""
    numerator = 1 << (REBUILD_FRACTION + shift_total + 1)
    return (numerator + params.TONES) // (2 * params.TONES)


def bin_power(samples):
    """Power of one bin summed over the antennas, exact."""
    return sum(real * real + imag * imag for real, imag in samples)


def divide(numerator, divisor):
    """Restoring division, one quotient bit per cycle, 13 bits."""
    remainder = numerator
    quotient = 0
    for _ in range(QUOTIENT_BITS):
        difference = remainder - divisor
        bit = 1 if difference >= 0 else 0
        if bit:
            remainder = difference
        remainder <<= 1
        quotient = (quotient << 1) | bit
    return quotient


def search(quotient):
    """Largest offset magnitude whose threshold the quotient reaches."""
    magnitude = 0
    for position in reversed(range(SEARCH_BITS)):
        trial = magnitude | (1 << position)
        if trial <= OFFSET_LIMIT and quotient >= THRESHOLDS[trial]:
            magnitude = trial
    return magnitude


def estimate(after, before, center):
    """Offset code and bin step of one peak from its three bins on every antenna.

    Returns (code, step, quotient); step is 1 when the peak moves to bin k+1.
    """
    power_after = bin_power(after)
    power_before = bin_power(before)
    power_center = bin_power(center)
    negative = power_before > power_after
    side = power_before if negative else power_after
    quotient = divide(side, power_center + side)
    magnitude = search(quotient)
    if negative:
        return -magnitude, 0, quotient
    if magnitude == OFFSET_LIMIT:
        return -OFFSET_LIMIT, 1, quotient
    return magnitude, 0, quotient


def correct(sample, code, gain):
    """Amplitude of one antenna: the bin times the Dirichlet and rebuild gains."""
    real, imag = sample
    gain_real, gain_imag = GAINS[abs(code)]
    if code < 0:
        gain_imag = -gain_imag
    rotated_real = narrow(real * gain_real - imag * gain_imag, GAIN_FRACTION, AMPLITUDE_BITS)
    rotated_imag = narrow(real * gain_imag + imag * gain_real, GAIN_FRACTION, AMPLITUDE_BITS)
    return (
        narrow(rotated_real * gain, REBUILD_FRACTION, AMPLITUDE_BITS),
        narrow(rotated_imag * gain, REBUILD_FRACTION, AMPLITUDE_BITS),
    )


def capture(ifft_outputs_by_antenna, list_bins, list_length, pass_index, rebuild_gain):
    """Peaks of one capture pass, as the canceller takes them."""
    peaks = []
    for peak in range(params.NPEAK):
        entry = pass_index * params.NPEAK + peak
        if entry >= list_length:
            peaks.append({"valid": False, "bin": 0, "delta": 0, "amplitude": [(0, 0)] * params.ANTENNAS})
            continue
        center_bin = list_bins[entry] % params.POINTS
        before_bin = (center_bin - 1) % params.POINTS
        after_bin = (center_bin + 1) % params.POINTS
        outputs = ifft_outputs_by_antenna
        before = [outputs[antenna][before_bin] for antenna in range(params.ANTENNAS)]
        center = [outputs[antenna][center_bin] for antenna in range(params.ANTENNAS)]
        after = [outputs[antenna][after_bin] for antenna in range(params.ANTENNAS)]
        code, step, _ = estimate(after, before, center)
        source = after if step else center
        amplitude = [correct(sample, code, rebuild_gain) for sample in source]
        peaks.append({
            "valid": True,
            "bin": (center_bin + step) % params.POINTS,
            "delta": code,
            "amplitude": amplitude,
        })
    return peaks


def write_verilog(path):
    """Write the threshold and gain tables as a Verilog module."""
    lines = [
        "// Capture threshold and gain table",
        "// Generated by model/capture.py; do not edit.",
        "",
        "module guava_capture_table (",
        "  input  wire [5:0]  index,",
        "  output reg  [12:0] threshold,",
        "  output reg  [15:0] gain_real,",
        "  output reg  [15:0] gain_imag",
        ");",
        "",
        "  always @(*) begin",
        "    case (index)",
    ]
    for index, (real, imag) in enumerate(GAINS):
        lines += [
            f"      6'd{index}: begin",
            f"        threshold = 13'd{THRESHOLDS[index]};",
            f"        gain_real = 16'h{to_unsigned(real, 16):04x};",
            f"        gain_imag = 16'h{to_unsigned(imag, 16):04x};",
            "      end",
        ]
    lines += [
        "      default: begin",
        "        threshold = 13'd0;",
        "        gain_real = 16'h0000;",
        "        gain_imag = 16'h0000;",
        "      end",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    write_verilog(sys.argv[1] if len(sys.argv) > 1 else "rtl/guava_capture_table.sv")
