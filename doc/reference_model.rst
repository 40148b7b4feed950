Reference model
===============

The reference model computes every result of the engine bit for bit from the
numerics and the storage, window and ordering rules of the specification
(``doc/specification.rst``). It is plain Python 3.11 with the standard
library only, and its tests need ``pytest``. A second, independent model
computes the same attention in double precision, and the difference between
the two is held to the error bound derived below. The vector files that the testbench reads are
written from the bit-exact model.

============================ ===============================================
File                         Contents
============================ ===============================================
``model/kva_ref.py``         bit-exact datapath and transaction-level engine
``model/kva_float.py``       floating-point attention, windows and error bound
``model/kva_vectors.py``     vector file reader and writer
``scripts/gen_vectors.py``   generator of ``tests/cases/vectors_*.txt``
``tests/model/``             pytest tests of all of the above
``mk/ref.mk``                the ``ref`` target
============================ ===============================================

Running the checks
------------------

You run the tests and the check of the committed vector files with::

    make ref

The target runs ``pytest`` on ``tests/model``, regenerates every vector file
into ``build/ref/vectors`` and fails when one of them differs from its copy
in ``tests/cases``. Install ``pytest`` with pip if it is missing. After a
change to the model or the generator you rewrite the committed files with::

    python3 scripts/gen_vectors.py

and commit them with the change. Every random choice is seeded, so the files
only change when the model or a case changes.

Using the model
---------------

The engine takes appends and queries in the order in which the engine accepts
them and returns the results in query order:

.. code-block:: python

    import sys
    sys.path.insert(0, "model")
    from kva_ref import Engine, Query, Token

    engine = Engine()
    engine.append(Token(seq=0, tag=2, pos=0, key_scale=122, value_scale=127,
                        key=key_codes, value=value_codes))
    engine.query(Query(seq=0, tag=3, pos=0, scale=126, elements=query_codes))
    results = engine.finish()
    print(results[0].empty, results[0].codes, results[0].window, engine.status)

``key_codes``, ``value_codes`` and ``query_codes`` are 64 FP8 E4M3 codes each,
element 0 first. Scales are E8M0 codes. A result holds the empty flag, the 64
BF16 codes, the positions of the tokens that took part, and whether the query
set ``HOST_ORDER`` or ``SHORT_WINDOW``.

The datapath functions can also be called alone. ``attend(query, tokens)``
answers a query against a list of tokens that all take part, and the
functions below it follow the steps of the specification:

=========================== ================================================
Function                    Step
=========================== ================================================
``decode_e4m3``             element decoding to magnitude and exponent
``dot_product``             43-bit sum ``D``
``score``                   shift by ``h`` and saturation to 20 bits
``EXP2``                    the fraction table, by the same formula as
                            ``scripts/gen_exp2_table.py``
``sweep_token``             softmax state and accumulator update of one token
``sweep_slice``             the partial of one slice over its rows
``merge``                   alignment, reciprocal and BF16 conversion
=========================== ================================================

The model checks every width that the specification states (``D``, ``M``,
``S``, ``A``, ``P``, the accumulators, the merge sums and ``R``) and raises
``WidthError`` if a value leaves it.

Transaction-level engine
------------------------

The engine stores tokens in four slices of 64 rows, with a valid flag and the
metadata of each row, and keeps the two scoreboard slots of the
specification. A query is answered when its pair has an appended token and
the highest appended offset of the pair has reached the query's offset, or
when its pair is closed. It is then answered from the rows that match it at
that point, which under the host contract is the result that the engine
gives at any timing. Rows are swept in row order in each slice, and the four
partials are merged as in the specification.

The STATUS bits that follow from the order of operations are accumulated in
``engine.status``:

=================== ========================================================
Bit                 Set by the model when
=================== ========================================================
``APPEND_ORDER``    an append of a pair that already has appends is not one
                    above the last appended offset
``HOST_ORDER``      a query's pair is held in the older slot
``EMPTY``           a result has no matching token
``SHORT_WINDOW``    a query is answered because its pair was closed before
                    the query's offset was appended
=================== ========================================================

The engine raises ``OrderError`` for an order that it could never accept,
because it would wait for ever. That is a query of a new pair while the older
slot still has a query that waits for appends, or a query that is still
waiting at ``finish()``. ``query_ready`` and ``append_ready`` tell whether an
operation can be taken at this point, and the tests use them to build other
legal acceptance orders of the same file.

The model reads the slot rules of the specification as follows where the
text leaves a choice:

* The first append of a pair closes the other slot's pair only when the
  appending pair holds the newer slot. Read literally, the rule would close a
  pair whose queries took the newer slot before the previous pair's first
  append, and those queries would come back empty. The host contract allows
  that order (``test_older_pair_first_append_does_not_close_the_newer``).
  With the literal rule, random acceptance orders of five of the seven
  vector files gave results that differ from the file.
