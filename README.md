# Koala-KVA attention engine

The engine holds one 256-token tile of keys and values for a pair of adjacent
transformer layers and answers attention queries against it. The even layer
appends keys and values, and the queries of both layers read them while the
append is still in flight. It is built in ASAP7 for 1.1 GHz (909 ps at SS) as
the top `kva_engine` with four hardened `kva_slice` copies and one hardened
`kva_merge`, with 26 SRAM macros.

![Routed engine, run full_1: the spine on the west edge, slices 0 and 1, the merge, slices 2 and 3 (mirrored), with the partial results of slices 0 and 3 crossing slices 1 and 2 on M7](runs/full_1_kva_engine.png)

**Status: not signed off.** This is the first full pass. `make signoff`
rebuilt every level from a clean checkout to GDS and signed each off whole in
both modes at SS, TT and FF (run `full_1`, `runs/full_1.rst`, commit
6d98e33). The slice misses slew by 3.9 ps on 2 pins and clock-pin slew on 2
pins; the merge misses scan-port timing, one port register's skew and a
local VDD drop; the engine misses setup by 63.9 ps (hold is met), slew, port
skew, IR drop and five M6 wires in its own keep-out strips. Every open item
stands in `signoff/pending` with its figure and cause. Figures that rest on
the SRAMs' typical-only models are estimates. The RTL is not frozen yet
(see "RTL status").

## Targets

| Target | Limit | slice | merge | engine | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | FAIL, 25 checks pass; failed: electrical (2 pins, 3.9 ps over); clocks open | OPEN, 24 checks pass; slack, clocks, ir open | OPEN, 22 checks pass; open: routing, ir, slack, clocks, electrical, levels (FAIL on record in make signoff, before its figures were recorded) | `full_1` (make signoff, commit 6d98e33) |
| Setup WNS at SS, `func` | met | +19.2 ps | -23.6 ps (scan input; functional met) | -63.9 ps on 366 endpoints (scan and query broadcast to slice 3, append and output edge multiplexers) | same |
| Hold WNS at FF | met | +9.6 ps | +8.7 ps | +1.7 ps (met) | same |
| Setup WNS, `shift` | met | +4.54 ns | +4.52 ns | +4.41 ns | same |
| Max transition | 120 ps | 2 pins over, worst 123.9 ps | met | 95 pins over, worst 219 ps | same |
| Clock-pin slew at TT | 60 ps (ASAP7) | 67.9 ps on 2 pins | 45.5 ps | 63.4 ps on 2 pins | same |
| Port skew at SS | 5% of the period (45.5 ps) | 25.9 ps | 51.0 ps on 1 register | 81.3 ps on 65 of 1,465 | same |
| Static IR drop, worst rail | 0.5% a partition, 2.5% the top | 0.32% | 1.42% (VDD) | 2.93% VDD, 4.71% VSS (from the bump map) | same |
| DRC, LVS, equivalence | clean | pass | pass | pass; 5 M6 wires in the flow's own keep-out strips (routing) | same |
| SLVT share | at most 35% of instances | 22.2% | 25.6% | 16.6% (21.9% over the hierarchy); the engine's check fails on the 27 drivers without parasitics | `make own-checks` in `full_1` |
| Hold-buffer area | at most 10% of cell area | 3.35% | 6.78% | 8.73% (4.27% over the hierarchy) | same |
| Utilization at the start | slice 54%, merge 52% | 55.7% (60.7% routed) | 53.0% (58.0% routed) | | same |
| Channels between partitions | at most 12 um | | | 6.096 to 6.120 um | same |
| Clock skew / latency at SS | | 51.0 ps / 311 ps | 101.4 ps / 349 ps | 143.0 ps / 681 ps | `full_1` |
| Placed cells | planned 24,000 / 20,000 / 10,000 | 44,721 | 23,667 | 27,021 (177,089 logic cells over the hierarchy) | `full_1` |
| Scan shift simulation | every chain | 4 of 4 pass | 4 of 4 pass | 23 of 23 pass | `make scan-sim` in `full_1` |
| Shift timing with `scan_en` free | met | pass | pass | shift hold +1.4 ps at FF, met; fails on 27 drivers without parasitics in the flow's SPEF | `make own-checks` in `full_1` |
| Four-state run | no unknown control output after reset | | | pass on the RTL and on the netlist | `make xsim-rtl`, `make xsim` in `full_1` |
| Flat timing, port budgets | met | | | setup -82.9 ps, hold -6.4 ps (func); shift met; 27 of 4,756 partition ports over their setup budget, worst u_merge/scan_out[0] by 64.1 ps | `make own-checks` in `full_1` |
| Query rate, interval x lanes / 4096 | at most 1.0 | | | 1.00 (1024 cycles at 4 lanes) | bench `workload` |
| Testbench runs | all pass | | | 12 of 12 (16 of 16 items) | `signoff --only bench` |
| Coverage, lines and branches | 90% | | | 100% / 100% | `signoff --only coverage` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 100% / 100% | 29 of 30 / 19 of 20 (survivors argued unreachable in `doc/verification.rst`) | `signoff --only mutants` |
| Protocol models, legal traffic | no error | | | pass (8.3 M and 2.9 M states) | `make model` |

