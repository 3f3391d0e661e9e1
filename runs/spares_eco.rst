Spare cells and the metal-only ECO
==================================

Release 1.2 (commit ``e299618``, layout of ``9e8cf9e``) held no spare cells. We added them to its routed
database as an ECO stage (release 1.3), and then tried to mend the two aims that its sign-off left open
with a metal-only ECO on those spares (release 1.3.1). Both stages start from the release 1.2 DEF and
netlist, whose sums ``make eco-base`` checks (DEF sha256 ``16ebdcd6...``).

Release 1.3: spares in the filler space
---------------------------------------

``eco/spares.tcl`` reads release 1.2's routed database, finds the runs of abutting fillers outside the
SRAMs with their halo, the notch, the CRC region and the sixteen lane capture clusters, and places the
spares there without moving any other cell. The first placement put the spares anywhere in the filler
space, and the scratch routing session then stopped with no pin access on 668 spare pins, because the
fillers lie under the design's Metal2 wires. A spare now stands only where each of its signal pins has
a via place (on-track, half-track or the bar's centre, on a bar at least 0.21 um wide) whose Metal2 is
clear of other wires and vias. After that every pin was reached.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - release 1.3 (``make spares``)
   * - grid groups
     - 126, one for each 200 um tile that is at least half rows; 12 cells and 3 tie cells each
   * - timing singles
     - 216 of 362 drivers chosen (73 buf_8, 75 inv_4, 17 nand2_2, 8 nor2_2, 43 dlygate4sd3_1); 146
       drivers had no filler space within 15 um with free tracks (``singles_missed.tsv``)
   * - spare cells
     - 2,322 (1,728 gates and 594 tie cells), 26,341 um2
   * - fillers
     - 2,339 replaced, 1,182 put back beside the spares
   * - nets routed
     - 594 tie nets, on Metal2 and Metal3 with Via1 and Via2, every other net held; 0 router violations
   * - run time
     - under two minutes for placement, scratch routing and splice

The stage changes every layer up to Metal3 and Via2 (new transistors, their Metal1 and the tie wires)
and holds Metal4 and above, which ``[frozen]`` of ``signoff/solapur_eoc_spares.toml`` checks.

The 146 drivers without a single are listed in ``spares_singles_missed.tsv`` (84 for a buf_8, 27 an
inv_4, 12 a nand2_2, 4 a nor2_2 and 19 a delay cell).

The floorplan and scan check on the routed layout (``make floorplan-check-spares``) counts the spares
apart and passes; the utilization bound of the placed layout is skipped there and said so::

   SKIP   utilization    77.6% of the L-shaped core (5888287 um2), start 62%; ...; not judged on a routed layout
   PASS   spares         2322 spare cells (26341 um2) apart from the design's cells, 1728 unused, 0 in use;
          2322 spare cells apart from the chains, 0 of them on a chain
   PASS   scan_chains    16 of 16 chains from scan_in to scan_out; 0 flops on no chain;

``make floorplan-check-bad`` joins one unused spare's output to its tie net, and the check fails as it
should::

   FAIL   spares         2322 spare cells (26341 um2) apart from the design's cells, 1727 unused, 0 in use;
          {spare_group_000_0_low reaches spare_group_000_inv_2_0} {spare_group_000_0_low ties 9 inputs}
          {spare_group_000_inv_2_0 is half connected}

.. image:: spares.png

Grid groups in red, timing singles in blue, the design's cells grey (``PICTURE_CELLS=spares
flow/picture_units.py``). The singles gather where the slot allocation's and the drain's near-critical
paths run.

Release 1.3.1: the metal-only ECO
---------------------------------

