Engine placement 4: registered append check and the new partitions
==================================================================

The engine was synthesized and placed again on the current RTL, with the
views of the slice and merge from placement 5. In the top the append edge
register now judges a token's first beat from registered data, and the
scoreboard keeps its busy flags in flops, so that the append beat no longer
runs from the ``kv_*`` pins into the scoreboard in one cycle. The outline was
derived again from the two partitions and is now 246.716 x 402.3 um. The SDC
gives ``core_rst_n`` and ``ring_rst_n`` an input delay of half their clock's
period, which the flow check reported missing in placement 3.

.. image:: place_kva_engine_4.png
   :width: 50%

Results
-------

=============== ========== ============ ========= =========== ==========
Run             WNS (SS)   TNS (SS)     Hold (FF) SLVT share  Cell area
=============== ========== ============ ========= =========== ==========
place_engine_3  -194.3 ps  -18,060 ps   -6.8 ps   17%         2,998 um2
place_engine_4  +1.2 ps    0            -6.5 ps   13.9%       3,014 um2
=============== ========== ============ ========= =========== ==========

The top has 20,308 cells, among them 3,880 scan flops and the 4
reset-synchronizer flops.

After detailed placement 11 endpoints still failed, by up to 111.9 ps. They
start at the append edge register and cross about 180 ps of repeaters to the
scoreboard before its pair compare:

.. code-block:: text

    2    5.98   83.44   89.05   89.05 ^ u_kv_edge/edge_data[278]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    3    9.88   38.75   44.41  247.18 v place18900/Y (BUFx3_ASAP7_75t_L)
    3   11.27   25.88   34.11  288.53 v wire21164/Y (BUFx6f_ASAP7_75t_L)
    1    4.33   35.64   59.32  354.88 v u_scoreboard/_2308_/Y (XOR2x2_ASAP7_75t_R)
   ...
   wns max -111.86

``repair_place.tcl`` resized 45 cells and added 5 buffers, and every endpoint
then met. The worst path is the same route into the ``q_ready`` register of
the query edge, with 1.2 ps to spare:

.. code-block:: text

    2    3.3   48.3   72.4   72.4 v u_kv_edge/edge_data[276]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    7   19.4   43.4   55.6  246.7 ^ place18885/Y (BUFx6f_ASAP7_75t_SL)
   ...
    1    0.6   13.2   27.4  852.5 ^ u_q_edge/_1888_/Y (OA211x2_ASAP7_75t_SL)
                             853.8   data required time
                               1.2   slack (MET)

Placed timing thus meets at SS, but with almost no margin for the clock tree.
The next tightest endpoints are slice 3's inputs (18.0 ps) and the
scoreboard's ``set_short_window`` and ``slot_first`` (35 to 40 ps). The reset
paths meet with 329 ps, after the 454.5 ps input delay.

Checks
------

``make check-floorplan-kva_engine`` passed all nine checks: channels of 6.10
to 6.12 um, the west-edge order of the 768 data bits, three chains holding
3,880 scan flops, signals up to M7 and supply pins on M9. The flow check
passed on the placed database:

.. code-block:: text

   PASS: every SDC name matches
   PASS: check_setup is clean
   Flow check: 5 macros checked
   PASS: every supply pin is connected
   Flow check: all checks pass

An early sign-off run on the engine's synthesized netlist passed its lock,
sdc, constrained and exceptions checks. It needs a typical view of each
partition, which ``make abstract-<level>`` now writes.

Not run
-------

Clock tree, routing, overflow and DRC were not run. The partition views are
placed-stage views with estimated parasitics and ideal clocks, and the SRAM
paths inside them rest on the typical-only macro models, so every figure here
is an estimate.
