#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the pooling reference model
# ============================================================================

import sys
import traceback
from fractions import Fraction

import numpy as np

import ebp_model as model
import make_vectors

RANDOM_PAIRS = 50_000
SIGN32 = 0x80000000


# ----------------------------------------------------------------------------
# Independent references
# ----------------------------------------------------------------------------

def as_float32(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def as_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def is_nan32(bits):
    return (bits & 0x7F800000) == 0x7F800000 and bits & 0x007FFFFF


def bf16_reference(bits):
    if is_nan32(bits):
        return 0x7FC0
    return ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF


def numpy_pool(rows):
    """Same bag through numpy float32, summed in the same order."""
    sums = np.zeros(model.ELEMENTS, dtype=np.float32)
    bias_sum = np.float32(0.0)
    with np.errstate(all="ignore"):
        for scale16, bias16, elements in rows:
            scale = np.uint16(scale16).view(np.float16).astype(np.float32)
            bias = np.uint16(bias16).view(np.float16).astype(np.float32)
            sums = sums + np.asarray(elements, dtype=np.float32) * scale
            bias_sum = np.float32(bias_sum + bias)
        drained = sums + bias_sum
    return [bf16_reference(int(bits)) for bits in as_bits(drained)]


def show(value):
    return f"0x{value:x}" if isinstance(value, int) else repr(value)


def check_equal(label, expected, actual, same=lambda a, b: a == b):
    assert len(expected) == len(actual), f"{label}: length differs"
    bad = [(index, a, b) for index, (a, b) in enumerate(zip(expected, actual))
           if not same(a, b)]
    assert not bad, (f"{label}: {len(bad)} of {len(expected)} differ, first at "
                     f"{bad[0][0]}: expected {show(bad[0][1])}, model {show(bad[0][2])}")


def same_fp32(expected, actual):
    if is_nan32(expected):
        return bool(is_nan32(actual))
    return expected == actual


# ----------------------------------------------------------------------------
# FP16 input
# ----------------------------------------------------------------------------

def test_fp16_decode_exhaustive():
    patterns = np.arange(1 << 16, dtype=np.uint32).astype(np.uint16)
    values = patterns.view(np.float16)
    expected = []
    actual = []
    for bits, value in zip(patterns.tolist(), values.tolist()):
        decoded = model.fp16_decode(bits)
        if np.isnan(value):
            expected.append("nan")
        elif np.isinf(value):
            expected.append(("inf", value > 0))
        else:
            expected.append((Fraction(value), bool(np.signbit(np.float16(value)))))
        if decoded.kind == "nan":
            actual.append("nan")
        elif decoded.kind == "inf":
            actual.append(("inf", decoded.value > 0))
        else:
            actual.append((decoded.value, bool(decoded.sign)))
    check_equal("FP16 decode", expected, actual)


def test_fp16_to_fp32_exhaustive():
    patterns = np.arange(1 << 16, dtype=np.uint32).astype(np.uint16)
    expected = as_bits(patterns.view(np.float16).astype(np.float32)).tolist()
    actual = [model.fp16_to_fp32(bits) for bits in patterns.tolist()]
    check_equal("FP16 to FP32", expected, actual, same_fp32)


def test_scale_product():
    generator = np.random.default_rng(11)
    every_scale = np.arange(1 << 16, dtype=np.uint32).astype(np.uint16)
    some_scales = generator.integers(0, 1 << 16, 512).astype(np.uint16)
    every_element = np.arange(-128, 128)

    pairs = [(scale, element) for element in (-128, -1, 0, 1, 127, 93)
             for scale in every_scale.tolist()]
    pairs += [(scale, element) for scale in some_scales.tolist()
              for element in every_element.tolist()]
    scales = np.array([scale for scale, _ in pairs], dtype=np.uint16)
    elements = np.array([element for _, element in pairs], dtype=np.float32)
    with np.errstate(all="ignore"):
        products = scales.view(np.float16).astype(np.float32) * elements
    expected = as_bits(products).tolist()
    actual = [model.scale_product(element, scale) for scale, element in pairs]
    check_equal("int8 x FP16 product", expected, actual, same_fp32)


# ----------------------------------------------------------------------------
# Binary32 adder
# ----------------------------------------------------------------------------

def random_operands(generator):
    count = RANDOM_PAIRS

    def pattern(sign, exponent, fraction):
        return (sign.astype(np.uint32) << 31) | (exponent.astype(np.uint32) << 23) \
            | fraction.astype(np.uint32)

    def signs():
        return generator.integers(0, 2, count)

    def fractions():
        return generator.integers(0, 1 << 23, count)

    # Any patterns
    first = [generator.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)]
    second = [generator.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)]

    # Exponents within 30 of each other
    exponent = generator.integers(1, 255, count)
    other = np.clip(exponent + generator.integers(-30, 31, count), 0, 254)
    first.append(pattern(signs(), exponent, fractions()))
    second.append(pattern(signs(), other, fractions()))

    # Near cancellation
    base = pattern(signs(), generator.integers(0, 255, count), fractions())
    delta = generator.integers(-4, 5, count).astype(np.int64)
    near = ((base.astype(np.int64) + delta) & 0x7FFFFFFF).astype(np.uint32)
    first.append(base)
    second.append(near ^ (~base & np.uint32(SIGN32)))

    # Subnormal and overflow ranges
    for low, high in ((0, 30), (225, 255)):
        first.append(pattern(signs(), generator.integers(low, high, count), fractions()))
        second.append(pattern(signs(), generator.integers(low, high, count), fractions()))

    return np.concatenate(first), np.concatenate(second)