Reason: the aim rows of release 1.2's sign-off, core setup +0.022 ns at the slow corner (aim +0.1 ns,
``u_slot_alloc.g_c3[1].held_bucket[0]`` to ``u_slot_alloc.c4_valid[1]``) and shift hold +0.0199 ns at
the fast corner (aim +0.02 ns, ``write_valid[2]`` into ``g_bank[4].u_port.queue_word[4]``'s scan input).
On the sign-off's parasitics 59 endpoints lay under +0.1 ns of setup.

``eco/metal.tcl`` applies the changes listed in ``eco/metal_swaps.tsv``: a spare takes over a driver (its
inputs join the driver's input nets, the driver's output is left open), a spare buffer or delay cell goes
in front of one load, or a net is routed again. ``eco/route_held.tcl`` routes the changed nets in the
scratch session with every other net held, and the result is spliced back. We judged every attempt on
extracted wires with ``eco/judge.tcl`` (the flow's extraction, endpoint by endpoint) before keeping
anything, and the better ones with the sign-off's slack and frozen checks.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - attempt
     - changes
     - judged
     - result
   * - 1
     - 14 swaps from ``eco/metal_plan.tcl``, a buffer at ``c4_valid[1]``'s D, the hold delay cell; 38
       nets routed
     - flow: worst setup -0.110 ns (base +0.002)
     - rejected. The plan tried each swap as a resize in place, but the swapped driver keeps its inputs
       on their nets, so each input net carries both cells and a branch to the spare.
       ``c3_increment[108]`` fell from +0.027 to -0.110 ns
   * - 2
     - no swaps; buffers at the loads of five long routes, three nets routed again, the delay cell; 14
       nets routed
     - flow: worst setup -0.828 ns
     - rejected. Routed again, ``net65735`` fell from 1,945 to 357 um and ``net24132`` from 1,931 to
       717 um, but ``net21035`` grew from 1,180 to 2,580 um, and buffers whose route did not shorten
       only added their delay
   * - 3
     - the changes of attempt 2 that helped, and two more long nets routed again; 11 nets routed
     - flow: worst setup -0.0024 ns, 114 endpoints under +0.1 ns (base 176); sign-off: setup +0.0365 ns,
       hold +0.0250 ns
     - rejected: the frozen check fails on Metal5 and Via4. The six long routes climbed to Metal5 to
       cross the SRAM rows, so any new route of them changes Metal5
   * - kept
     - the delay cell alone, in front of ``queue_word[4]``'s scan input; 2 nets routed on Metal2 and
       Metal3
     - sign-off (``--only slack,frozen``): setup +0.0218 ns, hold +0.0254 ns
     - frozen passes (15 items). Hold aim met, setup aim missed

The setup aim is out of reach for a change that holds Metal5: the worst path loses 0.9 ns of wire and
0.65 ns of setup time to the 1.7 ns slew of a 3.6 mm route that detours round the lower SRAM row on
Metal5 (``net68452``, from ``rebuffer68468`` to ``c4_valid[1]``), and the other paths under +0.1 ns either
share such routes or gain less from a stronger driver than its second input load costs them. Routed
again, those nets came out between a fifth and four fifths of their length, which is where attempt 3's
+0.036 ns came from.

The kept change (DEF sha256 ``8557f906...``) moved two nets: ``net63092`` (from ``rebuffer63108`` to the scan input, 55.7 um before)
now ends at the delay cell's input (31.2 um), and the cell drives the scan input over 67.9 um of new
wire. The cell is 48.9 um from the flop, the nearest free delay spare, which only adds hold. From the
sign-off's slack check on the two layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2 and 1.3
     - release 1.3.1
     - aim
   * - core setup, slow corner
     - +0.0222 ns
     - +0.0218 ns
     - +0.1 ns
   * - hold, fast corner, worst mode
     - +0.0199 ns (``shift``, ``queue_word[4]`` scan input)
     - +0.0254 ns
     - +0.02 ns

The setup figure falls by 0.3 ps on the same path; we did not trace the cause. Masks: the metal-only ECO changes
Metal1 (the Via1 landings on the cells' pins), Via1, Metal2, Via2 and Metal3, five of the layers; the
base layers and Metal4, Via3 and above are unchanged, which ``[frozen]`` of
``signoff/solapur_eoc_metal.toml`` checks (``base_layers`` and the held layers).

Since the setup goal is missed after three attempts, release 1.3.1 is not released and release 1.3
stands. Its goal stays in signoff/pending with the figure above. The whole sign-off of its
configuration (``signoff run signoff/solapur_eoc_metal.toml --record``, 45 minutes) gives SIGNOFF OPEN:
29 checks pass and the goals check is open on the listed setup goal alone::

   PASS  frozen       15 of 15 items passed, 829 s
   PASS  lvs          10 of 10 items passed, 1777 s
   PASS  drc          3 of 3 items passed, 2167 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail setup_slack_ns: 0.021827 (at least 0.1) [open: +0.0218 ns against the goal of +0.1 ns ...]
   SIGNOFF OPEN solapur_eoc-metal (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check counts no cell added, removed, resized or moved and 3 nets routed again (the two above
and the delay cell's emptied tie net); power is 54.401 mW. On its layout the project's routed slack
(``make eco-routed-metal``: router violations 0, slack against signoff/pending passes) and floorplan and
scan check (one spare in use, 16 chains traced through the delay cell) pass. The other own checks of
``make signoff-metal`` were then run on the same layout (DEF ``8557f906...``) and the recorded run's
parasitics (``build/signoff/metal/parasitics``), each by its make target, at commit ``3d67950``:

- lane margin table (``make lane-margins``): every lane, edge and corner positive, equal to release 1.3's
  to the picosecond: slow hold at least +0.104 ns (lane 15, falling) and +0.318 ns (rising), fast setup
  at least +0.181 ns (lane 4, rising).
- clock figures (``make clock-figures``): clk_core 2.278 to 2.825 ns, skew 0.546 ns slow (release 1.3:
  2.824 ns); behind the gates 2.410 to 2.825 ns on 7,712 pins; fast 0.991 to 1.298 ns; lane capture
  spread at most 0.225 ns slow and 0.032 ns fast (capture0); no MISS line.
- timed lane capture (``make lane-capture``): PASS at both corners, 25,216 checks each, 0 mismatches.
  Its first run stopped in the SDF writer on one driver without parasitics: the tie cell whose only
  load, the delay cell's input, the ECO moved onto the design net, left driving a net of one pin. The
  writer (and the views read-back) now count such a net as an open output (commit ``3d67950``); with the
  spare layout's SPEF on this netlist it still fails.
- scan shift (``make scan-shift``): SCAN SHIFT PASS, 16 chains, 31,885 flops, 128,771 bits checked at
  scan_out, 0 unknown.
- equivalence proof (``make equiv``): EQUIVALENT (exit 0), 12 SRAMs compared at their pins.

The own checks on this layout therefore all pass; the setup goal stays open.
