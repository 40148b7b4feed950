# Storage, window and ordering rules of the transaction-level engine

import random

import pytest

from kva_ref import (
    APPEND_ORDER,
    EMPTY,
    HOST_ORDER,
    SHORT_WINDOW,
    Engine,
    OrderError,
    Query,
    Token,
    attend,
)

RNG = random.Random(31)


def vector():
    return tuple(RNG.choice([c for c in range(256) if c & 0x7F != 0x7F]) for _ in range(64))


def token(tag, pos, seq=0):
    return Token(seq, tag, pos & 0xFFFF, RNG.randint(120, 124), RNG.randint(120, 134), vector(), vector())


def query(tag, pos, seq=0):
    return Query(seq, tag, pos & 0xFFFF, 126, vector())


def feed(engine, tokens):
    for item in tokens:
        engine.append(item)
    return tokens


# Query pair 2 at its last offset, append pair 4's first token, then send a
# late query of pair 2, which must wait
def late_query_after_next_append(count, tags, next_pos):
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, count)])
    for tag in tags:
        engine.query(query(tag, count - 1))
    engine.append(token(4, next_pos))
    engine.query(query(3, count - 1))
    assert engine.records[len(tags)].result is None
    return engine


def test_one_token_prompt_at_zero():
    engine = Engine()
    tokens = feed(engine, [token(2, 0)])
    engine.query(question := query(3, 0))
    (result,) = engine.finish()
    assert result.window == [0]
    assert (result.empty, result.codes) == attend(question, tokens)
    assert engine.status == 0


def test_wrap_from_65535_to_zero():
    engine = Engine()
    high = feed(engine, [token(2, pos) for pos in range(65530, 65536)])
    engine.query(query(2, 65535))
    low = feed(engine, [token(2, pos) for pos in range(0, 2)])
    engine.query(question := query(3, 1))
    first, second = engine.finish()
    assert first.window == list(range(65530, 65536))
    assert second.window == [0, 1]
    assert (second.empty, second.codes) == attend(question, low)
    assert engine.status == 0
    assert len(high) == 6


def test_window_starts_at_first_appended_offset():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 30)])
    feed(engine, [token(4, pos) for pos in range(300, 310)])
    tokens = feed(engine, [token(2, pos) for pos in range(512 + 40, 512 + 48)])
    engine.query(query(3, 512 + 45))
    engine.query(query(3, 512 + 20))
    engine.query(query(2, 512 + 39))
    results = engine.finish()
    assert results[0].window == list(range(552, 558))
    assert results[1].empty and results[2].empty
    assert results[1].codes == [0] * 64
    assert engine.status == EMPTY
    assert len(tokens) == 8


def test_query_waits_for_its_rows():
    engine = Engine()
    engine.query(query(3, 5))
    feed(engine, [token(2, pos) for pos in range(0, 5)])
    assert engine.records[0].result is None
    engine.append(token(2, 5))
    assert engine.records[0].result.window == list(range(6))


def test_new_sequence_restarts_positions():
    engine = Engine()
    feed(engine, [token(6, pos, seq=0) for pos in range(0, 41)])
    engine.query(query(7, 40, seq=0))
    newer = feed(engine, [token(6, pos, seq=1) for pos in range(0, 21)])
    engine.query(question := query(6, 20, seq=1))
    old, new = engine.finish()
    assert old.window == list(range(41))
    assert new.window == list(range(21))
    assert (new.empty, new.codes) == attend(question, newer)


def test_two_sets_interleaved():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 12)])
    engine.query(query(3, 11))
    b_tokens = feed(engine, [token(4, pos) for pos in range(100, 108)])
    engine.query(query(5, 107))
    feed(engine, [token(2, pos) for pos in range(256, 260)])
    engine.query(query(2, 259))
    engine.query(query(5, 258))
    later = feed(engine, [token(4, pos) for pos in range(256, 260)])
    results = engine.finish()
    assert [result.window for result in results] == [
        list(range(12)),
        list(range(100, 108)),
        list(range(256, 260)),
        list(range(256, 259)),
    ]
    assert engine.status == 0
    assert len(b_tokens) + len(later) == 12


