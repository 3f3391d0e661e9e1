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

Clock insertion
---------------

Release 1.2's tree stage gave 2.322 to 2.671 ns with ungated leaves 10 to 13 levels deep. Run 3's gives
2.936 to 3.240 ns with leaves 14 to 18 deep. The core tree is balanced against the slowest branches
behind the gates, and those now lie in slot allocation: the per-group registers of the skid, C2, C3, C4
and the bank write (49 to 60 flops a gate) spread over about 1.3 mm of the router band, between the fill
counters in the lower band at the west end and the group selects, so their branches take 1.2 to 1.5 ns
below gates that the tree reaches at 1.7 to 2.0 ns (``make clock-gates``). Wider clusters (trial B)
cut their buffers but not their wire. The fill counters sit in the lower band because they feed the
closure offer's muxes, which the drain reads from there, and the second offer doubled that pull.
Placing the fill counters in the middle of the router band (trial D) made it worse: slot allocation's
pipeline registers then spread between the block and the group selects above the upper row, and the
gates were reached at about 3.0 ns. What keeps a gated group together is still open; the tree stage
builds each group's branch from wherever the placer left its flops.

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
1.4's RTL the sign-off's draw catches 24 of 30 with the locked top-level bench and the port bench's
first two runs, and 25 of 30 once the port bench's ``bank_stall`` run catches mutant 8 (an empty group
register that no longer loads while slot allocation stalls). The bar is 26. The survivors:

- 15, a lane's ``lane_run`` never reset: its next value comes from the enable history, which the reset
  has already cleared, so the lane reset is late by less than a core cycle while the core clock runs.
- 16, the scan clock of lane 10's capture mux stuck at 0: no RTL run shifts a chain.
- 18, the bucket flag's head+1 term stuck at 1: a gate enable opened more often, with no change at any
  output; the check's proof did not finish in its time.
- 20, the second release missing from the busy flags sent to the group selects: a hit waiting for that
  bucket is sorted a cycle later.
- 27, a bit of bank 5's broadcast count stuck at 0: the start guard counts a write that did not happen
  and ends a barrier a cycle early; the drain reads a newly offered closure several cycles after that.

None of these changes a behaviour that the interface note states exactly, so no port test can fail on
them yet; the miss stands in signoff/pending. The top-level bench is locked, and at a release it counts
alone (24 of 30).
