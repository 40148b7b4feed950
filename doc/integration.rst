Integration notes
=================

``kva_engine`` is one attention engine of the chip, which places 32 of them.
It is a hardened block of 246.716 x 402.3 um in ASAP7 with its signal pins on
the west and south edges and its supply pins on its M9 straps. Inside it,
four ``kva_slice`` copies and one ``kva_merge`` are hardened partitions of
their own, stacked east of a 40 um spine that holds the top's logic (see
*Floorplan*). Signals route up to M7, and M7, M8 and M9 carry the engine's
supply mesh.

The block is delivered in two revisions. A0 goes to first samples. A1 is
production, an ECO of A0 on the same outline, partitions, macros, pins and
clock tree. Both revisions are handed over as GDS, netlist, SPEF, LEF
abstract, Liberty views and the SDC of each mode, for the engine and for
each partition. The figures in this document are those of A0.

Pins
----

The three 256-bit buses face the projection engine on the west edge, which
has frozen its facing edge. Their data bits are interleaved byte by byte
(query byte 0, append byte 0, output byte 0, query byte 1, and so on), with
bit 0 at the south corner. The handshake and sideband pins of each bus follow
north of the last data byte, in the order query, append, output. Every other
pin is on the south edge, under the spine.

========== ======================================================== ======
Edge       Pins                                                     Layer
========== ======================================================== ======
west       ``q_*``, ``kv_*``, ``o_*``                               M4
south      ``scan_in[22:0]``, ``scan_en``, ``core_clk``,            M5
           ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
           ``ring_in_*``, ``ring_out_*``, ``scan_out[22:0]``
========== ======================================================== ======

Every port with its width and clock is listed in *Koala-KVA interface*,
section "Top-level ports".

Ports of the project's own
~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements name the three buses with their valid and ready, the
query's 8-bit scale (``q_scale``) and the append's 7-bit layer tag
(``kv_tag``) and 16-bit position (``kv_pos``). The engine adds the sideband
pins below, which the neighbour must drive as well. The engine takes them
from the first beat of a query or a token, and the host holds them on all
beats.

============= ===== =============================================================
Pin           Width Meaning
============= ===== =============================================================
``q_tag``     7     layer tag of the query, whose bits 6:1 name its KV set
``q_pos``     16    position of the query, which bounds its attention window
``q_seq``     1     sequence bit of the query, flipped for a new sequence on the
                    same layers
``kv_scale``  8     E8M0 scale of the vector that the append beat belongs to
``kv_seq``    1     sequence bit of the appended token
============= ===== =============================================================

The south edge is the project's too. It has a reset for each clock domain, a
ring of 8-bit bytes with a frame start bit in each direction
(``ring_in_start``, ``ring_out_start``) and 23 scan chains. The chip's test
controller must read ``scan_out`` only while ``scan_en`` is high. In ``func``
the engine's constraints take setup off the scan ports, because they carry
nothing there (constraints guide, section "Exceptions").

Host contract
-------------

The engine answers correctly only while the host keeps the contract in the
specification (section "Ordering rules", "Host contract"). In short, the host
sends the queries of a pair (one KV set, one sequence bit, one 256-position
tile) only after every query of the previous pair has been accepted, and the
first append of a pair only after that and after the previous pair's last
append. Within a pair, positions rise by exactly one, and every position up to
the highest query position is appended before the host moves on. The engine
records each break of the contract in ``STATUS`` and goes on.

A late query, sent for a pair after the next pair's first append, is taken
for a query that runs ahead of a new pair's appends. Its result, 64 zeros
with ``STATUS.EMPTY`` and ``STATUS.SHORT_WINDOW``, leaves once the host sends
its next query of the pair it appends (which sets ``STATUS.HOST_ORDER``) or
the first append of its next pair, also while the late query still waits for
a slot. The queries behind it wait until then. A host that waits for each
result before its next append (decode) therefore goes on, as long as it does
not wait for the late query's own result.

A query of the older pair (``STATUS.HOST_ORDER``) closes the newer pair, even
when it meets that pair's first append. The newer pair's later tokens then
start a new window, which its earlier queries do not see, and the first
token of that window closes a query of a later pair that already waits for
a slot, which then ends empty. A query sent in the same cycle as the next
pair's first append can lose the row that the append overwrites, which also
sets ``STATUS.HOST_ORDER``.

The engine cannot tell some breaks from legal traffic, and these can stop a
host that waits for results (specification, section "Ordering rules",
"Limits"). They are:

* waiting for a late query's own result before sending anything else;
* an append of a pair after the next pair's first append, which the engine
  takes for a new pair with the same identity, so that it closes the pair
  being appended and sets no bit;
