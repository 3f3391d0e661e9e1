Layout of release 1.4
=====================

Release 1.4 mends three defects of the RTL: the drain now starts a closure with no idle link position
before it, two a cycle where the first is empty, so that frames of every size leave at the rate table's
figures; a hit whose time enters the window as it is sorted is counted early or stored, never late;
and the core reset reaches the register port's read data and done flag only at clock edges. The drain
change adds a second header slot, eleven header entries in the framer and a second closure offer in
slot allocation, so the block is laid out anew by the flow on the frozen outline. Slack below is the
flow's own at the slow corner, on estimated wires at placement and on extracted wires after routing.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - run
     - change
     - result
   * - 1
     - the three mends as first written
     - placement -2.05 ns on 80 fill counter endpoints: ``head_time`` through the 64-to-1 count mux, the
       drain's decision to start the closure after an empty head, and the take that clears that
       bucket's counters. Global routing stopped: 1,943 nets must cross the edge of the lower band west
       of x = 2,124 um, where the router counts 1,605 tracks (14,339 overflowed tracks)
   * - 2
     - slot allocation registers the offer's empty flags a cycle ahead (``2dbe294``)
     - the loop is gone (placement -1.21 ns, on other paths). Global routing stopped: 3,161 nets must
       cross the upper SRAM row, where the router counts 3,045 tracks (11,243 overflowed tracks). The
       bank queues and much of slot allocation lay above the row, so every queue bit crossed it to the
       data pins (``congestion_row_u.png``, overflowed gcells in black)
   * - 3
     - the floorplan places each bank's queue registers under its SRAM's data pins (``6b25b74``)
     - global routing 3,777 overflowed tracks (release 1.2: 8,392), detailed routing 0 violations,
       setup -1.819 ns after routing, -0.305 ns after the first ECO stage, -0.121 ns after four closing
       rounds and +0.004 ns after the skew stage (102 leaves delayed); hold +0.095 ns slow, +0.05 ns
       fast. Core clock insertion 2.792 to 3.333 ns at the slow corner, over the 3.0 ns limit;
       placement -1.48 ns
   * - trial A
     - run 3 with each queue as a block at the address pins instead of under the data pins
     - placement met, but the tree stage gave 3.320 to 3.623 ns; stopped at detailed routing
   * - trial B
     - run 3 with 150 um clusters for the trees behind the gates
     - tree stage 2.936 to 3.213 ns (run 3: 3.240 ns), routed 2.710 to 3.271 ns, but setup -0.237 ns
       after the skew stage (run 3: +0.004 ns); not kept
   * - trial C
     - run 3 with the tool's copies of clock gates allowed in the gated trees
     - no gate was copied, and the tree came out as run 3's; stopped
   * - trial D
     - run 3 with the 1,024 fill counter registers placed as one block in the middle of the router band
     - placement -0.74 ns, tree stage 3.997 to 4.305 ns, the gates reached at about 3.0 ns; stopped
   * - trial E
     - run 3's placement, each core gate copied for every group of its registers within 250 um (423
       copies of 204 gates)
     - tree stage 2.612 to 2.914 ns; closing rounds -0.442 ns, skew stage -0.148 ns with 40 leaves
       delayed, which took the routed insertion to 3.170 ns
   * - trial F
     - trial E with the 23 gates that stood over 125 um from their registers moved amid them
     - tree stage 2.694 to 3.029 ns, closing round 0 at -1.024 ns; stopped
   * - trial G
     - trial E with groups of 300 um (346 copies)
     - tree stage 3.044 to 3.341 ns: every gate hung deeper; stopped
   * - trial H
     - trial E with the skew stage held 0.1 ns under the insertion limit, and pin swaps and new logic
       allowed in the closing rounds
     - closing rounds -0.470 to -0.492 ns (no gain from the new logic), skew stage -0.399 ns; routed
       insertion 2.459 to 2.892 ns
   * - trial I
     - trial E with a tree skew bound of 0.1 ns
     - tree stage 3.392 to 3.543 ns: the tree padded every branch; stopped
   * - run 4
     - trial E with a tree skew bound of 0.15 ns, and the skew stage 0.05 ns under the insertion limit
       (``9ff39e5``)
     - tree stage 2.405 to 2.611 ns; closing rounds -1.007, -0.571, -0.275, -0.091 and -0.006 ns; the
       skew stage for missing registers alone gave +0.010 ns with one leaf delayed, and with the leaves
       of every register under 0.1 ns taken towards 0.12 ns, +0.100 ns (80 leaves); hold +0.092 ns
       slow; routed insertion 2.295 to 2.677 ns slow and 1.012 to 1.281 ns fast; 0 router violations.
       This is release 1.4's layout, DEF sha256 ``1ccd4f18...``, rebuilt byte for byte from the commit

