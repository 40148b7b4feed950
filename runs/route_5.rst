Run route_5: the slice and the merge rebuilt from a clean checkout
==================================================================

The build folder was empty on a new machine, so both partitions were made
again from synthesis to GDS with ``make signoff-partitions`` at 7 threads
(``SIGNOFF_THREADS``), the sequence that ``make signoff`` runs. The checkout
was commit 714c104 with ``scripts/flow/routed_repair.tcl`` of commit
fef27a5. No other file that the partitions' flow reads changed between
those commits and the RTL changes of commits b1cf0e0 and 802eea8. Of those,
only the slice's read-ahead depth touches a partition, and at 4 lanes it
keeps the slice's logic (equivalence below).

The merge's repair stopped
--------------------------

The merge's repair after routing stopped in its second pass, in the setup
repair::

    Route repair after pass 1: setup -21.5 ps (TNS -33.0 ps), in func 3.6 ps, hold 15.0 ps, slew misses 47 (clock-tree pins over 120 ps: 0), capacitance misses 0
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_datapath/u_multiplier/saved_carry\[5\]$_DFF_P_/QN' and net 'u_datapath/u_multiplier/_0208_' at grid (129105, 27645): found route to 1 pins, expected 3
    Error: route_repair.tcl, 365 RSZ-0074

The pass's hold repair had just inserted 4 hold buffers, and the
incremental global routing then kept a route for that net that reached one
of its three pins. ``repair_timing`` reads a net's parasitics from its
global route and gives up on such a net. Commit fef27a5 catches RSZ-0074
around the setup repair of a pass, so that the pass goes on to legalize
and route what it changed; any other error still ends the session. The
repair was run again from its own copy of the unrepaired database
(``5_2_route_unrepaired.odb``), with the same result up to the error::

    Route repair after pass 1: setup -21.5 ps (TNS -33.0 ps), in func 3.6 ps, hold 15.0 ps, slew misses 47 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair: setup repair stopped by RSZ-0074 (RSZ-0074)
    Route repair pass 2: 4 cells added, 0 removed, 14 resized, 40 moved of 23735 (0.17%)
    Routing again: 55 cells changed; 548 nets lose their wires (440 of them only beside a changed cell), 24635 keep them
    Route repair after pass 2: setup -21.9 ps (TNS -34.4 ps), in func 4.5 ps, hold 14.1 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0

The flow's ``setup`` figure carries the repair's margins; ``in func`` is
sign-off's mode. The 47 pins over 120 ps after pass 1, on 16 nets, were
cleared by pass 2, which upsized 12 of their drivers (``Upsize: 16 nets
over 96.0 ps, 12 drivers upsized, 2 still over``).

The slice
---------

::

    Route repair before: setup 19.4 ps (TNS 0.0 ps), in func 19.4 ps, hold 9.9 ps, slew misses 4 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair: u_memory/token_value_scale[7]$_DFFE_PP_/CLK clock slew 79.7 ps at SS, a buffer of its own
    Route repair pass 1: 221 cells added, 0 removed, 14 resized, 802 moved of 44772 (1.79%)
    Route repair after pass 1: setup 19.6 ps (TNS 0.0 ps), in func 19.6 ps, hold -5.3 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair pass 2: 42 cells added, 0 removed, 2 resized, 278 moved of 44993 (0.62%)
    Route repair after pass 2: setup 19.4 ps (TNS 0.0 ps), in func 19.4 ps, hold 12.2 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0

Detailed routing went from 14,752 violations to 0 in the slice (60
minutes) and from 9,711 to 0 in the merge (30 minutes). The slice's repair
took 94 minutes, the merge's 41 minutes in its second run.

Sign-off
--------

Both sign-offs ran in a checkout of the RTL with the scoreboard changes.
The merge (``signoff run signoff/kva_merge.toml --record -j 3``, commit
7dca72a)::

    SIGNOFF PASS kva_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its first run, at commit d3b062c, had failed only the gatesim check, on the