* a second late query while the first one's pair still holds a slot.

A late query can also be answered from the tokens of a later pair with the
same identity, with no bit set. After a core reset the host starts again as
at power-up and appends again every token that a later query needs.

Results leave in the order in which the queries were accepted. A query takes
1024 cycles in the slices at four lanes, so a stream of queries has a fixed
rate.

Clocks and resets
-----------------

============== ============ =========================================================
Pin            Kind         Notes
============== ============ =========================================================
``core_clk``   clock        909 ps in ``func``, 10 ns in ``shift``
``ring_clk``   clock        10 ns, asynchronous to ``core_clk``
``core_rst_n`` reset        active low, asynchronous, shared with the bus neighbours
``ring_rst_n`` reset        active low, asynchronous, ring domain only
============== ============ =========================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer inside the engine. ``q_ready``, ``kv_ready`` and ``o_valid`` fall
from the assertion of ``core_rst_n`` without waiting for a clock edge, and
``ring_out_valid`` falls from the assertion of ``ring_rst_n``. The neighbours
on the three buses must share ``core_rst_n``, so that every bus restarts at a
token and query boundary. The minimum length of each reset and what it clears
are given in the specification, section "Clocks, resets and modes".

The engine has its own clock trees. Its registers see each clock later than
the pin by the mean arrivals below (sign-off of run ``engine_route_11``, variant ``r14``). The
Liberty views carry these latencies in their arcs, and the chip's clock tree
must balance the engine's pin against the neighbour's registers with them.

=========== ======== ======== ========
Clock       SS       TT       FF
=========== ======== ======== ========
core_clk    627.7 ps 474.5 ps 388.5 ps
ring_clk    142.5 ps 111.7 ps  94.5 ps
=========== ======== ======== ========

Timing at the pins
------------------

The budgets outside the engine are the specification's: 409 ps for the query
bus, 364 ps for the append bus and 455 ps for the output bus, each for its
inputs and its outputs, and 5 ns of the 10 ns period for the ring. Scan pins
and resets have half the period of their clock outside. Every budget counts
from the mean clock arrival at the engine's registers, and the minimum delay
outside is 0 for every port. The derivation and every exception are in
*Timing constraints*, sections "Top port budgets" and "Exceptions".

That mean is taken over the top's own registers, the ones that the port
paths start or end at (the table above), as the engine's sign-off takes it
with the partitions read through their views. The partitions' registers
see ``core_clk`` earlier: 545.0 to 596.7 ps at SS (flat timing of run
``engine_route_11``, ``r14``). A chip analysis of the flat netlist that
counts the same budgets from the mean over every register of the hierarchy
moves the reference that much earlier, and the query port's input paths
then miss hold by up to 17.6 ps at FF, and ``o_data[15]`` misses setup by
3.8 ps at SS; with the top's own registers as the reference, flat timing
meets hold there (+7.4 ps at FF; a probe in run ``engine_route_12``). Which
of the two a chip flow uses must be agreed; ``signoff/pending`` keeps the
item open (``flat_timing``).

Scan
----

