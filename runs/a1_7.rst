Run a1_7: the merge's revision A1 with the current ECO
=======================================================

Revision A1's ECO (``make eco-a1-kva_merge``, ``FLOW_THREADS=4``, commit
83ffec1) was run again on the routed A0 database of the merge of run
``route_4``, then its views (``make eco-a1-views-kva_merge``), its
sign-off and the project's own checks on one level.

Why
---

Run ``a1_6`` (``runs/a1_6.rst``) was made before three changes of the ECO
(commits d698abc and 83ffec1), and it left one signal pin over 90 ps at SS
(``u_staging/g_macro[0].u_sram/place5643/A`` at 93.8 ps, on
``u_staging/word[99]``, whose inverter drives a load 70 um away). Since
then each pass gives the drivers over the target a faster Vt before it
upsizes any, keeps cells whose footprint does not change locked, and gives
a net that upsizing leaves over the target a repeater halfway where its
loads reach over 40 um from the driver (``routed_split_long_nets``,
``KVA_A1_SPLIT_SPAN``).

The ECO
-------

The ECO's lines (``setup`` is the flow's own mode with ``scan_en`` free;
``in func`` is sign-off's ``func`` mode; ``hold`` at the A1 uncertainty)::

    A1 on A0: setup -18.1 ps (TNS -37.3 ps), in func 2.4 ps, hold 5.9 ps, slew misses 203 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 252 nets over 81.0 ps, 241 drivers given a faster Vt, 44 still over
    Upsize: 49 nets over 81.0 ps, 41 drivers upsized, 6 still over
    Split: 10 nets over 81.0 ps, 0 reaching over 40 um given a repeater halfway
    A1 pass 1: 11 cells added, 0 removed, 248 resized, 18 moved of 25062 (0.07%)
    A1 after pass 1: setup -18.7 ps (TNS -52.7 ps), in func -15.0 ps, hold 1.8 ps, slew misses 6 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Vt swap: 55 nets over 81.0 ps, 34 drivers given a faster Vt, 21 still over
    Upsize: 25 nets over 81.0 ps, 18 drivers upsized, 6 still over
    Split: u_staging/word\[117\], 1 of 3 loads up to 60.0 um away, BUFx6f_ASAP7_75t_L at (112.5, 29.0)
    Split: u_staging/word\[248\], 1 of 2 loads up to 70.4 um away, BUFx6f_ASAP7_75t_L at (111.0, 34.2)
    A1 pass 2: 9 cells added, 0 removed, 50 resized, 6 moved of 25073 (0.02%)
    A1 after pass 2: setup -18.5 ps (TNS -37.7 ps), in func 10.2 ps, hold 6.3 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 against A0 (at most 2% moved): 20 cells added, 0 removed, 281 resized, 21 moved of 25062 (0.08%)
    Vt swap: 23 nets over 81.0 ps, 14 drivers given a faster Vt, 5 still over
    A1 after the Vt swap: setup -18.5 ps (TNS -37.7 ps), in func 10.2 ps, hold 6.3 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0

The passes stopped after the second, with setup in ``func``, hold and slew
met. ``word[99]`` was not over the target after the first Vt swap, so it
got no repeater; two other ``word`` nets did. Run ``a1_6`` had moved 131
cells (0.52%) in four passes. The layout picture is ``a1_7_merge.png``.

Sign-off
--------

``signoff run signoff/kva_merge_a1.toml -j 4 --record`` (recorded in
``runs/signoff.csv``)::

    PASS  slack        setup/func/SS +2.6 ps; hold/func/FF +8.4 ps (10 ps of hold uncertainty)
    PASS  frozen       ports, pins, pin_order, outline, clock_tree, logic: 0 changes
    PASS  routing, drc (3 of 3), lvs, equiv, crossings, clocks, power (16.7 mW), ir (0.18%), bench, gatesim, mutants and the rest
    OPEN  electrical   slew/func/SS: 6 pins over; worst u_datapath/u_multiplier/clkbuf_near_17546/A 0.1093 ns,
                       clkbuf_leaf_22_u_input/beat_clk/A 0.09542 ns (at most 0.09); 2 at TT, 6 at FF
                       [open: tool: kva_merge-a1:electrical]
    SIGNOFF OPEN kva_merge-a1 (not signed off): 28 passed; open: electrical

Every pin over is a clock-tree buffer's input, which the specification
holds to 120 ps in revision A1 and sign-off holds to 90 ps (the ``tool:``
row ``kva_merge-a1:electrical``). The same sign-off without ``--record``
gave the same verdict (29 passed, the ``record`` check among them).

Own checks
----------

``make <target> CHECK_VARIANT=a1 CHECK_THREADS=2`` for the merge, and
``make scan-sim-kva_merge SCAN_VARIANT=a1``::

    slew-split-kva_merge      PASS: data pins 0 of 76100 over 90 ps at slow (worst 81.8 ps), typical (79.1 ps) and fast (81.5 ps);
                                    clock pins 0 of 3195 over 120 ps (worst u_datapath/u_multiplier/clkbuf_near_17546/A 109.3 ps at slow)
    eco-changes-kva_merge     PASS: 20 cells added, 0 removed, 57 resized, 236 given another Vt, 21 moved of 23777 (0.09%)
    shift-timing-kva_merge    PASS: shift hold +24.6 ps at SS, +8.4 ps at FF
    check-targets-kva_merge   PASS: SLVT 26.6%, hold-buffer area 6.94%, all targets met at slow and fast
    scan-sim-kva_merge        SCAN PASS, 4 of 4 chains

The ECO's moved count (0.08%) and ``eco-changes`` (0.09%) count over
different instance sets (the ECO counts every instance, the check only
the logic cells); both are under 2%.

Not run here: the flat timing and port budgets across the A1 hierarchy,
which need the engine's A1 (``runs/engine_route_10.rst``).
