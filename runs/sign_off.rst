First whole sign-off
====================

``signoff run signoff/solapur_eoc.toml --out build/signoff/full`` ran on the layout of commit
``0834f7e`` (run 3 of ``routed.rst``), in ``func`` and ``shift`` at the slow, typical and fast corners,
with the sign-off's own extraction. The checks below had reported after 105 minutes; the DRC deck was still running when this record was
written, so the run has no verdict yet and DRC is not judged here. Without DRC the run fails on seven
checks, each listed in signoff/pending.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - check
     - result
     - what failed, or the figure
   * - lock
     - pass
     -
   * - design
     - pass
     -
   * - size
     - pass
     -
   * - bench
     - pass
     - 32 of 32 items
   * - placement
     - pass
     -
   * - structure
     - pass
     - 18 lockup latches listed
   * - grid
     - fail
     - 207 VDD pins cut off in the first row above the notch
   * - antenna
     - pass
     -
   * - coverage
     - pass
     -
   * - macros
     - pass
     -
   * - equiv
     - pass
     -
   * - parasitics
     - pass
     -
   * - mutants
     - pass
     -
   * - electrical
     - fail
     - slew and capacitance on long nets, every mode and corner
   * - corners
     - pass
     -
   * - slack
     - fail
     - setup -8.40 ns slow; hold -0.37 ns slow, -0.20 ns fast; shift hold and output hold
   * - crossings
     - fail
     - two reset synchronizers feed a lockup latch
   * - power
     - pass
     - 21 of 21 items
   * - rtl
     - pass
     -
   * - ir
     - error
     - VDD not in one piece
   * - gatesim
     - pass
     - 20 of 20 items
   * - routing
     - pass
     - 0 router violations
   * - clocks
     - fail
     - lane capture flops 3.6 ns off the mean, by design
   * - constrained
     - pass
     -
   * - exceptions
     - pass
     -
   * - sdc
     - pass
     -
   * - lvs
     - fail
     - VDD in 3 pieces
   * - drc
     - not finished
     -

Excerpts
--------

Setup and hold (``slack``)::

   fail setup/func/slow_1p08V_125C: -8.4032 ns (at least 0), u_slot_alloc.write_valid[3]$_DFF_PN0_/Q
        to g_bank[4].u_port.queue_hit[151]$_DFFE_PP_/D; 2397 of 32793 endpoints miss, by 2459 ns in all
   fail hold/func/slow_1p08V_125C: -0.37221 ns (at least 0), lane2_data[0] to
        g_lane[2].u_lane.u_rx.fall_low[0]$_DFF_P_/D; 417 of 32433 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.19718 ns (at least 0), g_bank[3].u_port.queue_hit[56]$_DFFE_PP_/Q
        to g_bank[3].u_port.u_sram.u_macro/A_DIN[8]; 52 of 32433 endpoints miss
   fail hold/shift/slow_1p08V_125C: -7.3128 ns (at least 0), lane15_data[2] to
        g_lane[15].u_lane.u_rx.rise_low[2]$_DFF_P_/D; 666 of 64471 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -4.02 ns (at least 0), u_reg_port.reg_ack$_DFF_PN0_/Q to
        reg_ack; 114 of 117 endpoints miss

Slew and capacitance (``electrical``)::

   fail slew/func/slow_1p08V_125C: 180 pins over; worst _126560_/A2 10.77 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 78 pins over; worst rebuffer19460/X 734.8 fF (at most 300)

Supply (``grid``, ``lvs``, ``ir``)::

   fail connected/VDD: 207 pins and shapes are cut off: rebuffer20300/VDD, _135311_/VDD,
        FILLER_121_4749/VDD, FILLER_121_4757/VDD, FILLER_121_4765/VDD and 202 more
   fail opens: 1 opens: VDD is in 3 pieces, the smallest with _135311_/VDD (2288.16, 470.61)
   error drop/VDD: VDD is not in one piece; see the check grid

Clocks (``clocks``)::

   fail port_skew/func/slow_1p08V_125C/clk_lane0: 3.61 ns (at most 0.5),
        g_lane[0].u_lane.u_rx.fall_low[1]$_DFF_P_/CLK at 5.494, mean 1.884; 26 of 26 port registers over

