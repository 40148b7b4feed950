"""Floating-point attention reference and error bound"""

import math
from dataclasses import dataclass

SCORE_LOW = -2048.0
SCORE_HIGH = 2048.0 - 2.0 ** -8

# Relative spread of one weight: score truncation by up to 2^-8 and table rounding
WEIGHT_LOW = 2.0 ** (-1 / 256) * (1 - 2.0 ** -16)
WEIGHT_HIGH = 1 + 2.0 ** -16
KAPPA = WEIGHT_HIGH / WEIGHT_LOW - 1

RECIPROCAL_ERROR = 2.0 ** -26
BF16_TINY = 2.0 ** -126
BF16_OVERFLOW = 2.0 ** 128 - 2.0 ** 119


def e4m3_value(code):
    if code & 0x7F == 0x7F:
        raise ValueError(f"E4M3 code {code:#04x} is NaN")
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return sign * mantissa / 8 * 2.0 ** -6
    return sign * (1 + mantissa / 8) * 2.0 ** (exponent - 7)


def e8m0_value(code):
    return 2.0 ** (code - 127)


@dataclass
class Reference:
    values: list
    magnitudes: list
    bounds: list


def attention(query, tokens):
    """Base-2 softmax attention of one query over tokens, in double precision."""
    if not tokens:
        return None
    query_values = [e4m3_value(code) for code in query.elements]
    query_scale = e8m0_value(query.scale)

    # Scores, exact in double precision, clamped to the engine's score range
    scores = []
    for token in tokens:
        dot = math.fsum(q * e4m3_value(k) for q, k in zip(query_values, token.key))
        exact = dot * query_scale * e8m0_value(token.key_scale)
        scores.append(min(max(exact, SCORE_LOW), SCORE_HIGH))

    # Weights relative to the largest score
    top = max(scores)
    weights = [2.0 ** (item - top) for item in scores]
    weight_total = math.fsum(weights)
    shares = [weight / weight_total for weight in weights]
    scales = [e8m0_value(token.value_scale) for token in tokens]
    table = [
        [e4m3_value(code) * scale for code in token.value] for token, scale in zip(tokens, scales)
    ]

    # Relative loss of the weight sum from truncated shifts
    count = len(tokens)
    by_count = (count - 1) * 2.0 ** -15
    by_weight = math.fsum(min(2.0 ** -15, WEIGHT_HIGH * weight) for weight in weights)
    by_weight = (by_weight + 3 * 2.0 ** -15) / (WEIGHT_LOW * weight_total)
    sum_loss = min(by_count, by_weight)
    weight_term = KAPPA + (1 + KAPPA) * sum_loss / (1 - sum_loss)
    share_limit = (1 + KAPPA) / (1 - sum_loss)

    # Accumulator unit and rescaling loss, in result units
    denominator = (1 - sum_loss) * WEIGHT_LOW
    unit = 2.0 ** -7 * max(w * s for w, s in zip(weights, scales)) / (denominator * weight_total)
    rescale_loss = 2.0 ** -7 * math.fsum(p * s for p, s in zip(shares, scales)) / denominator

    values = []
    magnitudes = []
    bounds = []
    for index in range(len(query.elements)):
        column = [share * row[index] for share, row in zip(shares, table)]
        magnitude = math.fsum(abs(item) for item in column)
        truncation = math.fsum(min(unit, share_limit * abs(item)) for item in column)
        accumulator_term = truncation + rescale_loss + 3 * unit
        unrounded_peak = share_limit * magnitude + accumulator_term
        values.append(math.fsum(column))
        magnitudes.append(magnitude)
        bounds.append(
            weight_term * magnitude + accumulator_term + RECIPROCAL_ERROR * unrounded_peak
        )
    return Reference(values, magnitudes, bounds)


def half_ulp(value):
    return 2.0 ** (math.floor(math.log2(abs(value))) - 8)


def check_element(model_value, reference, index):
    """Return (error, bound) for one BF16 element of the model against the reference."""
    exact = reference.values[index]
    before = reference.bounds[index]
    if math.isinf(model_value):
        same_side = math.copysign(1.0, model_value) * exact
        return (0.0, 1.0) if same_side + before >= BF16_OVERFLOW else (math.inf, 1.0)
    if abs(exact) - before >= BF16_OVERFLOW:
        return math.inf, 1.0
    if model_value == 0.0:
        return abs(exact), before + BF16_TINY
    return abs(model_value - exact), before + half_ulp(model_value)


# Windows by runs of appends

@dataclass
class Run:
    pair: tuple
    start: int
    tokens: dict


def windows(operations):
    """Return the tokens that each query attends, in query order.

    A run is a block of consecutive appends of one pair. A query attends the
    run of its own pair that is in progress where the query stands, or else
    the run that starts next, from the run's first position through the
    query's position.
    """
    runs = []
    for index, (kind, item) in enumerate(operations):
        if kind != "A":
            continue
        if not runs or runs[-1].pair != item.pair:
            runs.append(Run(item.pair, index, {}))
        runs[-1].tokens[item.pos & 0xFF] = item

    result = []
    for index, (kind, item) in enumerate(operations):
        if kind != "Q":
            continue
        earlier = [run for run in runs if run.start < index]
        later = [run for run in runs if run.start > index]
        chosen = None
        if earlier and earlier[-1].pair == item.pair:
            chosen = earlier[-1]
        elif later and later[0].pair == item.pair:
            chosen = later[0]
        offset = item.pos & 0xFF
        if chosen is None:
            result.append([])
        else:
            result.append([chosen.tokens[key] for key in sorted(chosen.tokens) if key <= offset])
    return result