def corner_patterns():
    magnitudes = [0x00000000, 0x00000001, 0x00000002, 0x007FFFFF, 0x00800000,
                  0x00800001, 0x33800000, 0x3F800000, 0x3F800001, 0x3FFFFFFF,
                  0x4B000000, 0x4B7FFFFF, 0x73000000, 0x72FFFFFF, 0x7F000000,
                  0x7F7FFFFE, 0x7F7FFFFF, 0x7F800000, 0x7FC00000, 0x7F800001]
    return magnitudes + [bits | SIGN32 for bits in magnitudes]


def compare_adder(first, second):
    with np.errstate(all="ignore"):
        expected = as_bits(as_float32(first) + as_float32(second)).tolist()
    actual = [model.fp32_add(a, b) for a, b in zip(first.tolist(), second.tolist())]
    check_equal("binary32 add", expected, actual, same_fp32)
    return len(actual)


def test_fp32_add_random_pairs():
    first, second = random_operands(np.random.default_rng(7))
    assert compare_adder(first, second) >= 200_000


def test_fp32_add_corners():
    corners = corner_patterns()
    first = np.array([a for a in corners for _ in corners], dtype=np.uint32)
    second = np.array([b for _ in corners for b in corners], dtype=np.uint32)
    compare_adder(first, second)
    compare_adder(second, first)


def test_fp32_add_rules():
    generator = np.random.default_rng(5)
    for value in generator.integers(0, 0x7F800000, 2000).tolist():
        assert model.fp32_add(value, value | SIGN32) == 0x00000000
        assert model.fp32_add(value | SIGN32, value) == 0x00000000
    assert model.fp32_add(SIGN32, SIGN32) == SIGN32
    assert model.fp32_add(0, SIGN32) == 0
    assert model.fp32_add(SIGN32, 0) == 0
    assert is_nan32(model.fp32_add(0x7F800000, 0xFF800000))
    assert model.fp32_add(0x7F800000, 0x7F800000) == 0x7F800000
    assert model.fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F800000
    assert model.fp32_add(0xFF7FFFFF, 0xFF7FFFFF) == 0xFF800000
    assert model.fp32_add(0x7F7FFFFF, 0x73000000) == 0x7F800000
    assert model.fp32_add(0x7F7FFFFF, 0x72FFFFFF) == 0x7F7FFFFF
    assert model.fp32_add(0x3F800000, 0x33800000) == 0x3F800000
    assert model.fp32_add(0x3F800001, 0x33800000) == 0x3F800002


# ----------------------------------------------------------------------------
# BF16 output
# ----------------------------------------------------------------------------

def test_bf16_ties():
    patterns = []
    for sign in (0, SIGN32):
        for exponent in range(255):
            for upper in (0x00, 0x01, 0x02, 0x03, 0x3F, 0x40, 0x7E, 0x7F):
                for low in (0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF):
                    patterns.append(sign | (exponent << 23) | (upper << 16) | low)
    expected = [bf16_reference(bits) for bits in patterns]
    actual = [model.fp32_to_bf16(bits) for bits in patterns]
    check_equal("BF16 rounding near ties", expected, actual)

    assert model.fp32_to_bf16(0x3F808000) == 0x3F80
    assert model.fp32_to_bf16(0x3F818000) == 0x3F82
    assert model.fp32_to_bf16(0x3FFF8000) == 0x4000
    assert model.fp32_to_bf16(0x7F7F8000) == 0x7F80
    assert model.fp32_to_bf16(0xFF7F7FFF) == 0xFF7F