Crossings::

   fail reset/rst_core_n: rst_bunch_n to u_bunch_reset_sync.stage[0]: stage 1 of 2
        (u_bunch_reset_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds
        scan_lockup_7_1, u_bunch_reset_sync.stage[1], rst_reg_n to u_reg_port.u_reset_reg.stage[0] ...

Diagnosis
---------

- Core setup. The worst paths run from allocation's write registers to the bank queues, whose cells
  the placer spread far from their own SRAM (bank 0's queue near bank 4, some cells on the far side of
  an SRAM row), so their nets detour round the macros: 734.8 fF on one buffer output at the slow
  corner. The flow's own extraction, one corner a session, read +0.33 ns and no slew or capacitance
  miss on this layout, and so repaired nothing. OpenROAD on the sign-off's slow-corner parasitics agrees
  with the sign-off (clock latency 2.32 ns at a link register, against 1.04 to 1.30 ns in the flow), so
  the flow's extraction is the one that is off. Open: bank-port placement regions near each SRAM, and
  repair on the sign-off's parasitics.
- SRAM input hold at every corner. The flow's hold ECO gave its buffers back (``routed.rst``).
- Lane capture hold at the slow corner, -0.12 to -0.40 ns in every lane (``lane_margins.rst``): one delay
  cell less is due.
- Shift mode. The lane inputs' hold checks at the capture flops' D pins fail by the delay line's delay,
  although in shift the flops take SCD; the shift constraints do not yet turn off the D checks of the
  scan flops, as the functional ones turn off SCD. The output hold misses (reg_ack and 113 more) come
  from the scan clock's unbalanced arrival at the clock muxes: the mean register latency exceeds the
  output registers' own. Both are open.
- Supply. The first row above the notch has its lower rail on the notch's edge, where the grid puts no
  via up to TopMetal1, so 207 supply pins in that row are cut off, VDD is in three pieces for LVS, and
  the IR check cannot run. Cutting that row back is the fix.
- Clocks. The capture flops are clocked a delay line after the rest of each lane on purpose; they are
  now listed as clocked apart for pin timing (``[[timing.offset]]``, commit ``e86921b``).
- Crossings. The scan stitch put a lockup latch after two reset synchronizers' first stages; the stitch
  now keeps synchronizer stages together (``e86921b``).

What passed
-----------

lock, design, size, bench, placement, structure, antenna, coverage, macros, equiv, parasitics, mutants,
corners, power, rtl, gatesim, routing, constrained, exceptions and sdc. The sign-off notes that the
lane capture multicycle paths at constraints/func.sdc lines 59 and 61 still need the project's proof or
assertion.

Second whole sign-off, layout G2
================================

``make signoff`` ran on commit ``ffc481c`` (layout G2 of ``routed_closure.rst``), with the kit's extra
DRC rules left out as its release run does over 10,000 cells. The whole run took 40 minutes, DRC 39 of
them. Verdict: SIGNOFF FAIL, 25 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - check
     - result
     - what failed, or the figure
   * - grid, lvs, ir
     - pass
     - the cut-back row above the notch is on the grid; static drop 0.114% on VDD (1.37 mV at
       ``clkbuf_7_22__f__000982_``, 1653.8, 484.3 um) and 0.108% on VSS, fed over the 91 TopMetal1
       pin shapes of each net
   * - drc
     - pass
     - 590 rules of the kit's deck, 0 markers (extra rules left out)
   * - routing, antenna
     - pass
     - 0 violations, 0 opens, 0 shorts
   * - electrical
     - pass
     - every mode and corner, port buffers included
   * - slack
     - open
     - setup -0.527 ns slow (``u_time_sync.now`` to ``u_slot_alloc.stored_events``), 295 endpoints;
       link outputs -0.429 ns (63 of 117), after the shift-mode hold repair put four delay cells on
       each; every hold check of both modes passes
   * - clocks
     - fail
     - shift-mode port skew: registers up to 4.2 ns from the scan clock's mean arrival (slow), 2.5 ns
       (typical), 1.6 ns (fast), against 1.2 ns
   * - crossings
     - fail
     - the register port's reset synchronizer ended a scan segment on its first stage
   * - gatesim
     - fail
     - ``test=overload,seed=5`` on the routed netlist: five delay cells from the shift-mode hold repair
       on each ``ts_gray`` output, modelled at 0.45 ns each, outlast the bench's shortest wait after a
       bunch clock edge (1 ns)
   * - record
     - error
     - the run was not started with ``--record``
   * - the rest
     - pass
     - lock, design, size, bench, placement, structure, coverage, equiv, macros, mutants, parasitics,
       corners, power (108.3 mW on the workload at the typical corner), rtl, constrained, exceptions,
       sdc, goals

The lane margin table from this run's parasitics was positive in every lane: slow-corner hold +0.30 to
+0.34 ns (rising) and +0.09 to +0.13 ns (falling), fast-corner setup +0.19 ns or more.

Three fixes followed: the scan stitch keeps a synchronizer's stages in order; a scan clock balance
brings every tree's arrival to within 0.3 ns before the shift-mode hold repair, so that the outputs
need little delay; and the constraints are read again after it. Each changed the layout.

Release sign-off, layout M3
===========================

``make signoff`` ran on commit ``97a0e51`` (layout M3 of ``routed_closure.rst``), with ``--record``.
The sign-off took 45 minutes. Verdict: SIGNOFF OPEN, 28 checks passed, slack open, and every item of
slack is listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - check
     - result
     - what failed, or the figure
   * - slack
     - open
     - ``func``: setup -0.967 ns slow (``u_slot_alloc.c3_hit`` to ``u_slot_alloc.late_events``, 926
       endpoints), +0.972 typical, +0.178 fast; hold +0.113 slow, +0.136 typical, +0.035 fast.
       ``shift``: setup -3.829 ns slow and -1.370 typical (``scan_in[15]`` to lane 15's falling capture
       set, a half-cycle path from the left edge to the east end), +0.113 fast; removal -0.643, -0.625
       and -0.665 ns from ``rst_reg_n`` to the register port's reset synchronizer, which the shift-mode
       hold repair may no longer delay because the pin's functional bound of one core period would break;
       hold and output hold pass at every corner
   * - clocks
     - pass
     - shift-mode port skew 0.95 ns (at most 1.2) after the scan clock balance; clock slew 92 ps
   * - gatesim
     - pass
     - 20 of 20, the ``ts_gray`` outputs now carry fewer delay cells
   * - crossings
     - pass
     -
   * - electrical
     - pass
     - every mode and corner
   * - ir
     - pass
     - 0.114% (1.37 mV) on VDD at ``_137789_`` (1664.1, 574.7 um), 0.096% on VSS, fed over the TopMetal1
       pin shapes
   * - drc, lvs
     - pass
     - 590 rules, 0 markers (extra rules left out); 0 opens, 0 shorts, 0 port faults
   * - routing, antenna, grid
     - pass
     - 0 router violations on 164,873 signal nets
   * - the rest
     - pass
     - lock, design, size (103,910 cells without buffers and ties), bench (189.5 Mhit/s), placement
       (62.7% routed), structure, coverage (98.9% lines, 95.8% branches), equiv, macros, mutants (26 of
       30, 19 of 20), parasitics, corners, power (108.2 mW), rtl, constrained, exceptions, sdc, goals

The project's own checks on the same layout, run by ``make signoff``: lane margin table positive in
every lane (``lane_margins.rst``: slow hold +0.113 ns at least, fast setup +0.178 ns at least); clock
figures on the sign-off's parasitics, core insertion 1.911 to 2.204 ns and skew 0.292 ns slow, 0.830 to
0.973 ns and 0.143 ns fast, capture spread 0.234 ns at most; the timed lane capture simulation passes at
both corners (``lane_capture.rst``); routed slack against the pending list, the scan shift through
every chain and the equivalence proof pass.

Sign-off of 6d42284
-------------------

``make signoff`` on commit 6d42284 (the time stage and event registers in slot allocation, the scan
input stages, the reset pins held in shift, the frozen outline; release floorplan) took 53 minutes.
Verdict: SIGNOFF FAIL, 27 checks pass, electrical fails and slack is open; both items stand in
signoff/pending.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew69440/A 2.973 ns (at most 2.507)
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.086674 ns, u_slot_alloc.write_hit[139]/Q to
         g_bank[3].u_port.queue_hit[91]/D; 15 of 32863 endpoints miss, by 0.3255 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (97a0e51)
     - 6d42284
   * - func setup, slow / typical / fast (ns)
     - -0.967 / +0.972 / +0.178
     - -0.087 / +0.994 / +0.192
   * - func hold, slow / typical / fast (ns)
     - +0.113 / +0.136 / +0.035
     - +0.095 / +0.135 / +0.076
   * - shift setup, slow / typical / fast (ns)
     - -3.829 / -1.370 / +0.113
     - +14.207 / +16.334 / +17.282
   * - shift hold, slow / typical / fast (ns)
     - +0.228 / +0.122 / +0.035
     - +0.217 / +0.110 / +0.035
   * - shift removal at rst_reg_n (ns)
     - -0.64 to -0.66
     - not timed (pins held at 1 in shift)
   * - port skew in shift (ns)
     - 0.95
     - 0.33
   * - IR drop
     - 0.114%
     - 0.136% (1.63 mV)
   * - power on the workload (mW, typical)
     - 108.2
     - 109.2
   * - utilization
     - 62.7%
     - 62.3%
   * - mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20

The slew miss is a two-pin net from ``rebuffer51603`` (sg13g2_inv_4, above the upper row at x = 2,102 um)
to the repair buffer ``load_slew69440`` in the router band, which the shift round's router took on
Metal5 far east and down to y = 474 um around the crowded row; the flow's own report shows it too
(2.86 ns). The setup miss is slot allocation's write broadcast crossing the router band to bank 3.
A closing ECO round on the routed wires and a CRC stage in the drain were prepared after this run
but not run through the sign-off, so they are not in the repository.

The project's own checks on this layout passed: floorplan and scan plan, routed slack against the
pending list, clock figures (core insertion 2.512 to 2.877 ns and skew 0.365 ns slow, 1.037 to 1.228
ns and 0.191 ns fast; capture spread at most 0.223 ns), the lane margin table (slow hold at least
+0.095 ns falling and +0.306 ns rising, fast setup at least +0.192 ns rising and +0.216 ns falling),
the timed lane capture simulation at both corners (25,216 checks each), the scan shift through 16
chains of 1,985 or 1,986 flops (128,326 bits, none unknown) and the equivalence proof of the routed
netlist. The views were not rebuilt for this layout.

Sign-off of release 1.1, dc36abb
--------------------------------

``make signoff`` ran from a clean checkout of commit ``dc36abb`` (the layout of ``6d42284`` with the
closing stage of ``closing.rst``), with the stages' databases taken from the build cache by their
inputs' sums. The sign-off's checks took 44 minutes and the project's own checks another 23, beside
the release run. Verdict: SIGNOFF PASS, 29 checks pass and 5 have nothing to judge (frozen,
rebuilt, levels, faults, record).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 788 s
   PASS  slack        36 of 36 items passed, 807 s
   PASS  drc          3 of 3 items passed, 2309 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF PASS solapur_eoc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 6d42284
     - dc36abb (release 1.1)
   * - func setup, slow / typical / fast (ns)
     - -0.087 / +0.994 / +0.192
     - +0.027 / +0.994 / +0.192
   * - func hold, slow / typical / fast (ns)
     - +0.095 / +0.135 / +0.076
     - +0.095 / +0.069 / +0.019
   * - shift setup, slow / typical / fast (ns)
     - +14.207 / +16.334 / +17.282
     - +14.209 / +16.339 / +17.265
   * - shift hold, slow / typical / fast (ns)
     - +0.217 / +0.110 / +0.035
     - +0.159 / +0.069 / +0.020
   * - slew misses
     - 1 (2.973 ns at ``load_slew69440/A``)
     - 0
   * - port skew in shift (ns)
     - 0.33
     - 0.33
   * - IR drop
     - 0.136%
     - 0.136% (1.63 mV)
   * - power on the workload (mW, typical)
     - 109.2
     - 109.2
   * - utilization
     - 62.3%
     - 62.3%
   * - mutants caught
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The worst setup path is the framer's CRC, ``u_drain.xfer_hit[47]`` to ``u_framer.header_crc[8]``, at
+0.027 ns; the flow's own extraction reads -0.040 ns there, so its row stays in signoff/pending. The
path of the last sign-off's slew and setup misses has +2.0 ns. Hold at the fast corner fell from
+0.076 to +0.019 ns (``func``) and from +0.035 to +0.020 ns (``shift``), both on
``g_bank[9].u_port.queue_word[24]`` to bank 9's SRAM address pin, which the closing rounds' setup
repair at the slow corner sped up; the closing stage judges hold at the slow corner only.

The project's own checks on this layout passed (``make signoff``, exit 0): routed slack against the
pending list (73 items at each corner), 0 router violations and 0 slew or capacitance misses after the
closing rounds, clock figures (core insertion 2.515 to 2.883 ns and skew 0.368 ns slow, 1.037 to 1.228
ns and 0.191 ns fast; capture spread at most 0.223 ns), the lane margin table (``lane_margins.rst``;
slow hold at least +0.095 ns falling and +0.306 ns rising, fast setup at least +0.192 ns rising and
+0.216 ns falling), the timed lane capture simulation at both corners (25,216 checks each), the scan
shift through 16 chains, 31,770 flops (128,326 bits, none unknown), and the equivalence proof of the
routed netlist (29 s).

Sign-off's notes on this run: the rtl check compared 64 of its 97,979 points (``u_framer.header_crc``
bits) on 20,000 random cycles and not by proof, while the project's own proof of the routed netlist
(``make equiv``) passed in full; the multicycle paths at constraints/func.sdc lines 59 and 61 need the
project's proof, which is the timed lane capture simulation of the routed netlist (``lane_capture.rst``,
passed at both corners on this layout); the kit's extra DRC rules
were not run, as over 10,000 cells.

