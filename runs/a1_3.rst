Run a1_3: revision A1 on the partitions of run route_4, with drivers upsized on the routed wires
================================================================================================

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

What was not run
----------------

The own checks and scan simulation on A1 (``make own-checks
CHECK_VARIANT=a1``, ``make scan-sim SCAN_VARIANT=a1``) need the engine's A1,
which has no routed A0 to start from.
