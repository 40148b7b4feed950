# Koala-KVA attention engine

The engine holds one 256-token tile of keys and values for a pair of adjacent
transformer layers and answers attention queries against it. The even layer
appends keys and values, and the queries of both layers read them while the
append is still in flight. It is built in ASAP7 for 1.1 GHz (909 ps at SS) as
the top `kva_engine` with four hardened `kva_slice` copies and one hardened
`kva_merge`, with 26 SRAM macros.

![Routed engine, run engine_route_2: the spine on the west edge, slices 0 and 1, the merge, slices 2 and 3 (mirrored), with the partial results of slices 0 and 3 crossing slices 1 and 2 on M7](runs/engine_route_2.png)

**Status: not signed off.** This is the first full pass. Both partitions
are routed to GDS and signed off whole in both modes at SS, TT and FF
(run `route_2`, `runs/route_2.rst`): the slice misses only clock-pin slew on
4 pins, and the merge misses scan-port timing, port skew and a local VDD
drop. The engine is routed on their views for the first time (run
`engine_route_2`, `runs/engine_route_2.rst`), with the setup misses that its
clock gates and long spine paths leave. Every open item stands in
`signoff/pending` with its figure and cause. Figures that rest on the SRAMs'
typical-only models are estimates. The RTL is not frozen yet.

## Targets

| Target | Limit | slice | merge | engine | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN, 26 checks pass; clocks open | OPEN, 24 checks pass; slack, clocks, ir open | FAIL, 23 checks pass; failed: routing, ir, slack, clocks, electrical, levels | `route_2`, `engine_route_2` |
| Setup WNS at SS, `func` | met | +17.0 ps | -32.4 ps (scan input; functional met) | -89.0 ps on 68 endpoints (clock-gate enables of the edge registers) | same |
| Hold WNS at FF | met | +10.3 ps | +8.4 ps | -22.4 ps on 13 endpoints | same |
| Setup WNS, `shift` | met | +4.51 ns | +4.53 ns | +4.39 ns | same |
| Max transition | 120 ps | met | met | 143 pins over, worst 401 ps | same |
| Clock-pin slew at TT | 60 ps (ASAP7) | 70.6 ps on 4 pins | 54.0 ps | 74.9 ps on 8 pins | same |
| Port skew at SS | 5% of the period (45.5 ps) | met | 57.8 ps on 3 registers | 92.2 ps on 287 of 1,462 | same |
| Static IR drop, each rail | 0.5% a partition, 2.5% the top | 0.30% / 0.28% | 1.03% / 0.20% | 2.93% / 4.71% (from the bump map) | same |
| DRC, LVS, equivalence | clean | pass | pass | DRC, LVS, equivalence pass; 2 router shorts on M6 (routing) | same |
| SLVT share | at most 35% of instances | 22.3% | 25.5% | 15.4% (21.7% over the hierarchy) | `make check-targets-NAME` on `route_2` |
| Hold-buffer area | at most 10% of cell area | 3.30% | 6.98% | 6.82% (4.07% over the hierarchy) | same |
| Utilization at the start | slice 54%, merge 52% | 55.7% (60.7% routed) | 53.0% (58.1% routed) | | same |
| Channels between partitions | at most 12 um | | | 6.096 to 6.120 um | `make check-targets-kva_engine` on `engine_route_2` |
| Clock skew / latency at SS | | 62.7 ps / 326 ps | 116.9 ps / 345 ps | 208 ps / 653 ps | `route_2`, `engine_route_2` |
| Placed cells | planned 24,000 / 20,000 / 10,000 | 44,744 | 23,733 | 30,190 (232,899 over the hierarchy) | `route_2`, `engine_route_2` |
| Scan shift simulation | every chain | 4 of 4 pass | 4 of 4 pass | 23 of 23 pass | `make scan-sim-NAME` |
| Shift timing with `scan_en` free | met | pass | pass | shift hold -3.6 ps at FF; 26 drivers without parasitics in the flow's SPEF | `make shift-timing-NAME` |
| Four-state run | no unknown control output after reset | | | pass on the RTL (1,810 core and 164 ring samples) | `make xsim-rtl` |
| Flat timing, port budgets | met | | | setup -102.8 ps, hold -53.8 ps (func); 37 of 4,756 partition ports over their setup budget | `make flat-timing`, `make port-budgets` |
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