Release run
~~~~~~~~~~~

``signoff run signoff/solapur_eoc.toml --release --out build/signoff/release`` then ran on the same
checkout and layout, in 40 minutes, with the project's own checks beside it. Nothing is open in it,
and the recorded figures of the whole run (runs/signoff.csv) were compared.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 637 s
   PASS  drc          3 of 3 items passed, 1987 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS solapur_eoc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of release 1.2
-----------------------

``make signoff`` ran on the layout of ``9e8cf9e`` (layout G of ``gated_layouts.rst``), built in the
working tree at ``6819e20``, whose RTL, constraints and flow are those of ``9e8cf9e``. A clean clone of
``9e8cf9e`` rebuilt the same DEF and netlist byte for byte (DEF sha256 ``16ebdcd6...``). The checks
took 51 minutes. Verdict: SIGNOFF PASS, 29 checks pass and 5 have nothing to judge (frozen, rebuilt,
levels, faults, record); the run wrote ``signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1060 s
   PASS  slack        36 of 36 items passed, 1115 s
   PASS  power        21 of 21 items passed, 1756 s
   PASS  drc          3 of 3 items passed, 2587 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS solapur_eoc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - dc36abb (release 1.1)
     - 9e8cf9e (release 1.2)
   * - func setup, slow / typical / fast (ns)
     - +0.027 / +0.994 / +0.192
     - +0.022 / +0.976 / +0.181
   * - func hold, slow / typical / fast (ns)
     - +0.095 / +0.069 / +0.019
     - +0.104 / +0.117 / +0.035
   * - shift setup, slow / typical / fast (ns)
     - +14.209 / +16.339 / +17.265
     - +14.216 / +16.098 / +17.072
   * - shift hold, slow / typical / fast (ns)
     - +0.159 / +0.069 / +0.020
     - +0.257 / +0.111 / +0.020
   * - port skew in shift (ns)
     - 0.33
     - 0.38
   * - IR drop
     - 0.136% (1.63 mV)
     - 0.109% (1.30 mV)
   * - power on the workload (mW, typical)
     - 109.2
     - 54.4
   * - utilization
     - 62.3%
     - 64.7%
   * - coverage, lines / branches
     - 98.9% / 95.9%
     - 99.0% / 96.6%
   * - mutants caught
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20

