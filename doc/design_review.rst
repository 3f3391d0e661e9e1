Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below is a case that failed, with the fix now in the
specification. A second review then checked four further cases against the design as specified
(rows R1 to R4), a third the first routed layout and its whole sign-off (rows F1 to F11), and a fourth
the release 1.0 layout and its sign-off (rows G1 to G8). The changes that the fourth review called for
in slot allocation, the scan structure and the shift constraints were reviewed in turn before they were
built, by working a counter read in the cycle after an event, a clear while events are in flight, a hit
in C3 at a step or restart, the first cycles after a core reset and each shift step of a chain through
them (rows S1 and S2). A fifth review took the sign-off of ``6d42284`` and the bench's surviving
mutants (rows H1 to H4). A sixth reviewed the plan to put a CRC stage into the release 1.1 layout as a
functional ECO (rows J1 to J5; J6 came from the records); the ECO stages that those rows name were retired
from main with release 1.2 and stand at ``c48be49``. A seventh reviewed the release 1.2 plan to
gate the core registers' clocks on a new layout and take the CRC stage into the RTL (rows K1 to K5),
and an eighth the plan to add spare cells to the release 1.2 layout and mend its missed aims with a
metal-only ECO on them (rows L1 to L4). Three defects of the release 1.3 design were found after its
reviews (rows M1 to M3). Their fixes change the drain, slot allocation's offer and the sorting point,
and the faults that these changes could bring were worked through in the same way (rows M4 to M9).

