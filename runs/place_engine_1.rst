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
