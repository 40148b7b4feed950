Engine route 1: no access to three partitions' clock pins
==========================================================

The engine was taken from its synthesis through the clock tree on the routed
views of the partitions from run route_1 (``make final-kva_engine
FLOW_THREADS=8``). Global routing then stopped at pin access:

.. code-block:: text

    [ERROR DRT-0073] No access point for u_merge/core_clk (kva_merge).
    [ERROR DRT-0073] No access point for u_slice2/core_clk (kva_slice).
    [ERROR DRT-0073] No access point for u_slice0/core_clk (kva_slice).
    Error: global_route.tcl, 121 DRT-0073

After the clock tree, before the failure, setup at SS was -309.3 ps at the
core reset synchronizer's first stage (``u_reset/u_core_reset_sync/
first_stage``, its asynchronous reset pin), and hold repair had met its
15 ps margin with 2,780 buffers.

What was tried
--------------

``pin_access`` was run alone on the engine's databases in scratch sessions.

==========================================================  ========================
Trial                                                       Result
==========================================================  ========================
after the clock tree (``4_cts``)                            same three pins fail
after placement and after the floorplan                     same three pins fail
macros placed only (``2_2_floorplan_macro``)                same three pins fail
slice 0 and slice 1 swapped                                 ``u_slice0`` still fails
slice 0 moved 1.152 um, onto slice 1's M2 phase             still fails
net taken off ``u_slice0/core_clk``                         still fails
clock layers widened to M2 to M7                            still fails
``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``    still fails
no non-default rule on any net at a block pin               confirmed, none set
==========================================================  ========================

The failing instances are the first of each kind (slices 0 and 2 stand for
the R0 and MX slices, and the merge is alone), so the router most likely
reports one instance for each kind and finds no access point on the
``core_clk`` pin of either partition's view at all.

The cause shows in a view written without the blanket obstruction
(``write_abstract_lef`` without ``-bloat_occupied_layers``, scratch copy).
Inside the slice, the clock wire leaves its pin with an M4 jog that stands
0.037 um from the block edge and overlaps the pin in y:

.. code-block:: text

    PIN core_clk   M4  0     33.164  0.24   33.196
    OBS            M4  0.037 33.168  0.085  33.576
    OBS            M4  0.085 27.312  0.133  37.512

Two trial reroutes of the merge followed, each checked with ``pin_access``
on a scratch floorplan of the engine:

========================================================  ====================
Merge trial                                               ``u_merge/core_clk``
========================================================  ====================
v5: the tree's wide-spacing rule (``CTS_NDR_0``) taken    no access point
off the clock port's net, routing keep-outs beside
the pin
v6: as v5, keep-outs removed                              no access point
========================================================  ====================

In v5 the keep-outs themselves were written into the view over the pin, so
they were taken out of the pin plan again. In v6 the view still holds a
3.5 um M4 segment in the wrong direction at x = 0.133 to 0.181 um across the
pin, which leaves less of the pin free than at the data pins, whose nearest
obstruction starts at 0.181 um. The clock may not use M3
(``MIN_CLK_ROUTING_LAYER`` is M4 on this platform), so inside the partition
it moves vertically on M4 or M5 next to its pin, while the data nets drop to
M3. This is the leading explanation and has not been tested.
Cause
-----

Found in the next session with ``pin_access`` on a scratch block that holds
one slice view and a net on each of its pins:

* Every signal pin of both views failed, not only ``core_clk``. The router
  stops at the first pin without access, and ``core_clk`` is the first pin
  of each view. With ``core_clk`` moved after ``core_rst_n`` in a copy of
  the view, ``core_rst_n`` was reported instead.
* The pins are 0.032 um across their track. M4 and M5 allow only the widths
  0.024, 0.12, 0.216 and so on (``LEF58_WIDTHTABLE``, with ``RECTONLY``),
  so any wire or via that lands on such a pin makes an illegal shape.
* With the pins narrowed to 0.024 um in a copy of the view, all 880 signal
  pins of the slice got access (4,155 planar access points, no failure),
  with the blanket obstruction over them unchanged. Opening windows in the
  obstruction over the pins alone did not help.

The pin plan now gives each pin the layer's minimum width (``pin_width`` in
``scripts/flow/pin_plan.tcl``). The clock's M4 segment and the rule on the
port net, named below as the leading explanation, were not the cause.

The -309.3 ps at the reset synchronizer's first stage came from the
constraint. The reset's input delay counts from the registers' mean clock
arrival (about 660 ps at SS after the engine's tree), and
``-ignore_clock_latency`` takes only the capture side's latency out, so a
bound of one period left nothing for the wire. The bound is now one period
plus the mean arrival. On the same database the path then met with
+314.7 ps.

Next run
--------

* Let the partitions route their clock from M2 or M3 (``MIN_CLK_ROUTING_LAYER``
  in their configurations), or put the clock pin on M5, route the merge
  again, and check ``pin_access`` on the engine's floorplan before anything
  else. The rule is now off the port nets after the tree (commit 684a53c).
* Read the reset synchronizer's path. The reset is an asynchronous crossing
  with a bound in the SDC, and its recovery check after the tree needs to be
  understood before the engine is routed.

The engine has no route, GDS or sign-off run from this pass.