Clock insertion
---------------

Release 1.2's tree stage gave 2.322 to 2.671 ns with ungated leaves 10 to 13 levels deep. Run 3's gave
2.936 to 3.240 ns with leaves 14 to 18 deep. The core tree is balanced against the slowest branches
behind the gates, and those lay in slot allocation: the per-group registers of the skid, C2, C3, C4
and the bank write (49 to 60 flops a gate) spread over up to 2.8 mm, between the fill counters in the
lower band at the west end, the group selects and the bank queues, so their branches took 1.2 to 1.7 ns
below gates that the tree reached at 1.7 to 2.0 ns (``make clock-gates``). Trials A to D tried to keep
each group together and failed.

From trial E on the tree stage copies a gate instead (``flow/gate_copies.tcl``). The registers behind
each core gate are halved across the longer side of their spread until each group spans 250 um or
less, width plus height, or would drop below four registers, and each further group gets a copy of the
gate amid it, on the same clock, enable and test enable. 423 copies of the 204 core gates came out,
with 0.6 ns at most below each gate at run 4's tree stage, apart from the drain's read word gates:
their eight registers stand together at an SRAM's address pins, up to 2 mm from the gate, so they get
no copy, and the tree hangs those gates higher (level 5 at 1.83 ns) above branches of up to 1.5 ns
(``make clock-gates`` on run 4: no gate on a leaf buffer). The tree's own skew bound then set the
level. At 0.3 ns (trial E) the routed tree spread 0.37 ns before the skew stage, and registers of the
slot allocation loop captured 0.2 to 0.3 ns before the registers that launch into them, which neither
the closing rounds nor a skew stage held under the insertion limit could recover (trial H). At 0.1 ns the tree padded every branch
to 3.4 ns (trial I), and at 0.15 ns it came out at 2.405 to 2.611 ns (run 4). Trials F and G show how
far the tree stage moves with small changes of its input: 23 gates moved, or groups of 300 um, took it
0.1 and 0.4 ns later.

The skew stage now keeps every leaf 0.05 ns under the insertion limit, and takes the leaves of
registers under 0.1 ns of setup slack towards 0.12 ns where their launched paths and hold allow. On
run 4 that delayed 80 leaves, and the latest arrival read 2.677 ns in the flow, as it did with the one
leaf of the first skew stage (2.653 ns on the sign-off's parasitics).

Placement slack
---------------

Run 3's placement misses by 1.48 ns from ``head_time`` through the count mux and the drain's decision
to the read word register beside bank 5, through an ``a22oi_1`` that drives 0.141 pF. The placement
repair stops once further steps gain less than they cost, and it goes by the worst end, a lane capture
flop whose delay line is not timed before the tree. The tree stage's repair and the ECO
stages close the path. The miss stands in signoff/pending.

Mutants
-------

The mutant check draws from the RTL's own text, so the changed lines brought new mutants. On release
1.4's RTL the locked top-level bench alone catches 24 of the 30 drawn over all modules. The port bench
adds two: its ``bank_stall`` run catches mutant 8 (an empty group register that no longer loads while
slot allocation stalls), and its ``scan_capture`` run catches mutant 16 (lane 10's capture mux with
``clk_scan`` stuck at 0). That run holds ``test_mode`` high and ``scan_en`` low, so the block runs from
``clk_scan`` alone, and lane 10's hits never reach ``HITS`` or ``EARLY``. The sign-off's mutant check
then reads 26 of 30 (bar 26) and 19 of 20 in control logic. The survivors:

- 15, a lane's ``lane_run`` never reset: its next value comes from the enable history, which the reset
  has already cleared, so the lane reset is late by less than a core cycle while the core clock runs.
  In test mode the lane reset takes the pin and ``lane_run`` is not used.
- 18, the bucket flag's head+1 term stuck at 1: a gate enable opened more often, with no change at any
  output; the check's proof did not finish in its time.
- 20, the second release missing from the busy flags sent to the group selects: a hit waiting for that
  bucket is sorted a cycle later. The interface note gives no latency for a held hit and leaves the
  order across lanes free.
- 27, a bit of bank 5's broadcast count stuck at 0: the start guard counts a write that did not happen
  when two or more writes reach bank 5 in one cycle, and ends a barrier early. The offer comes two
  cycles after the barrier ends and the read one cycle later, so about four such counts within one
  barrier are needed before a read can pass its write. A probe in a copy of the RTL (not kept) counted
  at most two writes still pending at a barrier's end in ``bank_stall`` and none in the other port runs
  or in six top-level runs, and saw no read pass its write.

The top-level bench was also run 180 times on each survivor (its nine tests with seeds 1 to 20; 158 runs
on mutant 16) and caught none. At a release the top-level bench counts alone, 24 of 30, so a release run
fails on the mutants; the bench is locked.
