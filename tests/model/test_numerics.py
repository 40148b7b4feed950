# Numerics of the reference model

import math
import os
import random
import re

import pytest

import gen_exp2_table
import kva_float
from kva_ref import (
    DECODED,
    EXP2,
    Partial,
    Query,
    Token,
    attend,
    bf16_from_quotient,
    bf16_value,
    dot_product,
    merge,
    score,
    sweep_token,
)
from conftest import ROOT


def test_decode_matches_e4m3():
    for code in range(256):
        sign, magnitude, exponent = DECODED[code]
        value = (-1) ** sign * magnitude * 2.0 ** (exponent - 10)
        if code & 0x7F == 0x7F:
            assert value == math.copysign(480.0, value)
        else:
            assert value == kva_float.e4m3_value(code), hex(code)
    print("decoded 256 codes")


def test_exp2_table_matches_rtl():
    path = os.path.join(ROOT, "rtl", "slice", "kva_exp2_table.sv")
    with open(path) as handle:
        entries = re.findall(r"8'd(\d+): weight = 16'd(\d+);", handle.read())
    table = {int(index): int(weight) for index, weight in entries}
    assert sorted(table) == list(range(256))
    assert [table[index] for index in range(256)] == EXP2
    assert EXP2 == [gen_exp2_table.exp2_entry(index) for index in range(256)]
    assert EXP2[0] == 32768 and EXP2[255] == 65359
    print(f"table matches {path}")


def test_dot_product_is_exact():
    rng = random.Random(11)
    for _ in range(200):
        query = [rng.randrange(256) for _ in range(64)]
        key = [rng.randrange(256) for _ in range(64)]
        query = [code if code & 0x7F != 0x7F else 0 for code in query]
        key = [code if code & 0x7F != 0x7F else 0 for code in key]
        exact = math.fsum(kva_float.e4m3_value(q) * kva_float.e4m3_value(k) for q, k in zip(query, key))
        assert dot_product(query, key) * 2.0 ** -18 == exact

    # Largest magnitudes, NaN codes included, fit 43 bits
    assert dot_product([0x7F] * 64, [0x7F] * 64) < 1 << 42
    assert dot_product([0x7F] * 64, [0xFF] * 64) >= -(1 << 42)


@pytest.mark.parametrize(
    "dot, query_scale, key_scale, expected",
    [
        (1000, 132, 132, 1000),
        (5, 131, 132, 2),
        (-5, 131, 132, -3),
        (-1, 100, 100, -1),
        (1, 100, 100, 0),
        (1, 0, 0, 0),
        (-(1 << 42), 0, 0, -1),
        (1, 141, 142, (1 << 19) - 1),
        (-1, 141, 142, -(1 << 19)),
        (-1, 142, 142, -(1 << 19)),
        ((1 << 42) - 1, 255, 255, (1 << 19) - 1),
    ],
)
def test_score_shift_and_saturation(dot, query_scale, key_scale, expected):
    assert score(dot, query_scale, key_scale) == expected


def test_softmax_state_by_hand():
    partial = Partial()
    one = (0x38,) * 64
    sweep_token(partial, 0x100, 127, one)
    assert (partial.maximum, partial.weight_sum, partial.exponent) == (1, 32768, 128)
    assert partial.accumulators[0] == 128

    # A higher score with a smaller value scale
    sweep_token(partial, 0x300, 120, one)
    assert (partial.maximum, partial.weight_sum, partial.exponent) == (3, 40960, 128)
    assert partial.accumulators[0] == 132

    # A larger value exponent rescales the accumulators
    sweep_token(partial, 0x000, 140, one)
    assert partial.exponent == 140
    assert partial.weight_sum == 40960 + (32768 >> 3)
    assert partial.accumulators[0] == (132 >> 12) + 128

    empty, codes = merge([partial, Partial(), Partial(), Partial()])
    exact = (2 + 2.0 ** -4 + 2.0 ** 13) / (2 + 8 + 1)
    assert not empty
    assert abs(bf16_value(codes[0]) - exact) <= exact * 2.0 ** -7


