# Koala-KVA attention engine

The engine holds one 256-token tile of keys and values for a pair of adjacent
transformer layers and answers attention queries against it. The even layer
appends keys and values, and the queries of both layers read them while the
append is still in flight. It is built in ASAP7 for 1.1 GHz (909 ps at SS) as
the top `kva_engine` with four hardened `kva_slice` copies and one hardened
`kva_merge`, with 26 SRAM macros.

![Placed engine, run place_engine_4: the spine on the west edge, slices 0 and 1, the merge, slices 2 and 3 (mirrored)](runs/layout_kva_engine.png)

**Status: not signed off.** Every level has been placed on its designed
floorplan. Clock trees, routing, GDS and a full sign-off run have not been
made yet, so no sign-off verdict exists. Timing figures below rest on
placement with estimated parasitics and ideal clocks, and on the SRAMs'
typical-only models, so they are estimates.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed setup WNS at SS, slice | no worse than -45 ps at placement | -3.7 ps (a scan output; functional paths +34 ps) | `place_5`, `runs/place_5.rst` |
| Placed setup WNS at SS, merge | no worse than -45 ps at placement | +3.7 ps | `place_5` |
| Placed setup WNS at SS, engine | no worse than -45 ps at placement | +1.2 ps | `place_engine_4`, `runs/place_engine_4.rst` |
| Hold at FF | met | not judged before the clock tree (ideal clocks: -11.3, -13.7, -6.5 ps) | `place_5`, `place_engine_4` |
| Query rate, interval x lanes / 4096 | at most 1.0 | 1.00 (1024 cycles at 4 lanes) | bench `workload`, commit 9323e44 |
| Testbench runs | all pass | 12 of 12 | `make bench`, commit 9323e44 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | `signoff --only mutants`, commit 9323e44 |
| Protocol models, legal traffic | no error within 5 minutes | pass (8.3 M and 2.9 M states) | `make model`, `model/murphi/RESULTS.txt` |
| Placed cells, slice / merge / engine top | planned 24,000 / 20,000 / 10,000 | 37,854 / 20,082 / 20,308 | `place_5`, `place_engine_4` |
| Utilization before placement, slice / merge | 54% / 52% | 53.6% / 52.6% | `place_5` |
| Channels between partitions | at most 12 um | 6.10 to 6.12 um | `place_engine_4` |
| SLVT share, slice / merge / top | at most 35% of instances | 20.2% / 27.2% / 13.9% | `place_5`, `place_engine_4` |
| Hold-buffer area | at most 10% of cell area | not run (no clock tree yet) | |
| Max transition | 120 ps | not judged yet | |
| Static IR drop, top / each partition | 2.5% / 0.5% | not run | |
| DRC, LVS, antennas | clean | not run | |

The die is 246.716 x 402.3 um. The slice is 203.256 x 79.92 um and the merge
203.256 x 54.0 um (`doc/floorplan.rst`). `LANES` is 4, chosen at the first
synthesis because it comes nearest to the planned slice size
(`runs/synth_lanes.rst`). The placed cell counts stay above the plan's
estimates, and nothing was padded or cut to reach them.

## Test command

`make ci` is the test command. `.ci/run` installs what it needs and calls it.
It checks the design file lists, runs the reference model's tests, runs the
sign-off command's `lock`, `design`, `bench` and `mutants` checks on the
engine, takes the slice and the merge through global placement with the flow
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
