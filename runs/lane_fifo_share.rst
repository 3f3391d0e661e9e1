Lane buffer share of the cell count
===================================

The lane buffer depth (``LANE_FIFO_DEPTH``, 4 to 24) is the parameter that moves the block's size
most, and it is set to bring the first full synthesis nearest 105,000 cells. We measured what one hit
of depth costs by synthesizing the lane slice alone at five depths.

Run
---

``eoc_lane`` with its receiver, delay line and buffer, synthesized by ``tools/synth.tcl`` (slow
Liberty, LEF wires, registers kept, eight threads) against its two clocks, with a copy of the package
at each depth. Counts are of the flat netlist; "buffers" are those that synthesis added.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - buffers
     - cells without buffers
     - registers
     - area (um2)
   * - 8
     - 1,334
     - 85
     - 1,249
     - 623
     - 37,728
   * - 12
     - 1,782
     - 123
     - 1,659
     - 826
     - 50,006
   * - 16
     - 2,162
     - 152
     - 2,010
     - 1,018
     - 61,127
   * - 20
     - 2,565
     - 170
     - 2,395
     - 1,221
     - 73,626
   * - 24
     - 2,922
     - 210
     - 2,712
     - 1,413
     - 84,531

Result
------

From depth 8 to 24 each hit of depth costs one lane 91.4 cells without buffers (99.3 with them),
49.4 registers and 2,925 um2 before the scan swap (about 3,640 um2 after it, at 14.5 um2 more for each
scan flop). For the sixteen lanes one hit of depth is therefore about 1,460 cells without buffers and
58,000 um2 of placed area. The count is close to linear: between neighbouring depths a hit costs 79 to
103 cells per lane.

Not measured here: the rest of the block, which the first full synthesis gives.
