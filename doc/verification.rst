Verification plan
=================

The engine is verified at its ports by one self-checking testbench,
``kva_tb`` in ``tb/kva_tb.sv``. It was written from the specification and the
interface document, without reading the RTL beyond its port lists. The bench
holds its own reference of everything that is seen at the ports: the
numerics, the storage and window rules, the scoreboard slots, the register
file and the ring frames. It also reads the reference model's vector files, so
that the model, the bench reference and the RTL are compared with each other.

You build and run it with ``make bench``. Verilator builds the bench from the
RTL, the macro and clock gate models in ``sim/`` and the two bench files, and
each run is started from the repository root with its plusargs and
``+period_ns=0.909``. A run passes when its last line is ``BENCH PASS``.
``make bench`` prints the verdict, the wall time and the figures of each run,
and keeps the log in ``build/bench/``.

Bench structure
---------------

The bench instantiates the engine once as ``dut`` and drives it only through
its ports. ``core_clk`` takes its period from ``+period_ns`` and ``ring_clk``
runs at 10 ns with an unrelated phase. Every run starts with both resets at
their minimum lengths, 64 core cycles and 4 ring cycles.

Register accesses are queued and served by one ring access process, which
sends each frame, waits for its response and judges it against the register
model. Random stimulus comes from a small class in ``tb/kva_ref_pkg.sv``.
Note that Verilator inlines every task call into its caller, so a bench that
calls long timed tasks or unrolled loops from many places grows into a C++
file of hundreds of megabytes. Keep new waits to one ``wait`` or one short
loop, and put new stimulus code in the class or in a task that is called once.

The host side is two queues, one of tokens and one of queries, each driven
beat by beat under valid and ready. The queues follow the host
contract by themselves. The first append of a new pair waits until every
query queued before it has been accepted, and the first query of a new pair
waits until the first beat of the previous pair's first append has been
accepted. A query can be held back until a number
of tokens have been appended, which places it ahead of or behind the append
stream. ``o_ready`` is driven high, low, at random in each cycle, in
stretches of 300 cycles low and 100 high, or in random stretches (high for 1
to 12 cycles, low for 1 to 6 or, one time in four, for 50 to 400).

The scoreboard model follows the slot rules of the specification at the
ports. A closed pair never matches, so its identity starts a new pair. A new
pair takes a slot when its first append is accepted, or when its first query
is accepted and a slot is free or the older pair is closed with no result
outstanding. Otherwise the query is bound when its pair takes a slot, at the
latest when its result leaves. A first append of a pair with no slot closes
the pair of every query that still waits for a slot, so that such a query
ends with an empty window. Each slot use is a separate instance of the pair
with its own first offset and its own stored tokens. A query of the older
pair closes the newer pair.

A query and a first beat accepted in one cycle reach the scoreboard
together. A query that matches a slot is judged against the slots before
the beat, and a query of a new pair after it. The query does not hold the
beat, so a beat of another pair that goes on over a row of the query's pair
overwrites that row. The bench then leaves that offset out of the query's
window and expects ``HOST_ORDER``. A query of the older pair closes the
newer pair, behind the beat if the beat goes on. Where an earlier query of
another pair is still unanswered, the beat may wait, and the bench cannot
tell which when it hands the beat over. It models the query and the beat
two cycles later, once ``kv_ready`` on beat 2 shows whether the beat waited
(see below). A beat that waited finds the newer pair closed, so that pair
has no token and all of its tokens form the new pair.

The expected result of a query is computed when the first beat of its
result leaves, from the tokens of that instance between the first offset
and the query's offset. The bench reference
(``tb/kva_ref_pkg.sv``) decodes the FP8 elements, forms the exact dot
product and the saturated score, builds the EXP2 table from its formula, keeps
the softmax state and the 64 accumulators of each slice in row order, merges
the four partials and rounds to BF16, all with the widths of the
specification.

The ring monitor compares every byte that leaves the engine with the byte that
arrived 12 ring cycles earlier. It decrements the hop count of complete
requests for other engines, passes responses, incomplete frames and bytes
without a start bit unchanged, and collects the responses to requests for this
engine for the run to judge.

Checks
------

The following checks are made in every run.

================================= ===========================================
Check                             Rule
================================= ===========================================
Result data                       Every beat of every result equals the bench
                                  reference, in acceptance order.
Window complete                   When a result leaves, every offset of its
                                  window has been appended, unless its pair
                                  was closed or appended out of order.
Output handshake                  ``o_valid`` and ``o_data`` hold until the
                                  beat is taken. No beat leaves without an
                                  accepted query, and every beat is compared,
                                  so a lost or repeated beat shifts the
                                  result and fails it.
Output rate                       While ``o_ready`` stays high, beat ``n``
                                  of a stream leaves at most ``2n`` cycles
                                  after the stream's first beat, plus one
                                  cycle for each staging word that may have
                                  been written meanwhile (see below). A
                                  faster beat is not a failure. Each run
                                  prints the worst span from first to last
                                  beat of the results that had ``o_ready``
                                  high throughout
                                  (``FIGURE result_span_cycles``).
Token beats                       Outside the 16 cycles after a core reset,
                                  ``kv_ready`` is never low on beat 0 of a
                                  token while ``KV_EN`` is 1, and never on
                                  beats 1 and 3. It may be low on beat 2 only
                                  while a query of another pair is unanswered
                                  and the token needs that pair's slot or
                                  writes an offset in its appended range. A
                                  query accepted in the cycle of the token's
                                  first beat does not count.
Core reset                        ``q_ready``, ``kv_ready`` and ``o_valid``
                                  are low right after the assertion, without
                                  a clock edge, and at the first 8 edges after
                                  the release. Both readies are seen high by
                                  the 17th edge.
Ring timing                       Each byte leaves exactly 12 ring cycles
                                  after it arrived, with its start bit. No
                                  byte leaves that did not arrive.
Ring frames                       Hop counts, responses, error responses for
                                  unlisted indices, unchanged data in error
                                  and write responses.
Registers                         At the end of each phase, every register is
                                  read and compared with the model: ``ID``,
                                  ``CONTROL``, ``STATUS``, the four counters,
                                  ``SLOT0`` and ``SLOT1`` (in either order)
                                  and ``SCRATCH``.
================================= ===========================================

The slot and write-after-read holds are judged once the token's first beat
is in the append edge register. The skid buffer takes beat 1, so a waiting
token shows ``kv_ready`` low on beat 2 until the first beat goes on. The
bench decides whether a hold is allowed when it hands over beat 0, from its
slot model. A query counts as unanswered from the acceptance of its first
beat until its result leaves, which covers the shorter unfinished time of the
specification. A pair closed while its queries waited for a slot takes the
older slot ahead of any later first append, so the first append of a pair
with no slot may also wait while such a query is unanswered. Every run
prints the tokens that waited and for how many cycles.