The worst setup path at the slow corner is slot allocation's C3 bucket of hit 1 into C4's valid,
``u_slot_alloc.g_c3[1].held_bucket[0]`` to ``u_slot_alloc.c4_valid[1]`` (+0.022 ns), on the leaf that the
skew stage could not delay because its own paths lack the time. The worst hold is in shift at the fast
corner, ``u_slot_alloc.write_valid[2]`` into the scan input of ``g_bank[4].u_port.queue_word[4]``
(+0.0199 ns). Both miss the aims beyond the limits and stand as own rows in signoff/pending.

The release run (``signoff run signoff/solapur_eoc.toml --release``) on the same layout, beside the
project's own checks and the views, took 41 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 726 s
   PASS  power        21 of 21 items passed, 1239 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS solapur_eoc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks of ``make signoff`` on the layout: lane margin table positive on both edges at
both corners in every lane (slow hold +0.104 ns falling and +0.318 ns rising at least, fast setup
+0.181 ns at least); clock figures on the sign-off's parasitics, core 2.278 to 2.824 ns with 0.546 ns
of skew at the slow corner (behind the gates 2.410 to 2.824 ns, free 2.278 to 2.707 ns) and 0.991 to
1.297 ns at the fast corner; timed lane capture simulation PASS at both corners (25,216 checks each);
routed slack PASS; scan shift PASS (16 chains, 31,885 flops, 128,771 bits at the scan outputs);
equivalence proof PASS in 41 s.

