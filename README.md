# Koala-KVA attention engine

The engine holds one 256-token tile of keys and values for a pair of adjacent
transformer layers and answers attention queries against it. The even layer
appends keys and values, and the queries of both layers read them while the
append is still in flight. It is built in ASAP7 for 1.1 GHz (909 ps at SS) as
the top `kva_engine` with four hardened `kva_slice` copies and one hardened
`kva_merge`, with 26 SRAM macros.

![Finished engine, run engine_route_11 (variant r14): the spine on the west edge, slices 0 and 1, the merge, slices 2 and 3 (mirrored), with the partial results of slices 0 and 3 crossing slices 1 and 2 on M7](runs/engine_route_11_final.png)

**Status: neither revision is signed off at every level.** The engine's
scoreboard changed after its last layout (commits b1cf0e0 and 802eea8, see
"RTL status"), so the engine's layouts of record no longer match the RTL:
run `engine_route_11` (variant `r14`, SIGNOFF PASS with 29 checks, made
from run `engine_route_10`'s database by four resumed closing passes of the
repair with the scripts of commits 5b7dca2 to d459ffb, not by one `make`)
and its A1 (run `engine_route_13`, SIGNOFF FAIL on a stale pending row, 210
pins over 90 ps). On `r14` flat timing missed setup by 7.9 ps and hold by
17.6 ps at FF, five partition ports missed their setup budget, and flat
hold at SS was not measured. The engine's new layout is under way (runs
`engine_route_15` and `engine_route_16`): with the timing-driven steps of
global placement the mended netlist diverged (GPL-0305), because those
steps leave repeaters over the partitions that the placer cannot move;
without them, at a placement density of 0.25, it placed. Its global
routing at the platform's layer adjustment of 0.25 kept 320 overflowed
tracks, met by jogs into the partitions' views that left shorts detailed
routing could not clear. At 0.15, with a corridor between the broadcast
region and the merge and two sites of padding in legalization, it routes
globally with no overflow. Run `engine_route_17` routed it in detail
(ending after 30 iterations at 9 violations, all on the partitions' west
edges) and ran two full passes of the repair after routing. Run
`engine_route_18` closed the repair: a setup Vt swap that keeps each
path's hold, one closing pass (its checkout set
`KVA_ROUTE_CLOSING_PASSES = 1`, committed 4) and the RVT buffer at slice
0's clock pin took setup in `func` from -31.1 to -8.9 ps in the flow's
figures, whose worst path now ends at a slice input with the repair's
extra 35 ps of setup uncertainty there, and left 25 router violations,
all on the partitions' west edges, and one slew miss. The finished engine
had three scan outputs with two drivers in its netlist, which `make
tie-off-ports-kva_engine` removed (commit dee7abd; the stitch no longer
leaves them). Its sign-off reads SIGNOFF FAIL with 24 checks passed:
routing and LVS fail on 12 router markers on the partitions' west edges
(two of them shorts between nets), setup in `func` at SS on 21 port paths
(worst -11.1 ps, `o_ready` to `u_o_edge/read_pointer[2]`; the repair had
counted the port budgets from another reference register, 21 ps earlier),
one pin at 124 ps against 120, and gatesim only on its stale pending row
(removed); hold, the clocks, DRC, IR, equivalence and the bench on both
netlists pass. On it flat timing reads setup -6.5 ps and hold -2.3 ps in
`func` at SS, hold +3.6 ps at FF, and 5 ports break their setup budget;
every port keeps its hold budget at SS and FF. A Vt ECO on sign-off's
parasitics (`make signoff-vt-eco-kva_engine`) stopped on an output port's
name after 75 swaps; the cause is mended and it was not run again
(`runs/engine_route_18.rst`). So the engine's A0 and A1 are signed off on
no layout of the current RTL, and the engine's A1 was not made again. The
slice, laid out again from the tree step with its SRAMs' clock pins on
buffers of their own, gives SIGNOFF PASS (28 checks, clock-pin slew
38.2 ps at TT), and the merge gives SIGNOFF PASS (28 checks, run
`route_5`). The merge's A1, made again with an ECO that keeps the frozen
tree's wires, and the slice's A1, made on the slice's new A0, are each
open on their clock-tree `tool:` row alone (merge port skew 43.2 ps
against 45.45; the slice's A1 read SIGNOFF FAIL only on a stale pending
row, which was removed, and `--only clocks` then passed). Every
open item stands in `signoff/pending` with its figure and cause. Figures
that rest on the SRAMs' typical-only models are estimates.