def test_return_after_two_other_pairs_starts_a_new_window():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 12)])
    feed(engine, [token(4, pos) for pos in range(0, 6)])
    feed(engine, [token(6, pos) for pos in range(0, 4)])
    feed(engine, [token(2, pos) for pos in range(12, 16)])
    engine.query(query(3, 15))
    (result,) = engine.finish()
    assert result.window == list(range(12, 16))
    assert engine.status == 0


def test_query_of_older_pair_sets_host_order_and_closes_the_newer():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 6)])
    engine.query(query(5, 3))
    engine.query(query(3, 5))
    assert engine.records[1].result.host_order
    assert engine.records[1].result.window == list(range(6))
    assert engine.records[0].result.empty and engine.records[0].result.short_window
    feed(engine, [token(4, pos) for pos in range(0, 4)])
    engine.query(query(5, 3))
    results = engine.finish()
    assert results[0].window == []
    assert results[2].window == list(range(4))
    assert engine.status == HOST_ORDER | EMPTY | SHORT_WINDOW


def test_late_query_of_closed_pair_is_cut_short():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 12)])
    feed(engine, [token(4, pos) for pos in range(0, 6)])
    engine.query(query(3, 11))
    assert engine.records[0].result is None
    engine.append(token(6, 0))
    (result,) = engine.finish()
    assert result.empty and result.short_window
    assert engine.status == SHORT_WINDOW | EMPTY


def test_late_query_ahead_of_a_query_of_the_older_pair():
    engine = Engine()
    feed(engine, [token(20, pos) for pos in range(0, 4)])
    feed(engine, [token(22, pos) for pos in range(0, 4)])
    feed(engine, [token(24, pos) for pos in range(0, 4)])
    engine.query(query(23, 3))
    assert engine.records[0].result is None
    engine.query(query(25, 3))
    assert engine.records[1].result.host_order
    assert engine.records[0].result.empty
    engine.append(token(26, 0))
    late, older = engine.finish()
    assert late.empty and late.short_window and late.window == []
    assert older.window == list(range(4))
    assert engine.status == HOST_ORDER | EMPTY | SHORT_WINDOW


def test_decode_host_goes_on_after_a_late_query():
    engine = late_query_after_next_append(10, [3], 0)
    engine.query(query(5, 0))
    assert engine.records[1].result.empty and engine.records[1].result.short_window
    assert engine.records[2].result.window == [0]
    assert engine.records[2].result.host_order
    for pos in range(1, 4):
        engine.append(token(4, pos))
        engine.query(query(5, pos))
        assert engine.records[-1].result.window == list(range(pos + 1))
    engine.append(token(6, 0))
    engine.finish()
    assert engine.status == HOST_ORDER | EMPTY | SHORT_WINDOW


def test_late_query_waiting_for_a_slot_is_closed_by_the_next_first_append():
    engine = late_query_after_next_append(4, [2, 3], 8)
    feed(engine, [token(6, pos) for pos in range(16, 20)])
    engine.query(query(6, 19))
    first, second, late, appended = engine.finish()
    assert first.window == second.window == list(range(4))
    assert late.empty and late.short_window and late.window == []
    assert appended.window == list(range(16, 20)) and not appended.host_order
    assert engine.status == EMPTY | SHORT_WINDOW


def test_older_query_with_the_newer_first_append_closes_the_newer_pair():
    engine = Engine()
    feed(engine, [token(20, pos) for pos in range(0, 4)])
    engine.query(query(23, 3))
    engine.query_with_first_append(query(21, 3), token(22, 0))
    feed(engine, [token(22, pos) for pos in range(1, 4)])
    feed(engine, [token(24, 0)])
    engine.query(query(24, 0))
    newer, older, after = engine.finish()
    assert older.host_order and older.window == [1, 2, 3]
    assert newer.short_window and newer.window == [0]
    assert after.window == [0] and not after.host_order
    assert engine.status == HOST_ORDER | SHORT_WINDOW


