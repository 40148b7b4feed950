Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second set of cases
was read from the plan later. Each row gives the failing case, its severity,
the fix (or the reason for none) and the test or run that covers it. The test
names are the testbench runs listed in the verification plan
(``doc/verification.rst``), the protocol model results in ``doc/ordering.rst``
and the run records in ``runs/``.

Severity is one of: blocks function, blocks sign-off, serious, minor.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A 256-token sliding window let the even layer's appends overwrite the
       window of odd queries not yet sent, with no flag.
     - blocks function
     - Attention is chunked over 256-position tiles, and the host contract
       orders pairs of set and tile.
     - bench run ``long_prefill`` (768 tokens, odd layer trailing)
   * - O2
     - In-order queue [even 300, odd 290] deadlocked prefill through the
       write-after-read stall.
     - serious
     - Appends within a pair are never stalled by reads. Only a new pair's
       first append or query waits for the older slot.
     - pipeline model deadlock check; bench run ``prefill``
   * - O3
     - A one-token prompt left slices 1 to 3 waiting for positions that were
       never appended.
     - blocks function
     - Rows outside the window from the pair's first offset through the
       query's offset are masked without waiting.
     - bench run ``short_prompts`` (1, 2, 3 tokens at 0 and 65530)
   * - O4
     - The kit's fakeram models OR each write into the old word and drive X
       while ``ce_in`` is low.
     - serious
     - Own models of all three macros (a write overwrites, read data valid
       in the next cycle) in ``sim/``.
     - bench run ``long_prefill``, in RTL and gate simulation
   * - O5
     - At 16 lanes the memory port has no room for appends.
     - serious
     - ``LANES`` is 4 or 8. The first synthesis chose 4.
     - bench run ``workload`` (query interval figure)
   * - L1
     - A change of KV set hung the engine, and drifting slices took a bound
       of the wrong set.
     - blocks function
     - Write after read is judged per offset against the other slot's
       appended range. A query carries its slot, and each slice reads the
       release state of that slot.
     - both protocol models; bench run ``pairs``
   * - L2
     - Position compares failed at the wrap from 65535 to 0.
     - blocks function
     - Compares are made within one tile. The wrap is a change of tile and
       so of pair.
     - bench run ``short_prompts``
   * - L3
     - Ports accepted beats during a core reset, and beat alignment was lost.
     - blocks sign-off
     - Ready and valid outputs are gated low by the reset synchronizer's
       output, which falls asynchronously. The bus neighbours share
       ``core_rst_n``.
     - bench run ``resets``
   * - L4
     - A ring reset alone broke the ring's framing, and a core reset alone
       left stale configuration copies.
     - serious
     - A start bit marks each frame's first byte. All registers live in the
       core domain behind a request and acknowledge handshake, with an error
       response while the core domain is in reset.
     - bench runs ``ring`` and ``resets``
   * - L5
     - With ``scan_en`` held at 1, shift paths through clock gates would get
       no hold repair.
     - serious
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off modes hold
       it.
     - shift-mode hold at the fast corner in the first full sign-off run
       (not run yet)
   * - B1
     - The top's share of the 3% IR drop could not hold at the slices'
       power density.
     - blocks sign-off
     - 2.5% for the top and 0.5% for each partition, bumps at 50 um or less
       fed over their pad width.
     - the top's ``ir`` check and the drop-share script (not run yet)
   * - B2
     - Two carry-propagate adders per stage miss 909 ps at SS.
     - serious
     - Registered carry-save trees with one carry-propagate adder per stage.
     - slice placed timing at SS (``runs/``)
   * - B3
     - 16 lanes overload the KV macros' port.
     - serious
     - As O5.
     - bench run ``workload``
   * - B4
     - The die outline did not hold the floorplan.
     - serious
     - The outline is derived from the sum of the spine, the partitions and
       the channels, and again from the first synthesis.
     - the floorplan check script (``make check-floorplan``)
   * - B5
     - Hold buffers at the merge's macro inputs leave little room for the
       later ECO.
     - minor
     - HB delay cells are allowed for hold repair, and the macro pin channels
       are sized for the ECO's hold margin.
     - the hold-buffer area script (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In ``shift`` sign-off no gated scan flop has a clock, so a scan hold
       fault between two clock gates passes both modes.
     - serious
     - A project timing script for each level and revision with shift clocks,
       ``scan_en`` free, extracted parasitics and both corners, failing on any
       scan-in violation or unclocked scan flop.
     - not built yet (needs routed databases); listed in ``signoff/pending``
   * - S2
     - A slice started a new pair's query with the previous pair's release
       bound still on its port and masked a row that it should have waited
       for.
     - blocks function
     - The query carries its scoreboard slot. Both slots' release state is
       sent to every slice, and a slot cannot be given to another pair while
       it has an unfinished query.
     - pipeline model; bench run ``pairs``
   * - S3
     - Rows inside a window but not yet appended could be masked or waited
       for, and the plan's two rules disagreed.
     - blocks function
     - A slice waits for every offset from the pair's first offset through
       the query's offset, masks outside that range, waits before the pair's
       first append, and stops waiting once the pair is closed.
     - pipeline model; bench run ``prefill``
   * - S4
     - Accumulators aligned only to the score maximum lose values with small
       scales (every value 1.0 at scale 2^-30 returned zero).
     - blocks function
     - A separate accumulator exponent covers weight and value scale. It is
       sent with each partial, and the merge aligns sums and accumulators by
       their own exponents.
     - reference model test of the extreme scales; bench vector files
   * - S5
     - A new sequence on the same layers was either illegal or read the old
       sequence's tokens.
     - serious
     - Sequence bit ``q_seq`` and ``kv_seq`` on the buses. It is part of the
       pair and of the stored metadata, and positions restart when it flips.
     - bench run ``pairs``
   * - S6
     - Legal traffic made three pairs live with two slots.
     - blocks function
     - A pair's first append or query takes the older slot only once that
       slot has no unfinished query.
     - both protocol models; bench run ``pairs``

Review of the rule for late queries
-----------------------------------

The ordering rules for late queries were reviewed from the specification
alone, with the cases worked through the text step by step. Each finding was
then checked against the scoreboard RTL and both protocol models. The cases
that passed are the single pair, a one-token prompt, a query running legally
ahead, pairs back to back with a token in flight, three pairs, repeated
identities after two sequence flips, a late query with a prefill host, with
the older slot free, while a first append waits and before a query running
ahead, the position wrap from 65535 to 0 and a core reset during a hold.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A late query of pair A takes A's closed slot as a new pair, so the
       pair B that the host appends holds the older slot. B's next query
       sets ``HOST_ORDER`` and waits in the slices behind the late query. A
       host that needs that result for B's next append waits until a reset.
     - serious
     - Rule change 9: a query that matches the older slot closes the newer
       pair, which has no append yet, so the late query ends empty with
       ``SHORT_WINDOW`` and B's query is read at once. A first beat of the
       newer pair in the append edge register in the same cycle goes first.
       Scoreboard RTL, both models, the reference model.
     - model runs ``kva_messages.late.decode`` and
       ``kva_pipeline.late.decode`` (deadlock with the change off); reference
       model test of a decode host after a late query; top unit test
       (scoreboard slots); bench run ``ordering``
       (``ordering_late_blocks_older``)
   * - T2
     - As T1, with a second late query of an older pair after the first. It
       waits for the older slot, which holds B, so the query port stays shut
       until the next pair's first append.
     - serious
     - Not closed. A candidate rule binds such a query to the closed newer
       slot and answers it empty. It needs a run with two breaks and three
       queries, which the models do not yet have. Stated as a limit in the
       specification and the integration notes, and listed in
       ``signoff/pending``.
     - none yet
   * - T3
     - A stray append of pair A, one above its last offset after B has
       started, takes the older slot as a new pair and closes B. B's next
       query then waits like a late query, and no status bit is set.
     - serious
     - No rule change. At the ports this is the first append of a legal pair
       that repeats A's identity (a KV set that returns after one other
       pair, or a third sequence), which may start at A's last offset plus
       one, so the proposed ``APPEND_ORDER`` check would flag legal traffic.
       The late append is now listed among the breaks as a limit, with its
       effect.
     - reference model test of a pair that returns after one other; legal
       runs of both models (a repeated pair starting one above the last
       offset)
   * - T4
     - The ``HOST_ORDER`` bullet read as applying to a query of a closed
       pair, which contradicts the late-query bullet and would charge a legal
       query of a repeated identity.
     - serious
     - Text only. The RTL and both models set ``HOST_ORDER`` only for a
       query that matches the older slot, which excludes closing and closed
       pairs, and read it under the usual rules.
     - status invariant of every legal model run; bench run ``ordering``
       (``ordering_slot_in_flight``)
   * - T5
     - A late query read from the tokens of a later pair with its identity,
       with no status bit.
     - minor
     - No fix. At the ports it is a query of that later pair running ahead
       (``ordering_pair_two_ahead``). Stated as a limit.
     - none (the engine cannot tell the two apart)
   * - T6
     - "Unfinished from port acceptance" could count a query that waits for
       a slot against the closed slot it needs, which would never free.
     - serious
     - Text only. The RTL and both models count a query against a slot only
       once it is bound to it.
     - model runs ``late`` and ``late.decode`` of both models
   * - T7
     - The timing of the closed flag at the slices was not given, so a slice
       could mask the last row of a pair one cycle early.
     - minor
     - Text only. The flag changes at the bound's edge and travels in the
       same slice input register.
     - pipeline model (release state captured in one register)
   * - T8
     - A pair's first append and ``APPEND_ORDER``, the slot state after
       reset, a redundant condition in the closing rule, and resuming after
       a core reset were not stated.
     - minor
     - Text only.
     - bench run ``resets`` for the restart after a core reset