An earlier round found why every repair on a routed database had left
minimum-area and corner-spacing violations: `extract_parasitics` rewrites
the wires it reads without the router's patch rectangles, and the repair
stage and the A1 ECO had written their databases after extracting. Both now
extract in a session of their own and route only the nets that they touch
(`runs/route_repair_2.rst`), and `make signoff` runs the repair after
routing at every level.

## Targets

| Target | Limit | slice | merge | engine | Run |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks pass | **PASS**, 28 checks pass | **PASS**, 29 checks pass | slice `engine_route_17` (`route_5`'s placement laid out again from the tree step, `signoff run --record`); merge `route_5` (rebuilt from a clean checkout, `signoff run --record`); engine `engine_route_11`, variant `r14` (`signoff run --record`; `r10`'s database, flow of commit b5b54bd, given the closing passes of commits 5b7dca2 to d459ffb; made before the scoreboard changes of b1cf0e0 and 802eea8) |
| Setup WNS at SS, `func` | met | +22.3 ps | +4.5 ps | +12.9 ps | same |
| Hold WNS at FF | met | +12.6 ps | +14.1 ps | +7.4 ps | same |
| Setup WNS, `shift` | met | +4.54 ns | +4.51 ns | +4.52 ns | same |
| Max transition | 120 ps | met | met | met (`r10`: 11 pins over at SS) | same |
| Clock-pin slew at TT | 60 ps (ASAP7) | 38.2 ps | 47.0 ps | 53.2 ps | same |
| Port skew at SS | 5% of the period (45.5 ps) | 27.8 ps | 43.5 ps | 40.2 ps (31.9 ps at TT, 27.1 ps at FF) | same |
| Static IR drop, worst rail | 0.5% a partition, 2.5% the top | 0.32% | 0.18% | 1.58% | same |
| DRC, LVS, equivalence, routing | clean | pass | pass | pass (no wire on M8) | same |
| SLVT share | at most 35% of instances | 22.0% | 25.7% | 21.7% over the hierarchy | `make check-targets-<level>` on `route_4`; engine: `make own-checks CHECK_VARIANT=r14` on `engine_route_11` with `route_4`'s partitions |
| Hold-buffer area | at most 10% of cell area | 3.63% | 6.94% | 4.28% | same |
| Utilization at the start | slice 54%, merge 52% | 55.7% (61.3% routed) | 55.1% after placement (58.5% routed) | | same |
| Channels between partitions | at most 12 um | | | 4 channels within 12 um (6.096 to 6.120 um on the floorplan) | `make check-targets-kva_engine CHECK_VARIANT=r14` |
| Clock skew / latency at SS | | 66.5 ps / 302.4 ps | 105.3 ps / 348 ps | 183.1 ps / 627.7 ps; top and partition means 82.7 ps apart at SS (at most 90; `r10`: 91.6 ps), 38.8 ps at FF | slice `engine_route_17`, merge `route_5`, engine `engine_route_11` (`r14`): sign-off figures and `make check-targets-kva_engine` |
| Placed cells | planned 24,000 / 20,000 / 10,000 | 45,029 | 23,737 | 24,933 | slice and merge `route_5`, engine `engine_route_11` (`r14`) |
| Scan shift simulation | every chain | 4 of 4 pass | 4 of 4 pass | 23 of 23 pass | `make scan-sim-<level>` on `route_4`; engine on `engine_route_11` (`r14`) |
| Shift timing with `scan_en` free | met | pass | pass | pass: shift hold +24.3 ps at SS, +7.2 ps at FF | `make own-checks CHECK_VARIANT=r14` on `engine_route_11` |
| Four-state run | no unknown control output after reset | | | pass on the RTL (`full_1`) and on the netlist (`engine_route_3`) | `make xsim-rtl`, `make xsim` |
| Flat timing, port budgets | met | | | run `engine_route_18` (current RTL; 12 router markers left): setup -6.5 ps in `func` at SS on output ports from `u_o_edge/read_pointer[7]` and on `u_kv_edge/g_edge[8].data[27]` to `g_edge[3].data[30]` (-5.0 ps); hold -2.3 ps in `func` at SS on four append port inputs (`kv_pos[10]` to `u_kv_edge/g_skid[8].data[25]`), +3.6 ps at FF; `shift` hold +36.7 ps at SS, +12.2 ps at FF; the port paths count from a reference register taken over the whole hierarchy (see `signoff/pending`); 5 of 4,716 partition ports over their setup budget, worst `u_merge/mo_data[41]` by 39.4 ps; hold budgets kept at SS (+33.9 ps) and FF (+11.7 ps); not run on a routed A1 of the current RTL | `make flat-timing port-budgets` on `engine_route_18` |
| Query rate, interval x lanes / 4096 | at most 1.0 | | | 1.00 (1024 cycles at 4 lanes) | bench `workload` |
| Testbench runs | all pass | | | 16 of 16 items on the RTL of commit 802eea8 | `signoff run --only lock,design,bench,mutants,coverage` |
| Coverage, lines and branches | 90% | | | 100% / 100% (1,672 lines, 834 branches) | same |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 100% / 100% | 28 of 30 / 19 of 20 (survivors argued unreachable in `doc/verification.rst`) | same |
| Protocol models, legal traffic and each kind of contract break | no error | | | pass, 12 runs with a prefill and a decode host (0.86 M to 21.8 M states, message model; 0.14 M to 11.7 M, pipeline model), with changes 10 to 12 of the ordering rules | `make model` |