The engine has 23 scan chains, separate for each domain and each level, with
``scan_en`` as the shift enable of every chain and the test enable of every
clock gate. Chains 0 to 19 lie in the partitions, 20 and 21 in the top's core
domain and 22 in the ring domain (*Koala-KVA interface*, section "Top-level
ports"). The chip's scan controller drives ``scan_en`` and both clocks at
100 MHz during shift. The ASAP7 scan flop has only an inverted output, so the
data of a chain may come out inverted, and the pattern generator must follow
the netlist.

Supply and bumps
----------------

The engine has one supply, VDD, and its ground, VSS. Timing is signed off at
0.63 V (SS), 0.70 V (TT) and 0.77 V (FF). Power and static IR drop are
analysed at TT, with the supply at 0.70 V on every bump.

The engine is fed from bumps on its M9 straps, which are the VDD and VSS pins
of its LEF abstract. Each rail has a bump on every other M9 strap of its own
(43.2 um apart across the straps), centred on every fourth M8 strap of the
rail (43.2 um apart along them), each bump a 16 um pad over its strap
(*Floorplan*, section "Bump map"):

====== ========================================== ============================= =====
Rail   Straps (x of the strap centre, um)         Rows (um from the south edge) Bumps
====== ========================================== ============================= =====
VDD    13.34, 56.54, 99.74, 142.94, 186.14,       18.74, 61.94, ... 364.34      54
       229.34
VSS    11.34, 54.54, 97.74, 140.94, 184.14,       38.34, 81.54, ... 383.94      54
       227.34
====== ========================================== ============================= =====

The sign-off of the engine reads these 108 bumps from
``signoff/kva_engine.bumps.toml`` (``make bump-map``) as ideal sources. The
chip must therefore bring each rail to every one of them, with its own drop
kept outside the engine's 3%. That 3% is shared as 2.5% for the top and 0.5%
for each partition.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The power below is sign-off's, at TT with parasitics, on the testbench run
``workload`` at 909 ps (a full tile of 256 tokens appended at the full rate,
then nine back-to-back queries over the whole window). The engine's figure is that of run ``engine_route_11`` (variant ``r14``). It counts
each partition at the figure of its own sign-off in run ``route_4``.

=========================== =========
Part                        Power
=========================== =========
``kva_slice``, each of four 49.2 mW
``kva_merge``               16.6 mW
top logic and clock         8.5 mW
engine                      222.0 mW
=========================== =========

At 0.70 V the engine draws about 317 mA, or 5.9 mA a VDD bump on average,
and 32 engines draw about 7.1 W. Of each slice's 49.2 mW, 32.2 mW are its
SRAMs, and of the merge's 16.6 mW, 14.2 mW. The SRAMs have only a typical
model, so these figures are estimates. The static drop of A0 is 1.58% at
the worst rail (run ``engine_route_11``, variant ``r14``), within the top's 2.5%.

Hand-off files
--------------

``make handoff-<level>-<revision>`` writes one level's files from its routed
database, where the level is ``kva_slice``, ``kva_merge`` or ``kva_engine``
and the revision ``a0`` or ``a1``. ``make handoff`` writes every level of A0,
then of A1, partitions first. The files are built, never committed, in
``build/handoff/<revision>/<level>/``:

=========================== ========================================================
File                        Contents
=========================== ========================================================
``<level>.gds``             layout, the engine's with the partitions' layouts in it
``<level>.v``               netlist without fill, tap and other physical-only cells
                            (the engine's instantiates the partitions, whose
                            netlists are their own files)
``<level>_<corner>.spef``   parasitics extracted from the routed database, for each
                            corner (the engine's covers its own nets, and each
                            partition instance takes its level's)
``<level>.lef``             abstract with the pins, and obstructions over every
                            layer that the level uses
``<level>_<corner>.lib``    timing view of each corner, written in a session of its
                            own
``<level>_<mode>.sdc``      constraints of each mode
=========================== ========================================================

The corners are ``slow``, ``typical`` and ``fast``, and the modes ``func``
and ``shift``.

``build/handoff/<revision>/MANIFEST`` has a line for each file: its path,
its size in bytes and the database that it came from. The A0 databases are
the flow's results in ``build/flow/<level>/results/asap7/<level>/base``, and
the A1 databases are those of flow variant ``a1`` beside them. A target
fails with a message when the routed database, its GDS or the revision's
SDC is missing, and the engine's target also when its partitions' views of
the same revision are missing. Logs are kept in ``build/handoff/work``.

======================= ==================== ==========================================
Variable                Default              Use
======================= ==================== ==========================================
``HANDOFF_SDC_a0``      ``flow/sdc``         SDC folder of A0
``HANDOFF_SDC_a1``      ``flow/sdc/a1``      SDC folder of A1
``HANDOFF_THREADS``     3                    threads of each openroad session
======================= ==================== ==========================================

For example, the merge's files of A0 (``make handoff-kva_merge-a0``, 152 s
at three threads)::

    kva_merge/kva_merge.gds 38133086 build/flow/kva_merge/results/asap7/kva_merge/base/6_final.gds
    kva_merge/kva_merge.lef 188956 build/flow/kva_merge/results/asap7/kva_merge/base/6_final.odb
    kva_merge/kva_merge.v 4541752 build/flow/kva_merge/results/asap7/kva_merge/base/6_final.odb
    kva_merge/kva_merge_fast.lib 861914 build/flow/kva_merge/results/asap7/kva_merge/base/6_final.odb
    kva_merge/kva_merge_fast.spef 37391216 build/flow/kva_merge/results/asap7/kva_merge/base/6_final.odb

The slice's files take 202 s and the engine's 165 s. For every level of A0
the netlist, LEF and Liberty views came out equal, byte for byte, to the
flow's own files that sign-off read, and the SPEF differs from the flow's
final SPEF only in its date line.

Timing views and corners
~~~~~~~~~~~~~~~~~~~~~~~~

======== ============ ======= =========== ========================= ==========================
Corner   Kit library  Supply  Temperature Liberty                   SPEF
======== ============ ======= =========== ========================= ==========================
SS       SS NLDM      0.63 V  100 C       ``<level>_slow.lib``      ``<level>_slow.spef``
TT       TT NLDM      0.70 V  25 C        ``<level>_typical.lib``   ``<level>_typical.spef``
FF       FF NLDM      0.77 V  0 C         ``<level>_fast.lib``      ``<level>_fast.spef``
======== ============ ======= =========== ========================= ==========================

The ASAP7 platform of the flow ships one OpenRCX rules file with a single
extraction model, and no RC corners. The three SPEF files are therefore one
extraction, written once for each corner, and they differ only in their date
line. Sign-off uses that one set at every corner too.

Each Liberty view is written by ``write_timing_model`` from the routed
database and the corner's SPEF, with only that corner loaded, because with
more corners loaded the fast view gets the slow clock to output. It is timed
with the level's flow SDC, in which both modes hold at once with ``scan_en``
free, and without ``set_driving_cell``, which ``write_timing_model`` would
count into every arc. Clocks are propagated from a source latency of 0, so
the arcs hold the block's own clock latency. Every partition port is
registered next to its pin, so each arc is that of one register and a short
wire. The engine's views are timed on its partitions' views of the same
revision.

Constraints of each mode
~~~~~~~~~~~~~~~~~~~~~~~~

Each level has one SDC in ``flow/sdc``, which selects its mode from the
environment variable ``KVA_MODE`` and takes the port budgets from a
procedure of the sign-off installation. The hand-off SDCs need neither. For
each mode, the target reads the flow SDC in openroad with ``KVA_MODE`` set
to that mode, on the routed database with its SPEF, all three corners loaded
and the clock tree marked built, and writes the constraints back with
``write_sdc``. Every figure is then a number in the kit's units (ps, fF),
the clocks are propagated, and the port delays count from the clock pin of
one named register (``-reference_pin``), the one nearest the mean arrival at
SS, TT and FF.

Sign-off picks that register for each corner on its own, so timing with the
hand-off SDC can differ from sign-off by a few ps. For the merge of A0 in
``func`` at SS, OpenSTA gives -20.4 ps with ``kva_merge_func.sdc`` and
-23.6 ps with the flow SDC read for SS alone, on the same netlist and SPEF.
For the engine of A0, on its partitions' slow views, ``kva_engine_func.sdc``
gives -36.8 ps of setup and +23.2 ps of hold at SS, as sign-off did.
In ``shift``, OpenSTA passes no clock through a clock gate whose test enable
is held at 1, so the registers behind the gates show as unconstrained (3,328
endpoints in the merge, the same with the flow SDC). Shift timing with
``scan_en`` free is the project's own check (``make shift-timing``).

Revision A1
-----------

A1 is the production revision. It raises the hold uncertainty from 5 to
10 ps at both corners, because test-chip correlation at the fast corner
widened the margin, and lowers the maximum transition on signal nets from
120 to 90 ps, because of the lifetime review for the production stepping.
The clock tree is frozen and keeps its 120 ps. Every other target stays at
its A0 figure, and setup stays met.

The outline, the partition boundaries, the macros, the pins and the clock
tree are those of A0. Cells are added, resized or given another threshold
voltage, and at most 2% of the instances move. Each level's ECO is a script
on its routed A0 database, proved equivalent to the unchanged RTL and signed
off again. For the chip, A1 therefore keeps the LEF pins, the bump map and
the clock tree of A0, and brings a new netlist, new SPEF and new Liberty
views. Its SDCs, in ``flow/sdc/a1``, carry the new uncertainty and
transition limits. You build its hand-off files with ``make
handoff-<level>-a1`` once its databases and SDCs exist. Its figures come
from its own sign-off run.

Worst slack of each level before (A0) and after (A1) the ECO, in ps, from
the ``report.json`` of each run's recorded sign-off (signoff 1.6d; hold
with 5 ps of uncertainty in A0 and 10 ps in A1). Func setup at FF and
shift setup are shown for completeness; shift runs at 100 MHz.