Runs
----

=================== ========================================================
Run                 Traffic and checks
=================== ========================================================
``workload``        A full tile of 256 tokens at full rate (no stall
                    allowed), then 9 back-to-back queries over the full
                    window with no appends. Prints
                    ``FIGURE query_interval_cycles`` (mean cycles between
                    the first beats of consecutive results) and
                    ``FIGURE lanes``, and fails unless the interval is
                    exactly 4096/``LANES``. It also prints
                    ``FIGURE output_beat_interval_cycles`` over the beats of
                    the 9 results, which must take at most 6 cycles each
                    from first to last beat. The results leave about 1,020
                    cycles apart, so none waits behind another. This run
                    gives the activity for power.
``prefill``         Paced appends of tile 3 with six queries of both tags
                    sent ahead of them, odd layer trailing and out of order.
                    Then tile 4 with one query waiting for the tile's last
                    token, which prints ``FIGURE append_to_result_cycles``
                    (last beat of the token to the result's first beat).
``long_prefill``    800 tokens over four tiles at full rate, four queries in
                    each full tile with the odd layer trailing, so that every
                    row is overwritten at least twice.
``short_prompts``   Prompts of 1, 2 and 3 tokens at 0 and at 65530, a new
                    sequence on the same layers, decode of both layers of a
                    pair, and decode across the wrap from 65535 to 0. One
                    prompt of 4 tokens has values with every exponent and
                    mantissa and value scales 41 apart, so that results
                    span the whole BF16 conversion. A tile in which every
                    token has the same key and values with exponent fields
                    11 to 15 is queried over 64, 128 and 256 tokens, which
                    gives the largest accumulators.
``backpressure``    40 queries with ``o_ready`` low for 40 query times,
                    checking that at least 32 are accepted, so that the
                    slices stall behind a full staging buffer. The 32 staged
                    results are drained with ``o_ready`` held high and must
                    leave in 255 cycles, plus one for each of the four words
                    of every result that the merge may write meanwhile
                    (``FIGURE output_beat_interval_cycles`` and
                    ``result_gap_cycles``). Then 24 queries are staged and
                    drained under random stretches, 32 are staged and
                    drained in long stretches, and 8 more are sent with
                    ``o_ready`` random in each cycle.
``pairs``           Two KV sets taking turns over the same rows in tiles 0
                    and 1, a new sequence with positions restarting, and
                    three pairs of which the third must wait for the first
                    pair's queries. The third pair's first token must wait
                    on beat 2, and its last beat must not be accepted
                    before the first pair's last query could have finished.
``ring``            Reset values, writes and reads, counters wrapping at
                    2^32, unlisted indices, frames with hop counts for other
                    engines back to back, responses passing, incomplete
                    frames, bytes without a start bit, ``CONTROL`` enables
                    ``STATUS`` write-one-to-clear, and writes to ``ID``,
                    ``SLOT0`` and ``SLOT1``, which must answer normally and
                    change nothing.
``resets``          Core reset alone in mid-traffic with new traffic waiting
                    at the release, and tokens of the same pair stored before
                    the reset left out of the next result. Ring reset alone
                    in mid-traffic and mid-frame. Core reset with a read
                    inside it (error response) and the registers read as
                    reset afterwards. Both resets at their minimum lengths
                    from random traffic, together and in either order. A core
                    reset starting in each of 18 ring cycles of an access,
                    where the response must be an error or correct and the
                    next access must work.
``errors``          Append order (a gap and a rewritten offset), host order
                    (a query of the older pair, which closes the newer pair
                    that ran ahead of its appends), empty window and short
                    window, each with its ``STATUS`` bit. Before each bit
                    is cleared, a write of the other three bits must leave
                    it set.
``vectors``         The seven vector files of the reference model, each after
                    a core reset. Each result is compared with the file, and
                    the bench reference is compared with the file as well.
``ordering``        The counterexamples of the protocol models, each followed
                    by a register check: ``ordering_short_newer``,
                    ``ordering_query_ahead``, ``ordering_slot_in_flight``,
                    ``ordering_pair_reuse``, ``ordering_reuse_closing``,
                    ``ordering_first_beat_waits``,
                    ``ordering_reuse_waiting``, ``ordering_late_ahead`` and
                    ``ordering_late_blocks_older``, and a query of the older
                    pair accepted with the newer pair's first beat
                    (see below). Then ``ordering_late_no_slot``,
                    ``ordering_same_cycle_rows``,
                    ``ordering_same_cycle_waits``,
                    ``ordering_next_append_with_query``,
                    ``ordering_same_cycle_closes_next`` and
                    ``ordering_late_both_tags``, each from a core reset,
                    which also run alone with ``+test=`` and their names.
``random``          Ten pairs of random set, sequence, tile, first offset and
                    length, with queries ahead of or behind the appends,
                    random gaps, ``o_ready`` random and frames for other
                    engines on the ring (``+seed=3``).
=================== ========================================================

Each run has a watchdog of 200 us of simulated time.

The output rate is judged on every beat that is taken. A stream of beats
starts again after ``o_ready`` was low at an edge, after a beat that staging
writes delayed, and at the first beat of a result that leaves later than the
stream's schedule, because that result may not have been staged in time. In the ``backpressure`` run the bench knows
that the results of each drain are staged, so their first beats are judged
too. Staging writes are not seen at the ports, so a late beat is charged to
the words of later results that may have been written by then. A result
cannot be written before one sweep (4096/``LANES`` cycles) after its query
was accepted, nor before one sweep after the previous result could be
written, because the slices sweep their queries one after another. Each
result can be charged 4 cycles, and a result known to be staged none. A beat
that stays late after this fails the run.

The ``ordering`` run sends these sequences:

=================================== ==================================================
Test                                Sequence
=================================== ==================================================
``ordering_short_newer``            Right after reset, A appends offset 0 only and
                                    sends queries at 0 and 3, then B (A's layers,
                                    other sequence bit) appends offsets 0 to 3. B's
                                    first token waits on A's query at 3, which closes
                                    A. Both of A's results must leave, the one at 3
                                    from offset 0 only, with ``SHORT_WINDOW`` set.
``ordering_query_ahead``            Pair A appends 8 tokens 30 cycles apart. A query of
                                    pair B follows A's first append, then B's tokens.
                                    B's result must cover B's tokens only.
``ordering_slot_in_flight``         A appends one token, B (same layers, other
                                    sequence bit) appends 4. A query of C, with A's
                                    identity, is sent right after B's first beat, so
                                    that A's token may still be in flight.
``ordering_pair_reuse``             A appends offsets 1 to 3 and sends six queries, B
                                    and then C (A's identity again) follow, so that
                                    C's first append arrives while A's queries are
                                    still queued. A's results and C's must match.
``ordering_reuse_closing``          A appends offsets 2 and 3, B one token, and C (A's
                                    identity) offsets 0 to 3 right behind. If C matched
                                    A's closing slot, its window would start at 2 and
                                    ``APPEND_ORDER`` would be set.
``ordering_first_beat_waits``       A (set 23) appends offsets 0 to 3 with a query
                                    at 3, and B (set 24) appends offsets 0 to 3 with
                                    no query, so that B's first token waits on A's
                                    rows. A query of C (set 25) at offset 2 must be
                                    accepted in the cycle after B's first beat, then C
                                    appends offsets 0 to 3. C's result must hold its
                                    offsets 0 to 2, and ``STATUS`` must read 0.
``ordering_reuse_waiting``          The same timing with A, B and C on one set and
                                    tile, B with the other sequence bit and C with A's
                                    identity. C queries offset 1 and appends offsets 0
                                    and 1, and its result must hold those two tokens
                                    with ``STATUS`` at 0.
``ordering_late_ahead``             Sets 10, 11 and 12 append offsets 0 to 3 in tile 0
                                    with no query. A late query of set 11 at offset 3
                                    follows set 12's first append and must leave
                                    ``STATUS`` at 0. A query of set 12 at offset 3
                                    must set ``HOST_ORDER`` and close the late pair,
                                    whose result must leave as 64 zeros within three
                                    sweeps with no further append. Set 13 then
                                    appends offsets 0 to 3 with a query at 3. Its
                                    first token must not go on before two sweeps
                                    after the query of set 12 (2 x 4096/``LANES``
                                    cycles), nor more than 64 cycles after that
                                    query's result. Set 12's result must hold its
                                    offsets 0 to 3, and ``STATUS`` must read 0xE.
``ordering_late_blocks_older``      A decode host. Pair A (tag 20) appends offsets
                                    0 to 9 and is queried at 9. After that result, B
                                    (tag 22) appends offset 0, and a late query of A at
                                    9 and a query of B at 0 follow with no append.
                                    Both results must leave within three query times
                                    of B's query, the late one first as 64 zeros, and
                                    ``STATUS`` must read 0xE. B then appends offset 1
                                    and is queried at 1, and C (tag 24) appends offset
                                    0 and is queried. C's first token may wait at most
                                    two cycles, one to close B and one to take its
                                    slot.
``ordering_same_cycle``             A (tag 20) appends offsets 0 to 3, and a query of
                                    B (tag 23) at 7 runs ahead. Beat 0 of B's first
                                    append at offset 4 and beat 0 of a query of A at 3
                                    are accepted in one cycle, which the bench checks.
                                    B then appends offsets 5 to 7, which form a new
                                    pair. B's result must hold offset 4 alone and A's
                                    result A's offsets 0 to 3. Offset 5 must go on no
                                    sooner than one sweep after the query of A and at
                                    most 64 cycles after its result. ``STATUS`` must
                                    read 0xA, and both slots are compared with the
                                    model.
``ordering_late_no_slot``           After a core reset, A (tag 56) appends offsets 0
                                    to 3. The bench checks that the first beats of two
                                    queries of A at 3 (tags 56 and 57) are accepted at
                                    cycles t and t+2, B's only token (tag 58, offset
                                    8) at t+3, a late query of A at 3 at t+4 and C's
                                    only token (tag 60, offset 16) at t+7. C's first
                                    append must close the late pair, whose result must
                                    leave as 64 zeros within four query times of t
                                    with no further traffic. C then appends offsets 17
                                    to 19 and is queried at 19 and 17, and D (tag 62)
                                    appends offset 0 and is queried, which settles
                                    both slots. ``STATUS`` must read 0xC after each
                                    step.
``ordering_same_cycle_rows``        After a core reset, A (tag 28) appends offsets 0
                                    to 3 and a query of B (tag 30) at 3 runs ahead.
                                    200 cycles later beat 0 of B's first append at
                                    offset 0 and beat 0 of a query of A at 3 are
                                    accepted in one cycle, which the bench checks, and
                                    B appends offsets 1 to 3. Both results and B's
                                    four tokens must be in within three query times of
                                    A's query. B's result must hold offset 0 alone and
                                    A's result A's offsets 1 to 3, because B's first
                                    beat overwrites A's offset 0. Offset 1 must go on
                                    as offset 5 does in ``ordering_same_cycle``, and
                                    ``STATUS`` must read 0xA, with both slots compared
                                    with the model. C (tag 32) then appends offsets 0
                                    to 3 and is queried at 3 and 2, and ``STATUS``
                                    must read 0.
``ordering_same_cycle_waits``       After a core reset, A (tag 28) appends offsets 0
                                    to 3 and is queried at 3, and a query of B (tag
                                    30) at 3 runs ahead. 50 cycles later beat 0 of
                                    B's first append at offset 0 and beat 0 of a
                                    second query of A at 3 are accepted in one cycle,
                                    which the bench checks, and B appends offsets 1
                                    to 3. B's first token waits on A's first query,
                                    so the query closes B with no token. All three
                                    results and B's tokens must be in within four
                                    query times of A's second query. B's query must
                                    end as 64 zeros and A's second result must hold
                                    A's offsets 0 to 3. B's first token must go on no
                                    sooner than one sweep after A's second query and
                                    at most 64 cycles after its result. ``STATUS``
                                    must read 0xE, ``SLOT0`` 0x000B0F00 (B's new
                                    pair) and ``SLOT1`` 0x00050F00 (B's first pair,
                                    closed with no token). B is then queried at 3
                                    over its four tokens.
``ordering_next_append_with_query`` Three cases, each after a core reset. A (tag 28)
                                    appends offsets 0 to 3, 0 to 39 and 0 to 3. 50
                                    cycles later beat 0 of A's query at its last
                                    offset and beat 0 of B's (tag 30) first append at
                                    offset 0, 36 and 8 are accepted in one cycle,
                                    which the bench checks, and B appends the next
                                    offset. In the first two cases B's first token
                                    goes on over A's rows, so A's result must lack
                                    that offset, ``STATUS`` must read 0x2 and B's
                                    second token must wait for A's query. In the
                                    third case A's result must hold offsets 0 to 3
                                    and ``STATUS`` must read 0. A's result and B's
                                    tokens must be in within two query times. B is
                                    then queried over its two tokens, and ``SLOT0``
                                    must read 0x00070E00 and ``SLOT1`` 0x000B0F00.
``ordering_same_cycle_closes_next`` After a core reset, the sequence of
                                    ``ordering_same_cycle``, and a query of C (tag 24)
                                    at 3 accepted two cycles after B's first beat and
                                    before B's offset 5. It waits for a slot, so
                                    offset 5, the first append of B's new pair,
                                    closes it, and its result must be 64 zeros. B's
                                    tokens must be in within three query times of the
                                    query of A, and offset 5 must go on as in
                                    ``ordering_same_cycle``. C then appends offsets 0
                                    to 3 and is queried at 3 (tag 25). C's first
                                    token must go on no sooner than one sweep after
                                    offset 5 and at most 64 cycles after C's empty
                                    result, and all four results must be in within
                                    five query times. ``STATUS`` must read 0xE,
                                    ``SLOT0`` 0x00070B00 and ``SLOT1`` 0x000B0C00.
``ordering_late_both_tags``         After a core reset, the sequence of
                                    ``ordering_late_no_slot`` with a late query of
                                    A's other tag (57) behind C's first append. The
                                    query port must take it no sooner than two sweeps
                                    after A's first query, once the first late query
                                    has a slot. The first late result must be 64
                                    zeros within four query times of A's first
                                    query, with ``STATUS`` at 0xC, and the second
                                    late result must not leave in the next sweep. C
                                    is then queried at 16 (tag 61), which sets
                                    ``HOST_ORDER`` and closes the second late pair.
                                    Both results must leave within three query times,
                                    the late one as 64 zeros. ``STATUS`` must read
                                    0xE, ``SLOT0`` 0x00031E00 (C, the older) and
                                    ``SLOT1`` 0x000D1C00 (the second late pair, newer
                                    and closed).
=================================== ==================================================

``ordering_pair_two_ahead`` breaks the host contract and is not sent.

What is not checked
-------------------

* The 6-cycle visibility of a token is not observable at the ports. The
  ``prefill`` run measures the whole latency from a token's last beat to the
  result instead.
* A query of the older slot's pair (host order broken) is read under the
  usual rules, but its result is compared only where its window was
  committed before it was sent and cannot be rewritten before it finishes:
  the host-order case of ``errors``, set 12 in ``ordering_late_ahead``, B's
  queries in ``ordering_late_blocks_older``, A's queries in
  ``ordering_same_cycle``, ``ordering_same_cycle_rows``,
  ``ordering_same_cycle_waits`` and ``ordering_same_cycle_closes_next``, and
  C's query in ``ordering_late_both_tags``. Elsewhere only its ``STATUS`` bit
  and its four beats are checked.
* A first append of a pair with no slot waits one cycle while the older
  slot's pair is still open, because it must close that pair before it
  takes the slot. Only a late query leads to this. The RTL holds C's first
  token in ``ordering_late_blocks_older`` for one cycle, and the bench
  allows two.
* The time from a query to its first result beat is not checked against
  the figure in the interface document (section "Top-level ports").
* ``q_ready`` is checked only around a core reset and with ``Q_EN`` at 0. Its
  other holds are not judged against their conditions.
* Gate-level simulation and the bench on netlists were not run here.
* A first append that waits at the edge register closes the older pair, and
  the newer pair too when its own pair has no slot. The bench cannot see that
  moment at the ports and closes both pairs when it hands over the first
  beat. Under the host contract this changes no result.
* A hold that the ordering rules require but that does not happen is seen
  only through the results it corrupts. The ``pairs`` run,
  ``ordering_first_beat_waits``, ``ordering_reuse_waiting``,
  ``ordering_next_append_with_query`` and the items that bound a hold check
  that a token waited. ``ordering_late_ahead``, ``ordering_same_cycle``,
  ``ordering_same_cycle_rows``, ``ordering_same_cycle_waits``,
  ``ordering_same_cycle_closes_next``, ``ordering_late_blocks_older`` and
  the host-order case of ``errors`` bound how long a hold lasts. Elsewhere
  the bench checks only that the token goes on before the watchdog.
* ``STALLS`` is compared only when ``kv_valid`` was low during the 16 cycles
  after each core reset.
* A pair closed before any token of it was appended is tested by the late
  queries of ``ordering_late_ahead``, ``ordering_late_blocks_older`` and
  ``ordering_late_both_tags``, by B's first pair in
  ``ordering_same_cycle_waits``, by C's first query in
  ``ordering_same_cycle_closes_next`` and by the host-order case of
  ``errors``.
* Only ``ordering_late_blocks_older`` waits for each result before its next
  append, as a decode host does.
* A second late query sent while the first one's pair holds the newer slot
  (specification, "Limits") is not sent. One that comes after the closing
  append is ``ordering_late_both_tags``.
* Scan is not exercised here. ``scan_en`` and ``scan_in`` are held at 0.
* Staging writes are not seen at the ports, so the rate check allows one
  cycle for every word of a later result that could have been written, which
  is more than the writes that collide with a read. A stream that was ahead
  of its schedule after a stall can also absorb a late beat. A bubble that
  the output stage adds to every beat still fails every run (see Output rate
  below).
* A result's first beat after a gap is judged only in the staged drains of
  the ``backpressure`` run, because elsewhere the bench cannot tell whether
  the result was staged.
* A faster output than the specified rate is not failed.

Results
-------

The bench was last built and run with ``make bench`` at commit ``9323e44``
(RTL of ``a558f67``, ``LANES`` 4), and gave the same figures at ``12f5392``.
Verilator writes 5.7 MB of C++ and the build takes about 25 s with four jobs.
All twelve runs pass and take 3.4 s to 5.6 s together, depending on the
load of the machine. The ``random`` run also passes with seeds 1, 2 and 4
to 11.
The ``ordering`` row is from the run at commit ``a6062c9`` with
``BENCH_THREADS=3``, on the scoreboard that records a row lost to a
same-cycle first beat (commit ``802eea8``). There Verilator writes 8.9 MB
of C++, all twelve runs pass in 7.0 s to 9.4 s together, and the
``random`` run passes with seeds 1, 2 and 4 to 11 as well.

=================== ======= ===============================================
Run                 Verdict Figures and tokens that waited
=================== ======= ===============================================
``workload``        pass    ``query_interval_cycles`` 1024.00, ``lanes`` 4
``prefill``         pass    ``append_to_result_cycles`` 261
``long_prefill``    pass    3 tokens waited, at most 3489 cycles
``short_prompts``   pass    4 tokens waited, at most 2060 cycles
``backpressure``    pass    48 results
``pairs``           pass    6 tokens waited, at most 1980 cycles
``ring``            pass    622 ring bytes checked
``resets``          pass    845 ring bytes checked, 118 responses
``errors``          pass    all four ``STATUS`` bits
``vectors``         pass    all 72 results agree with the model files
``random``          pass    8 tokens waited, at most 3962 cycles
``ordering``        pass    19 tokens waited, at most 4087 cycles
=================== ======= ===============================================

Before the rule for a waiting token was settled, 7 of the 12 runs failed on
one point, ``kv_ready`` low on beat 1 of the first token of a new pair. At
commit ``aa187fb`` the first beat is judged in the append edge register, and
the hold moved to beat 2, which the interface document now states. Every
result data check passed throughout.

The sign-off tool's own runs were made on copies of commits ``12f5392``,
``b61823e`` and ``9323e44`` with ``-j 4``. Their design file does not list
``rtl/top/kva_append_edge.sv``, so the copy adds it, and the design check
passes with it. The bench check passes all twelve runs. Both checks report a
failure only because the open items still list ``kva_*:bench`` and
``kva_*:mutants``, under which nothing fails now.

=============== ======= ================ ================ ==================
Mutant run      Commit  All modules      Control logic    Survivors
=============== ======= ================ ================ ==================
first           3543c56 26 of 30         18 of 20         6
second          4b28574 27 of 30         19 of 20         4
third           12f5392 27 of 30         19 of 20         4
fourth          b61823e 29 of 30         19 of 20         2
fifth           9323e44 29 of 30         19 of 20         2
seventh         a34eb74 28 of 30         19 of 20         3
eighth          ae400a3 28 of 30         19 of 20         3
ninth           7a69ca4 28 of 30         19 of 20         3
tenth           a6062c9 28 of 30         19 of 20         3
=============== ======= ================ ================ ==================

The bars are 26 of 30 and 14 of 20. The first run was made at 8 lanes and
the others at 4. Between the first and second runs the workload check was
tightened from a lower bound to exactly 4096/``LANES`` (it caught a PV unit
that took 576 cycles a query at 8 lanes), and a ``STATUS`` write of the other
bits must now leave a set bit alone (it caught ``SHORT_WINDOW`` cleared by
any write). In the fourth run, on the merge's new output unit, the staging's
stored flag raised 8 elements early is caught by stale result data, and the
draw no longer holds the node of the leading-one detector that survived
before. The fifth run adds the writes to read-only registers and draws the
same mutants. Two survivors remain:

* the query release of ``u_slice0`` with the term ``!done_ready[0]`` stuck at
  one,
* the token read flag of ``u_slice2``'s QK unit with its condition inverted.

The mutant binary was run with each of them on all twelve runs and on the
``random`` run with ten more seeds, and the logs were compared line by line
with runs without a mutant. No line differs, so no result, its timing or a
register read changes in these runs. No test was found for them, and they
remain open. Both were then traced against the design:

* The first changes the outcome only in a cycle where both query buffers of
  a slice are freed at once. The QK unit runs at most four rows ahead of the
  PV unit, which takes rows in order, so a buffer that still waits on value
  reads is freed long before the other buffer's 64-row sweep of 1,024 cycles
  ends. In a probe copy of the slice, all twelve runs and the ``random`` run
  with eight more seeds never freed the two buffers closer than 1,024 cycles
  apart.
* The second inverts the load of the row context, which is captured when a
  row's last chunk leaves the QK unit. ``sum_done`` follows exactly four
  cycles later, and a row takes 16 cycles at 4 lanes, so the context cannot
  change in between. The probe saw no difference in any valid cycle.

Neither can be reached from the engine's ports at 4 lanes, so both stay as
survivors. The argument was checked in simulation and not proved formally.

The sixth run (commit 257d083, after the ready changes of run cts_2) drew
the same mutants and caught 29 of 30 and 19 of 20, with the same two
survivors.

The seventh run, on the scoreboard of change 9 of the ordering rules with
the bench of commit ``a34eb74`` (``-j 2``), caught 28 of 30 and 19 of 20. One
mutant of the draw was proved equivalent and one set aside. The two
survivors above remain, and a third is new in the draw: the found flag of
the node over bits 31 to 24 in the leading-one detector of the product
``Q = |a[j]| * R`` stuck at 1. It changes the position only when the leading
one lies in bits 23 to 16. Because ``R = floor(2^52 / sn)`` with ``sn`` from
2^25 to 2^26, ``R`` is at least 2^26 and every nonzero ``Q`` has its leading
one at bit 26 or above, so no input at the ports can show it. The bench
reference gave leading ones from bit 26 to bit 44 only, so ``short_prompts``
now also queries a tile of equal scores and large values, which reaches bits
45 to 50. With ``|a[j]| / sum`` at most 1.75 and ``sum`` below 2^24, bit 50 is
the highest that the ports can reach. The eighth run, on that bench, gave
the same figures and survivors. The ninth run (``-j 3``), on the mended
scoreboard, gave them again, with no survivor in the scoreboard. Coverage
in the same sign-off run reached 100% of 1,672 lines and 834 branches. The
tenth run, on the scoreboard of commit ``802eea8`` with the four items of
the review of waiting and same-cycle queries, gave the same figures,
survivors and coverage (``signoff run signoff/kva_engine.toml --only
lock,design,bench,mutants,coverage -j 3``, SIGNOFF PARTIAL with all five
checks passed). Its draw holds two scoreboard mutants, and both are
caught.

The slice's own sign-off configuration draws its mutants inside the slice
and runs them on the engine's bench. Its first draw (run route_1) left four
survivors. Two are now caught (commit 1b19d9f, 48 of 50 caught):

* bit 5 of the QK dot product stuck at 0, caught by small keys queried at
  scale 132 in ``short_prompts``, where the score is the dot product itself,
* the first key read forced in the memory unit's request queue, caught by
  appends that land one cycle behind a key read in ``prefill``.

Two cannot be reached from the ports. A clock gate of query buffer 1 clocked
on the falling edge loads the same value half a cycle early, because the
query port only changes at rising edges and the buffer is not read at that
edge. ``request_room`` stuck at 1 changes nothing, because at most six rows
can owe a value read while the request queue holds eight.

The bench reference was also checked on its own against the seven vector
files with a scratch harness, and all 72 results and their empty flags
agreed bit for bit.

With the two-entry output stage of commit c099c24 all twelve runs pass again
with the same figures (``append_to_result_cycles`` 261), so the latency from
the merge to the port is unchanged.

Late queries and waiting first beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sequence of the ``ordering`` run passes on the RTL. In
``ordering_first_beat_waits`` and ``ordering_reuse_waiting`` the second
pair's first append waits 1036 cycles, and the third pair's query is accepted
in the cycle after that append's first beat. In ``ordering_late_ahead``
``STATUS`` reads 0 after the late query and 0xE at the end, the late result
is 64 zeros and leaves before set 13's first append, and set 13's first token
goes on 2060 cycles after the query of set 12 against two sweeps of 2048. In
``ordering_late_blocks_older`` both results leave within three query times
and C's first token waits one cycle. In the host-order case of ``errors``
token 100 goes on 2062 cycles after the query of pair 35, whose result ends
147 cycles later. The newer pair's second token goes on 2060 cycles after
the query of A in ``ordering_same_cycle`` and 2067 cycles after it in
``ordering_same_cycle_rows``, 147 cycles before that query's result ends
in both. Each sequence was run on
copies of the scoreboard edited in the build folder, with ``make bench
BENCH_RTL_DIR=<copy> BENCH_RUNS=test=ordering``:

================================== ============================================
Scoreboard copy                    ``ordering`` run
================================== ============================================
A query takes the older slot while ``ordering_first_beat_waits``: C's result is
a first beat waits in the append    64 zeros and ``STATUS`` reads 0xC.
edge register (change 8 removed)   ``ordering_reuse_waiting`` fails the same
                                   way. 14 mismatches.
A waiting first append of a pair   The run stops at ``ordering_short_newer``
with no slot leaves the newer pair (watchdog, 2 results never left). With the
open (change 7 removed)            three new sequences alone, in a copy of the
                                   bench that was not kept,
                                   ``ordering_reuse_waiting`` returns A's
                                   tokens for C (``STATUS`` 0) and
                                   ``ordering_late_ahead`` stops on the
                                   watchdog.
Change 7 limited to newer pairs    The first seven sequences pass.
that have appended                 ``ordering_late_ahead`` stops on the
                                   watchdog with 3 results never left.
================================== ============================================

The sequences that change 9 of the ordering rules alters were run on more
copies of the scoreboard. The first row is from the bench before the
same-cycle rule was settled, and the others are from the current bench:

================================== ============================================
Scoreboard copy                    Result
================================== ============================================
Change 9 removed                   ``errors``: 6 mismatches, pair 36's query
                                   holds tokens where 64 zeros are expected,
                                   token 100 goes on 100 cycles after the
                                   query of pair 35, ``STATUS`` reads 0x2.
                                   ``ordering``: the late result of
                                   ``ordering_late_ahead`` does not leave
                                   within three sweeps, and B's result in
                                   ``ordering_late_blocks_older`` does not
                                   leave within three query times, which ends
                                   the run (3 mismatches).
Newer pair left open when its      ``ordering_same_cycle``: B's result differs
first beat meets the query (the    from offset 4 alone, offset 5 goes on 7
rule of commit ``714c104``)        cycles after the query of A, ``STATUS``
                                   reads 0x2 and the slots differ.
                                   ``ordering_same_cycle_rows`` stops with
                                   results or tokens of B missing after three
                                   query times (9 mismatches).
Scoreboard of commit ``714c104``   As above, and the late result of
                                   ``ordering_late_no_slot`` does not leave
                                   within four query times (10 mismatches).
Older pair's busy flag counting    ``ordering_same_cycle_rows``: B's first
the query of its own cycle         token waits on beat 2, A's result differs
                                   from offsets 1 to 3, ``STATUS`` reads 0xE
                                   and the slots differ (7 mismatches).
================================== ============================================

The four items of the review of waiting and same-cycle queries pass on
the RTL. In ``ordering_same_cycle_waits`` B's first token waits 3032
cycles and goes on 3035 cycles after A's second query, whose result ends
3182 cycles after it. In ``ordering_next_append_with_query`` B's second
token waits 1035 cycles in the first two cases and none in the third. In
``ordering_same_cycle_closes_next`` offset 5 goes on 2060 cycles after the
query of A, and C's first token waits 1025 cycles and goes on 1038 cycles
after offset 5, 147 cycles before C's empty result ends. In
``ordering_late_both_tags`` the second late query is accepted at t+2067.
They were run on these copies, the first with ``BENCH_RUNS=test=ordering``
and the others with the four items alone:

================================== ============================================
Copy                               Result
================================== ============================================
Scoreboard of commit ``ce4c44f``,  ``ordering_next_append_with_query`` fails
which sets no bit for a row lost   in its first two cases, for example
to a same-cycle first beat         ``register STATUS after A's result reads
                                   00000000, expected 00000002``. The run has
                                   6 mismatches, all ``STATUS`` reads, and
                                   every other item passes.
Host-order close left out while    ``ordering_same_cycle_waits`` stops with
the first beat waits               results or tokens of B missing after four
                                   query times.
No waiting query closed by a first ``ordering_same_cycle_closes_next``: C's
append                             query returns tokens where 64 zeros are
                                   expected, C's first token goes on 13
                                   cycles after offset 5 and ``STATUS`` reads
                                   0xA (7 mismatches).
                                   ``ordering_late_both_tags``: the first
                                   late result does not leave within four
                                   query times.
Query port not held for a query    ``ordering_late_both_tags``: the second
that waits for a slot              late query is accepted before A's queries
                                   could have finished.
Bench model taking a same-cycle    ``ordering_same_cycle_waits``: A's second
first beat that may wait as gone   result, the slots and B's later result
on                                 differ (10 mismatches).
Bench model without the hold for a ``ordering_same_cycle_closes_next``:
closed pair of waiting queries     ``kv_ready low on beat 2 of token 0 with
                                   no query of another pair unanswered``.
================================== ============================================

The checks that these copies do not reach were seen to fail on a copy of the
bench with its bounds tightened: token 100 and set 13's first token each
held past the older result with 64 cycles made -200, C's first token with
its two cycles made 0, and the query of ``ordering_same_cycle`` accepted one
cycle after the first beat.

Output rate
~~~~~~~~~~~

The rate checks were run with ``make bench`` on the RTL and on a copy edited
in the build folder (``BENCH_RTL_DIR``). The RTL gives one beat every two
cycles with ``o_ready`` held high, which is the specified rate, because the
merge's staging issues at most one read in two cycles.

=================================== ========== ========= =================== ==========
RTL                                 Beat       Result    32 staged results   Runs
                                    interval   span      (o_ready high)
=================================== ========== ========= =================== ==========
as committed                        2.00       6 cycles  255 cycles, 283     12 pass
                                                         allowed
output stage copy with ``mo_ready`` 3.00       9 cycles  378 cycles          12 fail
low for two cycles after every
transfer from the merge
=================================== ========== ========= =================== ==========

In the copy every result still matches, and all 815 mismatches of the twelve
runs are rate checks, for example ``beat 1 of query 1 left 3 cycles after the
previous beat with o_ready high, 1 cycles late`` in ``workload`` and
``128 staged beats took 378 cycles with o_ready high`` in ``backpressure``.
On the RTL no run charges a cycle to staging writes. A trace of the first
staged drain shows why the allowance stays: after the stall the first four
beats leave in consecutive cycles and the fifth 3 cycles after the fourth,
and two intervals of 3 cycles follow while later results are written, one
of them inside a result. The beats that left early cover both.

An earlier copy of the output stage whose ``o_data`` shows the other entry
while ``o_ready`` is low failed ``backpressure`` and ``random`` on ``o_data
changed before its beat was taken``, 25 times in each. The runs with
``o_ready`` held high cannot see it.

Output stage unit test
----------------------

The output stage (``kva_edge_out``) has a testbench of its own, which you run
with ``make unit-edge-out`` or as part of ``make unit-top``. It drives the
merge side and ``o_ready`` and checks at every falling edge that ``o_valid``
is high exactly while a beat is staged, that ``mo_ready`` is high exactly
while fewer than two are staged and the ports were open, that ``o_data``
holds the next expected beat and changes only with a beat, and that the last
beat of every result raises ``result_taken`` with its empty flag. The merge
side puts random data on the bus while it offers no beat.

================================== =========================================
Step                               Result (seed 1)
================================== =========================================
``o_ready`` and ``mo_valid`` high  400 beats in 400 cycles
after both entries stalled         200 beats in 200 cycles
``o_ready`` in three patterns      900 cycles, every beat checked
``mo_valid`` and ``o_ready`` at    2,999 beats in 6,000 cycles at six
random                             pairs of rates
reset in mid-traffic and with      100 beats in 100 cycles after each
both entries full
================================== =========================================

It passes with 33,523 checks, and with seeds 2 to 4. The skid design before
commit c099c24 passes it with the same beat counts. It fails on three broken
copies of the stage: ``mo_ready`` without its ``o_ready`` term (267 beats in
400 cycles), entries loaded without a transfer (``o_data`` changed without a
beat) and ``o_data`` selected by the write pointer. ``make unit-edge-out
EDGE_OUT_RTL=<copy>`` runs it on a copy. ``scan_en`` stays at 0.

Scan shift and four-state simulation
------------------------------------

Two gate-level runs cover what the sign-off command does not: a shift through
every scan chain of every level, and a four-state run of the whole engine in
which no control output may be unknown after reset. Both run in Icarus on cell
models that Yosys builds from the ASAP7 Liberty of the typical corner
(``make gatesim-cells``, into ``build/gatesim/cells``). Yosys folds each
cell's Liberty function into a few gates with abc, because the expanded sums
of products doubled the simulation time. The folded models were proved equal
to the expanded ones, all 576 cells over three cycles. The Liberty gives the
clock gates no function, so ``ICGx1_ASAP7_75t_R`` comes from ``sim/``, as do
the SRAM models.

Scan shift
~~~~~~~~~~

You run one level with ``make scan-sim-<level>`` and every level with
``make scan-sim``. ``SCAN_STAGE`` names the database and is ``6_final`` unless
you give another stage, for example
``make scan-sim-kva_slice SCAN_STAGE=3_place``. A level whose database is
missing fails with a message that names the file. ``make scan-sim`` runs every
level and fails at the end if any of them failed.

OpenROAD writes the netlist of the database into
``build/gatesim/<level>/<stage>``, without taps, fillers and decaps. The
script then follows each bit of ``scan_out`` back through buffers, inverters
and ``SDFH`` flops to the matching bit of ``scan_in``. The number of flops is
the chain's length. Every ``SDFH`` has only ``QN``, so the chain inverts once
for each flop and once for each inverter, and the parity of that count says
whether the chain inverts as a whole. A chain that reaches any other cell, a
constant or another port, and an ``SDFH`` that lies on no chain, fail the run
before any simulation.

The testbench then shifts all chains of the level together at 100 MHz, with
``scan_en`` at 1, the resets released and every functional input at 0. The
flops start unknown. Each chain takes a random pattern of its length plus 128
bits, and every bit that leaves ``scan_out`` once the chain is full must be
the bit that entered exactly one chain length earlier, inverted if the chain
inverts. A chain with an unknown or wrong bit fails, and the message tells you
whether the stream fits a longer or shorter chain, the other parity, or no
length at all. The SRAM inputs are driven by the logic as it shifts, which is
harmless because the memory outputs reach only ``D`` pins that ``SE`` masks.

At ``kva_engine`` the partitions are read as macros. The script builds a stub
of each one from its LEF view, with one flop from each ``scan_in`` bit to the
matching ``scan_out`` bit and every other output at 0. The top's own chains
(20 to 22) are shifted in full, and chains 0 to 19 must pass through the
partition and the partition chain that the interface document gives them. The
flops inside the partitions are covered by the partitions' own runs.

Four-state run
~~~~~~~~~~~~~~

You run it on the RTL with ``make xsim-rtl``. Icarus 13 rejected the
scoreboard's whole-array copies ("the type of the variable doesn't match the
context type"), so they are written as loops over the entries since commit
``e6a8b03`` (no change of function; the engine's bench passed 16 of 16 items on
it). ``make xsim`` runs the same testbench on a netlist:
it maps the engine's RTL from ``designs/kva_engine.json`` flat onto the RVT
cells with Yosys (``SYNTHESIS`` defined, macros and clock gates kept as black
boxes) and simulates that netlist. You can give another netlist in
``XSIM_NETLIST``.

The flops are mapped after the logic, so that each synchronous reset and
enable stays a plain multiplexer in front of ``D``. When abc folded the reset
of the ring's request toggle into the cells, it came out as ``t & ~t``, which
a four-state simulator keeps unknown, and the run failed on
``ring_out_data`` although the RTL clears the toggle.

The testbench ``scripts/sim/xsim_tb.sv`` initializes nothing. Every input
but ``scan_en`` and ``scan_in``, which are held at 0, stays unknown for 4 core
cycles, then both resets are asserted together. The core reset is held for 64
``core_clk`` cycles and the ring reset for 4 ``ring_clk`` cycles, the minimum
lengths of the specification. The valids stay unknown for the first half of
the core reset, and the data and sideband inputs stay unknown whenever their
valid is low. After 300 idle cycles the testbench reads ``ID`` and ``STATUS``
over the ring, appends one token of layer 0 and sends one query of layer 1 at
offset 0.

======================================= =====================================
Output                                  Checked
======================================= =====================================
``q_ready``, ``kv_ready``, ``o_valid``  at every falling edge of ``core_clk``
                                        from 0.1 ns after the reset assertion
``ring_out_valid``                      at every falling edge of ``ring_clk``
                                        from 0.1 ns after the reset assertion
``ring_out_start``, ``ring_out_data``   while ``ring_out_valid`` is high
======================================= =====================================

The run also fails unless four result beats leave. It passes on a last line of
``XSIM PASS``. The engine has no error or status pins, so ``STATUS`` is read
over the ring and its response bytes are checked for unknown bits.

Results
~~~~~~~

The scan runs below were made at commits ``193eb3f`` to ``ce47b9d``, which
changed nothing that they depend on, on the databases in ``build/flow`` at the
time, from each partition's latest flow run to ``6_final``. Times are wall
times of one level, netlist writing included, on one thread of a loaded
machine.

========== ============ ============================ ========== ======= ======
Level      Stage        Chain lengths                Buffers    Verdict Time
                                                     and
                                                     inverters
========== ============ ============================ ========== ======= ======
kva_slice  3_place      2161, 2162, 2162, 2162       208        pass    48 s
kva_slice  4_cts        2161, 2162, 2162, 2162       919        pass    61 s
kva_slice  5_route      2161, 2162, 2162, 2162       1097       pass    58 s
kva_slice  6_final      2161, 2162, 2162, 2162       1097       pass    55 s
kva_merge  3_place      674, 674, 674, 674           152        pass    12 s
kva_merge  4_cts        674, 674, 674, 674           511        pass    13 s
kva_merge  5_route      674, 674, 674, 674           555        pass    12 s
kva_merge  6_final      674, 674, 674, 674           555        pass    22 s
kva_engine 3_3_place_gp 1 for each of chains 0-19,   167        pass    6 s
                        then 1812, 1813, 255
kva_engine 3_place      chains 20-22 cut at their    none       fail    1 s
                        inputs
kva_engine 6_final      none                         none       fail    0 s
========== ============ ============================ ========== ======= ======

On the routed databases of runs route_2 and engine_route_2 (``make
scan-sim-NAME SCAN_STAGE=6_final``) every chain shifts: the slice's and the
merge's four chains each, and all 23 chains of the engine, with its own
chains 20 to 22 at 1,812, 1,813 and 255 flops and chains 0 to 19 through
the partition stubs. The merge needed models of the larger clock gates
(``sim/ICG_sizes_ASAP7_75t_R.sv``), since its post-CTS repair upsized one
gate to ``ICGx3``.

The engine's ``3_3_place_gp`` is the globally placed database of its
previous flow run, already stitched, which was still in ``build/flow`` while
the next run placed. Its chains 0 to 19 each count the one stub flop of their
partition. The engine has no ``6_final`` yet, so that run fails. Chain 0 of
the slice and chains 21 and 22 of the engine invert as a whole, because they
hold an odd number of flops, and the other chains do not.

The engine's ``3_place`` of its current run fails before simulation:

.. code-block:: text

   Scan sim: chain 20: net scan_in_20_edge has no driver after 1812 stages
   Scan sim: chain 21: net scan_in_21_edge has no driver after 1813 stages
   Scan sim: chain 22: net scan_in_22_edge has no driver after 255 stages

The database itself is connected: the port ``scan_in[20]`` drives the net
``scan_in_20_edge`` into the edge buffer ``scan_port_scan_in_20``. The stitch
script, which adds that buffer, moves the port onto the new net and leaves
the port's own name on the buffer's output net. OpenROAD's netlist then writes
the buffer as driving ``scan_in[20]`` itself, with ``scan_in_20_edge``
undriven, so a netlist written from that database has the three scan inputs
cut. The hand-off netlist is written the same way and is expected to show it
too, which was not checked. The partitions get the same buffers from
their next runs on. The stitch script can avoid it by renaming the port's old
net before it inserts the buffer, so that the net on the port keeps the port's
name. Every partition database above was made before the buffers were added.

The four-state run at commit ``71c1bd9`` maps 123,496 cells in 70 s, builds
in 18 s and simulates 1,810 core cycles in 23 s. It passes with no unknown
sample among 1,810 core and 164 ring samples. ``ID`` reads 0x4B564101 and
``STATUS`` reads 0. The RTL run at commit ``e6a8b03`` gives the same counts
and register values. In both runs all 1,024 data bits of the four result
beats stay unknown. The testbench initializes neither the macros nor the
registers without a reset, and where the unknowns enter the result was not
traced. The run judges control outputs only,
as the requirements ask; the result values are checked by the two-state
bench.

Each check was seen to fail once on a netlist edited by hand. The scan edits
were made in a copy of the merge netlist at ``3_place``, or of the engine
netlist at ``3_3_place_gp`` with ``--lef`` for each partition view, and run with
``scripts/sim/scan_sim.py --netlist <copy> --config flow/<level>/config.mk
--cells build/gatesim/cells/asap7_cells.v --out <folder>``, and the
four-state edit with ``make xsim XSIM_NETLIST=<copy>``.

=================================================== ===========================
Edit                                                Result
=================================================== ===========================
``SI`` of a flop of chain 1 tied to 0               ``chain 1: net 1'b0 has no
                                                    driver after 257 stages``,
                                                    no simulation run
``SE`` of that flop tied to 0                       ``chain 1: FAIL, broken, no
                                                    shift length matches (0
                                                    unknown and 56 wrong bits
                                                    of 129)``
That flop clocked on the falling edge               ``chain 1: FAIL, too short,
                                                    673 stages``
``CLK`` of that flop tied to 0                      ``chain 1: FAIL, unknown at
                                                    the output (129 unknown and
                                                    0 wrong bits of 129)``
``SE`` of the input beats' clock gate tied to 0     chains 0 and 1 fail, each
                                                    with 57 unknown and about
                                                    30 wrong bits of 129
``scan_out`` bits 0 and 1 of ``u_slice0`` swapped   ``chain 0: starts at port
                                                    scan_in[1] after 1 stages``
The same, with ``scan_in`` bits 0 and 1 swapped too ``chain 0 runs through
                                                    u_slice0/scan_out[1], which
                                                    the interface gives to
                                                    chain 1``
Reset taken off the ``o_valid`` register            ``XSIM ERROR 63.700 ns:
                                                    o_valid is x``, 3,557
                                                    unknown samples, no result
                                                    beat
=================================================== ===========================

What these runs leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The simulation has no delays, so it checks the order of the chains and their
  clocking in shift, not their hold timing.
* Capture with ``scan_en`` at 0 is not simulated.
* At ``kva_engine`` the partitions are stubs, so only the top's wiring of
  chains 0 to 19 is checked there. The engine was run only on the globally
  placed database of its previous flow run, before clock tree and routing.
* The four-state run is made on a flat netlist that Yosys maps for it, not on
  the netlist that the flow places, and not on the RTL.
* The result data of the four-state run is unknown in every bit, also with
  the SRAM contents set to 0 and also on the RTL with the whole-array
  assignments rewritten as loops (a local copy, not committed). In the slice's
  PV unit the zero product of a row that takes no part is shifted by that
  row's unknown alignment, and Verilog makes the shifted zero unknown. Result
  data is not among the checked outputs.
