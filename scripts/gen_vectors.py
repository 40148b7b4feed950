#!/usr/bin/env python3
"""Write the engine's vector files from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import kva_float  # noqa: E402
import kva_vectors  # noqa: E402
from kva_ref import ELEMENTS, Query, Token, bf16_value  # noqa: E402


def random_code(rng, low=0, high=15, zeros=0.0):
    if rng.random() < zeros:
        return rng.choice((0x00, 0x80))
    while True:
        code = (rng.randrange(2) << 7) | (rng.randint(low, high) << 3) | rng.randrange(8)
        if code & 0x7F != 0x7F:
            return code


def random_vector(rng, low=0, high=15, zeros=0.0):
    return tuple(random_code(rng, low, high, zeros) for _ in range(ELEMENTS))


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.seed = seed
        self.title = title
        self.rng = random.Random(seed)
        self.operations = []

    # Moderate numerics give scores a few units apart
    def append(self, seq, tag, pos, key_scale=None, value_scale=None, key=None, value=None):
        rng = self.rng
        token = Token(
            seq=seq,
            tag=tag,
            pos=pos & 0xFFFF,
            key_scale=rng.randint(121, 123) if key_scale is None else key_scale,
            value_scale=rng.randint(118, 136) if value_scale is None else value_scale,
            key=random_vector(rng, 4, 9, 0.05) if key is None else key,
            value=random_vector(rng, 1, 14, 0.02) if value is None else value,
        )
        self.operations.append(("A", token))

    def query(self, seq, tag, pos, scale=None, elements=None):
        rng = self.rng
        query = Query(
            seq=seq,
            tag=tag,
            pos=pos & 0xFFFF,
            scale=rng.randint(125, 127) if scale is None else scale,
            elements=random_vector(rng, 4, 9, 0.05) if elements is None else elements,
        )
        self.operations.append(("Q", query))

    def appends(self, seq, tag, first, last, **options):
        for pos in range(first, last + 1):
            self.append(seq, tag, pos, **options)


# Cases

def full_tile():
    case = Case("tile", 1, "Random numerics in one full tile")
    for pos in range(256):
        case.append(0, 10, pos)
        if pos == 63:
            case.query(0, 10, 63)
        if pos == 128:
            case.query(0, 11, 0)
    case.query(0, 11, 200)
    case.query(0, 10, 255)
    case.query(0, 11, 255)
    return case


def extreme_scales():
    case = Case("scales", 2, "Extreme scales, one tile of 16 tokens for each")
    rng = case.rng
    seq = 1
    tag = 14
    plans = [
        dict(value=(0x7E,) * ELEMENTS, value_scale=127),
        dict(value=(0x38,) * ELEMENTS, value_scale=97),
        dict(value=(0xFE,) * ELEMENTS, value_scale=254),
        dict(value_scale=255),
        dict(value_scale=0),
        dict(value_scale="wide"),
        dict(query_scale=250, key_scale=230),
        dict(query_scale=0, key_scale=0),
        dict(subnormal=True),
        dict(key_scale="wide"),
    ]
    for tile, plan in enumerate(plans):
        base = tile * 256
        for offset in range(16):
            key = random_vector(rng, 0, 2) if plan.get("subnormal") else random_vector(rng, 4, 9)
            value = plan.get("value")
            if value is None:
                value = random_vector(rng, 0, 2) if plan.get("subnormal") else random_vector(rng)
            key_scale = plan.get("key_scale")
            if key_scale == "wide":
                key_scale = rng.randrange(256)
            value_scale = plan.get("value_scale")
            if value_scale == "wide":
                value_scale = rng.randrange(256)
            case.append(seq, tag, base + offset, key_scale, value_scale, key, value)
        query_scale = plan.get("query_scale", 150 if plan.get("subnormal") else None)
        case.query(seq, tag, base + 15, query_scale)
        if tile in (0, 1, 5, 6):
            case.query(seq, tag + 1, base + 9, query_scale)
    return case


def empty_window():
    case = Case("empty", 3, "Empty windows below the pair's first appended offset")
    base = 4 * 256
    case.query(0, 19, base + 30)
    case.appends(0, 18, base + 40, base + 47)
    case.query(0, 19, base + 20)
    case.query(0, 18, base + 47)
    case.query(0, 18, base + 39)
    return case


def short_prompts():
    case = Case("prompts", 4, "Prompts of 1, 2 and 3 tokens at 0 and at 65530, across the wrap")

    # Start at position 0
    case.append(0, 2, 0)
    case.query(0, 2, 0)
    case.query(0, 3, 0)
    case.append(0, 2, 1)
    case.query(0, 3, 1)

    case.appends(1, 2, 0, 1)
    case.query(1, 2, 1)
    case.query(1, 3, 1)
    case.append(1, 2, 2)
    case.query(1, 2, 2)

    case.appends(0, 4, 0, 2)
    case.query(0, 4, 2)
    case.query(0, 5, 2)
    case.query(0, 5, 0)

    # Start at position 65530
    case.append(1, 2, 65530)
    case.query(1, 2, 65530)
    case.query(1, 3, 65530)

    case.appends(0, 2, 65530, 65531)
    case.query(0, 3, 65531)
    case.query(0, 2, 65531)

    case.appends(1, 4, 65530, 65532)
    case.query(1, 4, 65532)
    case.query(1, 5, 65532)
    case.appends(1, 4, 65533, 65535)
    case.query(1, 4, 65535)

    # Cross from 65535 to 0
    case.append(1, 4, 0)
    case.query(1, 4, 0)
    case.query(1, 5, 0)
    case.appends(1, 4, 1, 2)
    case.query(1, 4, 2)
    case.query(1, 5, 1)
    return case


def interleaved_sets():
    case = Case("sets", 5, "Two KV sets with interleaved switches")
    set_a = 2
    set_b = 4

    case.appends(0, set_a, 0, 8)
    case.query(0, set_a + 1, 5)
    case.appends(0, set_a, 9, 11)
    case.query(0, set_a, 11)
    case.query(0, set_a + 1, 11)

    case.appends(0, set_b, 100, 107)
    case.query(0, set_b, 107)
    case.query(0, set_b + 1, 103)

    case.appends(0, set_a, 256, 263)
    case.query(0, set_a, 263)
    case.query(0, set_a + 1, 260)

    # Send the next pair's query ahead of its appends
    case.query(0, set_b + 1, 258)
    case.appends(0, set_b, 256, 259)
    case.query(0, set_b, 259)

    case.appends(0, set_a, 512, 517)
    case.query(0, set_a, 517)

    case.appends(0, set_b, 512, 513)
    case.query(0, set_b + 1, 513)
    return case


def new_sequence():
    case = Case("sequence", 6, "A new sequence on the same layers, positions restarting")
    case.appends(0, 6, 0, 40)
    case.query(0, 6, 40)
    case.query(0, 7, 33)

    case.append(1, 6, 0)
    case.query(1, 7, 0)
    case.appends(1, 6, 1, 10)
    case.query(1, 6, 10)
    case.appends(1, 6, 11, 20)
    case.query(1, 7, 20)
    case.query(1, 6, 20)
    return case


def long_prefill():
    case = Case("prefill", 7, "Prefill of 768 tokens, odd layer trailing inside each tile")
    for tile in range(3):
        base = tile * 256
        for offset in range(256):
            case.append(0, 8, base + offset)
            if offset == 100:
                case.query(0, 8, base + 100)
            if offset == 180:
                case.query(0, 9, base + 60)
        case.query(0, 8, base + 255)
        case.query(0, 9, base + 200)
    return case


CASES = [
    full_tile,
    extreme_scales,
    empty_window,
    short_prompts,
    interleaved_sets,
    new_sequence,
    long_prefill,
]


# Writing and checking

def worst_ratio(operations, results):
    queries = [item for kind, item in operations if kind == "Q"]
    worst = 0.0
    for query, tokens, result in zip(queries, kva_float.windows(operations), results):
        reference = kva_float.attention(query, tokens)
        if reference is None:
            if not result.empty:
                return float("inf")
            continue
        for index, code in enumerate(result.codes):
            error, bound = kva_float.check_element(bf16_value(code), reference, index)
            worst = max(worst, error / bound)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="output folder")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    failed = False
    for build in CASES:
        case = build()
        results, status = kva_vectors.run(case.operations)
        appends = sum(1 for kind, _ in case.operations if kind == "A")
        queries = len(results)
        empties = sum(1 for result in results if result.empty)
        ratio = worst_ratio(case.operations, results)
        failed |= ratio > 1.0

        path = os.path.join(options.out, f"vectors_{case.name}.txt")
        comments = [
            f"Generated by scripts/gen_vectors.py (seed {case.seed}); do not edit.",
            case.title,
            f"{appends} appends, {queries} queries, {empties} empty, "
            f"STATUS {status:#x} after the last result",
        ]
        kva_vectors.write(path, comments, case.operations, results)
        print(
            f"wrote {path}: {appends} appends, {queries} queries, {empties} empty, "
            f"status {status:#x}, about {4 * appends + 512 * queries} cycles, "
            f"worst error {ratio:.3f} of bound"
        )

    if failed:
        print("error: a result lies outside the floating-point error bound")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