=============== =================== ======= ======= ======= ======= ====== ====== ====== ======
Level, revision Run                 setup   setup   setup   setup   hold   hold   hold   hold
                                    func SS func FF shift   shift   func   func   shift  shift
                                                    SS      FF      SS     FF     SS     FF
=============== =================== ======= ======= ======= ======= ====== ====== ====== ======
slice A0        ``route_4``         +21.7   +156.4  +4534.8 +4678.5 +15.5  +11.7  +15.5  +11.7
slice A1        ``a1_3``            +3.1    +156.9  +4531.7 +4670.6 +13.3  +5.3   +13.3  +5.3
merge A0        ``route_4``         +2.4    +90.6   +4499.2 +4679.9 +35.3  +15.0  +35.3  +15.0
merge A1        ``a1_7``            +2.6    +90.5   +4493.6 +4679.5 +24.6  +8.4   +24.6  +8.4
engine A0       ``engine_route_11`` +12.9   +181.0  +4516.6 +4684.3 +26.5  +7.4   +26.5  +7.4
                (``r14``)
engine A1       ``engine_route_12`` +5.4    +178.4  +4512.8 +4687.1 +25.5  +3.6   +25.5  +3.6
engine A1       ``engine_route_13`` +13.1   +180.9  +4516.1 +4681.5 +25.1  +2.6   +25.1  +2.6
=============== =================== ======= ======= ======= ======= ====== ====== ====== ======