def test_bf16_random_and_specials():
    generator = np.random.default_rng(3)
    patterns = generator.integers(0, 1 << 32, 100_000, dtype=np.uint64).tolist()
    patterns += [0x7F800000, 0xFF800000, 0x00000000, 0x80000000]
    patterns += [0x7F800000 | fraction for fraction in (1, 0x400000, 0x7FFFFF, 0x10000)]
    patterns += [0xFF800000 | fraction for fraction in (1, 0x400000, 0x7FFFFF, 0x8000)]
    expected = [bf16_reference(bits) for bits in patterns]
    actual = [model.fp32_to_bf16(bits) for bits in patterns]
    check_equal("BF16 rounding", expected, actual)


# ----------------------------------------------------------------------------
# Bags and beats
# ----------------------------------------------------------------------------

def test_pool_bag_against_numpy():
    generator = np.random.default_rng(17)
    specials = [0x0000, 0x8000, 0x0001, 0x83FF, 0x7BFF, 0xFBFF, 0x7C00, 0xFC00, 0x7E00]
    for bag in range(300):
        rows = []
        for _ in range(int(generator.integers(1, 17))):
            if bag % 5 == 0:
                scale = int(generator.choice(specials))
                bias = int(generator.choice(specials))
            else:
                scale = int(generator.integers(0, 0x7C00)) | int(generator.integers(0, 2)) << 15
                bias = int(generator.integers(0, 0x7C00)) | int(generator.integers(0, 2)) << 15
            elements = generator.integers(-128, 128, model.ELEMENTS).tolist()
            rows.append((scale, bias, elements))
        check_equal(f"bag {bag}", numpy_pool(rows), model.pool_bag(rows))


def test_pool_bag_zero_and_nan_rules():
    elements = [0, 1, -1, 127, -128] + [5] * 59
    assert model.pool_bag([(0x8000, 0x8000, elements)]) == [0x0000] * 64
    assert model.pool_bag([(0x3C00, 0x0000, elements),
                           (0xBC00, 0x8000, elements)]) == [0x0000] * 64

    pooled = model.pool_bag([(0x7C00, 0x3C00, elements), (0xFC00, 0x3C00, elements)])
    assert pooled[0] == 0x7FC0 and pooled[1] == 0x7FC0 and pooled[2] == 0x7FC0
    assert model.pool_bag([(0x3C00, 0xFE00, elements)]) == [0x7FC0] * 64

    pooled = model.pool_bag([(0x7C00, 0x0000, elements)])
    assert pooled[:5] == [0x7FC0, 0x7F80, 0xFF80, 0x7F80, 0xFF80]


def test_beat_layout():
    elements = [(index * 37 + 5) % 256 - 128 for index in range(64)]
    beats = model.row_beats((0x1234, 0xABCD, elements))
    assert beats[0] == 0xABCD1234
    for index, element in enumerate(elements):
        beat, lane = divmod(index, 8)
        assert (beats[1 + beat] >> (8 * lane)) & 0xFF == element & 0xFF
    assert model.parse_row(beats) == (0x1234, 0xABCD, elements)

    pooled = [(index * 0x0101 + 0x2000) & 0xFFFF for index in range(64)]
    words = model.pooled_beats(pooled)
    for index, value in enumerate(pooled):
        beat, lane = divmod(index, 8)
        text = f"{words[beat]:032x}"
        assert int(text[32 - 4 * (lane + 1):32 - 4 * lane], 16) == value
    assert model.parse_pooled(words) == pooled


def test_vector_file():
    path = make_vectors.OUTPUT
    text = path.read_text()
    assert text == make_vectors.format_vectors(make_vectors.build_bags()), \
        f"{path} differs from the generator output"
    assert text.splitlines()[0].startswith("// Generated by model/make_vectors.py")

    bags = make_vectors.parse_vectors(text)
    assert 50 <= len(bags) <= 70
    assert len({sample for sample, _, _, _ in bags}) == len(bags)
    for sample, table, rows, expected in bags:
        assert 0 <= table <= 15 and 1 <= len(rows) <= 16
        assert model.pool_bag(rows) == expected, f"sample {sample:04x}"
        assert numpy_pool(rows) == expected, f"sample {sample:04x} against numpy"
        assert 0x8000 not in expected, f"sample {sample:04x} has -0"


# ----------------------------------------------------------------------------
# Direct run
# ----------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            traceback.print_exc()
            print(f"FAIL {name}")
            failed += 1
        else:
            print(f"PASS {name}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
