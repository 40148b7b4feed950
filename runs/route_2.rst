Route 2: both partitions again, with the pin, grid and clock fixes
===================================================================

Both partitions were taken to GDS again and signed off whole, with the
changes that run route_1 and the engine trials called for. The slice's
result is its first pass (route_2a), the merge's its second (route_2):

* pins 0.024 um across their track, so that the engine's router can reach
  them (commit 194b2d4, run engine_route_1),
* M5 and M6 straps at 2.7 um (commit adfb5e2),
* a 10 ps setup margin in the flow's repair and scan-port budgets of 740 ps
  outside (commits a66182e, bce7519),
* after the tree: registers left on a branch net moved to the nearest leaf,
  clock gates with an output slew over 96 ps upsized, and registers more
  than 30 um from their tree buffer given a buffer of their own
  (``scripts/flow/post_cts.tcl``).

The first pass of this run (route_2a) ran synthesis to GDS with six threads
and the post-CTS script of commit a66182e (branch moves only). The merge was
then taken again from its clock tree with five threads and the full
post-CTS script (commit 8fa40b8), and so was the slice with six. Sign-off
ran with ``--record`` (``runs/signoff.csv``) on the final databases.

Merge (route_2, from the clock tree at commit 8fa40b8)
------------------------------------------------------

Clock tree 1:21, global route 3:08, detailed route 32:13 (0 violations),
final report 1:44 (minutes). After the tree the post-CTS script moved three
registers off branch nets, upsized the multiplier's clock gate (ICGx1,
185.0 ps estimated output slew, to ICGx3, 67.6 ps), gave three registers a
clock buffer of their own (the chain end ``saved_sum[42]``, 124 um from its
leaf, clock slew 110.9 to 18.4 ps) and inserted 2,116 hold buffers.

``signoff run signoff/kva_merge.toml``: SIGNOFF FAIL, 22 checks passed.

.. code-block:: text

    OPEN  slack  setup/func/SS: -0.032414 ns, scan_in[3] to u_datapath/u_multiplier/saved_sum[44]$_DFF_P_/SI
                 output_setup/func/SS: -0.008865 ns, u_output/mo_data[41]$_DFFE_PP_/QN to scan_out[0]
    OPEN  clocks port_skew/func/SS/core_clk: 0.057821 ns (at most 0.04545), reset_n_q$_DFF_P_/CLK at 0.4029, mean 0.3451
    OPEN  ir     drop/VDD: 1.0284 % (at most 0.5), 7.2 mV at input458 (198.099, 2.43)
    FAIL  electrical, sdc: nothing fails under their pending rows (removed since)

Hold +8.4 ps at FF, clock slew 54.0 ps at TT, VSS drop 0.20%, DRC, LVS,
equivalence, gate-level runs (24 of 24), bench, coverage and mutants pass.

Diagnosis. Two of the post-CTS changes moved clock arrivals after the tree
had balanced them. The upsized clock gate clocks its branch 98 ps before
the mean, which the scan input's path to the chain's first flop of that
branch cannot absorb; the chain end and the reset input register that got
their own clock buffers are clocked 30 to 58 ps after it. Both are tree
repairs made after balancing, and the next run should make them before the
tree: place each clock gate among its registers, and keep chain ends among
their clock branch's registers rather than moving them to the port. The VDD
drop is local to the south-east corner beside the east staging macro, where
the macro's keep-out cuts the core straps; the slice's drop fell from 0.90%
to 0.30% with the denser straps.

Slice
-----

First pass (route_2a, synthesis to GDS at commit a66182e): SIGNOFF FAIL
with 23 checks passed, and the only open check was clocks: clock slew up to
70.6 ps at TT on 4 of 8,647 clock pins (``u_memory/token_key_scale[7]``),
registers far from their leaf. Setup +17.0 ps at SS, hold +10.3 ps at FF,
static drop 0.30%, electrical, DRC, LVS, gate-level runs and mutants (the
same two survivors argued in the verification document) pass; the checks
slack, electrical and ir failed only because their pending rows had gone
stale.

The second pass from the clock tree (route_2, commit 8fa40b8, six threads;
clock tree 2:29, global route 9:47, detailed route 55:55, final report 2:50)
took the full post-CTS script: one register moved off a branch net, nine
registers got a clock buffer of their own (31 to 37 um from their leaves),
no clock gate needed upsizing, and 1,958 hold buffers went in. Its sign-off
was stopped after the timing checks, which were worse than route_2a's:

.. code-block:: text

    OPEN  electrical slew/func/FF: 8 pins over; worst u_partial/_11943_/C 0.1225 ns (at most 0.12)
    OPEN  slack      output_setup/func/SS: -0.008321 ns, u_pv/g_ring[9].accumulators[14]$_DFF_P_/QN to scan_out[2]

So route_2a stands as the slice's result: its databases and views were put
back in the flow's results, and the slice's configuration now takes only
the branch moves (``KVA_CLOCK_REPAIRS = branch``, commit dc67ec7), which is
what route_2a ran. Its sign-off was run twice more with ``--record`` on the
restored databases. The first said SIGNOFF FAIL only because three of the
slice's open-item rows (slack, electrical, ir) had gone stale; with them
removed the last run says:

.. code-block:: text

    SIGNOFF OPEN kva_slice (not signed off): 26 passed; open: clocks