The die is 246.716 x 402.3 um. The slice is 203.256 x 79.92 um and the merge
203.256 x 54.0 um (`doc/floorplan.rst`). `LANES` is 4, chosen at the first
synthesis because it comes nearest to the planned slice size
(`runs/synth_lanes.rst`). The placed cell counts stay above the plan's
estimates, and nothing was padded or cut to reach them.

## RTL status

**RTL freeze: commit 8bafc8d.** Its last change selects the append edge's hold
multiplexer with `edge_free`, because with `load` as its select `kv_valid`
missed 180 registers by up to 48.1 ps in run `full_1`. In run
`engine_route_3`, the first layout of that RTL, no endpoint misses from
`kv_valid`. Of its 43 setup misses at SS, 32 lie on the one-cycle wires across
the stack (the append broadcast to slices 0 and 3, -36.8 ps; the query
broadcast to slice 3, -28.5 ps), 4 on scan to slice 3 and 1 at a scan output;
6 are output edge registers that `o_ready` selects, at -2.2 ps (`full_1`:
-13.0 ps on 114). The other misses, the repeaters' slew, port skew and the
supply grid are for the flow and a repair after routing to close. The
specification allows the append broadcast no register stage, because of its
6-cycle visibility bound. From here on an RTL change needs a reason from a
report, a review finding or a failing test, written in its commit.

Five changes have been made since the freeze, each with its reason in its
commit:

* c099c24, for the `o_ready` misses above and the 90 ps slew limit of
  revision A1: the output stage holds two entries and drives `o_data`
  through a multiplexer with a registered read pointer, so `o_ready` reaches
  15 flops instead of the load select of 257 data registers.
