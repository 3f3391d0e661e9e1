Gated layouts of release 1.2
============================

Release 1.2 gates 7,712 core registers behind 183 clock gates (commit ``a64f19d``) and takes the CRC
stage into the RTL (``846bfc7``), so the block is laid out anew on the frozen outline. Every layout
below starts from the same synthesis (109,130 cells, 567 gates of which 384 are the lane buffer words')
and the same floorplan. Slack is the flow's own, at the slow corner on extracted wires unless named
otherwise; sign-off figures are marked.

Tree trial
----------

The first tree stage built every tree in one call, as release 1.1 did. On a trial netlist with 118
core gates, 48 gates then hung on leaf buffers and the core clock spread from 1.95 to 3.41 ns (skew
1.46 ns), which is review item K2's failing case. The tree stage now builds the trees behind the gates
first, without a root buffer of their own, and then the trees from the clock muxes, so that the core
tree knows each gated branch's delay when it balances it. On the placement of the gated RTL, before
routing (``make clock-gates`` on the tree stage's DEF, estimated wires):

::

   ungated 3234 sinks, 1236 clock cells, leaf levels 10 to 13, arrivals 2.322 to 2.638 ns
   gated 7712 sinks behind 183 gates, arrivals 2.483 to 2.671 ns

No gate is driven by a leaf buffer. Gates hang 4 to 10 levels below the core clock mux (95 of them at
level 8), each with 1 to 61 buffers below it; a bank's queue gate (224 flops) has 43 to 52. The gate
check fails on the one-call tree with 48 ``MISS`` lines. ``make clock-figures`` on the same DEF without
parasitics counts the gated sinks apart (``clk_core_gated``, 7,712 pins) but estimates the long trunk
wires 0.3 to 0.44 ns slower than the tree stage does (3.328 ns), so only the extracted figures decide.

The setup and hold checks at every gate's enable are timed by the flow's reports and by sign-off. On
the placement, all 183 core gates had +1.496 ns of setup and +0.360 ns of hold, and the 64 bucket
gates of slot allocation (review K3) +4.532 ns, for example ``c3_increment[111]`` to
``g_bucket[37].u_gate`` with the gate's clock 0.92 ns ahead of its flops.

CRC stage placement
-------------------

After global placement ``flow/crc_place.tcl`` traces the stage's cells back from the header CRC and
part registers (1,100 cells, 16,905 um2) and holds them in a region at 0.6 density in the lower band,
where the placer put them. Placed slack at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - no region
     - region, placed
     - region, tree stage
   * - D1 to ``drain_header_crc``
     - +3.712
     - +3.461
     - +3.352
   * - into ``xfer_crc_part``
     - +1.803
     - +1.631
     - +1.944
   * - ``drain_header_crc`` to the part
     - +3.050
     - +2.950
     - +2.885
   * - part to the framer's CRC
     - +3.942
     - +3.793
     - +3.624
   * - into the framer's CRC (worst)
     - +1.926
     - +1.898
     - +1.497

Both sides clear the +0.8 ns aim of review K5 with or without the region. A second incremental global
placement around the region took slot allocation's C3 to C4 paths to -0.35 ns, and a region under the
row-L gap nearest the link pins cut the part's slack to +1.10 ns; neither was kept. No CRC path is
among the routed layout's worst.

Routed layouts
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 16 34

   * - layout
     - change
     - global-route overflow
     - setup after closing
     - result
   * - 1
     - gated trees first (``3e2312b``)
     - 8,383
     - -0.399 (round 0)
     - extracted setup after detailed routing -1.845 ns on 2,107 endpoints: nets that cross an SRAM
       row were routed round it, such as a 193 um net from ``_148035_`` over the upper row routed in
       4,090 um. The first closing round's router left two Metal5 spacing markers over an SRAM after
       18 minutes, and their shorts stopped the extraction.
   * - A
     - gated trees without the non-default rule
     - 6,981
     - -0.151 (4 rounds)
     - core insertion 3.008 ns (over 3.0); C3's gated hit fields clocked at 3.071 ns against 2.667 ns
       at the bucket gates, 0.40 ns of skew on the fill loop
   * - B
     - A, CRC region at 0.4 density
     - 9,761
     - not run
     - stopped at global route
   * - C
     - A, gated trees of buf_4 and buf_8 only
     - 9,387
     - not run
     - area up from 63.8% to 64.4%; stopped at detailed route
   * - D
     - 1 with router follow-up calls in the closing rounds (``cf1bd93``)
     - 8,392
     - -0.134 (4 rounds)
     - the first round's router ended with two markers after 19 minutes and a second call cleared
       them in 31 s. The 47 failing endpoints were free registers that capture early from gated ones
       (``closed_time`` to the group selects' ``bucket_busy``, ``head_time`` to the drain's read words).
       The skew stage took the flow to +0.000 ns. Sign-off (slack and electrical only): setup +0.042 ns,
       shift hold at the fast corner -0.055 ns from ``g_bank[7].read_data[18]`` into a drain read
       word's scan input, which the delayed leaf had made late. Power 54.41 mW on the workload.
   * - E
     - D, tree skew bound 0.2 ns
     - 7,551
     - -0.551 (round 0)
     - tree spread 0.147 ns at the tree stage but insertion 2.726 ns; stopped
   * - F
     - D, clock trees evened out on the routed wires before the rounds
     - 8,392
     - -0.399
     - the core tree's round made setup -1.01 ns and was undone; stopped
   * - H
     - D, setup margin 0.3 ns at global route
     - not kept
     - not run
     - global-route repair reached only +0.137 ns and detailed routing -3.582 ns; stopped
   * - G
     - D, router calls of eight iterations, scan inputs of delayed registers guarded (``9e8cf9e``)
     - 8,392
     - -0.125 (4 rounds), +0.002 after the skew stage
     - 37 leaves delayed, 93 delay cells ahead of scan inputs, 0 router markers; core insertion
       2.286 to 2.838 ns, skew 0.552 ns slow, 0.993 to 1.306 ns fast; fast hold +0.04 ns
