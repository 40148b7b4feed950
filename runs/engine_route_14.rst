Run engine_route_14: the engine laid out again on the mended RTL
=================================================================

The scoreboard changes of commits b1cf0e0 and 802eea8 are in the top's own
logic, so the engine's layouts of record (variant ``r14`` and its A1) no
longer match the RTL. This run builds the engine again from synthesis with
the committed make targets (``make place-kva_engine route-kva_engine
route-repair-kva_engine final-kva_engine`` at 8 threads, the sequence of
``make signoff``), on the partitions of run ``route_5``.

Global placement diverged
-------------------------

The first try, at commit c0e9b84, stopped in global placement after 21
minutes::

    [INFO GPL-0101]    Iter: 176, overflow: 0.631, keep resizer changes at: 1, HPWL: 410403761
    [INFO GPL-0107] Timing-driven: repair_design delta area: 582.483 um^2 (+24.03%)
    [INFO GPL-0091] Routability mode reached the maximum allowed reverts 50
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-0101]    Iter: 5182, overflow: 0.195, keep resizer changes at: 1, HPWL: 427847918
    [INFO GPL-0107] Timing-driven: repair_design delta area: -4946.867 um^2 (-59.70%)
    [INFO GPL-0110] Timing-driven: new target density: 0.31421688
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The timing-driven mode reweights nets and repairs slew and capacitance at
two overflow levels. Its second repair came after the routability loop had
used all 50 reverts and gone back to its best snapshot. It removed 9,276 of
the first repair's buffers and inserted 6,405. From there the overflow
rose to 0.36 and stayed, and 2,400 iterations later the step length was
lost. The bounded inflation of runs ``engine_route_8`` to ``engine_route_11``
was in force.

Three more tries, each from the same floorplan, did not place either:

=========================== =============================================== ==================================
Try (commit)                Settings beside the bounded inflation           End
=========================== =============================================== ==================================
1 (c0e9b84)                 none                                            GPL-0305 after 21 minutes
2 (3b44751)                 one timing-driven step, at 64% overflow         GPL-0305 after 22 minutes
3 (df9d8a1)                 as 2, and a target overflow of 20%              stopped after 16 minutes
4 (77e9a0a)                 a target overflow of 20% alone                  stopped after 20 minutes
=========================== =============================================== ==================================

In try 2 the routability loop again used its 50 reverts. Back at its best
snapshot the overflow came down to 17% by iteration 5,300 and stayed there
while the density penalty grew from 4e-4 to 9e31, until the step length
was lost. So the second timing-driven repair of try 1 was not the cause.
In try 3 the loop ended after 46 iterations at a weighted congestion of
2.58 (1.17 in tries 1 and 2), and the overflow rose to 47% with the
penalty growing the same way; the run was stopped at iteration 6,150.

Run ``engine_route_8``'s placer met the same floor: it went back to a
snapshot at 19.4% overflow (``GPL-0999 Revert to iter: 5239 overflow:
0.194``) and the flow went on from there. The placer installed on this
machine stops with GPL-0305 instead. Whether the mended netlist or the
placer makes the difference was settled by placing the RTL before the
mends (commit 714c104) on the same partition views, with the same settings
and thread count: there the placer went back to its snapshot as in run
``engine_route_8`` and the placement stage ended::

    [INFO GPL-1005] Routability final weighted congestion: 1.1696
    [WARNING GPL-0999] Revert to iter: 5024 overflow: 0.195 HPWL: 384780708

So the mended netlist, not the placer, leaves the overflow where the
placer's own divergence test does not fire. The settings of tries 2 and 3
are not kept (commit 77e9a0a). A fourth try with the target overflow of
20% alone (the stock timing-driven steps; a change in the checkout that was
not committed) took the same course as try 3: the loop ended after 46
iterations at a weighted congestion of 2.58, and the overflow rose to 90%
by iteration 7,470, when the run was stopped. The target overflow
changes the routability loop itself, so it cannot stand in for the
placer's revert. The engine has no layout of the mended RTL yet.
