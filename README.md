# Koala-KVA attention engine

The engine holds one 256-token tile of keys and values for a pair of adjacent
transformer layers and answers attention queries against it: the even layer
appends keys and values, and the queries of both layers read them while the
append is still in flight. It is built in ASAP7 for 1.1 GHz (909 ps at SS) as
the top `kva_engine` with four hardened `kva_slice` copies and one hardened
`kva_merge`, about 126,000 placed instances and 26 SRAM macros in the plan.

**Status: not signed off.** The design has not been taken through routing or a
full sign-off run. The figures below are from the runs named in each row.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, numerics, ordering rules, clocks, resets, scan |
| `doc/interface.rst` | ports, registers, ring frames, what happens where requests meet |
| `doc/ordering.rst` | the protocol models and what they found |
| `doc/design_review.rst` | the review of the plan and the tests that cover it |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout and rumur.