def test_next_first_append_with_the_last_query_loses_a_row_and_sets_host_order():
    engine = Engine()
    feed(engine, [token(20, pos) for pos in range(0, 4)])
    engine.query_with_first_append(query(20, 3), token(22, 0))
    feed(engine, [token(22, pos) for pos in range(1, 4)])
    engine.query(query(22, 3))
    older, newer = engine.finish()
    assert older.host_order and older.window == [1, 2, 3]
    assert newer.window == list(range(4)) and not newer.host_order
    assert engine.status == HOST_ORDER


def test_returning_pair_after_one_other_starts_a_new_window():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 12)])
    feed(engine, [token(4, pos) for pos in range(0, 6)])
    feed(engine, [token(2, pos) for pos in range(12, 16)])
    engine.query(query(3, 15))
    (result,) = engine.finish()
    assert result.window == list(range(12, 16))
    assert engine.status == 0


def test_older_pair_first_append_does_not_close_the_newer():
    engine = Engine()
    engine.query(query(6, 40))
    engine.query(query(7, 0, seq=1))
    feed(engine, [token(6, pos) for pos in range(0, 41)])
    engine.append(token(6, 0, seq=1))
    results = engine.finish()
    assert results[0].window == list(range(41))
    assert results[1].window == [0]
    assert engine.status == 0


def test_append_order_break():
    engine = Engine()
    feed(engine, [token(2, 0), token(2, 1), token(2, 3)])
    assert engine.status == APPEND_ORDER
    engine.status = 0
    feed(engine, [token(2, 3)])
    assert engine.status == APPEND_ORDER


def test_closed_pair_cuts_the_window_short():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 11)])
    engine.query(query(3, 20))
    engine.query(query(5, 7))
    assert engine.records[0].result is None
    engine.append(token(4, 0))
    assert engine.records[0].result.short_window
    assert engine.records[0].result.window == list(range(11))
    assert engine.status == SHORT_WINDOW
    feed(engine, [token(4, pos) for pos in range(1, 8)])
    results = engine.finish()
    assert results[1].window == list(range(8))


def test_closed_pair_without_appends_is_empty():
    engine = Engine()
    engine.query(query(3, 4))
    engine.query(query(5, 2))
    engine.append(token(4, 0))
    assert engine.records[0].result.empty
    assert engine.status == SHORT_WINDOW | EMPTY


def test_first_append_closes_a_waiting_older_pair():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 4)])
    engine.query(query(3, 10))
    engine.query(query(5, 3))
    engine.append(token(6, 0))
    results = engine.finish()
    assert results[0].short_window and results[0].window == list(range(4))
    assert results[1].short_window and results[1].empty
    assert engine.status == SHORT_WINDOW | EMPTY


def test_slot_held_by_waiting_query_is_an_order_error():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 4)])
    engine.query(query(3, 10))
    engine.query(query(5, 3))
    assert not engine.query_ready(query(7, 3))
    with pytest.raises(OrderError):
        engine.query(query(7, 3))


def test_unanswered_query_is_an_order_error():
    engine = Engine()
    feed(engine, [token(2, pos) for pos in range(0, 4)])
    engine.query(query(3, 10))
    with pytest.raises(OrderError):
        engine.finish()


def test_rows_of_each_slice_are_swept_in_order():
    tokens = [token(2, pos) for pos in range(256)]
    engine = Engine()
    feed(engine, tokens)
    engine.query(question := query(3, 255))
    (result,) = engine.finish()
    assert (result.empty, result.codes) == attend(question, list(reversed(tokens)))
    assert result.window == list(range(256))
