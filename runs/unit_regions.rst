Unit regions for the bank ports and slot allocation
===================================================

The unit-coloured placement of layout C (flow with extracted-wire repair and fitted estimates, no
regions) shows where the routed setup misses come from. Slot allocation's registers lie in three
places, above the upper SRAM row, in the west of the router band and in the lower band west of the
notch, so its own paths cross an SRAM row. The bank ports sit together in the west half of the router
band, with lane logic filling the east half. Of the 1,384 failing endpoints at the slow corner, 1,229
run from slot allocation to slot allocation (worst -0.80 ns); the worst path of all (-0.89 ns) crosses
the die from slot allocation's overrun events to the register block.

Trial
-----

We gave each ``g_bank[*].u_port`` an inclusive region along its own SRAM's pin edge and slot
allocation one in the middle of the router band, each sized from its cells' area at 60%. Synthesis
names only the registers, so a logic cell joined a unit when every register in its fan-out was that
unit's (1,650 to 1,690 cells a bank port, 20,955 for slot allocation). The scan swap had to carry the
group membership over to the new flops.

.. list-table::
   :header-rows: 1

   * - placement
     - clk_core setup (ns)
     - failing endpoints
   * - C, no regions
     - +0.17
     - 0
   * - D, regions, registers only (scan swap dropped the membership)
     - -4.39
     - 1,445
   * - D2, regions with logic and membership kept
     - -7.16
     - 4,855

Result
------

Both trials failed at placement. The placer keeps every cell outside a group out of its region, so
the buffers that repair adds on a region's nets are legalized outside it: the worst path of D2 runs
from slot allocation's write word through ten ``rebuffer`` inverters with slews of 0.7 to 1.4 ns. Slot
allocation is also too large for the band between the strips: its region had to span 4.0 mm, longer
than the spread it was meant to cure.

The regions are not in the flow. The bank-port placement (design review F2) stays open; the next
attempt should keep slot allocation out of the router band and give regions only to the bank ports'
registers, with repair run before the regions are applied, or place the bank ports' registers by
script as the SRAM read registers are.
