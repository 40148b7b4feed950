Engine placement 1: mirrored slices and repeaters over the partitions
=====================================================================

The engine was first floorplanned on the partitions' views from placement 2,
with a temporary stand-in for the scoreboard, which had not landed. Those
runs tested the floorplan, pin and grid scripts only. The figures at the end
are from the run on the real RTL.

Mirrored slices off track
-------------------------

The macro placer stopped on the first mirrored slice:

.. code-block:: text

   Macro plan: u_slice2 (kva_slice) at 41.472 240.576 MX
   [ERROR MPL-0005] Couldn't align pin u_slice2/rel_bound[16] from the
   RightWayOnGridOnly layer M6 with the track-grid.

The slice's west pins alternated between M4 and M6. After a flip about the x
axis a pin on local track ``0.012 + 0.048 m`` lands on ``origin + H - 0.012 -
0.048 m``, which is on the top's M4 grid only when the origin is 0.024 um off
a multiple of 0.048 um, and no such origin also keeps the M6 tracks. The
slice's west pins are now all on M4 (635 pins at a 0.13 um pitch), and the
mirrored copies move up by 0.024 um. The slice was placed again with the new
pins (placement 4):

========= ========= ========= ========= ==============
Run       WNS (SS)  TNS (SS)  Hold (FF) Utilization
========= ========= ========= ========= ==============
place_3   -7.3 ps   -61.1 ps  -10.6 ps  53.7% (planned)
place_4   -2.2 ps   -5.1 ps   -9.4 ps   53.5%
========= ========= ========= ========= ==============

Repeaters over the partitions
-----------------------------

The next run stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 70 instances:
   [ERROR DPL-0036] Detailed placement failed.

``repair_design`` had put 1,816 buffers on the long nets, among them
repeaters on the partial results of slices 0 and 3, which cross slices 1 and
2. Those that fell over a partition were up to 42 um (155 rows) from the
nearest row in a channel, beyond the default reach of 100 rows. The engine's
``DETAIL_PLACEMENT_ARGS`` now allow 170 rows.

Placement on the real RTL
-------------------------

With the scoreboard landed, the engine was synthesized (3,853 scan flops of its
own, 4 reset-synchronizer flops kept off the chains) and placed on the
partitions' views from placement 4 (slice) and placement 2 (merge). It missed
badly:

================ ========== ============ ========= ===========
Run              WNS (SS)   TNS (SS)     Hold (FF) SLVT share
================ ========== ============ ========= ===========
place_engine_3   -194.3 ps  -18,060 ps   -6.8 ps   17%
================ ========== ============ ========= ===========

Of the 175 failing endpoints, 164 are in ``u_scoreboard``, 8 in ``u_append``
and 3 in ``u_kv_edge``. All start at the append inputs:

.. code-block:: text

   364.0  364.0 v input external delay
    23.8  387.8 v kv_seq (in)
    28.6  440.3 v u_kv_edge/_1893_/Y (AO21x2_ASAP7_75t_SL)
    20.7  461.0 v u_scoreboard/_2167_/Y (XNOR2x1_ASAP7_75t_SL)
    ...
    13.3 1042.6 ^ u_scoreboard/_3611_/Y (OAI22x1_ASAP7_75t_SL)
          1042.7   data arrival time    848.3 required    -194.3 slack

The append beat leaves the port through the skid buffer's multiplexer and
reaches the scoreboard's pair compare and slot choice (``entry_slot``,
``entry_bound``, ``rel_closed``, ``slot_first``) and the ``kv_ready``
register in the same cycle, about 650 ps of logic after a 364 ps budget. The
placement is not the cause, and repair cannot close it. The scoreboard and the
append distributor must take the beat from the edge register's output, one
cycle later, which the visibility budget must then absorb.

``make check-floorplan-kva_engine`` passes every check on this database. The
flow check fails on the top's SDC:

.. code-block:: text

   FAIL: check_setup reports:
   Warning: There are 2 input ports missing set_input_delay.
     core_rst_n
     ring_rst_n

The first check of the chains here reported two top chains broken, because
the trace followed only one branch where ``repair_design`` had split a scan
net into two buffers. The trace now follows every buffer branch, and all
three chains hold their 3,853 flops.

Clock tree, routing, overflow and DRC were not run. The partition views are
placed-stage views with estimated parasitics and ideal clocks.