* ec24f55: a query of a pair with no slot takes the older slot only while no
  first beat stands in the append edge register (`ordering_first_beat_waits`
  in the pipeline protocol model).
* c26dd6c: a query that matches the older slot closes the newer pair, so
  that a late query cannot hold a host that waits for results (T1 in the
  design review).
* b1cf0e0, for three faults seen at the ports, each first shown by a test
  that failed: a pair's first append closes the queries of other pairs that
  wait for a slot, which then take a slot as closed pairs
  (`ordering_late_no_slot`); a query of the older pair closes the newer pair
  even when that pair's first beat goes on in the same cycle
  (`ordering_same_cycle_rows`); and at 8 lanes the slice's key and value
  read-ahead holds 8 words, so that an eight-beat append burst no longer
  slows a sweep (the slice unit bench's burst step). At 4 lanes the slice is
  unchanged.
* 802eea8, for finding R2 of the design review: a query that reaches the
  scoreboard with another pair's first beat over its rows sets
  `STATUS.HOST_ORDER`, because the beat overwrites a row of its window.

The engine's layouts up to run `engine_route_13` (variants `r14` and `a1`)
hold the first three changes only. The last two change the top's
scoreboard, so the engine must be laid out again; the slice at 4 lanes and
the merge keep their logic.

The outline that the utilization targets gave is 246.716 x 402.3 um for the
engine, with the slice at 203.256 x 79.92 um and the merge at 203.256 x
54.0 um (`doc/floorplan.rst`).

## Revision A1

Revision A1 raises the hold uncertainty to 10 ps and holds signal nets to
90 ps of slew, on the frozen outline, partitions, macros, pins and clock tree
of A0. Its constraints are `flow/sdc/a1`, its configurations
`signoff/<level>_a1.toml` (with a `[frozen]` table and the 10 ps hold
uncertainty as named clock entries), and its ECO is `eco/a1.tcl` and
`eco/a1_vt.tcl`, run by `make eco-a1`. It repairs on the extracted A0 wires
in up to four passes: each pass gives the drivers of nets over the slew
target a faster Vt, then upsizes those still over as read on the routed
wires, repairs slew, hold and setup (5 ps margins; 10 ps of hold margin on the engine), legalizes only new cells
and cells whose footprint changed, and routes the touched nets and their
neighbours' again (on the engine one pass in a session of its own, then one
closing pass as in its A0 repair, which upsizes only in place once 1% of
the instances have moved). Its last step gives the drivers still over the
target, then the cells on `func` setup paths under the level's margin, a
faster Vt in place. It is not signed off at any level. Each repair pass of A1 writes
every clock net's wire back as it was, marked FIXED, once its global
routing is done, so the frozen tree keeps A0's wires. The merge's A1 made
so on the merge of run `route_5` reads SIGNOFF OPEN with 28 checks passed
and only the clock-tree `tool:` row open: setup +7.3 ps at SS, hold
+8.5 ps at FF, port skew 43.2 ps (46.6 ps before the wires were kept),
0.19% of its cells moved (`runs/engine_route_17.rst`). The slice's A1 of
run `route_5` read SIGNOFF FAIL with 27 checks passed, failing the clock
pin at TT of the A0 under it (71.1 ps against 60, `runs/route_5.rst`). Made
again on the slice's new A0 (run `engine_route_18`), it reads SIGNOFF FAIL
with 27 checks passed, failed only on the stale pending row of that pin
(removed; `--only clocks` then passed, not recorded), and open on its
clock-tree `tool:` row (5 clock-buffer inputs over 90 ps at SS, 97.8 ps at
most at FF): setup +24.5 ps at SS, hold +6.2 ps at FF, port skew 27.6 ps,
0.06% of its cells moved; `make slew-split-kva_slice`, `eco-changes`,
`scan-sim` and `check-floorplan` pass on it. The tables below are of the earlier runs.