pending row ``kva_*:gatesim`` with nothing under it (the merge holds no
scoreboard); the row is now the engine's alone.

The slice (``signoff run signoff/kva_slice.toml --record -j 3``, commit
d3b062c) passed every check but one::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 71.125 ps (at most 60), u_memory/token_value_scale[4]$_DFFE_PP_/CLK; 1 of 8647 pins over
    PASS  equiv        6 of 6 items passed
    SIGNOFF FAIL kva_slice (not signed off): 27 passed; failed: clocks

The equivalence check compares the slice's netlist, synthesized from the
RTL before commit b1cf0e0, with the RTL after it, so the 4-lane slice keeps
its logic. Setup reads +28.2 ps at SS and hold +12.2 ps at FF.

The repair gives a register whose clock pin reads over 75 ps at SS a
clock buffer of its own, but only in its first pass. There
``token_value_scale[7]`` got one (79.7 ps), as in run ``route_4``. Its
neighbour ``token_value_scale[4]`` came out of the repair at 71.1 ps at TT.
Commit 7dca72a made every pass check its clock pins again, and the slice's
repair was run again with it from the same unrepaired database, in a copy
of the build folder (``make route-repair-kva_slice`` and ``make
finish-only-kva_slice`` at 7 threads); see below. The first repair's
sign-off was then run again and recorded (commit 00bf92c), with its one
clock pin in ``signoff/pending``: ``SIGNOFF OPEN kva_slice (not signed off): 27
passed; open: clocks``.

The floorplan check (``make check-floorplan-<level> FLOORPLAN_STAGE=6_final``)
passes on both: the merge at 53.0% utilization (52% target), two macros
133.5 um apart, 1,250 pin sides, 4 chains of 2,696 flops; the slice at
55.7% (54%), six macros, channels of 8.12 um, 880 pin sides, 4 chains of
8,647 flops.

Layouts: ``route_5_kva_slice.png``, ``route_5_kva_merge.png``.

The merge's revision A1
-----------------------

``make eco-a1-kva_merge eco-a1-views-kva_merge`` at 7 threads on the
merge's A0 of this run (commit 714c104 with the routed repair of fef27a5),
from 11:46 to 13:18::

    A1 on A0: setup -18.0 ps (TNS -38.3 ps), in func 4.5 ps, hold 5.5 ps, slew misses 295 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 after pass 1: setup -19.8 ps (TNS -42.1 ps), in func 5.2 ps, hold 1.9 ps, slew misses 13
    A1 after pass 2: setup -19.9 ps (TNS -64.8 ps), in func -11.4 ps, hold 1.9 ps, slew misses 63
    A1 after pass 3: setup -21.2 ps (TNS -46.2 ps), in func -0.4 ps, hold 5.3 ps, slew misses 30
    A1 after pass 4: setup -21.2 ps (TNS -46.1 ps), in func -0.3 ps, hold 5.3 ps, slew misses 0
    A1 against A0 (at most 2% moved): 37 cells added, 0 removed, 361 resized, 46 moved of 23739 (0.19%)
    A1 after the Vt swap: setup -21.2 ps (TNS -45.7 ps), in func 7.1 ps, hold 5.3 ps, slew misses 0

The slew figures here count pins over the A1 limit of 90 ps. The project's
own checks on it: ``make check-floorplan-kva_merge FLOORPLAN_STAGE=6_final
FLOW_ARGS=FLOW_VARIANT=a1`` passes every item; ``make eco-changes-kva_merge``
reads 37 cells added, 82 resized, 280 given another Vt and 46 moved
(0.19%, at most 2%); ``make slew-split-kva_merge`` passes at SS, TT and FF
(0 of 76,057 data pins over 90 ps, worst ``place7309/A`` 83.9 ps at SS;
clock pins within 120 ps, worst 108.8 ps).