* A slot whose pair is closed is not matched again. A closed pair that comes
  back, by a late query or by appends after one other pair, is a new pair and
  takes a slot again. Its window starts at its new first appended offset. A
  late query waits until the next pair's first append closes it, and is then
  empty with ``SHORT_WINDOW``.
* A first append that needs the older slot while that slot still has
  waiting queries closes the older pair, so those queries end with
  ``SHORT_WINDOW`` instead of holding the append for ever.
* ``HOST_ORDER`` is therefore set by a query of the older slot's pair while
  that pair is still open, which happens when a later pair has taken the
  newer slot with its queries.
* A query whose pair is closed before anything of it was appended is empty
  and sets both ``EMPTY`` and ``SHORT_WINDOW``.

Vector files
------------

``scripts/gen_vectors.py`` writes the files ``tests/cases/vectors_*.txt``.
Each line is one record with fields separated by single spaces. Numbers are
decimal, and ``#`` starts a comment line:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Record
     - Meaning
   * - ``A <seq> <tag> <pos> <kscale> <vscale> <KEYHEX> <VALHEX>``
     - An append. The key and the value are 128 hex digits each, element 0
       first (its code is the first two digits).
   * - ``Q <seq> <tag> <pos> <qscale> <QHEX>``
     - A query, 128 hex digits, element 0 first.
   * - ``R <empty> <RESULTHEX>``
     - The expected result of the ``Q`` line above it. ``empty`` is 0 or 1,
       and the result is 256 hex digits, four for each BF16 element, element
       0 first.

The file order is a legal host order. Appends go to the append port and
queries to the query port, each in file order. A query may be sent before
the appends above it have completed, because it waits for them. The first
append of a new pair must be sent only after every query above it has been
accepted. Under the host contract the results then do not depend on timing.
The first comment line of each file says that it is generated, and the third
gives the counts and the value of ``STATUS`` after the last result.

====================== ======= ======= ======= ==============================================
File                   Appends Queries Cycles  Case
====================== ======= ======= ======= ==============================================
``vectors_tile``       256     5       3,584   random numerics in one full tile
``vectors_scales``     160     14      7,808   extreme scales, 16 tokens in each of ten
                                               tiles (below)
``vectors_empty``      8       4       2,080   windows below the pair's first appended
                                               offset, one query sent before any append
``vectors_prompts``    20      20      10,320  prompts of 1, 2 and 3 tokens at position 0
                                               and at 65530, decode steps across 65535 to 0
``vectors_sets``       40      11      5,792   two KV sets switching six times, one query
                                               sent ahead of its pair's appends
``vectors_sequence``   62      6       3,320   a new sequence on the same layers (sequence
                                               bit flipped, positions restart)
``vectors_prefill``    768     12      9,216   prefill of three tiles, odd layer's queries
                                               trailing inside each tile
====================== ======= ======= ======= ==============================================

The cycle figure is four cycles for each append and 512 for each query at
8 lanes, with no overlap. The ten tiles of ``vectors_scales`` hold, in order:
every value 448 at value scale 1, every value 1.0 at value scale 2^-30,
every value -448 at value scale 2^127 (negative infinity), random values at
value scale 2^128, random values at value scale 2^-127, value scales spread
over the whole E8M0 range, saturated scores, scores of 0 and -1 only,
subnormal keys and values, and key scales spread over the whole range.

Floating-point reference
------------------------

``kva_float.attention`` decodes the elements by the E4M3 definition and
forms each score ``s`` as the dot product times both scales in double
precision. The dot product is exact, because the exact sum needs 43 bits and
``math.fsum`` rounds only once. The score is clamped to the engine's range,
-2048 to 2048 - 2^-8, and the result is

.. math::

   r_j = \sum_i p_i v_{ij}, \qquad p_i = w_i / Z, \qquad
   w_i = 2^{s_i - s_{max}}, \qquad Z = \sum_i w_i

where ``v`` are the values times their scales. ``kva_float.windows`` picks the
tokens of each query on its own terms, without the slot logic. A run is a
block of consecutive appends of one pair, and a query attends the run of its
pair that is in progress where the query stands in the file (or the run that
starts next), from the run's first position through the query's position.

Error bound
-----------

Let ``N`` be the number of tokens in the window, ``λ_i = 2^(Sv_i - 127)`` the
value scale of token ``i`` and ``m_j = Σ p_i |v_ij|``. The bound on element
``j`` of the model's result ``y_j`` is

.. math::

   |y_j - r_j| \le \left(\kappa + \frac{(1+\kappa)\gamma}{1-\gamma}\right) m_j
   + \delta_j + 2^{-26}\,(q\,m_j + \delta_j) + \tfrac12\,\mathrm{ulp}(y_j)

