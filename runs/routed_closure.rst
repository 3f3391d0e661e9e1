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
Routability therefore still depends on the placement (design review F3); moving the drain next to the
banks' pins is the next step.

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
