"""Koala-KVA bit-exact reference model"""

from dataclasses import dataclass, field

ELEMENTS = 64
ROWS = 64
SLICES = 4
TILE = 256

DOT_BITS = 43
SCORE_BITS = 20
MAX_BITS = 12
SUM_BITS = 24
AEXP_BITS = 14
ACC_BITS = 24
MERGE_BITS = 26
PRODUCT_BITS = 34

# STATUS register bits
APPEND_ORDER = 1 << 0
HOST_ORDER = 1 << 1
EMPTY = 1 << 2
SHORT_WINDOW = 1 << 3

BF16_INFINITY = 0x7F80
BF16_SIGN = 0x8000


class WidthError(ArithmeticError):
    """A value left the width that the datapath gives it."""


class OrderError(RuntimeError):
    """The order of operations cannot occur, because the engine would wait forever."""


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{name} = {value} does not fit {bits} signed bits")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{name} = {value} does not fit {bits} unsigned bits")
    return value


# Element decoding

def decode_e4m3(code):
    sign = (code >> 7) & 1
    field_exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if field_exponent == 0:
        return sign, mantissa, 1
    return sign, 8 + mantissa, field_exponent


DECODED = [decode_e4m3(code) for code in range(256)]


# Base-2 fraction table

def exp2_entry(fraction):
    return int((1 << 15) * 2.0 ** (fraction / 256) + 0.5)


EXP2 = [exp2_entry(fraction) for fraction in range(256)]


# Dot product and score

def dot_product(query, key):
    total = 0
    for query_code, key_code in zip(query, key, strict=True):
        query_sign, query_magnitude, query_exponent = DECODED[query_code]
        key_sign, key_magnitude, key_exponent = DECODED[key_code]
        term = (query_magnitude * key_magnitude) << (query_exponent + key_exponent - 2)
        total += -term if query_sign ^ key_sign else term
    return check_signed(total, DOT_BITS, "D")


def score(dot, query_scale, key_scale):
    shift = query_scale + key_scale - 264
    value = dot << shift if shift >= 0 else dot >> -shift
    low = -(1 << (SCORE_BITS - 1))
    high = (1 << (SCORE_BITS - 1)) - 1
    return min(max(value, low), high)


# Slice sweep

@dataclass
class Partial:
    empty: bool = True
    count: int = 0
    maximum: int = 0
    weight_sum: int = 0
    exponent: int = 0
    accumulators: list = field(default_factory=lambda: [0] * ELEMENTS)


def sweep_token(partial, score_value, value_scale, value):
    integer = score_value >> 8
    weight = EXP2[score_value & 0xFF]
    value_exponent = integer + value_scale

    # Update the softmax state
    if partial.empty:
        partial.empty = False
        partial.maximum = integer
        partial.weight_sum = weight
        partial.exponent = value_exponent
        partial.accumulators = [0] * ELEMENTS
        rescale = 0
    else:
        if integer > partial.maximum:
            partial.weight_sum = (partial.weight_sum >> (integer - partial.maximum)) + weight
            partial.maximum = integer
        else:
            partial.weight_sum += weight >> (partial.maximum - integer)
        if value_exponent > partial.exponent:
            rescale = value_exponent - partial.exponent
            partial.exponent = value_exponent
        else:
            rescale = 0
    partial.count += 1
    check_signed(partial.maximum, MAX_BITS, "M")
    check_unsigned(partial.weight_sum, SUM_BITS, "S")
    check_signed(partial.exponent, AEXP_BITS, "A")

    # Accumulate the weighted values
    alignment = 17 + partial.exponent - value_exponent
    for index, code in enumerate(value):
        sign, magnitude, exponent = DECODED[code]
        product = check_unsigned((weight * magnitude) << (exponent - 1), PRODUCT_BITS, "P")
        term = product >> alignment
        updated = (partial.accumulators[index] >> rescale) + (-term if sign else term)
        partial.accumulators[index] = check_signed(updated, ACC_BITS, "acc")


def sweep_slice(query, tokens):
    """Return the partial of one slice for its matching tokens in row order."""
    partial = Partial()
    for token in tokens:
        dot = dot_product(query.elements, token.key)
        score_value = score(dot, query.scale, token.key_scale)
        sweep_token(partial, score_value, token.value_scale, token.value)
    return partial


# Merge and BF16 conversion