Bench runs are named by their plusargs, unit tests by their folder under ``tests/``, and flow runs by
stage.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The drain read one hit a cycle (3 words) against 4 link words a cycle. A contiguous frame of 48
       hits had to wait 17 cycles after its first read, so a bucket of 8 hits or more broke the
       seven-cycle bound, and sending words as they came left idle words inside frames.
     - serious
     - The drain reads up to two consecutive slots a cycle (always two banks), paced by the framer's
       position count, so a started frame fills every link position and every hit leaves within six
       cycles of its read.
     - ``+test=buckets`` (full and 12-hit buckets on free links), the seven-cycle assertion in
       ``eoc_framer``, ``tests/framer``, ``+test=workload``
   * - 2
     - A hit of age 63 passed C2 for bucket 41 at now = 1000, now stepped to 1001 while it was in C3 (or
       held in C2 by a stall), and it was written into the closed bucket over an unread hit or into a
       slot never read, counted nowhere.
     - serious
     - C3 checks the window and the busy bit again against the current now and drops such a hit as
       late. No hit is allocated to a bucket in its closing cycle. A restart empties C2 and C3.
     - ``tests/slot_alloc`` (a hit of age 63 in C3 at a step, one held in C2 across a step by a full
       bank queue), ``+test=findings`` (hits of age 63 and 64 at steps with busy queues), the cycle
       model of ``make model``
   * - 3
     - A late head (age 64) waited on busy bucket 41, and the in-window hit behind it aged out of the
       window and was dropped.
     - minor
     - C1 holds a head only while it is in the window and its bucket is busy. Late and early heads go on
       to be dropped.
     - ``+test=buckets`` (a late head on a busy bucket, then in-window hits)
   * - 4
     - At a buffer depth of 12 the Gray pointer wrapped from 23 to 0, changing three bits, and the core
       could sample 8 and read stale entries as hits.
     - minor
     - The pointers use the middle 2 x depth codes of the next power-of-two reflected Gray code, which
       change one bit at the wrap for every even depth.
     - ``tests/lane_fifo`` (depths 4, 12, 16 and 24 with random clock ratios, lint at depths 4 to 24)
   * - 5
     - With back-to-back hits valid never falls. A reset or enable that ended after word 0 made word 2 a
       start, and every later hit was spliced from two hits.
     - serious
     - After a reset or enable the receiver waits for a whole lane cycle of valid low, and each hit's
       column bits are checked against the lane number. A mismatch drops the hit, counts an alignment
       error and waits for valid low again.
     - ``+test=lanes`` (lanes released at each word phase, with and without the gap)
   * - 6
     - With a toggle handshake, a core reset alone after an odd number of accesses made the core repeat
       the held write, or lose a write started just after the reset.
     - serious
     - A four-phase level handshake. After either side is reset it waits for a real low of the other's
       level, and ``reg_ack`` stays low while a synchronized copy of the core reset is asserted.
     - ``+test=registers`` (each reset alone after odd and even access counts), ``+test=reset_sweep``,
       ``tests/reg_port``
   * - 7
     - A bunch reset from a count whose Gray code has eight ones cleared eight bits at once. A core edge
       between their arrivals read a time that never existed, so now jumped twice and the second
       restart discarded the real window.
     - serious
     - The time synchronizer takes a time only when two successive samples agree, and holds now while
       its copy of the bunch reset is asserted.
     - ``tests/time_sync`` (mixed samples), ``+test=overload`` (bunch reset in traffic from such a count)
   * - 8
     - With every flop on a chain, a 0 shifted into a reset synchronizer's last stage or into a lane
       enable bit reset part of the block in mid-shift, so the chains did not shift.
     - serious
     - In ``test_mode`` every internal reset comes from its pin through the mux in ``eoc_reset_sync``,
       the enable term is masked, lockup latches have no reset, and the shift SDC sets case analysis on
       ``test_mode``.
     - scan shift simulation through every chain (``make scan-shift``, on the routed netlist in CI),
       sign-off crossings and timing in ``shift`` (whole sign-off, runs/sign_off.rst: two reset
       synchronizers feed a lockup latch, and shift-mode hold misses remain)
   * - 9
     - A drain far behind started a 15-hit frame, the bucket had to close again after 8 reads, and the
       overrun rule cut the frame (header of 15, 8 hits, wrong CRC).
     - minor
     - An overrun discards only a closure that the drain has not started, which goes out with a hit
       count of 0. A started frame completes, and the new closure waits behind it.
     - ``+test=overload`` (ten full buckets, the drain backed up past a window), ``tests/slot_alloc``
       (an overrun, a started closure kept across its bucket's next closure), ``+test=findings``
       (overruns near a take)
   * - 10
     - At the kit's cell areas the router band needed 80% of its area before logic and buffers, the lane
       band 66 to 79% at depth 16, and 105,000 cells in 1.9 mm\ :sup:`2` implied cells smaller than the
       kit's smallest beside 23,000 scan flops.
     - serious
     - Bank queues of 4 with a wait back through C4 to C1, a lane band of 0.45 mm and a router band of
       0.30 mm, about 2.1 mm\ :sup:`2` of cells and an L-shaped core of about 4.8 mm\ :sup:`2`, the
       outline derived from the first synthesis.
     - cell area of the first synthesis and utilization per band after placement (lanes 62.1%, router
       60.1%, lower 61.7%), in the run record of the first placement
   * - 11
     - The locked ``cells`` setting of 210,000 lets the size check pass up to 315,000 cells, against a
       planned 105,000.
     - serious
     - No change. The setting is twice the estimate on purpose, because synthesis settings alone move the
       count by half. The machine's capacity and the choice of buffer depth nearest 105,000 cells bound
       the real size.
     - cell count of each synthesis in ``runs/`` (105,288 without synthesis buffers at depth 24)
   * - 12
     - The SRAM read budget was quoted from the table's best corner. A_CLK to A_DOUT is 5.56 ns derated
       at 7 fF, not 5.26 ns, which leaves about 0.35 ns on a common clock leaf.
     - minor
     - The specification derives the read path from the slow-corner Liberty. Each read register sits at
       its macro's pins on the macro's leaf, with the macro's clock at most 0.34 ns later.
     - slow-corner timing of the twelve read paths in the whole sign-off (runs/sign_off.rst); the read
       registers are placed under their pins by the floorplan script (runs/placed_timing.rst)
   * - 13
     - A core tree from the notch corner over 4.0 x 1.33 mm read 2.83 to 2.93 ns at the slow corner,
       and a clock gate at the leaves gave 3.05 ns, over the 3.0 ns limit.
     - minor
     - An insertion budget set level by level (2.90 ns in all), the trunk on upper metal with a wide
       rule, and core clock gates only at the roots of their subtrees.
     - insertion and skew from scripts/clock_tree.tcl on the routed layout: 1.30 ns and 0.26 ns at the
       slow corner (runs/routed.rst)
   * - 14
     - The plan's 62% counted the L shape (4.44 mm\ :sup:`2`), and sign-off's figure counts the bounding
       box (5.33 mm\ :sup:`2`), which read 51.6% for the same design.
     - minor
     - The 62% and the CI floorplan check count cells and macros over the L-shaped core.
     - CI floorplan check ``scripts/check_floorplan.tcl``, shown to fail on a placed layout with one
       SRAM turned
   * - R1
     - At 155 Mhit/s with now = 1000, a bunch reset restarted the time at 0. Every bucket closed in ring
       order, now kept stepping, and buckets 1 to 40 closed again before the drain reached them, so the
       overrun rule discarded about 150 valid hits.
     - serious
     - Held for the plan, and the model check found the same case. Fixed by the restart hold.
       Allocation and further closures wait until the drain has sent every closed bucket, then the
       window reopens at the current time with empty buckets and grows from there, and the skipped times
       get no frame.
     - ``+test=findings`` (a restart while the drain is behind), ``+test=resets`` (bunch reset alone
       in traffic), ``tests/slot_alloc`` (restart, hold and reopen), both models of ``make model``
   * - R2
     - Disabling a lane cleared core flops asynchronously while the group selector sampled them, an
       untimed clear-to-output path into C1 that could give a false hit or a corrupted round robin.
     - serious
     - Held for the plan. Fixed by a synchronous block of the head in the core first, with the
       lane-domain reset two core cycles later. The enable clears no core flop asynchronously.
     - ``+test=lanes`` (a lane disabled while it sends), the assertions in ``eoc_lane``, sign-off
       crossings
   * - R3
     - The register port hung when a core reset met a pending access, with each side waiting for the
       other's level to be low.
     - serious
     - Held for the plan. Fixed by dropping the register side's internal request while its synchronized
       copy of the core reset is asserted, and raising it again after the release for any ``reg_req``
       not yet acknowledged.
     - ``+test=reset_sweep`` (an access pending at a core reset), ``+test=registers``,
       ``tests/reg_port``
   * - R4
     - The link output budget seemed to leave out the core clock's insertion, with 6.451 - 2.9 - 0.194 =
       3.357 ns from the clock pin against a tree of 2.83 to 2.93 ns.
     - none
     - Does not hold. Port budgets count from the mean clock arrival at the registers, so the insertion
       cancels and the 3.357 ns start at the link register's clock pin. Sign-off keeps that register
       within 500 ps of the mean (300 ps without macros), which leaves about 2 ns of slack. The chip
       must balance the block's insertion delay against its serializer clock.
     - post-tree timing with the SDC read again after the tree (stage cts); on the sign-off's slow-corner
       parasitics the worst link output has +2.235 ns against a reference clock latency of 2.27 ns
       (runs/sign_off.rst)
   * - F1
     - On one routed layout the flow read setup +0.33 ns and no slew or capacitance miss, while the
       sign-off read -8.40 ns, 180 slew and 78 capacitance misses and 2.3 ns of clock latency.
     - serious
     - The router's extraction reached its timer only through a SPEF read back, its ``set_layer_rc``
       had put 0.002 ohms a via into the database, the nominal rules were not scaled by corner, and the
       cell Liberty was a newer revision than the sign-off's. All four mended; estimates before routing
       fitted to the extraction.
     - runs/parasitics.rst (within 30 ps or 1% of the sign-off on layout A), ``make clock-figures``
   * - F2
     - Bank-port cells lie far from their own SRAM and slot allocation's registers in three places, so
       nets cross SRAM rows.
     - serious
     - Open. Inclusive regions for the bank ports and slot allocation made placement worse (-7.16 ns),
       because the placer keeps repair buffers out of a region.
     - runs/unit_regions.rst
   * - F3
     - Global route overflows in the router band and at the SRAM rows' gaps.
     - serious
     - Open in part. Detailed routing ends with 0 violations on every layout since A. Soft blockages
       over the gaps moved the overflow to the notch corner.
     - runs/routed_closure.rst, runs/README.rst
   * - F4
     - The layout picture is a solid field in which the data flow can't be judged.
     - minor
     - ``flow/picture_units.py`` colours each unit's registers; its picture stands in the README.
     - runs/placed_units.png
   * - F5
     - Placed core slack -0.65 ns, over the 5% bound.
     - moderate
     - Fixed: with the fitted estimates the placement reads +0.17 ns (layout C onwards).
     - ``make slack`` in CI
   * - F6
     - SRAM input hold misses at every corner; the hold ECO gave its buffers back.
     - serious
     - Fixed: hold is repaired on extracted wires at each corner, with slew repaired after it. The
       sign-off of layout E finds no hold miss in either mode.
     - runs/routed_closure.rst
   * - F7
     - Lane capture hold misses at the slow corner by 0.13 (rising) and 0.39 ns (falling).
     - serious
     - Fixed without an RTL change: a port buffer at each lane input delays the data by about one
       buffer, which centres the window with eight delay cells. Release table: slow hold +0.113 ns and
       fast setup +0.178 ns at least; the timed simulation passes at both corners.
     - ``make lane-margins``, ``make lane-capture`` (runs/lane_margins.rst, runs/lane_capture.rst)
   * - F8
     - The scan clock was never timed by the flow; 114 of 117 outputs missed output hold in shift.
     - serious
     - Fixed in part: the scan clock is balanced at every tree before an ECO stage repairs the shift
       mode's setup and hold, and the shift constraints turn off the scan flops' data-pin checks. Hold,
       output hold and port skew pass; shift setup from ``scan_in[15]`` to lane 15 (-3.83 ns) and the
       removal of ``rst_reg_n`` (-0.66 ns) stay open.
     - runs/routed_closure.rst, runs/sign_off.rst
   * - F9
     - The first row above the notch had no supply.
     - serious
     - Fixed: the row is cut back to the notch's width.
     - sign-off grid, lvs and ir
   * - F10
     - Clock figures measured on the flow's extraction only.
     - moderate
     - Fixed: ``make clock-figures`` measures them on the sign-off's parasitics: insertion 2.204 ns
       and skew 0.292 ns slow, capture spread 0.234 ns.
     - runs/sign_off.rst
   * - F11
     - The first whole sign-off had no verdict: its DRC ran over 105 minutes.
     - moderate
     - The extra rules are left out, as the sign-off's release run does over 10,000 cells. The release
       run's verdict is SIGNOFF OPEN, DRC clean.
     - runs/sign_off.rst
   * - G1
     - Core setup missed by 0.967 ns at the slow corner on 926 endpoints, worst on slot allocation's
       event counts (``now`` to ``late_events`` -0.939 ns, ``c3_bucket`` to ``overflow_events``
       -0.764 ns, ``overrun_events`` to ``u_regs.overrun`` -0.729 ns), none of them on the allocation
       loop.
     - serious
     - RTL change: a time stage registers ``now``, step and restart inside slot allocation, the
       per-hit outcome flags are registered and counted a cycle later, and the register block
       registers the counts before it adds them. A counter now shows a hit four core cycles after C3
       decides it (interface note). The whole sign-off of 6d42284 misses core setup by 0.087 ns on 15
       endpoints (slot allocation's write broadcast to bank 3), against 0.967 ns on 926; open, listed.
     - ``tests/slot_alloc``, ``tests/reg_port``, sign-off bench and mutants, runs/sign_off.rst
   * - G2
     - Slot allocation lay in three places and the drain read all twelve banks across the lower row;
       global routing overflowed on every placement (7,888 tracks on the release layout).
     - serious
     - Still open. Fourteen floorplans were tried (rows split into blocks with planned channels,
       regions, register blocks, closed gaps, a lower-band density limit). The best global route had
       460 overflowed tracks, and a routed channel floorplan (3,158 tracks, 0 router violations) missed
       core setup by 1.85 ns against 0.12 ns for the release floorplan, because the core clock's
       branches across the upper row came out 0.78 ns late. The release floorplan is kept; slot
       allocation still has no place of its own.
     - runs/floorplan_channels.rst
   * - G3
     - Shift setup missed by 3.83 ns (slow) from ``scan_in[15]`` to lane 15's falling capture set, a
       half-period path of 4.6 mm.
     - serious
     - Each chain starts with an input stage, a scan flop on its lane's rising capture clock beside
       the capture sets, so the pin's path gets a whole period. Fixed: shift setup +14.21 ns slow in
       the sign-off of 6d42284, and the scan shift passes through all 16 chains.
     - ``make scan-shift``, runs/sign_off.rst
   * - G4
     - Shift removal missed by 0.64 to 0.67 ns at ``rst_reg_n``: the shift constraints timed the reset
       pins as data of the scan clock.
     - serious
     - The tester holds every reset pin high while it shifts (integration note), and the shift
       constraints hold them at 1 by case analysis. Fixed: no recovery or removal miss in either mode
       in the sign-off of 6d42284.
     - runs/sign_off.rst
   * - G5
     - Every tree's scan clock is padded to the capture sets' arrival, about 11.5 ns at the slow corner,
       so the 5% derate acts on 11.5 ns in shift.
     - moderate
     - Not changed. The input stage did not touch the capture clock, and shift hold and port skew
       pass with the padding.
     - runs/sign_off.rst
   * - G6
     - A small upstream change moved routed setup by up to 2.5 ns, through a core tree whose skew went
       from 0.30 to 0.78 ns and a long net on a small inverter.
     - moderate
     - Still open. On the channel floorplans the tree came out 9 to 11 or 14 to 17 levels deep
       depending only on the placement, the routed skew reached 0.78 ns against 0.23 ns at the tree
       stage because the tree builder estimates straight wires across the SRAM rows, and the worst
       path ran through one sg13g2_inv_1 left by timing repair on 0.10 pF (1.96 ns). A 0.5 ns
       transition limit on the layout stages made the tree worse and was dropped. No fix in the tree
       stage has been found.
     - runs/floorplan_channels.rst
   * - G7
     - The bench read ``ts_gray`` 1 ns after a bunch clock edge, before its output budget; five
       mutants survived.
     - serious
     - The bench samples ``ts_gray`` 17.5 ns after each edge. New runs kill the busy-bucket mutant
       that the corrected bench had let through and the control mutant. 26 of 30 and 20 of 20 are
       caught. Of the four survivors, two are equivalent at the ports (group 1's load one cycle later
       after a stall; lane 6's run flop, which the first core edge after the reset's assertion clears),
       one is the scan clock input of a capture mux, which only the netlist's scan shift exercises, and
       one (``pushed_before[16]`` stuck at 0) has no failing case at the ports. Each of the four fails a
       unit test or a check bound into the bench.
     - ``+test=buckets``, ``tests/read_to_link``, ``tests/group_select``, ``tests/lane_reset``,
       ``tests/clock_mux``, ``tests/bank_writes``, ``tests/slot_alloc``, sign-off bench and mutants,
       tb/README.rst
   * - G8
     - The README named release 1.0 by a tag that did not come with the repository.
     - minor
     - Releases are named by commit hash in the README.
     - README
   * - S1
     - The reference model assumed that the core's time trails the port's by less than one bunch
       period; with the time stage it trails by up to seven core cycles (45 ns).
     - minor
     - The bound still holds at sorting. A hit is judged against the group select's copy of now, one
       cycle behind slot allocation's, which trails the port's time by up to eight core cycles (52 ns),
       and a hit needs at least ten core cycles (64 ns) from its first word to the cycle in which it is
       chosen. The model keeps one period of allowance. Its comment, in a file that stays as delivered,
       still gives the earlier figures for slot allocation's time (45 and 58 ns).
     - sign-off bench
   * - S2
     - Comments in the scan stitch and ECO scripts, and the chain lengths in the specification, still
       described chains without the input stage; the reset section did not say that the time stage
       has no reset.
     - minor
     - Updated.
     - not applicable
   * - H1
     - Core setup missed by 0.087 ns at the slow corner on 15 endpoints, worst from
       ``u_slot_alloc.write_hit[139]`` to bank 3's queue; the flow's own report read -0.12 ns on the
       drain's transfer register to the framer's CRC.
     - serious
     - The worst path ran through one net, which the shift mode's ECO router took 5,198 um round the
       upper SRAM row for 402 um between its pins (0.90 pF on an sg13g2_inv_4, 2.18 ns in the next
       buffer). The closing stage makes that driver an sg13g2_inv_16 and keeps it: the path has +2.008
       ns and every broadcast path at least +0.145 ns (flow's extraction), so no copies of the
       broadcast register were built. A CRC stage in the drain was built and routed once, and its
       layout came out worse (-0.937 ns before closing, -0.365 ns after), so it was not taken. Sign-off
       of ``dc36abb``: core setup +0.027 ns slow, on the framer's CRC, which is thinner than the 0.1 ns
       that moves from layout to layout; the flow's own extraction reads -0.040 ns there, listed.
     - runs/closing.rst, runs/sign_off.rst, sign-off slack
   * - H2
     - One slew of 2.973 ns (at most 2.507) at ``load_slew69440/A``, on the net of H1: repair had judged
       the net by its estimated wire.
     - serious
     - A closing stage after the last ECO round extracts the routed database, strengthens the driver of
       each net that misses on its extracted wire (or buffers it at the driver, or at the loads where
       the strongest driver still misses), keeps that cell from later repair, repairs setup and hold,
       routes, and judges again, for up to four rounds. Its report shows 0 slew and 0 capacitance
       misses on ``dc36abb``, and the routed check fails on any that the pending list does not name.
       Fixed: sign-off electrical passes at every corner in both modes.
     - ``make routed``, runs/closing.rst, sign-off electrical
   * - H3
     - Four mutants survived the bench (G7): ``pushed_before`` of bank 5, lane 6's ``lane_run``
       without reset, ``!group_valid`` in group 1's load, and lane 10's capture mux scan clock.
     - serious
     - Each has a test that fails on a hand-mutated copy of the RTL and passes on the RTL: a check of
       slot allocation's per-bank write count against each bank's SRAM write strobe and a directed
       barrier case; a lane-side check that no word is taken between the fall of ``rst_core_n`` and the
       next enable, with core resets in traffic; a unit simulation of the group select against a cycle
       model of C1; a unit simulation of every clock root mux in both modes. The sign-off's own score
       stays 26 of 30 and 20 of 20, since it judges mutants with the bench runs alone.
     - ``tests/bank_writes``, ``tests/slot_alloc``, ``tests/lane_reset``, ``tests/group_select``,
       ``tests/clock_mux``, tb/README.rst
   * - H4
     - Release 1.1 needed SIGNOFF PASS, the release run, the views rebuilt and read back, and the
       project's own checks on one layout.
     - moderate
     - Done on commit ``dc36abb``: ``make signoff`` from a clean checkout gives SIGNOFF PASS (29 checks,
       5 with nothing to judge) and the project's own checks pass on that layout (scan shift through 16
       chains, equivalence of the routed netlist, clock figures with core insertion 2.883 ns at most,
       lane capture simulation at both corners, lane margin table all positive); the release run gives
       SIGNOFF PASS (30 checks); the views were rebuilt and read back (47 checks). Open: the CRC path's
       thin margin (H1), G2, G5 and G6.
     - runs/sign_off.rst, runs/views.rst, runs/lane_margins.rst
   * - J1
     - The base could drift from the signed-off layout unseen: a change to the closing stage, the
       settings or the constraints reruns the base's stages, and the frozen check would then compare the
       ECO with a layout that was never signed off.
     - serious
     - ``rtl/``, ``constraints/`` and ``flow/`` keep their release 1.1 content, the change is
       ``eco/rtl.patch`` and ``eco/tests.patch`` applied to a copy, and the ECO's stages are scripts of
       their own in ``eco/``. The build stops unless the base's routed DEF and netlist carry the release
       1.1 sums (``eco/base.sha256``); given a changed DEF it stopped with ``solapur_eoc.def: FAILED``.
       The ECO's own tool settings are bound to its commands only, so a base stage made on the way keeps
       the flow's.
     - ``make eco-base`` (in CI), runs/eco.rst
   * - J2
     - The flow times one corner a session, so a slow-corner closing cannot guard fast-corner hold.
     - serious
     - ``eco/close.tcl`` runs one corner and mode a session (slow ``func`` setup and hold, fast hold of
       both modes, slow ``shift`` hold, typical judged), with every base cell and every net between base
       cells kept from repair. Open: no ECO layout reached the hold sessions with setup closed.
     - runs/eco.rst
   * - J3
     - One chain cannot take the new scan flops within the chains' 1% balance.
     - serious
     - The new scan flops go ahead of the nearest core chain flops after placement, at most 16 to a
       chain: in ECO 4 the 32 of the patch went to three chains of 2,002, 1,998 and 1,989 flops against
       1,985 and 1,986, within 1% of the mean. The scan shift was not run on an ECO netlist.
     - runs/eco.rst
   * - J4
     - Joining the nearest clock leaves breaks the fanout limit of 8, where the leaves near the drain
       and framer are full.
     - serious
     - No leaf within 60 um of a new register had room. New leaves (5 for 32 registers, at most 8 sinks
       each) hang under the parent with most of the flops that launch into their registers, within 200 um,
       and each leaf's registers share one new reset and one scan enable buffer. The clock figures were
       not measured on an ECO layout.
     - runs/eco.rst
   * - J5
     - The new stage's own depth had no budget, and in an ECO its registers cannot move far.
     - serious
     - The stage uses the CRC's linearity, forms the header's CRC a stage earlier from D1, and computes
       each bit as a balanced XOR under a mask. On the placement both sides show at least +0.3 ns
       (+0.397 and +3.186 ns, then +0.838 and +3.182 ns with a larger repair margin, whose routing did not
       close in 10 minutes). Routed, the D2 to D3 side fell to -0.121 ns and the header's D1 to D2 path to
       -0.755 ns: the routed wires of the new nets round the SRAM rows came out far longer than the
       estimates. Open: release 1.1 stands.
     - ``make eco-stage-check``, runs/eco.rst
   * - J6
     - runs/closing.rst named the commits of a CRC-stage trial on a branch that is not in the
       repository, so its figures could not be traced.
     - minor
     - The stage is on main since ``9afe58e`` as ``eco/rtl.patch``; runs/closing.rst names that commit
       and says that the trial's two figures cannot be rebuilt.
     - runs/closing.rst
   * - K1
     - The first gating list did not reach the power goal: it counted about 13,000 core flops where the
       core has 10,819, took stages that load on every accepted beat as always loading, left out the lane
       heads, and kept 4,137 low-duty flops, for 78 to 91 mW against at most 80.
     - serious
     - Release 1.1's power run was summed by unit and register group before any RTL change
       (``runs/power.rst``, ``scripts/power_by_unit.py``): a core flop costs about 9.3 uW with its share
       of the tree, and the chosen groups hold 7,425 flops, 47.1 mW of flop and 22.0 mW of tree power.
       Stages gate on the feeding stage's valid, the lane heads and read pointers are gated, and enables
       may be registered supersets. 183 core gates; estimate 47 to 55 mW, sign-off 54.4 mW on the
       workload (cf1bd93).
     - runs/power.rst; sign-off power and goals
   * - K2
     - Gates at the leaf level break the core tree budget: a gated entry below a leaf buffer lands at
       about 3.42 ns against 3.0 ns, with 0.90 ns of skew, because the tree stage built each gated net as
       a tree of its own without balancing it against the rest.
     - serious
     - The tree stage builds the trees behind the gates first, without a root buffer of their own, and
       then the core tree, which then drives every gate from above the leaves and balances it (built in
       one call, 48 of 118 trial gates hung on leaf buffers). ``make clock-gates`` fails on a gate driven
       by a leaf buffer (seen on the one-call trial). Tree trial on the placed gates: core pins 2.322 to
       2.671 ns, gated pins 2.483 to 2.671 ns, gates at levels 4 to 10. Routed, the gated subtrees came
       out up to 0.3 ns from the free ones, so a useful-skew stage delays the leaves of registers that
       still miss setup. Routed (flow, slow): 2.286 to 2.838 ns, skew 0.552 ns.
     - runs/gated_layouts.rst; ``make clock-gates``, ``make clock-figures``
   * - K3
     - The fill counters' enable cannot meet timing: computed from C3's fire and keep it would add the
       hold mux, the flop setup and the gate's early clock to the one-cycle fill loop.
     - serious
     - Each bucket's gate opens on a registered flag (next head or closing bucket) or a nonzero C3
       increment, an OR of four flops; the exact update stays in the D mux. Placed slack of the bucket
       gates' enables +4.532 ns (tree stage +3.744 ns); all 183 core gates +1.496 ns placed. The gating
       checks are timed in both modes at every corner by the flow's reports and sign-off.
     - tests/slot_alloc (every gated group, held-closed runs, every bucket overflowed); sign-off slack
   * - K4
     - Two enables were not the load condition: a read register gated on the port's request takes stale
       data, and gated link registers hold the CRC on the pins in the idle cycle after a frame.
     - serious
     - The SRAM read registers and the link registers stay ungated; the specification lists them under
       never gated.
     - bench on the RTL and in sign-off's gate-level simulation
   * - K5
     - The CRC stage on a new layout, and the margin aims: the only whole layout with a CRC stage read
       -0.365 ns after closing, and the ECO's header path -0.755 ns across the upper SRAM row; the aims of
       +0.1 ns setup and +0.02 ns fast hold had no stated outcome for a miss.
     - serious
     - The stage's registers and XOR trees (1,100 cells) are traced and held in a region where the
       drain's rows meet the framer; placed slack into the part +1.631 ns and into the framer's CRC
       +1.898 ns (aim +0.8 ns). The aims are own pending rows when missed, with their figures.
     - runs/gated_layouts.rst; signoff/pending
   * - L1
     - A new layout for the spares can break a limit: layouts D and G of release 1.2 share RTL and
       floorplan and differ only in router calls and a scan-input guard, yet D missed shift hold at the
       fast corner by 0.055 ns and G met core setup only through the skew stage. Spares inserted after
       global placement would change legalization, trees, repair and routing.
     - serious
     - Release 1.3 is an ECO stage on release 1.2's routed database (``eco/spares.tcl``): the spares go
       into filler space, only their tie nets are routed, below Metal4 and with every other wire held,
       and ``[frozen]`` keeps placement, clock tree, ports, pins, pin order and outline, with Metal4 and
       above held. The frozen check counts no replaced filler as a moved cell, so the table has no
       ``except`` (a list of the 2,339 fillers failed as matching no change).
     - sign-off of ``signoff/solapur_eoc_spares.toml`` (frozen and every limit); runs/spares_eco.rst
       compares its figures with release 1.2's
   * - L2
     - Grid spares are too far away to mend setup: a spare 100 um from the cell it replaces adds about
       19 fF to each net it joins, so a nand2_2 swapped for a nand2_1 makes the path 0.13 to 0.15 ns
       slower, where the worst path needs 0.078 ns.
     - serious
     - Timing singles within 15 um of the drivers on the paths under +0.15 ns setup or +0.05 ns fast hold
       (216 placed; 146 of the 362 drivers chosen had no filler space that close and are listed). Each
       ECO change was judged on extracted wires. The setup aim was still missed: the worst path's loss
       lies in a 3.6 mm route that detours round the SRAM rows on Metal5, which a change that holds
       Metal5 cannot reroute, and swapping a driver leaves its inputs on their nets, so the input nets
       carry both cells (runs/spares_eco.rst).
     - goals of ``signoff/solapur_eoc_metal.toml``; ``singles_missed.tsv`` of the spare stage
   * - L3
     - Spare flops with a tied clock fail the constraints check and cannot be used metal-only: they are
       unclocked registers in both modes, and using one needs a new clock sink, which a frozen clock tree
       forbids, on leaves already at a fanout of eight.
     - serious
     - No spare flops; the specification says that a fix needing a new register is not metal-only. The
       floorplan and scan check fails on a spare flop.
     - sign-off constrained and structure checks of the spare configuration; ``make floorplan-check-bad``
   * - L4
     - The frozen layers were named the wrong way round: ``[frozen]`` names what stays, so listing Metal1
       to Metal3 fails the ECO on its first Metal2 wire and leaves Metal4, Metal5 and the clock trunks
       unchecked, while the router moves neighbours whatever their wire type.
     - serious
     - ``layers`` names the held layers: Metal4, Metal5, TopMetal1, Via3, Via4 and TopVia1 for the spare
       stage; Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 for the metal-only ECO. The changed
       nets are routed in a scratch session in which every other net is special wiring
       (``eco/route_held.tcl``) and spliced back (``eco/splice.py``). An ECO attempt that rerouted six
       long nets failed the check on Metal5 and Via4, since their old routes used Metal5.
     - frozen check of both configurations
   * - M1
     - At 155 Mhit/s with hits spread over the times, hits were lost as late because the drain left link
       positions idle while closures waited. Three header credits, each held for eight cycles after an
       empty frame's start, let about three frames start in seven cycles, and a closure could start only
       in the cycle after the last read of the one before, with its header waiting for its first hit, so
       an empty frame took a whole cycle of four positions. Backlogged empty frames left at one every
       2.29 link cycles against 0.75, and twelve empty closures behind a full frame left 76 idle
       positions.
     - serious
     - The drain issues up to two three-word items a cycle within eight words (the last hit of a
       closure with the next header, and an empty closure's header with the next header, are the new
       shapes), with a second header slot and its own CRC. Slot allocation offers two closures and takes
       and releases two a cycle, the framer starts up to two frames a cycle at the first free position,
       and ``FRAMER_HEADER_CREDITS`` is 11 (specification, Drain to pin). ``FRAMES`` counts both starts
       of a cycle.
     - ``tests/drain_rate`` (no idle position between frames in any scenario, backlogged frames of 0 to
       48 hits at the table rate), ``tests/framer``, ``tests/drain_crc``, ``tests/slot_alloc``, port
       bench ``+test=drain_rate`` (no frame of 0 to 3 or 48 hits started after idle positions)
   * - M2
     - With now stepping from T-1 to T, a head of time T chosen in the cycle of the step or the two
       before it was ahead of the window at the group select, in the window at C2, and met its bucket
       busy at C3 with the closure of T-64 that the step had just made. It was counted in ``LATE``
       although its age never left 0 to 63, and so was a hit held in the skid or C2 by a stall while the
       time stepped to its own. 465 of 984 such hits in ``tests/window_entry`` and 90 of 480 in the port
       bench were late.
     - moderate
     - The group select registers its window test beside the chosen hit, and slot allocation carries it
       through the skid and C2. A hit ahead of the window at its choice is counted in ``EARLY`` even if
       its time has entered the window since, and a hit is sorted where the group select takes it. C3's
       busy test stays, and the assertion ``a_busy_unseen`` checks that it drops no hit outside a
       restart.
     - ``tests/window_entry`` (no late hit over four seeds), ``tests/group_select``,
       ``tests/slot_alloc``, port bench ``+test=window_edge`` (480 hits: 287 stored, 193 early, none
       late)
   * - M3
     - A core reset that fell shortly before the ``clk_reg`` edge at which an access completed changed
       the completion term at ``done`` and the sixteen ``reg_rdata`` flops at different times across the
       edge, because the request was cleared by the reset without a clock. ``done`` could be set while
       read data bits kept the previous word or went metastable, and ``reg_ack`` rose after the reset
       with no second access, for a write that the reset had undone. On the earlier RTL
       ``tests/reg_port`` failed 24 checks, all with the reset in the time step of the completing edge.
     - serious
     - ``reg_ack`` is the only register-side flop that the core reset clears without a clock. The rest
       of the register side takes ``rst_core_n`` through a two-stage synchronizer at ``clk_reg`` edges,
       and keeps ``done`` only if it was set two edges before the pin was sampled low, which is when
       ``reg_ack`` reached the pin before the reset. The crossing has its own entry in the sign-off
       configuration.
     - ``tests/reg_port`` (resets 0.3 periods and 1 ps either side of the completing edge, for reads
       and writes: 15,034 checks pass in three runs), sign-off crossings
   * - M4
     - The second take closes a loop. The drain starts the closure after the head only behind an empty
       head, and the take clears the taken buckets' counters, so with the zero test behind the 64 to 1
       count mux a path ran from the head pointer through the mux, the drain's decision and the take into
       every counter. Placement of the changed RTL read -2.05 ns on 80 counter endpoints.
     - serious
     - Slot allocation registers a cycle ahead whether each of the four buckets from the head is empty,
       and the cycle's take picks the two flags of the next offer. A set flag is exact (assertion
       ``a_empty_exact``), because an offered closure's count never grows.
     - ``tests/slot_alloc`` (every one of 2,482 empty offers flagged, and a flagged offer that holds a
       hit fails its check); release 1.4's layout (runs/release_1_4.rst, run 3): none of these paths is
       among the worst at sign-off, whose worst setup path is a C3 bucket into a fill counter (+0.0348 ns)
   * - M5
     - The other new paths of the offer and the releases: the second offer's count and overflow muxes,
       and a second release decode ahead of every busy bit and of the busy flags sent to the group
       selects.
     - moderate
     - The second offer's muxes take the counters rotated by one bucket, so no adder stands ahead of
       them. The busy decode adds one term to each bit. No slack of these paths is recorded yet.
     - ``tests/slot_alloc``, ``tests/drain_rate``; release 1.4's layout (runs/release_1_4.rst, run 3):
       placement -1.48 ns from ``head_time`` through the count mux into a drain read word, closed after
       routing (+0.0348 ns worst at sign-off)
   * - M6
     - With two frame starts a cycle and a header beside a closure's last hit, reads of one bank come
       closer at frame boundaries: simulation of back-to-back and random frame sizes found 4 reads of a
       bank in any 8 cycles and 5 in any 13, where 3 and 4 in any 12 had been found before. A write then
       waits up to 13 cycles behind seven writes, and a barrier of the start guard runs longer while the
       drain reads.
     - minor
     - No change. The start guard counts writes and does not rest on the bound, so no read can pass its
       write. The specification gives the new bound (Bank queues and the start guard), and the 38-cycle
       frame start holds only while no earlier frame is read.
     - ``tests/bank_writes`` (a drain read of a word whose write still waits fails),
       ``tests/read_to_link`` (barriers waited up to 7 cycles in ``+test=findings``, against 6); the
       read counts are an estimate from a simulation that no test repeats
   * - M7
     - The register side now drops its request at the third or fourth ``clk_reg`` edge after
       ``rst_core_n`` falls, where it dropped it at once. The core reset then needs 4 x 100 - 2 x 6.451
       = 387 ns so that the core side never samples the old request after its own release, 13 ns under
       the specified 400 ns.
     - minor
     - No change. The minimum is specified as four ``clk_reg`` periods, and the margin is two core
       periods at any ``clk_reg`` period.
     - ``tests/reg_port`` (core resets at the minimum length in traffic, and with ``clk_reg`` faster than
       the core), ``+test=resets`` and ``+test=reset_sweep`` (resets at their minimum lengths)
   * - M8
     - An overrun can empty an offered closure after its empty flag was registered. The drain then
       starts it alone, spends three words where it had six, and the allowance of eight can cut a word,
       so a link position stays idle.
     - minor
     - No change. An overrun means that the drain is a whole window behind and hits are already being
       discarded, and the frames and their order stay right.
     - ``tests/slot_alloc`` (overruns under ``a_empty_exact``); no test provokes the idle position
   * - M9
     - Placed without guidance, the bank ports' write queues of the changed RTL landed on the far side of
       the upper SRAM row, and every queue bit crossed the row to its data pin: global routing stopped
       with 3,161 nets across the row's edge on 3,045 tracks (11,243 overflowed tracks).
     - serious
     - The floorplan places each queue entry in two rows behind the read registers, one bit under each
       data pin, and the queue's address words at the address pins. Global routing then ends with 3,777
       overflowed tracks (release 1.2's layout: 8,392).
     - runs/release_1_4.rst, run 3 (0 router violations, routed slack met in both modes)
   * - M10
     - Release 1.4's layout: slot allocation's per-group registers (skid, C2, C3, C4 and bank write, 49 to
       60 flops a gate) spread over about 1.3 mm between the fill counters at the west end of the lower
       band and the group selects, so their gated branches take 1.2 to 1.5 ns, and the core tree,
       balanced against them, reaches 3.333 ns of insertion at the slow corner against 3.0 ns.
     - serious
     - Fixed. Wider clusters for the gated trees, the tool's gate copies and the fill counters placed
       as a block in the router band did not help (runs/release_1_4.rst, trials B, C and D). The tree
       stage now copies each core gate for every group of its registers that spans 250 um or less, amid
       the group (423 copies of 204 gates), the tree's skew bound is 0.15 ns, and the skew stage keeps
       every leaf 0.05 ns under the insertion limit. The flow's routed tree reads 2.295 to 2.677 ns at
       the slow corner (run 4). The equivalence proof merges the copies back into their gates after
       checking their inputs, since eqcheck found no partner for them.
     - ``make clock-figures`` on the sign-off's parasitics; routed clock tree check; ``make
       clock-gates`` (no gate on a leaf buffer); ``make equiv``, ``make equiv-copies-bad``
