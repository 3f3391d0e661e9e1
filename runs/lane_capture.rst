Lane capture simulation
=======================

The lane capture exceptions are checked by simulating the routed netlist with the delays of its own
extracted parasitics (``make lane-capture``, ``tests/lane_capture``). ``scripts/write_sdf.tcl`` writes
the SDF of one corner a session from the netlist and that corner's SPEF, with every driver annotated.
The simulator then runs the whole netlist with negative timing checks and x on a violated check. The
core stays in reset and each lane's run flop is forced, so that every lane reset is released through its
own synchronizer. Each lane clock has a random phase. Every data and valid bit is x from 1.2 ns before
to 1.2 ns after each edge of its own lane clock and holds that edge's word otherwise. For 400 lane
cycles the bench asserts that each capture set holds exactly the word of its own edge and that the pair
registers hold both words of the cycle, in all 16 lanes.

The netlist is the routed layout with eight delay cells and the trim cell in each line, the same
line as in ``lane_margins.rst``. Seed 1, 400 cycles:

.. list-table::
   :header-rows: 1

   * - run
     - words unknown (ns from edge)
     - checks
     - mismatches
     - violations after settling
     - verdict
   * - slow corner
     - -1.2 to +1.2
     - 25,216
     - 12,608 (every falling set and falling pair word, every lane)
     - 50,118 setup, all on falling-set flops
     - fail
   * - fast corner
     - -1.2 to +1.2
     - 25,216
     - 0
     - 0
     - pass
   * - slow corner, ``lane-capture-bad``
     - -2.5 to +2.5
     - 25,216
     - 25,216
     - 0 (the flops sample x)
     - fails as it must
   * - fast corner, ``lane-capture-bad``
     - -2.5 to +2.5
     - 25,216
     - 25,216
     - 0 (the flops sample x)
     - fails as it must

The first slow-corner errors read::

  ERROR: tests/lane_capture/lane_capture_tb.sv:95: lane 0 falling set of edge 3: xxxx, expected 09b3
  ERROR: tests/lane_capture/lane_capture_tb.sv:95: lane 8 falling set of edge 3: xxxx, expected 1627

At the slow corner the falling set's clock arrives after the next word starts to change, in every
lane, which is the falling-set hold miss of the margin table. The rising set passes. Moving one window
edge at a time (60 cycles, seed 1) places the simulated eye as follows, with nominal corner delays and
without the derates and uncertainty of the timing checks:

.. list-table::
   :header-rows: 1

   * - corner and check
     - passes with the next word changing
     - fails with it changing
     - simulated margin (ns)
   * - slow, falling set hold
     - 1.05 ns before the edge
     - 1.10 ns before the edge
     - -0.10 to -0.15
   * - slow, rising set hold
     - 1.25 ns before the edge
     - 1.30 ns before the edge
     - +0.05 to +0.10
   * - fast, setup (both sets)
     - 2.1 ns after the edge
     - 2.2 ns after the edge
     - +0.9 to +1.0

These are within about 0.1 ns of the margin table once its 5% derates (about 0.26 ns on the slow
capture clock) and 0.05 ns hold uncertainty are taken out. The slow-corner run therefore fails for the
reason that the margin table already lists as open. The line's next length (seven cells) moves the
slow capture clock about 0.6 ns earlier, and the test must be run again on that layout.

Notes on the method:

- The SDF holds no OCV derate and no clock uncertainty, so the simulation is less strict than the timing
  table by about 0.3 ns on the slow-corner hold checks.
- The port driver (sg13g2_buf_4 in the constraints) is not a cell of the netlist, so its delay is missing
  from clock and data pins alike. Its slew is in the SDF delays of the first cells.
- The kit's scan flops check SCD with scan_en at 0. Those checks are taken out of the SDF because the
  functional constraints disable them. Left in, they change neither result on this netlist, but an
  earlier routed netlist without parasitics showed three SCD setup violations on FIFO flops.
- The SRAM macros' bit-level checks (10,176 entries) are not applied, and the macros are idle.
- Violations before the earliest lane edge come from the netlist settling from x after time 0 (the scan
  enable tree against a capture clock) and are not counted.
- A missing SPEF stops the target at the SDF step with exit 1.

Each run took under 10 s in the simulator with four threads. Writing both SDF files took about 80 s with
two sessions side by side.

Release layout
--------------

On the release layout (commit ``97a0e51``), whose lane inputs each have a port buffer, ``make
lane-capture`` ran from the whole sign-off's parasitics within ``make signoff`` and passed at both
corners: 25,216 checks each at the slow and the fast corner, 0 mismatches, no timing violation after
settling. The failing slow-corner result above came from the earlier layout without port buffers,
whose margin table showed the same miss. ``lane-capture-bad`` was not run again on this layout.
