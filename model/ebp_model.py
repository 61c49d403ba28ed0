# ============================================================================
# ebp_model.py : bit-exact reference model of the pooling arithmetic
# ============================================================================

from fractions import Fraction
from typing import NamedTuple

ELEMENTS = 64
DATA_BEATS = 8
POOLED_BEATS = 8
MAX_ROWS = 16

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_ZERO = 0x00000000

# (fraction bits, exponent bits)
FP16 = (10, 5)
FP32 = (23, 8)
BF16 = (7, 8)


# ----------------------------------------------------------------------------
# Binary interchange formats
# ----------------------------------------------------------------------------

class Decoded(NamedTuple):
    kind: str          # "finite", "inf" or "nan"
    sign: int
    magnitude: int = 0
    exponent: int = 0

    @property
    def value(self):
        if self.kind == "nan":
            return float("nan")
        if self.kind == "inf":
            return float("-inf") if self.sign else float("inf")
        value = Fraction(self.magnitude) * Fraction(2) ** self.exponent
        return -value if self.sign else value


def _lowest_exponent(fmt):
    frac_bits, exp_bits = fmt
    bias = (1 << (exp_bits - 1)) - 1
    return 1 - bias - frac_bits


def unpack(bits, fmt):
    frac_bits, exp_bits = fmt
    exp_mask = (1 << exp_bits) - 1
    sign = (bits >> (frac_bits + exp_bits)) & 1
    biased = (bits >> frac_bits) & exp_mask
    fraction = bits & ((1 << frac_bits) - 1)

    if biased == exp_mask:
        return Decoded("nan" if fraction else "inf", sign)
    if biased == 0:
        return Decoded("finite", sign, fraction, _lowest_exponent(fmt))
    return Decoded("finite", sign, fraction | (1 << frac_bits),
                   biased - 1 + _lowest_exponent(fmt))


def pack_infinity(sign, fmt):
    frac_bits, exp_bits = fmt
    return (sign << (frac_bits + exp_bits)) | (((1 << exp_bits) - 1) << frac_bits)


def round_pack(sign, magnitude, exponent, fmt):
    """Round sign * magnitude * 2**exponent to nearest even in fmt."""
    frac_bits, exp_bits = fmt
    sign_field = sign << (frac_bits + exp_bits)
    if magnitude == 0:
        return sign_field

    lowest = _lowest_exponent(fmt)
    lsb = max(magnitude.bit_length() + exponent - (frac_bits + 1), lowest)
    shift = lsb - exponent
    if shift <= 0:
        significand = magnitude << -shift
    else:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1

    # A carry out of the significand moves into the exponent field by itself.
    field = ((lsb - lowest) << frac_bits) + significand
    if field >= ((1 << exp_bits) - 1) << frac_bits:
        return pack_infinity(sign, fmt)
    return sign_field | field


# ----------------------------------------------------------------------------
# Scalar operations
# ----------------------------------------------------------------------------

def fp16_decode(bits):
    return unpack(bits & 0xFFFF, FP16)


def fp16_to_fp32(bits):
    decoded = fp16_decode(bits)
    if decoded.kind == "nan":
        return FP32_NAN
    if decoded.kind == "inf":
        return pack_infinity(decoded.sign, FP32)
    return round_pack(decoded.sign, decoded.magnitude, decoded.exponent, FP32)


def scale_product(element, scale16):
    """Exact int8 x FP16 product as a binary32 pattern."""
    if not -128 <= element <= 127:
        raise ValueError(f"element {element} is not int8")
    scale = fp16_decode(scale16)
    sign = scale.sign ^ (element < 0)

    if scale.kind == "nan":
        return FP32_NAN
    if scale.kind == "inf":
        return FP32_NAN if element == 0 else pack_infinity(sign, FP32)

    # At most 8 x 11 significant bits and no exponent below 2**-24, so exact.
    return round_pack(sign, abs(element) * scale.magnitude, scale.exponent, FP32)


def fp32_add(a, b):
    x = unpack(a, FP32)
    y = unpack(b, FP32)

    if x.kind == "nan" or y.kind == "nan":
        return FP32_NAN
    if x.kind == "inf" and y.kind == "inf":
        return FP32_NAN if x.sign != y.sign else a
    if x.kind == "inf":
        return a
    if y.kind == "inf":
        return b

    exponent = min(x.exponent, y.exponent)
    total = ((-1) ** x.sign * (x.magnitude << (x.exponent - exponent))
             + (-1) ** y.sign * (y.magnitude << (y.exponent - exponent)))

    # An exact zero sum is +0 unless both operands are -0.
    if total == 0:
        return (x.sign & y.sign) << 31
    return round_pack(int(total < 0), abs(total), exponent, FP32)


def fp32_to_bf16(bits):
    value = unpack(bits, FP32)
    if value.kind == "nan":
        return BF16_NAN
    if value.kind == "inf":
        return pack_infinity(value.sign, BF16)
    return round_pack(value.sign, value.magnitude, value.exponent, BF16)


# ----------------------------------------------------------------------------
# Bag pooling
# ----------------------------------------------------------------------------

def accumulate(rows):
    """Element sums and bias sum of a bag, rows in return order."""
    if not 1 <= len(rows) <= MAX_ROWS:
        raise ValueError(f"a bag holds 1 to {MAX_ROWS} rows, not {len(rows)}")

    sums = [FP32_ZERO] * ELEMENTS
    bias_sum = FP32_ZERO
    for scale16, bias16, elements in rows:
        if len(elements) != ELEMENTS:
            raise ValueError(f"a row holds {ELEMENTS} elements")
        for index, element in enumerate(elements):
            sums[index] = fp32_add(sums[index], scale_product(element, scale16))
        bias_sum = fp32_add(bias_sum, fp16_to_fp32(bias16))
    return sums, bias_sum


def drain_fp32(rows):
    sums, bias_sum = accumulate(rows)
    return [fp32_add(total, bias_sum) for total in sums]


def pool_bag(rows):
    return [fp32_to_bf16(value) for value in drain_fp32(rows)]


# ----------------------------------------------------------------------------
# Port beats
# ----------------------------------------------------------------------------

def header_beat(scale16, bias16):
    return (scale16 & 0xFFFF) | ((bias16 & 0xFFFF) << 16)


def data_beats(elements):
    beats = []
    for beat in range(DATA_BEATS):
        word = 0
        for lane in range(8):
            word |= (elements[8 * beat + lane] & 0xFF) << (8 * lane)
        beats.append(word)
    return beats


def row_beats(row):
    scale16, bias16, elements = row
    return [header_beat(scale16, bias16)] + data_beats(elements)


def parse_row(beats):
    scale16 = beats[0] & 0xFFFF
    bias16 = (beats[0] >> 16) & 0xFFFF
    elements = []
    for word in beats[1:1 + DATA_BEATS]:
        for lane in range(8):
            byte = (word >> (8 * lane)) & 0xFF
            elements.append(byte - 256 if byte & 0x80 else byte)
    return scale16, bias16, elements


def pooled_beats(pooled):
    beats = []
    for beat in range(POOLED_BEATS):
        word = 0
        for lane in range(8):
            word |= (pooled[8 * beat + lane] & 0xFFFF) << (16 * lane)
        beats.append(word)
    return beats


def parse_pooled(beats):
    return [(word >> (16 * lane)) & 0xFFFF for word in beats for lane in range(8)]