with these terms:

1. **Weights.** The model's weight of a token is ``W * 2^(I-15)``. Its score
   is truncated by less than 2^-8, and the table entry is rounded by at most
   2^-16 relative. Each weight is therefore ``2^s_i`` times a factor between
   ``c_lo = 2^(-1/256) (1 - 2^-16)`` and ``c_hi = 1 + 2^-16``. Normalized,
   each ``p_i`` changes by at most ``κ p_i`` with
   ``κ = c_hi / c_lo - 1 = 0.00274``.
2. **Sum.** Each token after the first in a slice causes one truncating shift,
   of ``S`` when it raises the maximum or of ``W`` otherwise, and the merge
   adds at most three more. Each loses less than
   ``min(2^-15 2^smax, c_hi 2^s_i)``. The relative loss of the sum is
   ``γ = min((N - 1) 2^-15, (Σ min(2^-15, c_hi w_i) + 3 * 2^-15) / (c_lo Z))``,
   and the model's sum is at least ``D = (1 - γ) c_lo Z 2^smax``.
3. **Accumulators.** One accumulator unit is ``2^(A-134)``, and
   ``2^A <= 2^smax max(w_i λ_i)``, so in result units it is at most
   ``U = 2^-7 max(w_i λ_i) / ((1 - γ) c_lo Z)``. The truncation of each term
   loses less than one unit and less than the term itself. A rescale caused
   by token ``i`` loses less than one unit of its own exponent, which is
   ``2^-7 w_i λ_i 2^smax``. The merge loses less than three units. With
   ``q = (1 + κ) / (1 - γ)`` this gives
   ``δ_j = Σ min(U, q p_i |v_ij|) + 2^-7 Σ p_i λ_i / ((1 - γ) c_lo) + 3U``.
4. **Reciprocal.** ``R = floor(2^52 / sn)`` is low by less than 2^-26
   relative.
5. **BF16.** Rounding to nearest even adds half a unit in the last place of
   the model's result. A result that is flushed to zero was below 2^-126, so
   the last term is 2^-126 for a zero. A result is infinite exactly when the
   unrounded value reaches ``(2 - 2^-8) 2^127``, and the check accepts an
   infinity only when the reference plus the bound reaches that value.

The third term shows the main limit of the numerics. The accumulators keep
seven fraction bits of the value scale at the largest weight. An element far
below its vector's scale (a subnormal code at scale 1, for example) keeps
only one or two bits. With every value 1.0 at 2^-30, the single token of
the test returned 2^-30 less two BF16 steps. Elements near the top of the E4M3 range
keep about eight bits, as BF16 does.

``kva_float.check_element`` applies the bound to one element, and the tests
apply it to every element of every result.

Tests and results
-----------------

``make ref`` ran 56 tests in about 6 seconds on one thread, all passing, and
the regenerated vector files matched the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test file
     - Contents
   * - ``test_numerics.py``
     - Decoding of all 256 codes, the table against
       ``rtl/slice/kva_exp2_table.sv`` and the generator, exact dot products,
       score shifts and saturation, the softmax state by hand, BF16 rounding,
       overflow and flush, empty partials, widths at their limits, every value
       448 and every value 1.0 at 2^-30.
   * - ``test_engine.py``
     - Prompts, the wrap, windows, waiting queries, sequences, set switches,
       the STATUS bits and ``OrderError``.
   * - ``test_float_bound.py``
     - 60 random queries with moderate and 60 with extreme scales, 1 to 256
       tokens each, against the bound.
   * - ``test_orders.py``
     - Every committed file replayed in 12 random acceptance orders that
       follow the file order rules below, with the results checked against the
       file.
   * - ``test_vectors.py``
     - Every committed file replayed through the engine, its windows compared
       with the run windows of the floating-point reference, and every
       element checked against the bound.

============================================= ============ ================
Run                                           Worst error  Largest error
                                              over bound   over largest
                                                           result
============================================= ============ ================
60 random queries, moderate scales            0.696        3.7e-3
60 random queries, extreme scales             0.760        2.8e-3
vector files, all 72 queries                  0.793
============================================= ============ ================

On the moderate queries the largest error was 0.37% of the largest result of
its query (0.18% in the median query), and the bound was at most 1.3% (0.6% in
the median query). Every value 448 at value scale 1 gave
exactly 448 (``0x43E0``) for 1, 5, 64 and 256 tokens. Every value 1.0 at
2^-30 gave ``0x307E`` for one token, ``0x307F`` for five and exactly 2^-30
(``0x3080``) for 64 and 256 tokens, against a reference of exactly 2^-30.

The model is not a cycle model. It does not give the ready and valid timing,
the latency from append to result, the counters and slot registers, resets
or the ring. It has not been compared with the RTL here. The testbench reads
the vector files for that.
