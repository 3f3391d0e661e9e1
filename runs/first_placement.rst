First full synthesis and placement
==================================

This is the first run of the whole block from RTL to a placed, scan-stitched layout, at the full size
of every unit. It sized the outline and the lane buffer depth.

Synthesis
---------

The first full synthesis ran at the planned depth of 16, and the depth was then set to 24 from the
lane buffer share (see lane_fifo_share.rst), which came nearest 105,000 cells without the buffers that
synthesis adds.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - buffers
     - cells without buffers
     - registers
     - area before scan (um2)
   * - 16
     - 100,938
     - 7,140
     - 93,798
     - 25,136
     - 2,807,003
   * - 24
     - 113,827
     - 8,539
     - 105,288
     - 31,456
     - 3,192,171

Eight hits of depth added 11,490 cells without buffers, 1,436 a hit, against 1,463 foretold by the lane
synthesis. The tool's own estimate at depth 24 misses the core period by 0.37 ns on a test-mode reset
path through the bypass mux, which the sign-off's case analysis cuts.

Outline
-------

``flow/floorplan.tcl`` sized the core from the synthesized area with every flop at its scan twin's
size (2,799,311 um2 of cells) and the twelve SRAMs (850,199 um2), at 62% over the L shape:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - die (bounding box)
     - 4624.32 x 1557.36 (2.97 to 1)
   * - core
     - 4604.16 x 1534.68
   * - notch (east of x = 2039.52, below y = 468.72)
     - 2584.80 x 468.72 (16.8% of the box)
   * - lane band
     - 480.06
   * - router band
     - 321.30
   * - lower band
     - 457.38
   * - SRAM rows (lower edge of row U, of row L)
     - 937.44, 480.06

Placement
---------

Global placement is timing driven, the chains are stitched by location (16 chains of 1,954 to 2,014
flops, 18 lockup latches, every chain ending in the core domain), then the design is repaired for
slew, capacitance and fanout and legalized. The placed design holds 139,893 instances. Of the
synthesized cells 10,473 were removed (synthesis's buffers and inverters) and 36,539 were added: 34,607
buffers and inverters, mostly of the smallest size, 1,914 tie cells (18 of them for the lockup
latches) and the 18 lockup latches. Cell area grew from 2,799,311 to 2,976,980 um2.

Placed timing at the slow corner, ideal clocks, 5% derates and the locked uncertainties (path groups
as the timer forms them; the 26 capture flops of each lane are shown apart):

.. list-table::
   :header-rows: 1

   * - group
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
     - capture setup (ns)
     - capture hold (ns)
   * - clk_core
     - -1.53
     - -629.56
     - -0.56
     - -90.27
     -
     -
   * - clk_lane0 to 15
     - 3.92 to 5.25
     - 0
     - 0.41 to 0.50
     - 0
     - -1.96
     - 5.45
   * - clk_bunch
     - 11.37
     - 0
     - 0.32
     - 0
     -
     -
   * - clk_reg
     - 45.63
     - 0
     - 0.43
     - 0
     -
     -
   * - asynchronous (reset recovery)
     - -1.06
     - -5.34
     - 0.66
     - 0
     -
     -
   * - path delay (reset bounds)
     - -0.77
     - -1.51
     -
     - 0
     -
     -

Worst setup paths:

- clk_core, -1.53 ns: ``g_lane[15].u_lane.u_fifo.head_hit[25]`` through the group selector's age and
  busy tests and ``head_take`` back to ``g_lane[15].u_lane.u_fifo.read_code[1]``. The head register
  and the read pointer both sit in the lane band, the selector at its lower edge, and the loop is closed
  within one core cycle.
- clk_core, -0.25 ns and less: SRAM ``A_DOUT`` into the bank read registers, the read path that the
  plan budgets at 0.37 ns of slack before wires.
- asynchronous, -1.06 ns: ``rst_core_n`` from the left edge to the lane 15 reset synchronizer at the
  far east end, 7.2 ns through some twenty buffers against the 6.451 ns bound.
- clk_laneN, -1.96 ns: the capture flops only. With ideal clocks the delay line counts for nothing, so
  the same-edge setup check reads the whole 1.2 ns plus setup and uncertainty as a miss. These checks
  mean something only behind the clock tree.

Hold before the clock tree comes almost wholly from the SRAMs' input hold time (0.97 ns at the slow
corner) on the bank write registers.

Utilization, by ``scripts/check_floorplan.tcl`` on the placed DEF: 65.0% of the L-shaped core, with the
lane band at 62.1%, the router band at 60.1% and the lower band at 61.7%. The placer spreads the cells
evenly, so the lower band is not the sparse band that the plan foresaw.

Checks
------

- ``make flow-check``: every check passes (outline, notch on every layer, macro count, orientation and
  fixing, keep-outs, utilization, pin sides, capture flops within 24.6 um of their pins with one layout
  for every lane, layers, 16 whole chains, settings). The same script on a copy of the DEF with
  ``g_bank[0]``'s SRAM turned to R180 fails on orientation and exits 1.
- ``signoff run signoff/solapur_eoc.toml --early build/flow/place/place.def``: lock, constrained and
  exceptions pass; sdc fails one item because no port budget covers ``scan_in`` in the functional mode
  (the constraints give it 0 ns there).

Run times at eight threads: synthesis 12 s, floorplan 0.8 s, scan swap 0.5 s, power grid 0.6 s,
placement 17 s (15 s of it global placement), peak memory 1.1 GB. The same inputs gave the same timing
figures twice.

Not done here: clock tree, timing repair, routing, the shift mode's placed timing, and the fast corner.
