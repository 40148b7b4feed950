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

The host side is two queues, one of tokens and one of queries, each driven
beat by beat under valid and ready. The append queue follows the host
contract by itself: the first append of a new pair waits until every query
queued before it has been accepted. A query can be held back until a number
of tokens have been appended, which places it ahead of or behind the append
stream. ``o_ready`` is driven high, low, at random, or in stretches of 300
cycles low and 100 high.

The scoreboard model follows the slot rules of the specification at the
ports. A pair takes a slot when its first query or first append is accepted,
and each slot use is a separate instance of the pair with its own first
offset and its own stored tokens. The expected result of a query is computed
when the first beat of its result leaves, from the tokens of that instance
between the first offset and the query's offset. The bench reference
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
                                  accepted query.
Token beats                       ``kv_ready`` is never low on beats 1 to 3 of
                                  a token.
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

``STALLS`` is compared only when ``kv_valid`` was low during the 16 cycles
after each core reset, because the first cycles in which the counter runs
again are not fixed by the specification.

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
                    ``FIGURE lanes``. This run gives the activity for power.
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
                    pair, and decode across the wrap from 65535 to 0.
``backpressure``    34 queries with ``o_ready`` low for 34 query times,
                    checking that at least 32 are accepted, then draining in
                    long stretches and 8 queries with ``o_ready`` random.
``pairs``           Two KV sets taking turns over the same rows in tiles 0
                    and 1, a new sequence with positions restarting, and
                    three pairs of which the third must wait for the first
                    pair's queries. The third pair's first append must wait,
                    and must not be accepted before the first pair's last
                    query could have finished.
``ring``            Reset values, writes and reads, counters wrapping at
                    2^32, unlisted indices, frames with hop counts for other
                    engines back to back, responses passing, incomplete
                    frames, bytes without a start bit, ``CONTROL`` enables
                    and ``STATUS`` write-one-to-clear.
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
                    (a query of the older pair), empty window and short
                    window, each with its ``STATUS`` bit.
``vectors``         The seven vector files of the reference model, each after
                    a core reset. Each result is compared with the file, and
                    the bench reference is compared with the file as well.
``random``          Ten pairs of random set, sequence, tile, first offset and
                    length, with queries ahead of or behind the appends,
                    random gaps, ``o_ready`` random and frames for other
                    engines on the ring (``+seed=3``).
=================== ========================================================

Each run has a watchdog of 200 us of simulated time.

What is not checked
-------------------

* The 6-cycle visibility of a token is not observable at the ports. The
  ``prefill`` run measures the whole latency from a token's last beat to the
  result instead.
* The result of a query of the older slot's pair (host order broken) is not
  specified and is not compared, only its ``STATUS`` bit and that four beats
  leave.
* Writes to ``ID``, ``SLOT0`` and ``SLOT1`` are not made, because the
  interface document does not say how they are answered.
* Three sequences in a row on the same layers and tile are not sent, because
  the third would match the pair still held in the older slot.
* A pair closed before any token of it was appended is not tested, because
  the interface document does not say whether ``SHORT_WINDOW`` is then set.
* Scan is not exercised here. ``scan_en`` and ``scan_in`` are held at 0.

Results
-------

No run has been made on the RTL. At commit ``2eee187`` the top does not yet
contain its scoreboard, so the engine does not elaborate, and ``make bench``
stops in the Verilator build.

The bench reference was checked on its own against the seven vector files of
the reference model with a scratch harness outside the repository, which
reads each file with the same parsing and slot rules as the ``vectors`` run.
All 72 results, and their empty flags, agree bit for bit:

=========================== ======= =========
File                        Results Agree
=========================== ======= =========
``vectors_tile.txt``        5       5
``vectors_scales.txt``      14      14
``vectors_empty.txt``       4       4
``vectors_prompts.txt``     20      20
``vectors_sequence.txt``    6       6
``vectors_sets.txt``        11      11
``vectors_prefill.txt``     12      12
=========================== ======= =========

A build of the bench against an engine with its outputs tied low showed a
fault of the bench itself. Verilator inlines every call of the ring access
and wait tasks into the run's coroutine, and the generated C++ file is about
300 MB, which the compiler did not finish within an hour. The calls must be
served by one ring access process and one waiting process before the runs
can be made. This miss is listed in ``tb/pending``.
