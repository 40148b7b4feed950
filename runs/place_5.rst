Placement 5: slice at four lanes, merge with mo_ready registered
================================================================

Both partitions were synthesized and placed again on the current RTL. The
slice now has four lanes (``LANES = 4`` in ``kva_pkg``), and the merge's
output unit takes ``mo_ready`` into flops of its own with a skid beat, so
that the port no longer reaches the staging state in the same cycle. Both
outlines were derived again from the new synthesis, as the floorplan guide
describes. The partitions are now 203.256 um wide, and the slice is 79.92 um
and the merge 54.0 um tall.

.. image:: place_kva_slice_5.png
   :width: 70%

.. image:: place_kva_merge_5.png
   :width: 70%

Results
-------

================ ========= ========= ========= ========= ======== ==========
Run and level    WNS (SS)  TNS (SS)  Hold (FF) Cells     SLVT     Cell area
================ ========= ========= ========= ========= ======== ==========
place_4, slice   -2.2 ps   -5.1 ps   -9.4 ps   45,706    20.2%    6,674 um2
place_5, slice   -3.7 ps   -3.7 ps   -11.3 ps  37,854    20.2%    5,784 um2
place_3, merge   -16.2 ps  -123.7 ps -12.9 ps  not kept  27.5%    2,533 um2
place_5, merge   +3.7 ps   0         -13.7 ps  20,082    27.2%    2,661 um2
================ ========= ========= ========= ========= ======== ==========

The four-lane slice has 7,852 fewer cells and a core 9% smaller than the
eight-lane one. Utilization before placement is 53.6% for the slice and
52.6% for the merge, against 54% and 52%.

Slice
-----

The only failing endpoint is a scan output. The chain ends on a port
register of ``kvs_data``, whose output drives both its functional load and
the ``scan_out`` pin, and the 102 ps left inside the partition is 3.7 ps too
little for its slew:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2    8.4  114.3  101.3  101.3 ^ kvs_data_q[198]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                  114.8    4.4  105.7 ^ scan_out[1] (out)
                        -780.0  102.0   output external delay
                                 -3.7   slack (VIOLATED)

``repair_place.tcl`` found nothing to change on it. The worst functional
paths end in the partial buffer's accumulators and meet by 34 ps, where at
eight lanes they missed by up to 1.6 ps. A buffer between the chain's last
flop and ``scan_out[1]``, added by the stitch, should close the miss. It is
within the placed margin of 45 ps and is left for the clock tree stage.

Merge
-----

The ``mo_ready`` paths that failed in placement 3 (-53.6 ps before repair)
are gone. The merge met setup already after detailed placement, so the
repair added nothing. The worst functional path now runs from
``u_datapath/u_align/total`` into the multiplier with 108.1 ps to spare, and
the four scan outputs are the tightest endpoints (3.7 to 14.0 ps).

Checks
------

``make check-floorplan`` passed all nine checks on both levels, with four
chains holding 8,647 scan flops in the slice and 2,696 in the merge. The flow
check passed on the slice at global placement and on the merge's placed
database.

``make ci-flow`` was run once into an empty build folder on the new slice.
It took 5 min 37 s, against 6 min 58 s on the eight-lane slice, and every
check passed.

Not run
-------

Clock tree, routing, overflow and DRC were not run. Timing is at SS with
estimated parasitics and ideal clocks, and the SRAM paths rest on the
typical-only macro models with a 10% derate, so every figure here is an
estimate.
