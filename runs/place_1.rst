Placement 1: slice and merge, first placement
=============================================

The slice and the merge were placed for the first time on the outlines derived
from their first synthesis (slice 212.544 x 84.24 um, merge 212.544 x
51.84 um), with the flow SDC of each level at 909 ps, 27 ps setup uncertainty
and 5% derates. The merge RTL was taken from the working tree before it was
committed.

Both levels missed by more than 200 ps, and the worst endpoints were the scan
outputs:

.. code-block:: text

   scan_out[2] (output)        132.00  386.28 -254.28 (VIOLATED)
   scan_out[3] (output)        132.00  315.67 -183.67 (VIOLATED)
   u_partial/g_beat[2].g_group[0].accumulators[136]$_DFF_P_/D  859.26  879.78  -20.52 (VIOLATED)

The flow SDC gives the scan ports 750 ps outside, so 132 ps remain inside. The
first stitch cut each level into vertical stripes and walked them in a
serpentine from south to north, so each chain ended at the north edge, up to
200 um from its pin at the south end of the west edge. The path to
``scan_out[2]`` was a clock-to-output and eleven repeaters.

The stitch now cuts each clock domain into bands along the edge that holds the
scan pins, one band per chain, and walks each band as a U that leaves the edge
and returns to it. The pin plans put each chain's ``scan_in`` and
``scan_out`` beside the middle of its band. Placement 2 has the result.

========= ============ ============ =============
Level     Setup WNS    Setup TNS    Worst non-scan
========= ============ ============ =============
kva_slice -254.3 ps    -1694.4 ps   -20.5 ps
kva_merge -220.4 ps    -2059.3 ps   -53.6 ps
========= ============ ============ =============

Timing is at SS with estimated parasitics and ideal clocks. The SRAM paths
rest on the typical-only macro models with a 10% derate, so these are
estimates. Routing, overflow and DRC were not run.
