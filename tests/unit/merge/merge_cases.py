#!/usr/bin/env python3
"""Merge unit cases and their expected results."""

import argparse
import math
import random
import struct
import sys
from pathlib import Path

ELEMENTS = 64


def merge(partials):
    """Return (64 BF16 codes, empty flag) for four partials."""
    live = [p for p in partials if not p["empty"]]
    if not live:
        return [0] * ELEMENTS, True

    max_all = max(p["max"] for p in live)
    aexp_all = max(p["aexp"] for p in live)

    # Align and add the sums and the accumulators
    total = 0
    for p in live:
        shift = max_all - p["max"]
        total += 0 if shift >= 24 else p["sum"] >> shift
    aligned = []
    for j in range(ELEMENTS):
        aligned.append(sum(p["acc"][j] >> (aexp_all - p["aexp"]) for p in live))

    # Normalize the sum and take its reciprocal once
    lead = total.bit_length() - 1
    normalized = total << (25 - lead)
    reciprocal = (1 << 52) // normalized

    results = []
    for value in aligned:
        results.append(to_bf16(value, reciprocal, aexp_all - max_all - lead))
    return results, False


def to_bf16(value, reciprocal, exponent_gap):
    """Round value * reciprocal to BF16 with the exponent offset given."""
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    product = abs(value) * reciprocal
    lead = product.bit_length() - 1
    exponent = lead + exponent_gap - 146 + 127
    mantissa = product >> (lead - 7)
    rest = product & ((1 << (lead - 7)) - 1)
    half = 1 << (lead - 8)
    if rest > half or (rest == half and mantissa & 1):
        mantissa += 1
    if mantissa == 256:
        mantissa = 128
        exponent += 1
    if exponent >= 255:
        return sign | 0x7F80
    if exponent <= 0:
        return sign
    return sign | (exponent << 7) | (mantissa & 0x7F)


def bf16_value(code):
    return struct.unpack(">f", struct.pack(">I", code << 16))[0]


def float_bf16(number):
    """BF16 code of a float that BF16 holds exactly."""
    code = struct.unpack(">I", struct.pack(">f", number))[0]
    assert code & 0xFFFF == 0
    return code >> 16


def empty_partial():
    return {"empty": True, "max": 0, "sum": 0, "aexp": 0, "acc": [0] * ELEMENTS}


def random_partial(rng, max_base, aexp_base):
    if rng.random() < 0.15:
        return empty_partial()
    style = rng.random()
    if style < 0.6:
        acc = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(ELEMENTS)]
    elif style < 0.85:
        acc = [rng.randint(-300, 300) for _ in range(ELEMENTS)]
    else:
        acc = [rng.choice([0, 0, 1, -1, (1 << 23) - 1, -(1 << 23)]) for _ in range(ELEMENTS)]
    return {
        "empty": False,
        "max": max_base - rng.choice([0, 0, rng.randint(0, 8), rng.randint(0, 30)]),
        "sum": rng.randint(1 << 15, (1 << 22) - 1),
        "aexp": aexp_base - rng.choice([0, 0, rng.randint(0, 8), rng.randint(0, 30)]),
        "acc": acc,
    }


def fix_sum(partials):
    """Give the partial holding the maximum a sum of at least 2^15, as a slice does."""
    live = [p for p in partials if not p["empty"]]
    if live:
        top = max(live, key=lambda p: p["max"])
        top["sum"] = max(top["sum"], 1 << 15)


def hand_cases():
    cases = []

    # One partial with unit scale: element j is j - 32
    only = {"empty": False, "max": 0, "sum": 1 << 15, "aexp": 134,
            "acc": [j - 32 for j in range(ELEMENTS)]}
    cases.append([only, empty_partial(), empty_partial(), empty_partial()])

    # All four empty
    cases.append([empty_partial() for _ in range(4)])

    # Two equal partials give the same values
    cases.append([empty_partial(), dict(only), empty_partial(), dict(only)])

    # Exponent far above and far below the BF16 range
    cases.append([dict(only, aexp=134 + 200), empty_partial(), empty_partial(), empty_partial()])
    cases.append([dict(only, aexp=134 - 200), empty_partial(), empty_partial(), empty_partial()])
    return cases


