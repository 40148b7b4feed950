Runs a1_5 and a1_6: the merge's revision A1 with the hold buffers' loads in view
================================================================================

Revision A1's ECO (``make eco-a1-kva_merge``, ``FLOW_THREADS=6``) was run
twice more on the routed A0 database of the merge of run ``route_4``, with the
repair procedures of commit 1e18017 (``scripts/flow/routed_repair.tcl``).

Why
---

Run ``a1_4`` (``runs/a1_3.rst``) left four signal pins over 90 ps at SS,
worst ``u_staging/_1809_/A`` at 125.6 ps. A look at its database (an
OpenROAD session on ``a1/6_final.odb``) showed that the hold buffer
``u_staging/hold7953`` (HB4xp67, placed by the A0 repair after routing)
stands 4 um from that pin, whose cell had become an INVx13.

Run a1_5: a buffer before the loads of slow hold cells
------------------------------------------------------

The first fix put a buffer in front of the loads of any HB cell whose net
reads over the target right after the hold repair (``routed_buffer_hold_loads``).
It found nothing to do in any pass::

    Hold loads: 0 hold delay cells over 81.0 ps given a buffer in front of their loads, 0 still over

and the run ended as ``a1_4`` had. Its log gave the cause: the upsizing at
the start of each pass took the inverter that the hold buffer drives one
size up at a time, reading only the inverter's own net::

    Upsize: u_staging/_1809_ INVx4_ASAP7_75t_R to INVx5_ASAP7_75t_R, slew 84.9 to 78.3 ps on u_staging/word\[99\]
    Upsize: u_staging/_1809_ INVx5_ASAP7_75t_R to INVx6_ASAP7_75t_R, slew 83.5 to 80.2 ps on u_staging/word\[99\]
    Upsize: u_staging/_1809_ INVx6_ASAP7_75t_R to INVx13_ASAP7_75t_R, slew 91.6 to 85.7 ps on u_staging/word\[99\]
    Vt swap: u_staging/hold7953 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL, slew 180.5 to 125.6 ps on u_staging/net7949

Each larger inverter loads the hold buffer's net more, and the HB family
has no larger size. Run a1_5 was stopped in its final report.

Run a1_6: upsizing reads the driver's input nets
------------------------------------------------

``routed_upsize_drivers`` now reads, for each trial size, the slew on the
pins of the driver's own input nets as well, and keeps the size with the
lowest worst slew over both. The ECO's lines (``setup`` is the flow's own
mode with ``scan_en`` free; ``in func`` is sign-off's ``func`` mode)::

    A1 on A0: setup -18.1 ps (TNS -37.3 ps), in func 2.4 ps, hold 5.9 ps, slew misses 203 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Upsize: 252 nets over 81.0 ps, 172 drivers upsized, 91 still over
    A1 pass 1: 145 cells added, 0 removed, 191 resized, 89 moved of 25062 (0.36%)
    A1 after pass 1: setup -18.8 ps (TNS -46.9 ps), in func -9.1 ps, hold 4.7 ps, slew misses 40 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 pass 2: 28 cells added, 0 removed, 67 resized, 40 moved of 25207 (0.16%)
    A1 after pass 2: setup -16.5 ps (TNS -38.2 ps), in func 1.7 ps, hold 5.2 ps, slew misses 18 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 pass 3: 0 cells added, 0 removed, 20 resized, 11 moved of 25235 (0.04%)
    A1 after pass 3: setup -16.7 ps (TNS -38.2 ps), in func 0.5 ps, hold 5.2 ps, slew misses 5 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 pass 4: 0 cells added, 0 removed, 8 resized, 1 moved of 25235 (0.00%)
    A1 after pass 4: setup -16.6 ps (TNS -38.2 ps), in func 0.3 ps, hold 5.2 ps, slew misses 5 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 against A0 (at most 2% moved): 173 cells added, 0 removed, 263 resized, 131 moved of 25062 (0.52%)
    Vt swap: u_staging/_1809_ INVx5_ASAP7_75t_R to INVx5_ASAP7_75t_SL, slew 104.3 to 93.8 ps on u_staging/word\[99\]
    Vt swap: 23 nets over 81.0 ps, 19 drivers given a faster Vt, 2 still over
    A1 after the Vt swap: setup -16.6 ps (TNS -38.2 ps), in func 5.9 ps, hold 5.2 ps, slew misses 1 (clock-tree pins over 120 ps: 0), capacitance misses 0

The hold buffers now stay within the target (``hold7953`` is no longer
among the misses), and the one pin left over is on the inverter's own net,
``word[99]``, which the inverter, held at INVx5 by its input net, drives at
93.8 ps. Splitting that net's load, or a faster cell than HB4xp67 ahead of
the inverter, would take a pass that adds cells; the last passes only
upsize (``runs/a1_3.rst`` says why), so neither was tried.

Sign-off
--------

``signoff run signoff/kva_merge_a1.toml --record`` (recorded in
``runs/signoff.csv``): **SIGNOFF OPEN**, 28 checks pass, open: electrical
(the row ``kva_merge-a1:electrical``)::

    PASS  slack: setup/func/SS 0.005633 ns (mo_ready to u_output/mo_data[179]); hold/func/FF 0.007154 ns
    PASS  clocks: port_skew/func/SS 0.043221 ns (at most 0.04545), 0 of 1238 port registers over
    PASS  frozen, routing, drc, lvs, equiv, rtl, gatesim, ir, bench, mutants
    OPEN  electrical slew/func/SS: 7 pins over; worst u_datapath/u_multiplier/clkbuf_near_17546/A 0.11 ns (at most 0.09)

Six of the seven pins at SS are clock-tree buffer inputs, held by sign-off
to the signal nets' 90 ps (the ``tool:`` row); the seventh is the design's
own miss, ``word[99]`` at 93.8 ps. Against run ``a1_4``: setup +0.9 to
+5.6 ps, hold +1.1 to +7.2 ps, signal pins over 90 ps 4 to 1.

Own checks on the A1 database (``CHECK_VARIANT=a1``, ``SCAN_VARIANT=a1``)::

    make slew-split-kva_merge    FAIL: data pins: 1 of 76406 over 90 ps at slow, worst u_staging/g_macro[0].u_sram/place5643/A 93.8 ps
                                 (clock pins 0 of 3195 over 120 ps; typical and fast pass)
    make eco-changes-kva_merge   PASS: 173 cells added, 0 removed, 262 resized, 14 given another Vt, 131 moved of 23777 (0.55%)
    make shift-timing-kva_merge  PASS: shift hold 30.9 ps at slow, 7.2 ps at fast
    make check-targets-kva_merge PASS: SLVT 25.7% of instances, hold-buffer area 6.94%
    make scan-sim-kva_merge      SCAN PASS, 4 of 4 chains

The merge's A1 views (``make eco-a1-views-kva_merge``, one corner a
session) were written from this database. Not run on it: flat timing and
the port budgets, which need the engine's A1.
