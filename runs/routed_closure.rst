Routed closure on extracted wires
=================================

Once the flow's routed timing matched the sign-off's (``parasitics.rst``), each layout below was
built by the whole flow and judged by ``signoff run --only slack,electrical``. Slack is in ns at the
slow corner unless named; the flow's figure comes from its report stage, the sign-off's from its
timing check on the same DEF.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow setup (TNS, failing)
     - sign-off setup
     - sign-off hold, all modes
     - electrical
   * - A
     - ECO stages repair slew, capacitance and setup on the extracted wires
     - -0.70 (-250, 1,410)
     - -0.672
     - lane capture -0.483 (func, slow); shift hold -0.46; shift output hold -3.22
     - 2 slew, 4 capacitance; 234 ports without a buffer
   * - C
     - port buffers kept; estimates fitted to the extraction; setup repair may spend area
     - -0.89 (-540, 1,384)
     - not run
     - flow: lane capture +0.10 (slow), +0.20 setup (fast)
     - flow: 2
   * - E
     - repair at high effort; hold ECO of the shift mode; constraints read after the wires
     - -0.99 (-81, 700)
     - -0.939 (536 endpoints); one link output -0.012
     - all pass (worst +0.038)
     - 3 SRAM input slews (0.71 ns against 0.60), 2 capacitance (309 fF)
   * - F
     - slew repair after every hold repair
     - -0.99 (-82, 702)
     - not run
     - flow: lane 4 hold -0.02 (fast)
     - flow: none
   * - G2
     - global-route adjustments 0.5 (Metal2) and 0.4 (Metal3) in place of 0.65 and 0.5
     - -0.58 (-76, 582)
     - whole sign-off, ``sign_off.rst``
     - flow: +0.06 (fast); lane capture +0.09 (slow hold), +0.19 (fast setup)
     - flow: none
   * - I2, I3
     - scan stitch keeps synchronizer stages in order; scan clock balance; no slew repair at the fast corner
     - -3.16, -3.10 (-608, -624)
     - not run
     - flow: none
     - flow: 7 slew misses (3.6 ns) on a 0.95 pF net
   * - J
     - repair before routing keeps 20% of the slew and capacitance limits in hand and buffers wires over 1 mm
     - -1.05 (-157, 1,113)
     - whole sign-off, ``sign_off.rst``
     - flow: none
     - flow: none
   * - L
     - shift setup repair after the balance; shift hold repaired at the fast corner too
     - -1.05 (-161, 1,138); maximum delay of lane crossings -0.90
     - not run
     - flow: none
     - flow: none
   * - M2
     - fast-corner shift stage dropped; global-route adjustments 0.4 (Metal2) and 0.25 (Metal3)
     - -1.00 (-212); maximum delay of rst_core_n -1.68
     - not run
     - flow: none
     - flow: none
   * - M3
     - the reset pins' buffer trees kept from the shift-mode hold repair (release layout)
     - -1.00 (-214, 1,137)
     - whole sign-off, ``sign_off.rst``
     - flow: none
     - flow: none

Port buffers
------------

The router's repair takes out port buffers that do not pay for themselves in slack: at layout A only
178 of the 392 buffers that the placement stage inserts were left, and the sign-off's electrical check
found 234 ports meeting logic directly. The tool's own option that keeps them is set in the tools'
settings. With a buffer at each lane input, the data reach the capture flops about one buffer later,
which moved every lane's capture window towards its centre: slow-corner hold of the capture sets went
from -0.47 to +0.10 ns and fast-corner setup from +0.47 to +0.20 ns, with the same eight delay cells.

Clock tree
----------

The tree of layout A was built on the platform's estimates (clock wire as bare Metal4, 2 ohms a via)
and read 1.83 to 2.06 ns at the tree stage but 1.89 to 3.03 ns extracted, over both the insertion and
the skew limit. With the fitted estimates layout C's tree reads 2.13 to 2.51 ns extracted, and layout
F's 2.12 to 2.45 ns (skew 0.34 ns) at the slow corner and 0.95 to 1.12 ns at the fast one.

Shift mode
----------

