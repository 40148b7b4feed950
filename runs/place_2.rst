Placement 2: U-shaped scan chains and setup repair
==================================================

With the chains ending beside their pins, the scan outputs met timing at both
levels and the worst paths became functional ones. A setup-only
``repair_timing`` then ran on the detailed placement (``repair_place.tcl``),
and hold was left to the clock tree stage.

================ ========= ========= ========== ==========
Level and step   WNS (SS)  TNS (SS)  Hold (FF)  Cell area
================ ========= ========= ========== ==========
slice, placed    -22.7 ps  -548.6 ps -10.7 ps   6,696 um2
slice, repaired  -7.3 ps   -61.1 ps  -10.6 ps   6,696 um2
merge, placed    -79.0 ps  -2317 ps  -13.0 ps   2,533 um2
merge, repaired  -16.2 ps  -123.7 ps -12.9 ps   2,533 um2
================ ========= ========= ========== ==========

Both levels are inside the placed target of -45 ps. SLVT cells are 21% of the
slice and 23% of the merge. Hold at FF is left for the tree stage.

Slice
-----

The worst slice paths run from ``u_pv/term_rescale`` through the PV adder into
the 64 accumulators of ``u_partial``:

.. code-block:: text

    2   65.2   65.2 v u_pv/term_rescale[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    5   38.1  103.3 v u_pv/place12549/Y (BUFx6f_ASAP7_75t_L)
   16   57.2  160.6 v u_pv/place12543/Y (BUFx5_ASAP7_75t_L)
   23   51.9  212.5 v u_pv/place12541/Y (BUFx5_ASAP7_75t_L)
   14   57.8  270.3 v u_pv/place12540/Y (BUFx2_ASAP7_75t_L)
    ...
    8   46.3  825.2 v u_pv/_13832_/Y (XNOR2x2_ASAP7_75t_SL)
    1   22.9  879.8 v u_partial/g_beat[2].g_group[0].accumulators[136]$_DFF_P_/D

A single ``term_rescale`` register fans out to every lane, and its buffer tree
takes 205 ps before the carry chain starts. The repair closed it to -7 ps at
placement. A copy of ``term_rescale`` for each lane group in the RTL would
remove the tree.

Merge
-----

The worst merge paths start at the ``mo_ready`` input and end in the staging
state (``u_staging/used``, ``stored``, ``read_place``, ``macro_address``):

.. code-block:: text

   580.0  580.0 ^ input external delay
     1    3.0  583.0 ^ mo_ready (in)
     1   42.2  625.1 ^ input7/Y (BUFx2_ASAP7_75t_L)
    ...
     1   27.1  907.1 ^ u_staging/_2300_/Y (AND3x2_ASAP7_75t_SL)
          907.1   data arrival time        -53.6   slack (VIOLATED)

``mo_ready`` is used by logic before any register, against the rule that
every partition port is registered next to its pin, and the SDC leaves it only
329 ps inside. The repair brought it to -16 ps. Registering ``mo_ready`` at
the pin (a skid buffer in ``u_output``) is the RTL fix.

Not run
-------

Clock tree, routing, overflow and DRC were not run. Timing uses estimated
parasitics and ideal clocks, and SRAM paths rest on the typical-only models,
so the figures are estimates.