Its sign-off (``signoff run signoff/kva_merge_a1.toml --record -j 3``,
commit 7dca72a)::

    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/core_clk: 0.046587 ns (at most 0.04545), u_output/mo_data[41]$_DFFE_PP_/CLK at 0.397, mean 0.3504; 1 of 1238 port registers over
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst u_datapath/u_multiplier/clkbuf_near_17546/A 0.1088 ns (at most 0.09), ... [open: tool: ...]
    SIGNOFF FAIL kva_merge-a1 (not signed off): 27 passed; failed: clocks; open: electrical

Setup, hold (10 ps of uncertainty), frozen, DRC, LVS, equivalence, power
and IR pass. The six slew pins are the clock-tree buffers of the standing
``tool:`` row, which ``make slew-split-kva_merge`` holds to the tree's
120 ps. The port skew is new: the same register reads 392 ps in the A0
(43.5 ps of skew), so the ECO made its clock 5 ps later on the frozen tree.
It stands in ``signoff/pending`` as ``kva_merge-a1:clocks``; its cause is
traced below. The merge's scan
simulation and target checks were not run on this A1.

The slice repaired again
------------------------

With every pass checking the clock pins (commit 7dca72a), the second pass
found the clock pin and gave it a buffer::

    Route repair after pass 1: setup 19.6 ps (TNS 0.0 ps), in func 19.6 ps, hold -5.3 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0
    Route repair: u_memory/token_value_scale[4]$_DFFE_PP_/CLK clock slew 80.3 ps at SS, a buffer of its own
    Route repair pass 2: 41 cells added, 0 removed, 2 resized, 279 moved of 44993 (0.62%)
    Route repair after pass 2: setup 18.6 ps (TNS 0.0 ps), in func 18.6 ps, hold -4.3 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0

Its sign-off (commit 2b37ba1) was worse than the first repair's::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.004348 ns (at least 0), u_memory/token_value_scale[3]$_DFFE_PP_/QN to u_memory/token_value_scale[4]$_DFFE_PP_/SI; 1 of 17728 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 72.489 ps (at most 60), u_memory/token_value_scale[3]$_DFFE_PP_/CLK; 3 of 8647 pins over
    SIGNOFF FAIL kva_slice (not signed off): 26 passed; failed: slack, clocks

The new buffer made the register's clock later and left hold short on its
scan input with no pass after it, and the clock net that it split left two
other registers of the bank over 60 ps. The registers of
``token_value_scale`` sit far from their clock leaf, and a buffer for one
of them moves the others. The per-pass check and a third pass for the slice
(commit 2b37ba1, not run) were taken back (commit 00bf92c), and the
slice's database of record is the first repair's, with its one clock pin
over 60 ps at TT in ``signoff/pending`` (``kva_slice:clocks``). The bank
needs its clock from the tree step; that was not done in this round.

The merge's A1 port skew traced
-------------------------------

No cell on a clock net moved or changed in the merge's A1: a comparison of
the A0 and A1 databases by instance (an OpenROAD script in a scratch
folder, no project check) found 46 moved cells and none of them on a clock
net. The clock wires changed all the same. In the SS parasitics that the
two sign-off runs extracted, 116 of the merge's 224 clock nets differ in
capacitance by over 1% and 24 by over 5%, the largest
``u_datapath/u_bf16/split_clk`` (27.5%) and ``clknet_1_1__leaf_core_clk``
(4.20 to 5.09 fF). The ECO's routing left those nets' pins alone, so its
detailed routing rerouted the tree's wires around the changed nets. A
timing report of ``u_output/mo_data[41]`` at SS on each database with its
sign-off parasitics (OpenROAD, no project check) lists the same clock cells
with the same delays but for 1.6 ps more on the shared path from the clock
port. An ECO whose routing holds the clock nets' wires was not made in
this round; ``kva_merge-a1:clocks`` stays open. A trial A1 that kept the
wires of the nets beside a changed cell (``FLOW_ARGS=KVA_ROUTE_KEEP_BESIDE=1``
on the command line, in a scratch build folder; not committed), so that
the router had fewer nets to route near the tree, read -4.6 ps in ``func``
after its third pass and stopped in its fourth on RSZ-0074 (a net whose
global route reached one of its two pins), which ``eco/a1.tcl`` does not
catch around its setup repair, where the A0 repair does.

