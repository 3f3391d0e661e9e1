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