Review of the rules for waiting and same-cycle queries
------------------------------------------------------

Two later changes to the ordering rules were reviewed from the specification
and the interface document. In the first, a pair's first append closes the
pair of every query that already waits for a slot. In the second, a query of
the older pair closes the newer pair even when that pair's first beat goes on
in the same cycle, and a query counts against its slot from the cycle after
it reaches the scoreboard. The cases were worked through the rules cycle by
cycle. Each finding was then checked against the scoreboard RTL and run on a
copy of the testbench with added sequences, which is not kept. The
``ordering`` run passes on the same RTL. No legal traffic is closed or sets a
status bit by the new rules in the cases that passed: prefill and decode
hosts at a pair boundary, a query of the next pair in the cycle after the
previous pair's first append while that append waits, queries of both layer
tags, a query running ahead, a pair whose identity returns two pairs later
and the position wrap from 65535 to 0. Also passed are a late query that
waits for a slot when the next pair's first append goes on at once and when
it waits, a late query with a query of a later pair running ahead, the
same-cycle case with no earlier query of the older pair unfinished, a core
reset during either wait, and the ``SLOT0``, ``SLOT1`` and ``STATUS``
readings of these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A appends offsets 0 to 3 and its query at 3 is still swept. B holds
       the newer slot with a query at 3 running ahead. B's first beat at
       offset 0 and a second query of A reach the scoreboard in one cycle.
       The beat waits on A's first query, both pairs are closed in that
       cycle, and B's pair has no token. B's query ends empty, A's second
       query reads all four of A's tokens, B's tokens form a new pair from
       offset 0, ``SLOT1`` reads B's old slot closed with no append
       (0x00050F00) and ``STATUS`` reads 0xE. The interface row for this
       case gives the beat as going on, B's query read over offset 0, a new
       pair from offset 1 and 0xA.
     - minor
     - Text only. The interface row gives the outcome of a beat that waits
       on an earlier query of the older pair as well. The specification's
       Closing paragraph already allows both outcomes.
     - bench run ``ordering`` (``ordering_same_cycle_waits``). The bench
       reads from ``kv_ready`` on beat 2 whether such a beat waited.
   * - R2
     - A appends offsets 0 to 3. A's last query at 3 and B's first beat at
       offset 0 are accepted in one cycle, one cycle before the host
       contract allows the append. The query does not count when the beat is
       judged, so B's token overwrites A's offset 0, which the query still
       has to read. A's result lacks offset 0 and ``STATUS`` reads 0. With
       A at offsets 0 to 39 and B at 36 the result lacks offset 36. The
       interface row for an append and a query on one row says that the
       append waits, and the integration notes say that every break is
       recorded.
     - serious
     - The scoreboard sets ``HOST_ORDER`` for a query that reaches it with
       another pair's first beat over a row of its pair, and the reference
       model does the same. The lost row is listed among the contract
       breaks, in the interface row and in the integration notes.
     - bench run ``ordering`` (``ordering_next_append_with_query``, which
       fails on the scoreboard of commit ``ce4c44f``); reference model test
       of the next pair's first append with the last query
   * - R3
     - In ``ordering_same_cycle``, whose first beat goes on, the host sends
       a query of the next pair C right after B's first beat, which is legal
       for C, and the query waits for the older slot. B's next token is the
       first append of the new pair with B's identity, so it closes C's
       query. That query ends empty with ``EMPTY`` and ``SHORT_WINDOW``, and
       C's first append then waits one sweep (1025 cycles) for it.
       ``STATUS`` reads 0xE. The interface row for this case does not give
       it.
     - minor
     - Text only. The interface row names it. Exempting that token from the
       close would need a new rule and model runs.
     - bench run ``ordering`` (``ordering_same_cycle_closes_next``)
   * - R4
     - A's queries are still swept when late queries of A come at both
       layer tags. The first waits for a slot and is closed by C's first
       append. The query port takes the second only once the first is
       bound, after that append, so the second is not closed. It takes the
       closed slot as an open pair and becomes the newer, C becomes the
       older, and C's next query sets ``HOST_ORDER`` and closes it.
       ``STATUS`` reads 0xE. The interface row says that the append's pair
       is served as usual, and the limits name a second late query only
       while the first one's pair holds the newer slot.
     - minor
     - No rule change. At the ports the second query is a query of a later
       pair with A's identity running ahead, which may take that slot
       legally. Text only. The interface row and the limits say that only a
       query that already waits is closed.
     - bench run ``ordering`` (``ordering_late_both_tags``)