def check_hand(cases):
    expected = [float_bf16(float(j - 32)) for j in range(ELEMENTS)]
    assert merge(cases[0]) == (expected, False)
    assert merge(cases[1]) == ([0] * ELEMENTS, True)
    assert merge(cases[2]) == (expected, False)
    assert merge(cases[3])[0] == [0 if j == 32 else (0xFF80 if j < 32 else 0x7F80) for j in range(ELEMENTS)]
    assert merge(cases[4])[0] == [0x8000 if j < 32 else 0 for j in range(ELEMENTS)]
    assert merge(cases[0])[0][33] == 0x3F80
    assert merge(cases[0])[0][0] == 0xC200


def check_float(partials, results):
    """Compare normal results with a floating-point division of the aligned
    integer sums, within one BF16 step."""
    live = [p for p in partials if not p["empty"]]
    if not live:
        return 0
    max_all = max(p["max"] for p in live)
    aexp_all = max(p["aexp"] for p in live)
    total = sum(0 if max_all - p["max"] >= 24 else p["sum"] >> (max_all - p["max"]) for p in live)
    checked = 0
    for j, code in enumerate(results):
        if code & 0x7F80 in (0, 0x7F80):
            continue
        aligned = sum(p["acc"][j] >> (aexp_all - p["aexp"]) for p in live)
        reference = aligned / total * 2.0 ** (aexp_all - max_all - 119)
        got = bf16_value(code)
        step = 2.0 ** (math.floor(math.log2(abs(reference))) - 7)
        if abs(got - reference) > 1.01 * step:
            raise AssertionError(f"element {j}: {got} against {reference}")
        checked += 1
    return checked


def pack_partial(partial, beat):
    data = 0
    for i in range(8):
        data |= (partial["acc"][8 * beat + i] & 0xFFFFFF) << (24 * i)
    word = data
    word |= (partial["aexp"] & 0x3FFF) << 192
    word |= (partial["sum"] & 0xFFFFFF) << 206
    word |= (partial["max"] & 0xFFF) << 230
    word |= int(partial["empty"]) << 242
    return f"{word:062x}"


def pack_result(results, empty, beat):
    word = int(empty) << 256
    for i in range(16):
        word |= results[16 * beat + i] << (16 * i)
    return f"{word:065x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--queries", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = hand_cases()
    check_hand(cases)
    print(f"merge_cases: {len(cases)} hand cases match their hand values")

    while len(cases) < args.queries:
        max_base = rng.randint(-2048 + 31, 2047)
        gap = rng.choice([rng.randint(60, 200), rng.randint(-60, 40), rng.randint(200, 300)])
        aexp_base = max(-8192 + 31, min(8191, max_base + gap))
        partials = [random_partial(rng, max_base, aexp_base) for _ in range(4)]
        fix_sum(partials)
        cases.append(partials)

    args.out.mkdir(parents=True, exist_ok=True)
    counts = {"empty": 0, "zero": 0, "infinity": 0, "normal": 0}
    checked = 0
    with open(args.out / "partials.hex", "w") as partial_file, open(args.out / "expected.hex", "w") as expected_file:
        for partials in cases:
            results, empty = merge(partials)
            checked += check_float(partials, results)
            if empty:
                counts["empty"] += 1
            for code in results:
                if code & 0x7FFF == 0:
                    counts["zero"] += 1
                elif code & 0x7F80 == 0x7F80:
                    counts["infinity"] += 1
                else:
                    counts["normal"] += 1
            for partial in partials:
                for beat in range(8):
                    partial_file.write(pack_partial(partial, beat) + "\n")
            for beat in range(4):
                expected_file.write(pack_result(results, empty, beat) + "\n")

    print(f"merge_cases: {len(cases)} queries written to {args.out}")
    print(f"merge_cases: results {counts}")
    print(f"merge_cases: {checked} normal results within one BF16 step of the float merge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