The functional constraints hold ``test_mode`` at 0, so the scan clock was never timed by the flow. A
third ECO stage reads the shift constraints at the slow corner and repairs their hold (1,116 buffers
at layout E): chains that pass between clock trees, and the outputs of the register and timestamp
trees, whose launch is up to 2.1 ns ahead of the scan clock's mean arrival at the registers. At E the
sign-off found no hold or output-hold miss in either mode at any corner.

Routability
-----------

Global routing of every layout since A ends with overflow, which detailed routing then clears (0
violations in each stage). Layout F's route stage had 12,317 overflowed tracks, most on Metal2
(7,997) and 1.1% of the die over capacity, tightest in the gaps between SRAMs. Soft blockages over the
gaps (layout G) only moved the overflow to the notch corner under bank 5 and raised it to 21,090. With
Metal2 and Metal3 derated less for global routing (G2) the overflow fell to 9,452, tightest in the gap
between banks 1 and 3 of the lower row, and setup improved by 0.4 ns, while detailed routing stayed
under three minutes.

The same flow with the placer's seed 2 stopped in global routing: 2,718 nets must cross into the
router band between x = 1,822 and 2,938 um, where the router counts 2,302 tracks. The band is closed
above and below by the SRAM rows, and the drain, which reads all twelve banks, sits in the lower band
west of the notch, so its read data cross the lower row through two gaps or over the SRAMs on Metal5.
With the flow of layout J the placer's seeds 2 and 3 stopped the same way (2,731 nets on 2,302
tracks between x = 1,822 and 2,938 um; 2,487 on 2,304 between x = 1,145 and 2,124 um), while seed 1
routes with 7,888 overflowed tracks and 0 router violations. A partial placement blockage over the band
(at most 50% density) made the placement read -12.74 ns and was dropped. With Metal2 and Metal3 derated less again (0.4 and 0.25), seed 2
routed globally with 10,374 overflowed tracks and its detailed route ended with 0 violations; that run
was stopped before its ECO stages, so its timing is not known. Global routing still ends with overflow
on every placement, so routability keeps depending on the placement (design review F3); moving the drain
next to the banks' pins and giving the band fewer cells that talk across the SRAM rows are the next
steps.

Stability of the flow
---------------------

A small change upstream moves the routed setup by up to 2.5 ns: the scan stitch order of a few
synchronizers (G2 to I2) took it from -0.58 to -3.16 ns, through a different repair at placement, a
different clock tree (skew 0.30 against 0.78 ns) and one long net left on a small inverter. Keeping a
margin on the slew and capacitance limits and a repeater every millimetre before routing (J) brought
it back to -1.05 ns. Layout results within 0.5 ns of each other are therefore not told apart by a
single run.

What is left
------------

Setup at the slow corner misses on a few structures, listed here from the sign-off of layout E (layout
G2 misses on the same paths by up to 0.58 ns):

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ns)
     - from, to
   * - 2
     - -0.939
     - ``u_time_sync.now`` to ``u_slot_alloc.late_events``
   * - 2
     - -0.764
     - ``u_slot_alloc.c3_bucket`` to ``u_slot_alloc.overflow_events``
   * - 15
     - -0.729
     - ``u_slot_alloc.overrun_events`` to ``u_regs.overrun``
   * - 3
     - -0.372
     - ``g_bank[*].u_port.count`` to ``u_slot_alloc.c3_hit``
   * - 84
     - -0.331
     - ``g_group[*].u_select.bucket_busy`` to ``g_group[*].u_select.group_hit``
   * - 280
     - -0.289
     - ``u_slot_alloc.head_time`` to ``u_slot_alloc.overflow``
   * - 59
     - -0.136
     - ``u_slot_alloc.head_time`` to ``u_slot_alloc.fill``
   * - 33
     - -0.155
     - ``u_drain.xfer_hit`` to ``u_framer.header_crc``

The worst paths carry a long wire between units that the placement puts apart (slot allocation's
registers lie in three places, see ``unit_regions.rst``): the event counts cross the die to the
register block, and the window checks against ``now`` start in the time synchronizer. The event and
overflow counts are not on the slot allocation loop, so a register stage on them would cost one cycle
of counter latency only; that is an RTL change after freeze and was not made.

Not checked: the typical corner is timed by the sign-off alone; the flow repairs shift-mode hold at
the slow corner only and leaves the fast corner to the sign-off.
