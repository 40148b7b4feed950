Slice clock tree 1: hold repair stops at the buffer limit
=========================================================

The four-lane slice of placement 5 was taken on to the clock tree with
``make route-kva_slice FLOW_THREADS=4``. The tree was built (92 clock nets,
one for each clock gate and the root, and 32 delay buffers to balance the
latency), and timing repair after the tree then stopped in hold repair:

.. code-block:: text

    [INFO RSZ-0046] Found 6982 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -110.721 | -67905.133 | qs_data_q[248]$_DFF_P_/SI
        final |       4 |    8332 |            0 |    +6.6% | -110.721 | -25226.945 | qs_data_q[248]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.
    Error: cts.tcl, 90 RSZ-0060

Setup repair before it left 19 endpoints unrepaired (``RSZ-0062``).

Diagnosis
---------

The worst hold endpoint is a scan input (``SI``), and the worst slack did not
move while 8,332 buffers were added, so the repair spent its buffers on the
many small misses and never reached the worst one. The flow's SDC leaves
``scan_en`` free, as it must, so shift paths from one chain flip-flop's output
to the next one's ``SI`` are timed for hold in the flow. Those paths have no
logic, and the chains are stitched by location across the branches of 91
clock gates, so a neighbour on another branch can be clocked up to about
100 ps earlier. That reading fits the figures but was not traced path by path
in this run, and the share of the 6,982 endpoints that are scan inputs was
not counted.

Next run
--------

* Report the hold paths by endpoint pin (``SI`` against ``D``) and the clock
  arrival at both ends, to confirm the cause.
* Stitch each chain along the sinks of one clock branch at a time, and join
  branches where their arrivals are close, so that a shift path does not
  cross a large skew.
* Hang the SRAM clock pins on the register tree after the tree is built, as
  the flow's notes plan, and allow the HB delay cells for hold repair.

The run stopped at ``4_1_cts``. Routing, the clock-tree figures and the
hold-buffer area were not reached.
