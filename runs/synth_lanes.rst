Lane count at the first synthesis
=================================

The plan sets ``LANES`` from the first synthesis of the slice, to the value
whose cell count comes nearest to the planned 24,000 instances. Both allowed
values were synthesized from the same RTL (commit ``fcc2fb5`` with the package
edited in a scratch copy), with Yosys ``synth -flatten`` on generic cells, the
macros and the clock gate cell as black boxes.

======= ============= ========== ============ ============
LANES   Generic cells Flip-flops Placed cells Placement run
======= ============= ========== ============ ============
8       29,192        9,138      45,706       ``place_4``
4       23,870        8,643      37,854       ``place_5``
======= ============= ========== ============ ============

Most flip-flops do not depend on the lane count: the two read-ahead buffers
(2,048), the accumulators (1,536), the partial buffer (1,587) and the query
buffers (1,104). The lanes change only the multipliers, the carry-save tree
and the accumulator update.

``LANES`` is therefore 4. A query takes 1024 cycles, and the locked
throughput goal (interval times lanes over 4096) stays at 1.0. The
testbench's 12 runs passed at 4 lanes on a scratch copy before the change was
committed, with ``FIGURE query_interval_cycles 1024.00`` and
``FIGURE lanes 4`` from the workload run.

The placed count at 8 lanes is almost twice the planned size. At 4 lanes it
is 37,854, still 1.58 times the planned 24,000, because scan flip-flops,
buffers and repair cells add about 59% to the generic count. The plan's estimate is kept as it
stands and the difference is stated here. Nothing was padded or cut.
