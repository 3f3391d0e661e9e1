Runs
====

Each run of the flow that decided something has a short record beside this file. The table lists
every such run, failed ones too. Slack is at the slow corner with 5% derates and the locked
uncertainties. Before the clock tree the clocks are ideal, so the WNS leaves out the lane capture
flops, whose delay line is not timed then, and hold slack is shown for completeness only. Area is the placed cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 9 8 9 8 10 10

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane exceptions
     - constraint trial on one lane slice
     - 3.017
     - 0
     - -0.282
     - n/a
     - n/a
     - n/a
     - lane_capture_exceptions.rst
   * - lane buffer share
     - synthesis of one lane slice, depths 8 to 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,127 at depth 16
     - lane_fifo_share.rst
   * - first synthesis, depth 16
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,807,003 before scan
     - first_placement.rst
   * - first placement, depth 24
     - placed, scan stitched, legal
     - -1.53
     - -629.56
     - -0.56
     - not run
     - not run
     - 2,976,980
     - first_placement.rst
   * - placed timing
     - placed with setup repair, scan stitched, legal
     - -0.03
     - -0.13
     - -0.56
     - not run
     - not run
     - 2,948,208
     - placed_timing.rst
