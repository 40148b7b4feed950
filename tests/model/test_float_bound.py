# Bit-exact model against the floating-point reference

import random
import statistics

import pytest

import kva_float
from kva_ref import Query, Token, attend, bf16_value

TRIALS = 60
COUNTS = (1, 2, 3, 8, 64, 200, 256)


def random_code(rng, low, high):
    while True:
        code = (rng.randrange(2) << 7) | (rng.randint(low, high) << 3) | rng.randrange(8)
        if code & 0x7F != 0x7F:
            return code


def moderate(rng, count):
    query = Query(0, 2, 255, rng.randint(124, 128), tuple(random_code(rng, 4, 9) for _ in range(64)))
    tokens = [
        Token(0, 2, pos, rng.randint(120, 124), rng.randint(110, 140),
              tuple(random_code(rng, 4, 9) for _ in range(64)),
              tuple(random_code(rng, 0, 15) for _ in range(64)))
        for pos in range(count)
    ]
    return query, tokens


def extreme(rng, count):
    query = Query(0, 2, 255, rng.randrange(256), tuple(random_code(rng, 0, 15) for _ in range(64)))
    tokens = [
        Token(0, 2, pos, rng.randrange(256), rng.randrange(256),
              tuple(random_code(rng, 0, 15) for _ in range(64)),
              tuple(random_code(rng, 0, 15) for _ in range(64)))
        for pos in range(count)
    ]
    return query, tokens


def compare(query, tokens):
    """Return the worst error over bound, and the largest error and bound over the largest result."""
    empty, codes = attend(query, tokens)
    reference = kva_float.attention(query, tokens)
    assert not empty
    worst = 0.0
    largest = 0.0
    widest = 0.0
    for index, code in enumerate(codes):
        error, bound = kva_float.check_element(bf16_value(code), reference, index)
        assert error <= bound, f"element {index}: error {error} above bound {bound}"
        worst = max(worst, error / bound)
        largest = max(largest, error)
        widest = max(widest, bound)
    peak = max(abs(value) for value in reference.values)
    if peak == 0.0:
        return worst, 0.0, 0.0
    return worst, largest / peak, widest / peak


@pytest.mark.parametrize("name, build, seed", [("moderate", moderate, 41), ("extreme", extreme, 42)])
def test_random_within_bound(name, build, seed):
    rng = random.Random(seed)
    worst = 0.0
    errors = []
    bounds = []
    for trial in range(TRIALS):
        query, tokens = build(rng, COUNTS[trial % len(COUNTS)])
        ratio, error, bound = compare(query, tokens)
        worst = max(worst, ratio)
        errors.append(error)
        bounds.append(bound)
    print(
        f"{name}: {TRIALS} queries, worst error {worst:.3f} of bound; over the largest result, "
        f"error {max(errors):.2e} (median {statistics.median(errors):.2e}), "
        f"bound {max(bounds):.2e} (median {statistics.median(bounds):.2e})"
    )


def test_bound_constants():
    assert 0.00273 < kva_float.KAPPA < 0.00275