def bf16_from_quotient(numerator, reciprocal, exponent_base):
    if numerator == 0:
        return 0
    sign = BF16_SIGN if numerator < 0 else 0
    quotient = abs(numerator) * reciprocal
    lead = quotient.bit_length() - 1
    biased = lead + exponent_base - 146 + 127

    # Round to nearest even on the bits below the eighth
    drop = lead - 7
    mantissa = quotient >> drop
    remainder = quotient & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if remainder > half or (remainder == half and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 8:
        mantissa >>= 1
        biased += 1

    if biased >= 255:
        return sign | BF16_INFINITY
    if biased <= 0:
        return sign
    return sign | (biased << 7) | (mantissa & 0x7F)


def merge(partials):
    """Return (empty, 64 BF16 codes) for the four slice partials."""
    live = [partial for partial in partials if not partial.empty]
    if not live:
        return True, [0] * ELEMENTS
    top_maximum = max(partial.maximum for partial in live)
    top_exponent = max(partial.exponent for partial in live)

    # Align and add the sums
    total = sum(partial.weight_sum >> (top_maximum - partial.maximum) for partial in live)
    check_unsigned(total, MERGE_BITS, "sum")
    lead = total.bit_length() - 1
    normalized = total << (25 - lead)
    reciprocal = check_unsigned((1 << 52) // normalized, 28, "R")

    # Align, add and divide the accumulators
    codes = []
    for index in range(ELEMENTS):
        numerator = sum(
            partial.accumulators[index] >> (top_exponent - partial.exponent) for partial in live
        )
        check_signed(numerator, MERGE_BITS, "a")
        codes.append(bf16_from_quotient(numerator, reciprocal, top_exponent - top_maximum - lead))
    return False, codes


def bf16_value(code):
    sign = -1.0 if code & BF16_SIGN else 1.0
    biased = (code >> 7) & 0xFF
    fraction = code & 0x7F
    if biased == 0xFF:
        return sign * float("inf") if fraction == 0 else float("nan")
    if biased == 0:
        return sign * fraction * 2.0 ** -133
    return sign * (128 + fraction) * 2.0 ** (biased - 134)


# Transactions

@dataclass(frozen=True)
class Token:
    seq: int
    tag: int
    pos: int
    key_scale: int
    value_scale: int
    key: tuple
    value: tuple

    @property
    def pair(self):
        return (self.tag >> 1, self.seq, self.pos >> 8)


@dataclass(frozen=True)
class Query:
    seq: int
    tag: int
    pos: int
    scale: int
    elements: tuple

    @property
    def pair(self):
        return (self.tag >> 1, self.seq, self.pos >> 8)


@dataclass
class Result:
    empty: bool
    codes: list
    window: list
    host_order: bool = False
    short_window: bool = False


@dataclass
class Slot:
    pair: tuple = None
    appended: bool = False
    first: int = 0
    last: int = 0
    highest: int = 0
    closed: bool = False
    waiting: list = field(default_factory=list)


@dataclass
class QueryRecord:
    query: Query
    slot: Slot
    host_order: bool
    result: Result = None


class Engine:
    """Transaction-level engine: appends and queries in order of acceptance."""

    def __init__(self):
        self.rows = [[None] * ROWS for _ in range(SLICES)]
        self.slots = [Slot(), Slot()]
        self.newer = 1
        self.records = []
        self.status = 0

    # Slots

    def find_slot(self, pair):
        """Return the open slot of a pair. A closed pair that comes back is a new pair."""
        for slot in self.slots:
            if slot.pair == pair and not slot.closed:
                return slot
        return None

    def allocate(self, pair):
        self.slots[1 - self.newer] = Slot(pair=pair)
        self.newer = 1 - self.newer
        return self.slots[self.newer]

    def other(self, slot):
        return self.slots[1] if slot is self.slots[0] else self.slots[0]

    def close(self, slot):
        if slot.pair is not None and not slot.closed:
            slot.closed = True
            self.resolve(slot)

    # Readiness at the ports

    def query_ready(self, query):
        """True when the engine can take the query without waiting for a slot."""
        if self.find_slot(query.pair) is not None:
            return True
        return not self.slots[1 - self.newer].waiting

    def append_ready(self, token):
        """True when the engine can take the token without waiting for a read."""
        slot = self.find_slot(token.pair)
        if slot is None or not slot.appended:
            return True
        other = self.other(slot)
        offset = token.pos & 0xFF
        return not (other.waiting and other.appended and other.first <= offset <= other.last)

    # Appends

    def append(self, token):
        if not self.append_ready(token):
            raise OrderError(
                f"append at {token.pos} waits for queries that wait for appends behind it"
            )
        pair = token.pair
        offset = token.pos & 0xFF
        slot = self.find_slot(pair)

        # A waiting first append closes the older pair, so that the older slot frees
        if slot is None:
            self.close(self.slots[1 - self.newer])
            slot = self.allocate(pair)

        # Close the older pair on the newer pair's first append
        if not slot.appended:
            if slot is self.slots[self.newer]:
                self.close(self.other(slot))
            slot.appended = True
            slot.first = offset
            slot.last = offset
            slot.highest = offset
        else:
            if offset != slot.last + 1:
                self.status |= APPEND_ORDER
            slot.last = offset
            slot.highest = max(slot.highest, offset)

        self.rows[offset & 3][offset >> 2] = token
        self.resolve(slot)

    # Queries

    def query(self, query):
        if not self.query_ready(query):
            raise OrderError(
                f"query at {query.pos} needs the older slot, whose queries wait for appends "
                "behind it"
            )
        pair = query.pair
        slot = self.find_slot(pair)
        host_order = False
        if slot is None:
            slot = self.allocate(pair)
        elif slot is not self.slots[self.newer]:
            host_order = True
            self.status |= HOST_ORDER
        record = QueryRecord(query=query, slot=slot, host_order=host_order)
        self.records.append(record)
        slot.waiting.append(record)

        # A query of the older pair closes the newer pair, so that it never waits behind its queries
        if host_order:
            self.close(self.slots[self.newer])
        self.resolve(slot)
        return len(self.records) - 1

    def query_with_first_append(self, query, token):
        """A query and a token's first beat that reach the scoreboard in one cycle.

        The query is matched against the slots before the beat. The beat goes on
        first, and a query of the older pair then closes the newer pair as well.
        A beat of another pair that overwrites a row of the query's pair is not
        held by the query, and is recorded as a break of the host order.
        """
        pair = query.pair
        slot = self.find_slot(pair)
        if slot is None:
            self.append(token)
            return self.query(query)
        older_match = slot is not self.slots[self.newer]
        offset = token.pos & 0xFF
        overwrite = (
            self.find_slot(token.pair) is not slot
            and slot.appended
            and slot.first <= offset <= slot.last
        )
        self.append(token)
        host_order = older_match or overwrite
        if host_order:
            self.status |= HOST_ORDER
        record = QueryRecord(query=query, slot=slot, host_order=host_order)
        self.records.append(record)
        slot.waiting.append(record)
        if older_match:
            self.close(self.slots[self.newer])
        self.resolve(slot)
        return len(self.records) - 1

    def resolve(self, slot):
        still_waiting = []
        for record in slot.waiting:
            offset = record.query.pos & 0xFF
            if slot.appended and slot.highest >= offset:
                record.result = self.answer(record, slot, short=False)
            elif slot.closed:
                record.result = self.answer(record, slot, short=True)
            else:
                still_waiting.append(record)
        slot.waiting = still_waiting

    def answer(self, record, slot, short):
        query = record.query
        last_offset = query.pos & 0xFF
        if short:
            self.status |= SHORT_WINDOW
            last_offset = slot.highest if slot.appended else -1
        set_number, seq, tile = query.pair

        # Collect matching rows of each slice in row order
        per_slice = []
        window = []
        for slice_index in range(SLICES):
            tokens = []
            for row in range(ROWS):
                offset = row * 4 + slice_index
                if not slot.appended or offset < slot.first or offset > last_offset:
                    continue
                token = self.rows[slice_index][row]
                if token is None:
                    continue
                if token.pair != (set_number, seq, tile) or token.pos & 0xFF != offset:
                    continue
                tokens.append(token)
                window.append(token.pos)
            per_slice.append(tokens)

        partials = [sweep_slice(query, tokens) for tokens in per_slice]
        empty, codes = merge(partials)
        if empty:
            self.status |= EMPTY
        return Result(
            empty=empty,
            codes=codes,
            window=sorted(window),
            host_order=record.host_order,
            short_window=short,
        )

    # Results in acceptance order

    def results(self):
        return [record.result for record in self.records]

    def finish(self):
        waiting = [record for slot in self.slots for record in slot.waiting]
        if waiting:
            positions = [record.query.pos for record in waiting]
            raise OrderError(f"queries at {positions} wait for appends that never come")
        return self.results()


def attend(query, tokens):
    """Answer one query against tokens that all take part, as the engine would store them."""
    per_slice = [[] for _ in range(SLICES)]
    for token in sorted(tokens, key=lambda item: item.pos & 0xFF):
        per_slice[token.pos & 3].append(token)
    return merge([sweep_slice(query, group) for group in per_slice])
