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
   * - routed 1, two corners a session
     - routed, 0 router violations
     - not usable
     - not usable
     - not usable
     - 7 gcell edges
     - 0
     - n/a
     - routed.rst
   * - routed 2, one corner a session
     - routed
     - +0.33 (flow's extraction)
     - 0
     - -0.68 (SRAM inputs)
     - 7 gcell edges
     - 0
     - n/a
     - routed.rst
   * - routed 3, own capture mux, hold ECO (``0834f7e``)
     - routed, GDS
     - +0.33 (flow's extraction); -8.40 sign-off
     - see sign_off.rst
     - -0.65 flow; -0.37 sign-off
     - none left
     - 0
     - n/a
     - routed.rst, sign_off.rst
   * - routed 4 and 5, seven delay cells
     - global route stopped
     - n/a
     - n/a
     - n/a
     - 3,706 nets on 2,996 tracks
     - n/a
     - n/a
     - routed.rst
   * - routed 6, routability-driven placement
     - routed with violations
     - n/a
     - n/a
     - n/a
     - left to the router
     - 15,620
     - n/a
     - routed.rst
   * - L0, rebuild of f2e5b91 with the notch row cut back
     - routed, GDS
     - +0.33 flow; -5.164 sign-off
     - n/a
     - -0.64 flow; -0.373 sign-off
     - n/a
     - 0
     - n/a
     - parasitics.rst
   * - A, repair on extracted wires
     - routed, GDS
     - -0.70 flow; -0.672 sign-off
     - -250
     - -0.483 sign-off (lane capture)
     - n/a
     - 0
     - n/a
     - parasitics.rst, routed_closure.rst
   * - C, port buffers, fitted estimates
     - routed, GDS
     - -0.89
     - -540
     - +0.10 (lane capture)
     - n/a
     - 0
     - n/a
     - routed_closure.rst
   * - D, unit regions, registers only
     - placed, stopped
     - -4.39
     - -4,459
     - n/a
     - n/a
     - n/a
     - n/a
     - unit_regions.rst
   * - D2, unit regions with logic
     - placed, stopped
     - -7.16
     - -8,473
     - n/a
     - n/a
     - n/a
     - n/a
     - unit_regions.rst
   * - E, high effort, shift-mode hold ECO
     - routed, GDS
     - -0.99 flow; -0.939 sign-off
     - -81
     - +0.038 sign-off, all modes
     - n/a
     - 0
     - n/a
     - routed_closure.rst
   * - F, slew repair after hold repair
     - routed, GDS
     - -0.99
     - -82
     - -0.02 (lane 4, fast)
     - 12,317
     - 0
     - 3,595,000 routed
     - routed_closure.rst
   * - G, soft blockages over the SRAM gaps
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 21,090
     - n/a
     - n/a
     - routed_closure.rst
   * - G2, routing adjustments 0.5 and 0.4 (``ffc481c``)
     - routed, GDS
     - -0.58
     - -76
     - +0.06 (fast)
     - 9,452
     - 0
     - 2,984,000 placed; 3,589,000 routed
     - routed_closure.rst, sign_off.rst
   * - G2, placer seed 2
     - global route stopped
     - n/a
     - n/a
     - n/a
     - 19,394; 2,718 nets on 2,302 tracks
     - n/a
     - n/a
     - routed_closure.rst
   * - H, setup repair at area price 30 and close_reachable
     - routed, GDS
     - -0.98
     - -288
     - +0.24
     - n/a
     - 0
     - n/a
     - routed_closure.rst
   * - I2, stitch order fix, scan clock balance
     - routed, GDS
     - -3.16
     - -608
     - +0.26
     - n/a
     - 0
     - n/a
     - routed_closure.rst
   * - I3, no slew repair at the fast corner
     - routed, GDS
     - -3.10
     - -624
     - +0.26
     - n/a
     - 0
     - n/a
     - routed_closure.rst
   * - J, repair margins and 1 mm repeaters (``306865b``)
     - routed, GDS
     - -1.05
     - -157
     - +0.23
     - 7,888
     - 0
     - 3,567,000 routed
     - routed_closure.rst, sign_off.rst
   * - J, placer seed 2
     - global route stopped
     - n/a
     - n/a
     - n/a
     - 2,731 nets on 2,302 tracks
     - n/a
     - n/a
     - routed_closure.rst
   * - J, seed 2, band density 50%
     - placed, stopped
     - -12.74
     - -8,595
     - n/a
     - n/a
     - n/a
     - n/a
     - routed_closure.rst
   * - J, placer seed 3
     - global route stopped
     - n/a
     - n/a
     - n/a
     - 2,487 nets on 2,304 tracks
     - n/a
     - n/a
     - routed_closure.rst
   * - J, placer seed 2, routing adjustments 0.4 and 0.25
     - routed (stopped after the detailed route)
     - n/a
     - n/a
     - n/a
     - 10,374
     - 0
     - n/a
     - routed_closure.rst
   * - L, shift setup repair and a fast-corner shift hold stage
     - routed, GDS
     - -1.05; maximum delay -0.90
     - -161
     - +0.28
     - 7,888
     - 0
     - n/a
     - routed_closure.rst
   * - M2, no fast-corner shift stage, adjustments 0.4 and 0.25
     - routed, GDS
     - -1.00; maximum delay -1.68
     - -212
     - +0.24
     - n/a
     - 0
     - n/a
     - routed_closure.rst
   * - M3, reset pin trees kept from shift hold repair (``97a0e51``, release)
     - routed, GDS
     - -1.00
     - -214
     - +0.24
     - see sign_off.rst
     - 0
     - n/a
     - routed_closure.rst, sign_off.rst
   * - P1b, rows split into blocks with channels of 300 and 250 um
     - global route
     - +0.08 placed
     - 0
     - -0.50 placed
     - 1,803
     - n/a
     - n/a
     - floorplan_channels.rst
   * - P2, upper channel 500 um, gaps closed on Metal1 to Metal4
     - global route
     - +0.05 placed
     - 0
     - -0.50 placed
     - 1,382
     - n/a
     - n/a
     - floorplan_channels.rst
   * - P3, region for the drain during global placement
     - global route
     - -4.26 placed
     - n/a
     - n/a
     - 32,463
     - n/a
     - n/a
     - floorplan_channels.rst
   * - P4, drain registers in a block
     - global route
     - -0.57 placed
     - -26.7
     - -0.52 placed
     - 8,970
     - n/a
     - n/a
     - floorplan_channels.rst
   * - P5, P4 at a placement density of 0.70
     - global route
     - -1.47 placed
     - -118.9
     - -0.51 placed
     - 8,012
     - n/a
     - n/a
     - floorplan_channels.rst
   * - P7, lower channel 400 um
     - global route
     - -1.43 placed
     - -2.8
     - -0.50 placed
     - 460
     - n/a
     - n/a
     - floorplan_channels.rst
   * - P11, gaps open, core clock mux at the centre (F1 routed)
     - routed
     - -1.85
     - -199
     - +0.21
     - 3,158
     - 0
     - n/a
     - floorplan_channels.rst
   * - F2, P11 with a 0.5 ns transition limit
     - routed
     - -2.00
     - -1,511
     - +0.29
     - 3,158
     - 0
     - n/a
     - floorplan_channels.rst
   * - P14, lower band held to 40%
     - global route stopped
     - -9.67 placed
     - -2,411
     - n/a
     - 67,700
     - n/a
     - n/a
     - floorplan_channels.rst
   * - F3/F4, release floorplan with the new RTL, scan input stages and shift constraints (``6d42284``)
     - routed, GDS, whole sign-off
     - -0.12
     - -1.7
     - +0.22
     - 5,180
     - 0
     - n/a
     - floorplan_channels.rst, sign_off.rst
   * - closing stage on the layout of ``6d42284`` (``dc36abb``, release 1.1)
     - routed, GDS, whole sign-off, release run
     - -0.040
     - -0.18
     - +0.093
     - 5,180
     - 0
     - n/a
     - closing.rst, sign_off.rst
   * - CRC stage in the drain, with the closing stage
     - routed, closing stage
     - -0.365
     - n/a
     - +0.099
     - n/a
     - 0
     - n/a
     - closing.rst
   * - ECO 1, CRC stage cones at their joined cells' mean place, sizing and buffering only
     - placed and routed in the ECO stage
     - -0.404 (placed, into the new stage)
     - n/a
     - n/a
     - n/a
     - 24
     - n/a
     - eco.rst
   * - ECO 2, cone input buffers, incremental global placement, base cells locked
     - routed, one closing session
     - -1.367 routed, -0.691 after closing (into the new stage)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - eco.rst
   * - ECO 3, header CRC a stage early, full repair of the new cells
     - routed, one closing session
     - -0.755 routed (header D1 to D2), -0.121 into the new stage
     - n/a
     - +0.093
     - n/a
     - 3, then 0
     - n/a
     - eco.rst
   * - ECO 4, as ECO 3 with a placement repair margin of 0.8 ns
     - placed; routing stopped after 10 minutes with 16 markers
     - +0.838 (placed, into the new stage)
     - n/a
     - n/a
     - n/a
     - 16
     - n/a
     - eco.rst
   * - gated 1, trees behind the gates built first
     - routed; closing stopped on router shorts
     - -0.399 (closing round 0)
     - n/a
     - +0.099
     - 8,383
     - 2
     - n/a
     - gated_layouts.rst
   * - gated A, gated trees without the non-default rule
     - routed and closed
     - -0.151
     - -2.450
     - +0.099
     - 6,981
     - 0
     - n/a
     - gated_layouts.rst
   * - gated B and C, CRC region at 0.4 density; gated trees of small buffers
     - global and detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 9,761 and 9,387
     - n/a
     - 64.4% (C)
     - gated_layouts.rst
   * - gated D, router follow-ups in the closing rounds, skew stage
     - routed, closed, sign-off slack and power
     - +0.000 (sign-off +0.042; shift hold fast -0.055)
     - 0
     - +0.04 fast
     - 8,392
     - 0
     - n/a
     - gated_layouts.rst
   * - gated E, F, H: tree skew bound 0.2 ns; routed trees evened out; 0.3 ns margin at global route
     - stopped at closing or detailed route
     - -0.551, -0.399, -3.582
     - n/a
     - n/a
     - 7,551 (E)
     - n/a
     - n/a
     - gated_layouts.rst
   * - gated G, router calls of eight iterations, scan inputs of delayed registers guarded
     - routed, closed, whole sign-off
     - +0.002
     - 0
     - +0.04 fast
     - 8,392
     - 0
     - n/a
     - gated_layouts.rst
   * - release 1.3, spare cells in release 1.2's filler space (ECO stage)
     - routed, whole sign-off
     - +0.002 (sign-off +0.0217)
     - 0
     - +0.0199 fast (shift)
     - n/a (tie nets only)
     - 0
     - n/a
     - spares_eco.rst
   * - release 1.3.1 attempt 1: 14 driver swaps, a repeater, a hold delay cell
     - metal-only ECO, routed
     - -0.110 (flow)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - spares_eco.rst
   * - release 1.3.1 attempt 2: repeaters and new routes of five long nets
     - metal-only ECO, routed
     - -0.828 (flow)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - spares_eco.rst
   * - release 1.3.1 attempt 3: the helping changes of attempt 2, two more new routes
     - metal-only ECO, routed, sign-off slack and frozen
     - -0.002 (flow), +0.036 (sign-off); frozen fails on Metal5
     - n/a
     - +0.025 fast
     - n/a
     - 0
     - n/a
     - spares_eco.rst
   * - release 1.3.1: the hold delay cell alone
     - metal-only ECO, routed, whole sign-off (SIGNOFF OPEN on the setup goal)
     - +0.0218 (sign-off)
     - 0
     - +0.0254 fast (shift)
     - n/a
     - 0
     - n/a
     - spares_eco.rst
   * - release 1.4, run 1: the three RTL mends
     - placed; global route stopped on congestion
     - -2.05 (placed)
     - n/a
     - n/a
     - 14,339
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, run 2: registered empty flags of the offer
     - placed; global route stopped on congestion
     - -1.21 (placed)
     - -27.1
     - n/a
     - 11,243
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, run 3: bank queues under their SRAMs' data pins
     - routed, closed, whole sign-off (SIGNOFF FAIL on mutants alone; SIGNOFF PASS again with the port
       bench's scan_capture run); core insertion 3.323 ns
     - -1.48 placed, +0.004 flow, +0.0348 (sign-off)
     - 0
     - +0.050 fast (func), +0.0130 fast (shift)
     - 3,777
     - 0
     - 66% routed
     - release_1_4.rst
   * - release 1.4, trial A: queues as blocks at the address pins
     - tree stage, stopped at detailed route
     - placed met
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, trial B: wider clusters behind the gates
     - routed, closed
     - -0.237 (flow)
     - n/a
     - +0.100
     - 2,994
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, trial C: the tool's gate copies allowed in the gated trees
     - tree stage, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, trial D: fill counters as a block in the router band
     - tree stage (3.997 to 4.305 ns), stopped
     - -0.74 (placed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, trial E: core gates copied for groups of 250 um
     - routed, closed (insertion 3.170 ns after the skew stage)
     - -0.148 (flow)
     - n/a
     - +0.100
     - 3,518
     - 0
     - n/a
     - release_1_4.rst
   * - release 1.4, trial F: trial E with far gates moved to their registers
     - closing round 0, stopped
     - -1.024 (flow)
     - n/a
     - +0.096
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, trial G: groups of 300 um
     - tree stage (3.044 to 3.341 ns), stopped at an ECO stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, trial H: trial E, skew stage under the limit, new logic in the closing rounds
     - routed, closed (insertion 2.459 to 2.892 ns)
     - -0.399 (flow)
     - n/a
     - +0.100
     - 3,518
     - 0
     - n/a
     - release_1_4.rst
   * - release 1.4, trial I: tree skew bound 0.1 ns
     - tree stage (3.392 to 3.543 ns), stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - release 1.4, run 4: tree skew bound 0.15 ns, skew stage under the limit towards 0.12 ns
     - routed, closed, whole sign-off (SIGNOFF PASS); core insertion 2.289 to 2.653 ns
     - -1.48 placed, +0.100 flow, +0.112 (sign-off)
     - 0
     - +0.083 fast (func), +0.0012 fast (shift)
     - 3,689
     - 0
     - 66% routed
     - release_1_4.rst