The slice's revision A1
-----------------------

``make eco-a1-kva_slice eco-a1-views-kva_slice`` at 6 threads on the
slice's first repair (in a checkout of commit 537ec0b)::

    A1 on A0: setup 10.1 ps (TNS 0.0 ps), in func 28.2 ps, hold 7.2 ps, slew misses 265 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 pass 1: 24 cells added, 0 removed, 273 resized, 20 moved of 45035 (0.04%)
    A1 after pass 2: setup 9.6 ps (TNS 0.0 ps), in func 29.4 ps, hold 7.3 ps, slew misses 100 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 after pass 3: setup 9.6 ps (TNS 0.0 ps), in func 29.4 ps, hold 7.3 ps, slew misses 13 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 after pass 4: setup 9.6 ps (TNS 0.0 ps), in func 29.4 ps, hold 7.3 ps, slew misses 0 (clock-tree pins over 120 ps: 0), capacitance misses 0
    A1 against A0 (at most 2% moved): 30 cells added, 0 removed, 296 resized, 26 moved of 45035 (0.06%)

It took 1 hour 55 minutes. Its sign-off (``signoff run
signoff/kva_slice_a1.toml --record -j 4``)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_memory/g_meta[0].u_sram/u_macro/clk 0.1023 ns (at most 0.09), u_memory/g_meta[1].u_sram/u_macro/clk 0.09038 ns (at most 0.09) [open: tool: ...]
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 71.051 ps (at most 60), u_memory/token_value_scale[4]$_DFFE_PP_/CLK; 1 of 8647 pins over
    SIGNOFF FAIL kva_slice-a1 (not signed off): 27 passed; failed: clocks; open: electrical

Setup +29.4 ps at SS, hold +7.3 ps at FF (+14.4 ps at SS), port skew
29.2 ps, IR drop 0.32%, frozen, DRC, LVS and equivalence pass. The two
slew pins are SRAM clock pins of the frozen tree, under the standing
``tool:`` row. The clock pin at TT is A0's (``kva_slice:clocks``), which
A1 keeps with A0's tree; it now has a row of its own,
``kva_slice-a1:clocks``. The project's checks on it: ``make
slew-split-kva_slice`` passes at SS, TT and FF (0 of 145,171 data pins over
90 ps, worst 81.0 ps at SS; 0 of 10,492 clock pins over 120 ps, worst the
same SRAM clock pin at 102.3 ps); ``make eco-changes-kva_slice`` reads 30
cells added, 54 resized, 242 given another Vt and 26 moved (0.06%, at most
2%); ``make check-floorplan-kva_slice FLOORPLAN_STAGE=6_final
FLOW_ARGS=FLOW_VARIANT=a1`` passes. None of the 26 moved cells is on a
clock net. The slice's scan simulation and target checks were not run on
this A1.

The clock pin of A0 comes from the tree, not from the register's
distance: ``u_memory/token_value_scale[4]`` stands 8.4 um (Manhattan) from its leaf
driver (``clkbuf_leaf_109_core_clk_regs``, a BUFx24), but that leaf's 22
sinks spread over 19 by 26 um, beyond the flow's cluster diameter of
20 um, and its extracted wires at TT add up to 2.84 kohm and 7.7 fF. In the
tree database 98 of the slice's 483 leaf nets span over 20 um (an
OpenROAD script over the sinks' bounding boxes, no project check). A trial
tree with a cluster diameter of 12 um (the tree stage alone, from the
slice's placed database, in a scratch checkout; not committed) took that
to 54 of 557, but left this register's leaf as it was: the same 22 sinks
over 26.2 um. So the diameter alone is not the mend; a tree with smaller
leaves in the memory's register banks needs the slice laid out again from
the tree step, then its A1 and the engine on both, which this round did
not do.