Sign-off of release 1.3
-----------------------

``make signoff-spares`` ran ``signoff run signoff/solapur_eoc_spares.toml --record`` on the spare cell
stage's layout (spares DEF sha256 ``e730e33e...``, built at ``ad8b71e`` from release 1.2's DEF
``16ebdcd6...``), then the project's own checks on it. A first attempt was stopped by the kernel's
out-of-memory killer after 20 minutes, while a second sign-off process (the ECO's slack check) ran beside
it; the run below had the machine to itself. The checks took 47 minutes. Verdict: SIGNOFF PASS, 30
checks pass and 4 have nothing to judge (rebuilt, levels, faults, record); the run wrote ``signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 714 s
   PASS  slack        36 of 36 items passed, 728 s
   PASS  frozen       12 of 12 items passed, 878 s
   PASS  power        21 of 21 items passed, 1274 s
   PASS  lvs          10 of 10 items passed, 1972 s
   PASS  drc          3 of 3 items passed, 2635 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS solapur_eoc-spares: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counts 2,322 cells added, none removed, resized or moved, and 594 nets routed (the tie
nets); Metal4, Metal5, TopMetal1 and their vias are unchanged, and so are the Metal4 and Metal5 wire
lengths in the routing figures (2,294,099 and 3,171,035 um in both runs).

.. list-table::
   :header-rows: 1

   * - figure
     - 9e8cf9e (release 1.2)
     - spares (release 1.3)
   * - func setup, slow / typical / fast (ns)
     - +0.0222 / +0.976 / +0.181
     - +0.0217 / +0.976 / +0.181
   * - func hold, slow / typical / fast (ns)
     - +0.104 / +0.117 / +0.0345
     - +0.104 / +0.117 / +0.0347
   * - shift setup, slow / typical / fast (ns)
     - +14.216 / +16.097 / +17.072
     - +14.217 / +16.098 / +17.073
   * - shift hold, slow / typical / fast (ns)
     - +0.257 / +0.111 / +0.0199
     - +0.256 / +0.111 / +0.0199
   * - port skew in shift (ns)
     - 0.38
     - 0.38
   * - IR drop
     - 0.109% (1.30 mV)
     - 0.109% (1.30 mV)
   * - power on the workload (mW, typical)
     - 54.397 (leakage 0.0610)
     - 54.401 (leakage 0.0614)
   * - utilization
     - 64.7%
     - 65.1%
   * - placed cells, cell area
     - 159,855, 3,721,728 um2
     - 162,177, 3,748,070 um2
   * - wire, vias
     - 12,138,844 um, 1,345,524
     - 12,144,699 um, 1,351,502
   * - coverage, lines / branches; mutants
     - 99.0% / 96.6%; 26 of 30, 19 of 20
     - the same

The worst setup path is release 1.2's (``u_slot_alloc.g_c3[1].held_bucket[0]`` to ``c4_valid[1]``),
0.4 ps less, and the worst hold is release 1.2's shift path into ``g_bank[4].u_port.queue_word[4]``'s scan
input. Both aims stay missed in this release and stand as own rows in signoff/pending.

The project's own checks on the same layout and the run's parasitics (``make signoff-spares``): the lane
margin table is positive in every lane (slow hold +0.104 ns falling and +0.318 ns rising at least, fast
setup +0.181 ns at least); the clock figures give clk_core 2.278 to 2.824 ns, skew 0.546 ns at the slow
corner (behind the gates 2.410 to 2.824 ns on 7,712 pins, free 2.278 to 2.709 ns) and 0.991 to 1.298 ns
at the fast corner, and a lane capture spread of 0.225 ns at most (capture0, slow) and 0.032 ns (fast);
the timed lane capture simulation passes at both corners (25,216 checks each); routed slack and router
violations pass against signoff/pending; the scan shift passes through 16 chains of 31,885 flops; the
equivalence proof passes; and the floorplan and scan check passes with the spares counted apart. The
timed lane capture first stopped at writing the SDF, whose check took the unused spares' 1,728 open
outputs for drivers without parasitics; it now counts open outputs apart (``scripts/write_sdf.tcl``),
and the timed runs above were made after that change.

The release run on the same layout (``signoff run signoff/solapur_eoc_spares.toml --release``, 41 minutes,
beside the own checks and the views) gives SIGNOFF PASS: 31 checks pass, among them the record check
against the figures above (17 of 17 within 2%), and rebuilt, levels and faults have nothing to judge.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2171 s
   PASS  lvs          10 of 10 items passed, 2374 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS solapur_eoc-spares: 31 passed; not applicable: rebuilt, levels, faults

Sign-off of release 1.4
-----------------------

``make signoff`` ran ``signoff run signoff/solapur_eoc.toml --record`` on the flow's layout of release
1.4's RTL (run 3 of runs/release_1_4.rst), then the project's own checks on it. Two flow trials and the
unit simulations ran beside it for most of its 66 minutes. Verdict: SIGNOFF FAIL on the mutants alone, 27
checks pass and 6 have nothing to judge (lock in the working copy, frozen, rebuilt, levels, faults,
record); the run wrote ``signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1531 s
   PASS  power        21 of 21 items passed, 2021 s
   FAIL  mutants      1 of 2 items passed, 2037 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  lvs          10 of 10 items passed, 2875 s
   PASS  drc          3 of 3 items passed, 3693 s
   PASS  clocks       16 of 16 items passed, 3944 s
   SIGNOFF FAIL solapur_eoc (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (spares)
     - release 1.4
   * - func setup, slow / typical / fast (ns)
     - +0.0217 / +0.976 / +0.181
     - +0.0348 / +0.999 / +0.195
   * - func hold, slow / typical / fast (ns)
     - +0.104 / +0.117 / +0.0347
     - +0.0957 / +0.112 / +0.0502
   * - shift setup, slow / typical / fast (ns)
     - +14.217 / +16.098 / +17.073
     - +13.836 / +15.748 / +16.843
   * - shift hold, slow / typical / fast (ns)
     - +0.256 / +0.111 / +0.0199
     - +0.210 / +0.108 / +0.0130
   * - IR drop
     - 0.109% (1.30 mV)
     - 0.147% (1.77 mV)
   * - power on the workload (mW, typical)
     - 54.401 (leakage 0.0614)
     - 61.037 (leakage 0.0622)
   * - utilization
     - 65.1%
     - 65.9%
   * - synthesized cells; placed cells, cell area
     - 109,118; 162,177, 3,748,070 um2
     - 115,352; 163,833, 3,805,321 um2
   * - wire, vias
     - 12,144,699 um, 1,351,502
     - 12,550,413 um, 1,373,440
   * - coverage, lines / branches; mutants
     - 99.0% / 96.6%; 26 of 30, 19 of 20
     - 99.1% / 96.8%; 24 of 30, 19 of 20
   * - throughput on the workload
     - 190.7 Mhit/s
     - 191.1 Mhit/s

The worst setup path runs from a C3 bucket register into a fill counter
(``u_slot_alloc.g_c3[2].held_bucket[4]`` to ``g_bucket[54].held_fill[4]``), and the worst hold is a
shift path from a bank write register into a C2 register's scan input. Power rose by 6.6 mW, of which
4.7 mW is the clock network (29.70 mW): 1.9 mW more in slot allocation's tree, whose gated groups lie
spread (runs/release_1_4.rst), and 0.9 mW more in the framer's, with its eleven header entries
(``scripts/power_by_unit.py``, ``power_1v4_units.tsv``). The mutant survivors are in runs/release_1_4.rst.

The project's own checks on the same layout and the run's parasitics: the lane margin table is
positive in every lane (slow hold +0.096 ns falling and +0.312 ns rising at least, fast setup +0.195 ns
at least); the clock figures give clk_core 2.783 to 3.323 ns, skew 0.540 ns at the slow corner (behind
the gates 2.904 to 3.323 ns on 8,300 pins, free 2.783 to 3.226 ns) and 1.220 to 1.457 ns at the fast
corner, which misses the 3.0 ns insertion limit (``MISS clk_core insertion 3.323 ns at slow``), and a
lane capture spread of 0.225 ns at most (capture13, slow) and 0.031 ns (fast); routed slack and router
violations pass against signoff/pending; the scan shift passes through 16 chains; the equivalence
proof passes. The timed lane capture simulation took every word right at both corners (25,216 checks
each) but failed at the slow corner on ten timing checks at lane 10's first clock edge, before the
netlist had settled; with the check's window widened to every lane's first edge (``af21f60``) both
corners pass. ``make signoff`` stopped its own checks after the clock figures' miss; they were run
with ``make -k``, and the target now runs every check (``cfa7c43``).

The release run on the same layout (``signoff run signoff/solapur_eoc.toml --release``, 64 minutes,
beside the views) gives SIGNOFF FAIL on the mutants alone: at a release the port bench does not count,
and the locked top-level bench catches 24 of 30. The other 29 checks pass, among them lock (the
project's copies equal the locked files) and the record check against the figures above (17 of 17).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1029 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3461 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL solapur_eoc (not signed off): 29 passed; failed: mutants; not applicable: frozen,
   rebuilt, levels, faults


With the port bench's ``scan_capture`` run (``4e6903c``), the same layout was signed off again at
``bcbb8bb`` (``signoff run signoff/solapur_eoc.toml --record``, 66 minutes, beside flow trials): SIGNOFF
PASS, 29 checks pass. The mutant check catches 26 of 30 (86.7%) and 19 of 20 in control logic;
coverage reads 99.1% of lines and 97.2% of branches with the port bench. Every other figure equals the
table above. The project's own clock figures still miss the insertion limit on this layout (3.323 ns),
so it was not released; run 4 replaces it.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  slack        36 of 36 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 3576 s
   SIGNOFF PASS solapur_eoc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of release 1.4, run 4
------------------------------

``make signoff`` at ``fa32403`` ran ``signoff run signoff/solapur_eoc.toml --record`` on run 4's layout
(runs/release_1_4.rst: gate copies, the tree's skew bound of 0.15 ns, the skew stage under the insertion
limit; DEF sha256 ``1ccd4f18...``), then the project's own checks on it. The run took 61 minutes, with
equivalence trials beside it. Verdict: SIGNOFF PASS, 29 checks pass and 5 have nothing to judge
(frozen, rebuilt, levels, faults, record); the run wrote ``signoff.csv``.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 979 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  slack        36 of 36 items passed, 1120 s
   PASS  power        21 of 21 items passed, 2261 s
   PASS  lvs          10 of 10 items passed, 2957 s
   PASS  drc          3 of 3 items passed, 3364 s
   PASS  clocks       16 of 16 items passed, 3654 s
   SIGNOFF PASS solapur_eoc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, run 3
     - release 1.4, run 4
   * - func setup, slow / typical / fast (ns)
     - +0.0348 / +0.999 / +0.195
     - +0.112 / +0.974 / +0.180
   * - func hold, slow / typical / fast (ns)
     - +0.0957 / +0.112 / +0.0502
     - +0.0973 / +0.167 / +0.0832
   * - shift setup, slow / typical / fast (ns)
     - +13.836 / +15.748 / +16.843
     - +13.707 / +15.721 / +16.863
   * - shift hold, slow / typical / fast (ns)
     - +0.210 / +0.108 / +0.0130
     - +0.240 / +0.0966 / +0.0012
   * - IR drop
     - 0.147% (1.77 mV)
     - 0.115% (1.38 mV)
   * - power on the workload (mW, typical)
     - 61.037 (clock network 29.70)
     - 62.538 (clock network 31.17)
   * - utilization
     - 65.9%
     - 66.0%
   * - placed cells, cell area
     - 163,833, 3,805,321 um2
     - 163,239, 3,816,578 um2
   * - wire, vias
     - 12,550,413 um, 1,373,440
     - 12,564,300 um, 1,370,268
   * - coverage, lines / branches; mutants
     - 99.1% / 96.8%; 24 of 30, 19 of 20
     - 99.1% / 97.2%; 26 of 30, 19 of 20
   * - link outputs, worst setup, slow / typical / fast (ns)
     - +1.969 / +2.568 / +2.896
     - +1.681 / +2.383 / +2.761
   * - link outputs, worst hold, slow / typical / fast (ns)
     - +0.716 / +0.403 / +0.239
     - +0.549 / +0.303 / +0.172

The link output rows are the worst ``func`` slack over the 68 output ports ``link<k>_data`` and
``link<k>_frame``, read from each run's slack table at each corner (``timing/func/<corner>/sta.tsv`` in
the run's folder) against the 2.9 ns link budget, which counts from the mean core clock arrival.

The worst shift hold at the fast corner runs between two neighbours of a scan chain that now hang on
different copies of one gate (``u_slot_alloc.g_c4[3].held_hit[39]`` into ``held_hit[2]``'s scan input),
with the capture clock 0.62 ns later in shift. The chains are stitched at placement, before the tree
stage copies the gates. Power rose by 1.5 mW in the clock network, for the 423 gate copies and the
skew stage's buffers.

The project's own checks on the same layout and the run's parasitics (the rest of ``make signoff``) all
pass. The lane margin table is positive in every lane (slow hold at least +0.097 ns falling, lane 15,
and +0.307 ns rising; fast setup at least +0.180 ns, lane 9). The clock figures give clk_core 2.289 to
2.653 ns, skew 0.365 ns at the slow corner (behind the gates 2.306 to 2.609 ns on 8,300 pins, free
2.289 to 2.653 ns) and 1.010 to 1.269 ns, skew 0.259 ns at the fast corner, with no limit missed,
and a lane capture
spread of 0.224 ns at most (capture6, slow) and 0.032 ns (fast). The timed lane capture simulation
passes at both corners (25,216 checks each); the timing checks it leaves out, before every lane's
first edge, fired 9 times at the slow corner and twice at the fast one, all before 23.3 ns. Routed
slack and router violations pass against signoff/pending (four closing rounds, 80 delayed leaves, no
slew or capacitance miss). The scan shift passes through 16 chains (32,518 flops, 131,338 bits at
``scan_out``). The equivalence proof passes (EQUIVALENT, 36 s) on the netlist with the 423 gate copies
merged into their gates.

The release run on the same layout (``signoff run signoff/solapur_eoc.toml --release``, 57 minutes,
beside the views) gives SIGNOFF FAIL on the mutants alone: at a release the port bench does not count,
and the locked top-level bench catches 24 of 30. The other 29 checks pass, among them lock and the
record check against the figures above (17 of 17).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 881 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL solapur_eoc (not signed off): 29 passed; failed: mutants; not applicable: frozen,
   rebuilt, levels, faults