def test_bf16_rounding():
    reciprocal = 1 << 27
    base = 146 - 35

    # Mantissa ties go to even
    assert bf16_from_quotient(0b100000001, reciprocal, base) == 0x3F80
    assert bf16_from_quotient(0b100000011, reciprocal, base) == 0x3F82
    assert bf16_from_quotient(0b100000101, reciprocal, base) == 0x3F82
    assert bf16_from_quotient(0b100000111, reciprocal, base) == 0x3F84

    # Carry out of the mantissa
    assert bf16_from_quotient(0b111111111, reciprocal, base) == 0x4000
    assert bf16_from_quotient(-0b111111111, reciprocal, base) == 0xC000

    # Infinity and flush to zero
    assert bf16_from_quotient(0b11111111, reciprocal, base + 128) == 0x7F7F
    assert bf16_from_quotient(0b111111111, reciprocal, base + 127) == 0x7F80
    assert bf16_from_quotient(-256, reciprocal, base + 128) == 0xFF80
    assert bf16_from_quotient(256, reciprocal, base - 126) == 0x0080
    assert bf16_from_quotient(256, reciprocal, base - 127) == 0x0000
    assert bf16_from_quotient(-256, reciprocal, base - 127) == 0x8000
    assert bf16_from_quotient(0, reciprocal, base) == 0x0000


def test_merge_ignores_empty_partials():
    stale = Partial(empty=True, maximum=2000, weight_sum=1, exponent=8000, accumulators=[5] * 64)
    assert merge([Partial(), Partial(), Partial(), Partial()]) == (True, [0] * 64)
    live = Partial()
    sweep_token(live, 0, 127, (0x38,) * 64)
    assert merge([stale, live, stale, stale]) == merge([live])
    assert bf16_value(merge([live])[1][0]) == 1.0


def test_widths_hold_at_the_limits():
    partial = Partial()
    for _ in range(64):
        sweep_token(partial, 0xFF, 255, (0x7F,) * 64)
    assert partial.weight_sum < 1 << 22
    assert partial.accumulators[0] < 1 << 23

    partial = Partial()
    for _ in range(64):
        sweep_token(partial, 0xFF, 255, (0xFF,) * 64)
    assert partial.accumulators[0] >= -(1 << 23)
    print("64 largest tokens stay inside the stated widths")


def random_tokens(rng, count, value, value_scale):
    return [
        Token(0, 2, pos, rng.randint(120, 124), value_scale,
              tuple(rng.choice([c for c in range(256) if c & 0x7F != 0x7F]) for _ in range(64)),
              (value,) * 64)
        for pos in range(count)
    ]


def test_every_value_448():
    rng = random.Random(21)
    for count in (1, 5, 64, 256):
        query = Query(0, 2, 255, 126, tuple(rng.randrange(0x7F) for _ in range(64)))
        tokens = random_tokens(rng, count, 0x7E, 127)
        empty, codes = attend(query, tokens)
        assert not empty
        assert codes == [0x43E0] * 64
        assert kva_float.attention(query, tokens).values == [448.0] * 64
    print("every value 448 gives 448 exactly")


def test_every_value_one_at_small_scale():
    rng = random.Random(22)
    for count in (1, 5, 64, 256):
        query = Query(0, 2, 255, 126, tuple(rng.randrange(0x7F) for _ in range(64)))
        tokens = random_tokens(rng, count, 0x38, 97)
        empty, codes = attend(query, tokens)
        reference = kva_float.attention(query, tokens)
        assert reference.values == [2.0 ** -30] * 64
        for index, code in enumerate(codes):
            assert 2.0 ** -31 < bf16_value(code) <= 2.0 ** -30
            error, bound = kva_float.check_element(bf16_value(code), reference, index)
            assert error <= bound
        print(f"{count} tokens: {bf16_value(codes[0]) / 2.0 ** -30:.6f} of 2^-30 ({codes[0]:#06x})")