| Merge, A0 run `route_4` to A1 | `a1_3` | `a1_4` | `a1_6` (commit 1e18017 scripts) | `a1_7` (commit 83ffec1 scripts) |
|---|---|---|---|---|---|
| Sign-off verdict | FAIL, 28 checks pass (electrical) | FAIL, 28 checks pass (electrical) | OPEN, 28 checks pass (electrical, a `tool:` row) | OPEN, 28 checks pass (recorded; electrical, its `tool:` row alone) |
| Setup WNS at SS, `func` (sign-off) | +0.6 ps | +0.9 ps | +5.6 ps | +2.6 ps |
| Hold WNS (sign-off, 10 ps uncertainty) | +7.5 ps | +1.1 ps | +7.2 ps at FF | +8.4 ps at FF |
| Signal pins over 90 ps at SS | 1, 92.4 ps | 4, worst `u_staging/_1809_/A` 125.6 ps behind a hold buffer | 1, `u_staging/g_macro[0].u_sram/place5643/A` 93.8 ps (net `word[99]`) | 0 (worst 81.8 ps at SS, `make slew-split`) |
| Clock-tree pins over 90 ps (within the tree's 120 ps) | 6, worst 109.9 ps | 6, worst 111.3 ps | 6, worst 110.0 ps | 6, worst 109.3 ps |
| Cells added, resized (of them another Vt), moved | 179, 273 (1), 147 (0.62%) | 162, 292 (23), 143 (0.60%) | 173; 262 resized, 14 given another Vt; 131 (0.55%, `make eco-changes`) | 20; 57 resized, 236 given another Vt; 21 (0.09%, `make eco-changes`) |
| Frozen, routing, DRC, LVS, equivalence, clocks | pass | pass | pass (port skew 43.2 ps at SS) | pass |
| Own checks: shift timing, targets, ECO count, scan simulation | | pass | pass (shift hold +7.2 ps at FF; SLVT 25.7%, hold area 6.94%); the slew split fails on the one pin | pass, the slew split too (shift hold +8.4 ps at FF; SLVT 26.6%, hold area 6.94%) |

| Slice, A0 run `route_4` to A1 | `a1_3` (commit 74e9942 scripts, Vt step of f4a5cf3) |
|---|---|
| Setup WNS at SS, `func` (sign-off) | +3.1 ps |
| Hold WNS (sign-off, 10 ps uncertainty) | +5.3 ps at FF |
| Signal pins over 90 ps at SS, TT, FF | 0 (worst 80.9 ps at SS, `make slew-split`) |
| Clock-tree pins over 90 ps (within the tree's 120 ps) | 2, `clkbuf_0_core_clk/A` 105.1 ps and `delaybuf_13_core_clk/A` 96.0 ps |
| Cells added, resized (of them another Vt), moved | 250, 174 (7), 79 (0.18%) |
| Other sign-off checks | 28 pass: frozen, routing, DRC, LVS, equivalence, clocks (port skew 25.8 ps, clock-pin slew 51.5 ps at TT), IR, bench |
| Own checks: shift timing, targets, ECO count, scan simulation, slew split | pass (shift hold +5.3 ps at FF; SLVT 22.0%, hold area 3.62%) |

| Engine, A0 to A1 | on `engine_route_9`'s `r9b` (commit d698abc scripts) | on `engine_route_10`'s `r10` (commit edfb7a8 scripts) | on `engine_route_11`'s `r13` (commit ec94de6 scripts; the pass routes only the touched nets) | on `engine_route_11`'s `r14`, run `engine_route_12` (commit 7682465 scripts; one pass and one closing pass) | on `engine_route_11`'s `r14`, run `engine_route_13` (commit f0eeaee scripts; one pass with the three fixes and one router pass) |
|---|---|---|---|---|---|
| Sign-off verdict | OPEN with the partitions' A1 runs in place: electrical and levels | FAIL, 27 checks pass; failed: slack (hold, one endpoint); open: electrical, levels | FAIL, 26 checks pass; failed: routing (three router shorts) and slack, whose pending row from `r10`'s A1 had nothing left under it (hold now met; the row is gone); open: electrical, levels | OPEN, 27 checks pass; open: routing (three router shorts), electrical, levels | FAIL, 27 checks pass; failed: routing, only on its stale pending row (removed; `--only routing` then passed); open: electrical, levels |
| Setup WNS at SS, `func` (sign-off) | +18.0 ps | +4.2 ps | +10.0 ps | +5.4 ps | +13.1 ps |
| Hold WNS (sign-off, 10 ps uncertainty) | +2.4 ps at FF | -0.5 ps at FF, `q_data[225]` to `u_q_edge/skid_data[225]`, 1 of 11,328 endpoints | +5.3 ps at FF (the ECO's hold margin now 10 ps) | +3.6 ps at FF | +2.6 ps at FF |
| Pins over 90 ps at SS (sign-off) | 408 (94 at TT, 78 at FF), worst `u_merge/ps0_empty` 142.6 ps | 330 (70 at TT, 42 at FF), worst `place20772/A` 132.3 ps | 291 (64 at TT, 37 at FF), worst `place17535/A` 166.7 ps | 342 (121 at TT, 83 at FF), worst `place19142/A` 249.6 ps | 210 (34 at TT, 25 at FF), worst `place19367/A` 133.0 ps |
| Cells added, resized, moved (the ECO's count) | 56, 1,092, 329 (1.02%) | 55, 1,064, 324 (1.02%) | 53, 934, 211 (0.66%) | 134, 1,701, 485 (1.94% of 24,938, as `make eco-changes` counts; 1.53% by the ECO's count then) | 56, 1,163 (283 resized and 880 given another Vt, as `make eco-changes` counts), 211 (0.85%) |
| Frozen, routing, DRC, LVS, equivalence, clocks, power, IR | pass (port skew 43.1 ps at SS; 222.1 mW, 1.58%) | pass (port skew 36.9 ps at SS; 222.2 mW, 1.58%) | routing fails: three shorts of `net19142` with the merge's cover at its west edge, left by the router; the others pass (port skew 40.0 ps at SS; 222.2 mW, 1.58%) | routing fails: three shorts of `qs_data[50]` with slice 1's cover at its west edge; the others pass (port skew 40.5 ps at SS; 222.3 mW, 1.58%) | pass, routing too once its stale pending row was gone (222.2 mW) |
| Own checks | shift timing, targets, ECO count (1.29% moved) and scan simulation pass; slew split 406 data pins; flat -15.2 / -15.6 ps; 5 ports over their budget | shift timing (hold +0.2 ps at FF), ECO count (1.30% moved) and scan simulation (23 of 23) pass; slew split 328 data pins over 90 ps, clock pins within 120 ps; latency means 93.1 ps apart at SS; flat -0.2 ps setup, -26.5 ps hold; 5 ports over their budget (36.4 ps) | shift timing (hold +4.4 ps at FF), targets (latency means 79.9 ps apart at SS), ECO count (0.85% moved) and scan simulation (23 of 23) pass; slew split 287 data pins over 90 ps at SS, clock pins within 120 ps; flat +6.6 ps setup, -19.1 ps hold in `func`, -10.1 ps hold in `shift` at FF; 5 ports over their budget (36.9 ps) | shift timing (hold +1.6 ps at FF), targets (latency means 77.3 ps apart at SS), ECO count (1.94% moved) and scan simulation (23 of 23) pass; slew split 338 data pins over 90 ps at SS, clock pins within 120 ps; flat -6.8 ps setup, -19.9 ps hold in `func`, -13.6 ps hold in `shift` at FF; 5 ports over their budget (36.7 ps) | shift timing (hold +2.2 ps at FF), targets (latency means 80.2 ps apart at SS), ECO count (0.85% moved) and scan simulation (23 of 23) pass; slew split 206 data pins over 90 ps at SS, clock pins within 120 ps; flat -4.4 ps setup, -21.5 ps hold in `func`, -8.4 ps hold in `shift` at FF; 5 ports over their budget (37.0 ps) |

Sign-off's electrical check holds the frozen tree's pins to the signal
nets' 90 ps, because OpenSTA gives a clock's own limit only to ideal
clocks; that part stands as a `tool:` row in `signoff/pending`, and `make
slew-split` holds clock-net pins to 120 ps and all others to 90 ps in its
place (`doc/flow.rst`); signoff 1.6d, tried again on both levels (the
last time on 2026-12-28: the merge's A1 with `--only electrical`, the slice's A1 in a full run), reads them the same way. On the slice and on the
merge that is the only item left: their A1 runs (`a1_3`, `a1_7`) are
SIGNOFF OPEN with one `tool:` row each. The merge's A1 was made with the
current ECO (a faster Vt before upsizing, cells that keep their footprint
locked, repeaters halfway along long nets), in two passes that moved 0.08%
of its cells; the slice's `a1_3` predates those changes. The engine's A1
routes only the nets that its passes touch (with the resistance-aware
layer assignment) and repairs hold with a 10 ps margin. On `r14` (run
`engine_route_12`) one pass and one closing pass met setup and hold, but
left 342 pins over 90 ps, more than the one pass on `r13` left (291). The
nets that an ECO pass routes again come out longer than A0 routed them
(the median net still over had 1.32 times its A0 capacitance). A second
closing pass was stopped when its routing did not converge. Keeping the
wires of the nets beside a changed cell did not help (an experiment in the
same run). Three router shorts against slice 1's cover remain. Run
`engine_route_13` found three causes of the longer routes and fixed them
in the ECO: cells given only another Vt had their nets routed again (884
of the first pass's 993 changed cells), the incremental global routing
went round routing cells that the routed nets already fill (guides a
median 1.39 times as long at the stage's layer adjustment of 0.25, 1.08
times at 0), and the router's DRT-1231 handler had never found a
register's instance by its escaped name, so that a second stop routed
every net again. With the fixes the first pass leaves 462 pins over
90 ps in the flow instead of 589. The closing pass at an adjustment of 0
did not route (637 violations after 18 iterations) and was stopped; the
ECO then ran a router pass in its place, which routed clean, and the Vt
step left 206 pins over 90 ps in the flow. That database is the engine's
A1 of record (`runs/engine_route_13.rst`).
`runs/a1_3.rst`, `runs/a1_7.rst`, `runs/engine_route_10.rst`,
`runs/engine_route_11.rst`, `runs/engine_route_12.rst` and
`runs/engine_route_13.rst` have the logs.
`doc/integration.rst` (section "Revision A1") tabulates each level's worst
setup and hold slack in both modes at SS and FF before and after its ECO,
and what each ECO added, resized, gave another Vt and moved. The hand-off targets build the
views of both revisions (`make handoff`).

## Test command

`make ci` is the test command. `.ci/run` installs what it needs and calls it.
It checks the design file lists, runs the reference model's tests, runs the
sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks
on the engine, takes the slice and then the merge through global placement
and runs the flow check and the floorplan check on each, writes the
partitions' early views, synthesizes the top, and runs `signoff run --early`
on every level. It closes with a count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its 12 runs |
| `make ref` | reference model tests, and a check that the vector files match their generator |
| `make model` | the Murphi protocol models, legal traffic and each kind of contract break (outside CI) |
| `make place-<level>`, `make abstract-<level>` | the flow of `kva_slice`, `kva_merge`, `kva_engine` through placement, and a partition's views |
| `make check-floorplan`, `make check-floorplan-<level>` | every level, or one, against the floorplan and scan targets, on the database that `FLOORPLAN_STAGE` names or else the newest placed one |
| `make route-<level>`, `make final-<level>`, `make finish-only-<level>` | a level through detailed routing, to GDS (the engine after `make place-kva_engine`), or only its finishing stages on a routed database |
| `make route-repair-<level>` | the repair after routing: drivers upsized on the routed wires, then slew, capacitance, hold and setup (in `func` mode), in at most two passes that each route the touched nets again; on the engine the port registers' clock is balanced first, long nets still over the target get a repeater halfway, the partitions' clock pins carry a margin for what their views leave out, every net is routed again in a session a pass, a step gives the drivers still over the slew limit a faster Vt, up to four closing passes upsize and buffer what is left and route only the nets they touch (and slow clock nets and leftover violations) again, and slice 0's clock-pin buffer gets RVT (part of `make signoff`, see `runs/route_repair_2.rst`, `runs/a1_3.rst`, `runs/engine_route_9.rst`, `runs/engine_route_10.rst` and `runs/engine_route_11.rst`) |
| `make eco-a1`, `make eco-a1-<level>` | revision A1 of every level, or of one, from its routed A0 database into the flow variant `a1`: the repair passes of `eco/a1.tcl`, then faster Vt in place for the drivers still over the slew target (`eco/a1_vt.tcl`) |
| `make eco-a1-finish-<level>` | only that last Vt step and the finishing stages, on a level's A1 database |
| `make grt-probe-<level>` | a global routing probe of five congestion iterations on the tree database, to judge a placement |
| `make bump-map` | the engine's bump map, the supply sources of its sign-off, from its floorplan |
| `make views-final` | the partitions' layout and timing views from their routed databases |
| `make handoff`, `make handoff-<level>-<revision>` | the hand-off files of revisions `a0` and `a1` from their routed databases, or of one level and revision: GDS, netlist, SPEF and Liberty of each corner, LEF and the SDC of each mode, in `build/handoff/<revision>` with a `MANIFEST` |
| `make signoff` | every level from a clean checkout to GDS, revision A0 and then A1, and `signoff run` on each; then on A0 the scan simulation, the four-state runs, the own checks and the floorplan check of each level's final database, and on A1 the same without the four-state runs; the partitions' flows run at `SIGNOFF_THREADS` (7), the engine's at `SIGNOFF_ENGINE_THREADS` (8), the count that made runs `engine_route_10` and `engine_route_11` |
| `make scan-sim`, `make xsim-rtl`, `make xsim` | scan shift simulation of every chain, and the four-state reset run on the RTL and on a netlist |
| `make own-checks` | SLVT, hold-buffer area, utilization, channels and latency, flat timing, port budgets and shift timing with `scan_en` free; with `CHECK_VARIANT=a1`, the same on revision A1 and the two checks below |
| `make slew-split-<level>` | revision A1's slew at SS, TT and FF with clock-net pins held to 120 ps and all others to 90 ps, which stands in for sign-off's slew check on the clock tree (`doc/flow.rst`) |
| `make eco-changes-<level>` | cells added, removed, resized, given another Vt and moved by the A1 ECO, at most 2% moved |
| `make lint-<unit>`, `make unit-<unit>` | lint and unit benches of `slice`, `merge`, `top` |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, numerics, ordering rules, clocks, resets, scan |
| `doc/interface.rst` | ports, registers, ring frames, what happens where requests meet |
| `doc/ordering.rst` | the protocol models, what they found and what they leave out |
| `doc/reference_model.rst` | the bit-exact reference model and its error bound |
| `doc/verification.rst` | the testbench runs, what they check and what they do not |
| `doc/constraints.rst` | margins, port budgets and every timing exception |
| `doc/floorplan.rst`, `doc/flow.rst` | sizes, pin and power plans, and how to run the flow |
| `doc/integration.rst` | notes for chip integration, and the hand-off files of both revisions |
| `doc/design_review.rst` | the review of the plan and the tests that cover it |
| `runs/` | the run table `runs/runs.csv` and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest and NumPy, and rumur (installed from
Debian by `make model`). Open items stand in `signoff/pending`.