What each ECO changed, counted against its A0 database by ``make
eco-changes`` (physical-only cells left out):

========== ===================== ======= ======= =============== ===========
Level      Run                   added   resized another Vt      moved
========== ===================== ======= ======= =============== ===========
slice      ``a1_3``              250     167     7               79 (0.18%)
merge      ``a1_7``              20      57      236             21 (0.09%)
engine     ``engine_route_12``   134     644     1,057           485 (1.94%)
engine     ``engine_route_13``   56      283     880             211 (0.85%)
========== ===================== ======= ======= =============== ===========

Open items
----------

Revision A0 is not signed off. The engine's layout of run
``engine_route_11`` (variant ``r14``, SIGNOFF PASS with 29 checks) was made
before the scoreboard changes of commits b1cf0e0 and 802eea8, so it does not
match the RTL, and the engine is being laid out again. The merge rebuilt
from a clean checkout gives SIGNOFF PASS (run ``route_5``). The figures in
this document are those of ``r14`` and of the partitions of run ``route_4``
unless a run is named. These items of the project's own checks stay open
on ``r14``:

============================================ ==========================================
Item                                         Figure (run ``engine_route_11``, ``r14``)
============================================ ==========================================
flat timing across the hierarchy             setup -7.9 ps at SS (the append
                                             broadcast to slice 3), hold -17.6 ps at
                                             FF (query port input paths), shift hold
                                             -1.6 ps at FF (``scan_in[1]`` into slice 0),
                                             hold at SS not measured
partition port budgets                       5 of 4,716 ports over their setup budget,
                                             worst by 41.5 ps, hold budgets at SS not
                                             measured
============================================ ==========================================

Setup (+12.9 ps at SS), hold (+7.4 ps at FF), slew, port skew (40.2 ps at
SS), DRC, LVS, equivalence and the static drop (1.58%) pass there, and the
mean ``core_clk`` arrivals of the top and the partitions lie 82.7 ps apart
at SS (at most 90). A1 is signed off at no level: the slice's and the
merge's A1 are open only on a tool row of sign-off's slew check (the
frozen clock tree held to the signal nets' 90 ps); the engine's A1 on
``r14`` (run ``engine_route_13``) meets setup (+13.1 ps) and hold (+2.6 ps
at FF) and routes clean, but leaves 210 pins over 90 ps at SS (206 on
data paths); run ``engine_route_12``'s A1 had left 342 and three router
shorts. ``signoff/pending`` lists every item with its figure.

What integration must check
---------------------------

The engine's sign-off stops at its own pins. You must check these at the
chip:

* The neighbour's timing. The projection engine must meet its side of the
  budgets above, counted from the engine's mean clock arrival, at setup and
  at hold, since the engine assumes 0 ps outside at minimum. The output
  budget includes the wire across the neighbour.
* The clock sources. ``core_clk`` at 909 ps and ``ring_clk`` at 10 ns, each
  balanced against the neighbour's and the ring's registers with the
  latencies above, and both switched to 100 MHz for scan shift.
* The ring. The chip's ring master, the hop counts and the order of the 32
  engines, and the 5 ns budget at each hop between neighbouring engines.
* The chip grid feeding the bumps. Each of the 108 bumps must be driven, and
  the drop from the package to the bumps is outside the engine's 3%.
* The host contract of the specification (section "Ordering rules"), which
  the engine records but does not enforce.
* The resets. ``core_rst_n`` must be shared with the bus neighbours, and
  each reset must last at least its minimum length.
* Antennas, DRC and LVS at the chip level, across the engine's pins. The
  abstract obstructs M1 to M9 over the whole block, so no chip net may route
  over it.
* Scan patterns from the netlist, with the inverted scan flop outputs.
* For A1, the boundary timing again on A1's views, since its cells and
  parasitics change behind unchanged pins, with the neighbour's hold paths
  at A1's 10 ps uncertainty.
