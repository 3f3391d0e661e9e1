First routed layout
===================

The flow now runs from the placed design through clock trees, global route, hold repair, fill,
detailed route and a hold ECO on extracted wires to a DEF, a netlist and a GDS streamed by KLayout.
The layout that the whole sign-off judged (``sign_off.rst``) was built at commit ``0834f7e``; this
record gives the runs that led to it.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - corner
     - steps
   * - ``cts``
     - slow
     - trees from every clock mux and clock gate output, never ahead of a delay line; clock port wires
       repeated; constraints read again with the tree built; slew and fanout repair, setup repair, hold
       repair
   * - ``route``
     - slow
     - global route with Metal2 and Metal3 kept freer (0.65, 0.5), then slew, setup and hold repair
       on global-route wires
   * - ``detail``
     - fast
     - hold repair, global route, fill cells (no decap), detailed route
   * - ``eco_slow``, ``eco_fast``
     - each
     - hold repair on extracted wires, nets of new or moved cells routed again
   * - ``report``
     - each
     - timing, electrical rule checks and clock tree figures on extracted wires

Every session loads one corner. The first routed run loaded both, as the flow's default does, and its
figures could not be trusted: the same database timed in a session of one corner gave a setup WNS of
+0.33 ns where the two-corner session gave -2.88 ns with 0.39 pF on a net of 263 um, the clock
latencies were about twice the single-corner ones, and the two-corner hold repair had put 0.54 ns of
delay cells on the lane inputs, which then missed fast-corner setup by up to 0.24 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - run
     - change
     - result
   * - 1, two corners a session
     - first routed run
     - 0 router violations; figures unusable (above)
   * - 2, one corner a session
     - stages split by corner, lane inputs kept from hold padding
     - slow-corner capture hold -0.56 ns on lane 15 and +0.18 on lane 7: the lane clock tree stood
       ahead of the delay line and its latency differed by 0.6 ns between lanes. SRAM input hold
       -0.68 ns slow, -0.28 fast: placement estimates had given the SRAM input paths about 1 ns more
       than extraction, so their repair was short.
   * - 3, at ``0834f7e``
     - own clock mux for each delay line, eight delay cells and the trim cell; hold ECO on extracted
       wires
     - every lane alike: capture hold -0.26 ns slow, capture setup +0.38 ns fast. The ECO inserted 12
       buffers: the repair counts setup over the design and took its SRAM hold buffers back (the SRAM
       data inputs have about 5 ns of setup slack). 0 router violations.
   * - 4, seven delay cells
     - seven cells, ECO allowed to take setup
     - global route stopped on overflow in the router band (3,706 nets across an edge with 2,996
       tracks, between x 1,145 and 2,938 um)
   * - 5, seven delay cells
     - Metal2 and Metal3 adjustments 0.3
     - global route stopped the same way
   * - 6, seven delay cells
     - routability-driven placement, overflow left to the detailed router
     - 15,620 router violations after 6 rounds, most over the SRAM of bank 5 on Metal5

Run 3 figures
-------------

Timing on extracted wires, 5% derates and the specification's uncertainties, one corner a session
(``make report`` at ``0834f7e``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - core setup WNS (ns)
     - +0.33
     - +3.09
   * - core hold WNS (ns)
     - -0.65 (SRAM inputs)
     - -0.27 (SRAM inputs)
   * - lane setup WNS, capture flops apart (ns)
     - +0.18
     - +3.60
   * - lane hold WNS, capture flops apart (ns)
     - -0.20
     - -0.13
   * - capture flops setup (ns)
     - +2.93
     - +0.38
   * - capture flops hold (ns)
     - -0.26
     - +2.90
   * - core clock latency, min to max (ns)
     - 1.044 to 1.303
     - 0.450 to 0.561
   * - core clock skew (ns)
     - 0.258
     - 0.111
   * - capture clock spread, worst lane (ns)
     - 0.258
     - 0.042
   * - router violations
     - 0
     -
   * - slew, capacitance and fanout violations
     - 0
     - 0

The core tree's insertion delay (at most 1.30 ns) and skew (at most 0.26 ns) are inside the
specification's 3.0 and 0.8 ns, and each lane's capture spread inside 0.4 ns, at both corners.

The misses are listed in signoff/pending. The window of the capture flops is 0.64 ns wide at the
worst of the two corners and sits 0.32 ns too late with eight cells. Seven cells move it by one cell
(about 0.23 ns fast, 0.62 ns slow), which leaves about +0.15 ns of fast setup and +0.36 ns of slow hold.
The SRAM hold needs the repair to accept a setup cost on paths that have 5 ns to spare.

Not done here: the lane margin table from the sign-off's parasitics, IR drop, and the shift mode's
routed timing, which the sign-off run covers.
