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

Commit 3b44751 keeps one timing-driven step, at 64% overflow
(``-timing_driven_net_reweight_overflow 64``), so that no repair follows
the routability loop. The placement stage's own repair and the repair after
routing still size the nets.
