Run route_repair_2: routing a repair on a routed database
=========================================================

Run ``route_repair_1`` found that every way of routing a repair on a routed
database left thousands of minimum-area and corner-spacing violations that
the router had not reported, and put it down to the router. This record
gives the cause that was found instead, the changes to the repair stage and
the A1 ECO, and the first results. Runs used ``FLOW_THREADS=4`` on a machine
shared with other runs.

Cause: extraction rewrites the wires
------------------------------------

``extract_parasitics`` orders each routed net's wires again and writes them
back to the database without the router's patch rectangles. A session that
read the merge of run ``route_3``, wrote its DEF, extracted and wrote the
DEF again gave::

    before extraction   37,491 RECT entries   501,511 NEW segments
    after extraction     1,255 RECT entries    80,265 NEW segments

Both the repair stage and ``eco/a1.tcl`` extracted in the session that then
wrote the database, so every database that they wrote had lost its patch
metal. The flow's own final report writes its database before it extracts,
which is why the stock route signs off clean. The finding matches an open
OpenROAD issue on extraction rewriting the routing that it measures.

Changes
-------

* ``extract_spef.tcl`` extracts a database file in a session of its own and
  writes only the SPEF; ``routed_extract`` runs it and reads the SPEF at
  both corners. The stage and the ECO now write their database first and
  extract that file for their closing report.
* Only the touched nets are routed again: nets that are new, whose pins
  changed or that reach a new, resized or moved cell, and the signal nets
  of every cell that abuts such a cell. The first A1 attempt without the
  neighbours stopped in the router's second iteration with ``DRT-1231``
  (``u_datapath/u_multiplier/saved_carry[29]$_DFF_P_/SI`` has no access
  point), an untouched register beside a new cell. Should the router stop
  so all the same, the stage reads the pin from its log, destroys that net's
  wires and routes again, at most three times.
* The HB delay cells are free only for the hold repair. Left free for the
  slew repair, ``repair_design`` used them as repeaters: on the merge's A1
  trial ``wire9846``, an ``HB1xp67``, drove a 40 um wire with 334 ps of slew
  at SS, and 318 pins stayed over 90 ps.
* The A0 stage gives a register whose clock pin reads over 75 ps of slew at
  SS on the routed wires a clock buffer of its own.

A1 on the merge of run route_3, with the first two changes
----------------------------------------------------------

``make eco-a1-kva_merge`` (commit of this record's first change, HB cells
still free for every repair): 353 cells added, 64 resized, 22 moved
(0.09%); 4,841 nets lost their wires (4,094 of them only beside a changed
cell) and 20,618 kept them. The router went from 7,937 violations after its
first iteration to 0 after its seventh. Sign-off
(``signoff run signoff/kva_merge_a1.toml -j 4``)::

    PASS  frozen       6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  slack        setup/func/SS: -0.030975 ns, 14 of 5926 endpoints miss
    FAIL  electrical   slew/func/SS: 318 pins over; worst
                       u_staging/g_macro[0].u_sram/place5700/A 0.334 ns
    SIGNOFF FAIL kva_merge-a1 (not signed off): 27 passed; failed: slack,
                 electrical, record

The routing and DRC violations of run ``route_repair_1`` (8,313
minimum-area and 2,977 corner-spacing) are gone. The stage's own closing
report read the same setup (-31.0 ps) and the same 318 slew misses as
sign-off. The slew misses are the HB repeaters above; the A1 ECO is run
again with the HB change on the new A0 databases.