The die is 246.716 x 402.3 um. The slice is 203.256 x 79.92 um and the merge
203.256 x 54.0 um (`doc/floorplan.rst`). `LANES` is 4, chosen at the first
synthesis because it comes nearest to the planned slice size
(`runs/synth_lanes.rst`). The placed cell counts stay above the plan's
estimates, and nothing was padded or cut to reach them.

## RTL status

The RTL is not frozen. Its last change is commit 8bafc8d: the append edge's
hold multiplexer selects on `edge_free`, because with `load` as its select
`kv_valid` missed 180 registers by up to 48.1 ps in run `full_1`. That
change passes the top unit test, the bench, coverage, mutants and the
four-state run, but no layout has been built from it yet. Before a freeze,
the next engine run has to show that no miss is left that the RTL causes;
the candidate is the query broadcast to slice 3 (`u_query/qs_data` to
`u_slice3`, -50.8 ps on 55 endpoints in run `full_1`), which a register copy
near slices 2 and 3 would shorten. The outline that the utilization targets
gave is 246.716 x 402.3 um for the engine (slice 203.256 x 79.92 um, merge
203.256 x 54.0 um).

## Test command

`make ci` is the test command. `.ci/run` installs what it needs and calls it.
It checks the design file lists, runs the reference model's tests, runs the
sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks
on the engine, takes the slice and the merge through global placement with the flow
and floorplan checks, writes the partitions' early views, synthesizes the
top, and runs `signoff run --early` on every level. It closes with a count of
passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its 12 runs |
| `make ref` | reference model tests, and a check that the vector files match their generator |
| `make model` | the Murphi protocol models (outside CI; the contract-break runs fail, see `signoff/pending`) |
| `make place-<level>`, `make abstract-<level>` | the flow of `kva_slice`, `kva_merge`, `kva_engine` through placement, and a partition's views |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make final-<level>`, `make finish-only-<level>` | a level to GDS (the engine after `make place-kva_engine`), or only its finishing stages on a routed database |
| `make bump-map` | the engine's bump map, the supply sources of its sign-off, from its floorplan |
| `make views-final` | the partitions' layout and timing views from their routed databases |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the own checks below |
| `make scan-sim`, `make xsim-rtl`, `make xsim` | scan shift simulation of every chain, and the four-state reset run on the RTL and on a netlist |
| `make own-checks` | SLVT, hold-buffer area, utilization, channels and latency, flat timing, port budgets and shift timing with `scan_en` free |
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
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review of the plan and the tests that cover it |
| `runs/` | the run table `runs/runs.csv` and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest and NumPy, and rumur (installed from
Debian by `make model`). Open items stand in `signoff/pending`.
