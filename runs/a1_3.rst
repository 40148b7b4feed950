Runs a1_3 and a1_4: revision A1 on the partitions of run route_4, with drivers upsized on the routed wires
=========================================================================================================

Revision A1's ECO (``eco/a1.tcl``, ``make eco-a1-<level>``) was run again on
the routed A0 databases of run ``route_4`` (``runs/route_4.rst``), with the
repair pass of commits 719bc83 to 28a3c47: each pass first upsizes the
drivers of the nets that read over the slew target on the extracted wires,
and slew misses are counted with the clock tree against its own 120 ps.
``FLOW_THREADS=4``, on a machine shared with the engine's detailed routing.

Why the upsizing
----------------

The merge's A1 of the previous round (``a1_2``) ended with ``mo_data[218]``
at 97.6 ps against 90 ps after two passes. The repair's log shows why its
slew repairs fell short on a routed database::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

``repair_design`` reads the extracted parasitics to find the misses, but
estimates the repaired nets from their placement, and has no parasitics at
all for the nets it creates. The driver of ``mo_data[218]`` is
``output1116``, a BUFx3 42 um from the pin. Estimating the global routes
again (``estimate_parasitics -global_routing``) was tried on a copy and
replaced the extracted parasitics of every net (worst setup -383.4 to
-402.8 ps in the flow's mode), so it was not taken.

Each pass now begins with ``routed_upsize_drivers``: for every signal net
with a pin over the target (90 ps less 10%), the driver gets the smallest
cell of its family and Vt that meets the target on the net's extracted
wire, or the one that comes closest. A resized cell keeps its net's wire,
so each trial reads the routed slew. On a copy of ``a1_2``'s result it
cleared every signal pin over 90 ps (26 drivers upsized, ``mo_data[218]``
97.6 to 80.5 ps with a BUFx4f).

Three faults in the first version of that step were found on the copy and
fixed before the run: OpenSTA's ``slew_max`` property of a port gives one
edge (79.9 ps for ``mo_data[218]``, whose pin reads 97.6 ps); the clock
nets that the tree builder named after hierarchical nets carry an escaped
``/`` in the database, so that a lookup by the timer's name missed them and
counted clock pins as signal pins; and with two corners loaded a library
cell's name gives two cells. The first two ECO attempts of this round
stopped on the last two (``STA-0100``, ``STA-2201``) before any change.

Merge
-----

From ``build/flow/kva_merge/results/asap7/kva_merge/base/6_final.odb`` of
run ``route_4``; the ECO's closing lines of each pass::

    A1 on A0: setup -18.1 ps (TNS -37.3 ps), in func 2.4 ps, hold 5.9 ps, slew misses 203 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 252 nets over 81.0 ps, 179 drivers upsized, 71 still over
    A1 pass 1: 143 cells added, 0 removed, 209 resized, 101 moved of 25062 (0.40%)
    A1 after pass 1: setup -18.4 ps (TNS -52.3 ps), in func -13.3 ps, hold 4.5 ps, slew misses 36 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 64 nets over 81.0 ps, 50 drivers upsized, 15 still over
    A1 pass 2: 24 cells added, 0 removed, 63 resized, 45 moved of 25205 (0.18%)
    A1 after pass 2: setup -17.9 ps (TNS -38.5 ps), in func -0.6 ps, hold 5.6 ps, slew misses 2 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 32 nets over 81.0 ps, 20 drivers upsized, 9 still over
    A1 pass 3: 12 cells added, 0 removed, 30 resized, 19 moved of 25229 (0.08%)
    A1 after pass 3: setup -16.8 ps (TNS -38.9 ps), in func 0.6 ps, hold 4.9 ps, slew misses 1 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 against A0 (at most 2% moved): 179 cells added, 0 removed, 273 resized, 147 moved of 25062 (0.59%)

("setup" is the flow's own mode with ``scan_en`` free, which times the scan
shift hops at 909 ps; sign-off times ``func`` with ``scan_en`` at 0.) The
misses after pass 1 lay on buffers that ``repair_design`` had added in the
same pass (``u_staging/g_macro[0].u_sram/place55xx``) and on the staging
word inverters that the upsized buffers load; each later pass upsized most
of them. Every detailed route of the touched nets ended with no violation.

``signoff run signoff/kva_merge_a1.toml --record`` (``SIGNOFF FAIL``, 28
checks pass, electrical fails)::

    PASS  slack: setup/func/SS 0.000609 ns, u_align/total[25] to u_multiplier/saved_sum[42]; hold +7.5 ps
    PASS  frozen: ports, pins, pin_order, outline, clock_tree, logic: 0 changes
    PASS  routing 0 violations, drc (258 rules), lvs, equiv (2696 of 2696 registers)
    PASS  clocks: port skew 43.2 ps at SS (at most 45.45), clock-pin slew 47.0 ps at TT
    fail slew/func/SS: 7 pins over; worst u_datapath/u_multiplier/clkbuf_near_17546/A 0.1099 ns (at most 0.09),
         clkbuf_leaf_22_u_input/beat_clk/A 0.09498 ns (at most 0.09)

Six of the seven pins are inputs of clock-tree buffers (``clkbuf_near_17546``
and five leaf buffers of the gated ``beat_clk``), which the specification
holds to 120 ps in A1 and sign-off holds to the data-path 90 ps (see
"Clock-tree pins" below). The seventh is a signal pin,
``u_staging/g_macro[0].u_sram/place5738/A`` at 92.4 ps, a buffer input that
the third pass left. ``make slew-split-kva_merge`` on the same database::

    FAIL: data pins: 1 of 76418 over 90 ps at slow, worst u_staging/g_macro[0].u_sram/place5738/A 92.4 ps
    PASS: clock pins: 0 of 3195 over 120 ps at slow, worst u_datapath/u_multiplier/clkbuf_near_17546/A 109.9 ps
    PASS: data pins: 0 of 76418 over 90 ps at typical ...
    PASS: data pins: 0 of 76418 over 90 ps at fast ...

Against ``a1_2`` the signal pins over 90 ps fell from 6 to 1, and the moved
cells rose from 13 to 147 (0.59%, against 2%): a resized cell is legalized
again and moves when it grows.

Clock-tree pins
---------------

The A1 constraints hold signal nets to 90 ps with ``set_max_transition 90
-data_path [all_clocks]`` and keep 120 ps on the design. OpenSTA gives a pin
a clock's limit only where the clock is ideal, so on a propagated tree every
clock pin gets the data-path limit, and sign-off's electrical check, which
reads OpenSTA's limit report, holds the frozen tree's buffer inputs to
90 ps. The tree is frozen in A1 and stays at A0's slews, so the item is a
fault of the check for this design and stands as a ``tool:`` row in
``signoff/pending``, and ``make slew-split`` (``scripts/checks/slew_split.tcl``)
stands in: it times the same netlist, constraints and parasitics and holds
each pin by its net's kind in the database. It was seen to fail on run
``route_3``'s A1 trial (309 signal pins over 90 ps at SS).

Merge, run a1_4
---------------

Run ``a1_3``'s third pass had ended at +0.6 ps ``func`` setup after its
second pass had read -0.6 ps on the new wires, though the repair had
reached +2.4 ps. Run ``a1_4`` (commits 74e9942 to f4a5cf3,
``FLOW_THREADS=7``) repaired setup to 5 ps beyond the constraint
(``KVA_A1_SETUP_MARGIN``), allowed four passes, of which a pass after the
first only upsizes drivers once setup and hold are met, and ended with the
Vt step of ``eco/a1_vt.tcl``::

    A1 after pass 1: setup -18.5 ps (TNS -50.0 ps), in func -12.2 ps, hold 4.7 ps, slew misses 24 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 after pass 2: setup -18.3 ps (TNS -38.0 ps), in func 0.4 ps, hold 5.2 ps, slew misses 12 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 pass 3: 0 cells added, 0 removed, 23 resized, 11 moved of 25224 (0.04%)
    A1 after pass 3: setup -17.0 ps (TNS -39.2 ps), in func 0.8 ps, hold 4.8 ps, slew misses 5 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 pass 4: 0 cells added, 0 removed, 10 resized, 6 moved of 25224 (0.02%)
    A1 after pass 4: setup -17.0 ps (TNS -39.2 ps), in func 0.9 ps, hold 4.9 ps, slew misses 10 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 22 nets over 81.0 ps, 18 drivers given a faster Vt, 2 still over
    A1 after the Vt swap: setup -17.0 ps (TNS -39.2 ps), in func 0.9 ps, hold 1.1 ps, slew misses 4 (clock-tree pins over 120 ps: 0), capacitance misses 0

The 5 ps margin did not hold either: pass 1 read -12.2 ps on its new wires.
The upsizing-only fourth pass doubled the misses, because each resized
cell that grows is legalized again and its neighbours' nets are routed
again. The misses that are left lie behind hold buffers: ``hold7953`` and
``hold8007``, HB4xp67 delay cells that the hold repair added (the largest
of their family), drive the staging word inverters ``_1809_`` and
``_1665_`` over wires that the repair had estimated at no length; the Vt
step gave them SLVT and took them from 180.5 to 125.6 ps and from 156.4
to 108.5 ps, and took the worst hold from +4.9 to +1.1 ps.

``signoff run signoff/kva_merge_a1.toml --record`` (``SIGNOFF FAIL``, 28
checks pass, electrical fails)::

    PASS  slack: setup/func/SS +0.9 ps, hold +1.1 ps
    PASS  frozen, routing, drc, lvs, equiv, clocks
    fail slew/func/SS: 10 pins over; worst u_staging/_1809_/A 0.1256 ns (at most 0.09), u_staging/hold7953/Y 0.1256 ns (at most 0.09)

Ten pins over at SS: the four signal pins of those two nets and the six
clock-tree pins of run ``a1_3``. The project's checks on the same
databases (``make ... CHECK_VARIANT=a1``, ``SCAN_VARIANT=a1``)::

    slew-split: FAIL: data pins: 4 of 76384 over 90 ps at slow, worst u_staging/_1809_/A 125.6 ps
                PASS: clock pins: 0 of 3195 over 120 ps at slow, worst clkbuf_near_17546/A 111.3 ps
                PASS at typical and fast (signal pins worst 89.8 and 74.2 ps)
    eco-changes: 162 cells added, 0 removed, 269 resized, 23 given another Vt, 143 moved of 23777 (0.60%): PASS
    shift-timing: setup +4125.5 ps at SS, hold +30.6 ps at SS and +1.1 ps at FF: PASS
    check-targets: SLVT 25.7%, hold-buffer area 6.95%, starting utilization: PASS at SS and FF
    scan-sim: all 4 chains shift: SCAN PASS

Run ``a1_3``'s database was overwritten by run ``a1_4``, which is worse on
signal slew (4 pins against 1) and on hold (+1.1 against +7.5 ps), so both
are recorded here; ``runs/signoff.csv`` holds run ``a1_4``'s figures.

Slice, run a1_3
---------------

From ``build/flow/kva_slice/results/asap7/kva_slice/base/6_final.odb`` of
run ``route_4``, with the scripts of run ``a1_4`` (commit 74e9942 and the
Vt step of commit f4a5cf3, ``FLOW_THREADS=4``). A first attempt in this
round was ended by the kernel for memory beside the engine's detailed
routing, and a second one was stopped to take the 5 ps setup margin; this
is the third::

    A1 on A0: setup 14.9 ps (TNS 0.0 ps), in func 21.7 ps, hold 7.8 ps, slew misses 208 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 270 nets over 81.0 ps, 146 drivers upsized, 124 still over
    A1 pass 1: 236 cells added, 0 removed, 153 resized, 72 moved of 47502 (0.15%)
    A1 after pass 1: setup -0.7 ps (TNS -0.7 ps), in func -0.7 ps, hold 5.4 ps, slew misses 18 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 pass 2: 14 cells added, 0 removed, 27 resized, 12 moved of 47738 (0.03%)
    A1 after pass 2: setup 2.8 ps (TNS 0.0 ps), in func 2.8 ps, hold 5.3 ps, slew misses 3 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 pass 3: 0 cells added, 0 removed, 4 resized, 1 moved of 47752 (0.00%)
    A1 after pass 3: setup 3.1 ps (TNS 0.0 ps), in func 3.1 ps, hold 5.3 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 5 nets over 81.0 ps, 2 drivers given a faster Vt, 0 still over
    A1 after the Vt swap: setup 3.1 ps (TNS 0.0 ps), in func 3.1 ps, hold 5.3 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0

Every detailed route of the touched nets ended with no violation. The
project's checks on the A1 databases::

    slew-split: PASS at SS, TT and FF: 0 of 145455 signal pins over 90 ps (worst 80.9 ps at SS),
                clock pins within 120 ps (worst clkbuf_0_core_clk/A 105.1 ps at SS)
    eco-changes: 250 cells added, 0 removed, 167 resized, 7 given another Vt, 79 moved of 44956 (0.18%): PASS
    shift-timing: setup +4116.2 ps at SS, hold +7.8 ps at SS and +5.3 ps at FF: PASS
    check-targets: SLVT 22.0%, hold-buffer area 3.62%, starting utilization: PASS at SS and FF
    scan-sim: all 4 chains shift: SCAN PASS

``signoff run signoff/kva_slice_a1.toml --record`` (``SIGNOFF FAIL``, 28
checks pass, electrical fails on clock-tree pins alone)::

    PASS  slack: setup/func/SS 0.003073 ns, u_pv/term_rescale[0] to u_partial accumulators[18]; hold/func/FF 0.00535 ns
    PASS  frozen, routing, drc, lvs, equiv, ir, bench, gatesim
    PASS  clocks: port skew 25.8 ps at SS (at most 45.45), clock-pin slew 51.5 ps at TT
    fail slew/func/SS: 2 pins over; worst clkbuf_0_core_clk/A 0.1051 ns (at most 0.09), delaybuf_13_core_clk/A 0.09595 ns (at most 0.09)

Both pins are clock-tree buffer inputs, which the specification holds to
120 ps in A1; with the ``tool:`` row ``kva_slice-a1:electrical`` in
``signoff/pending`` the verdict is SIGNOFF OPEN, and ``make
slew-split-kva_slice`` stands in for the item.

What the next attempt needs
---------------------------

* The hold repair's delay cells must not be left driving long wires: bound
  the wire an HB cell may drive, or size or buffer the nets behind new hold
  cells in the pass that adds them, where their routed length is not yet
  known.
* The repair's own estimate of setup after a pass misses by 13 to 17 ps on
  the merge, because the nets it adds have no wire until they are routed.
  A margin of that size, or a pass that only reads the routed result before
  committing, would stop the passes from trading setup against slew.
* Routing the neighbours' nets again after every resize moves slews that
  were met; Vt swaps move nothing and should come before resizing where they
  suffice.

The engine's A1 needs its routed A0, and flat timing and the port budgets
on A1 need the engine; neither was run.
