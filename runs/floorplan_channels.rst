Floorplan with planned channels
===============================

The release layout placed two rows of six banks, each with five gaps of 75 um, and left the units to the
placer. Slot allocation then lay in three places (above the upper row, in the west of the router band
and in the lower band), the drain sat in the lower band and read all twelve banks through the lower
row's western gaps, and global routing ended with 7,888 overflowed tracks (6,910 when the release's
flow was rebuilt with the time stage and event registers in the RTL). This record covers the floorplans
that were tried inside the frozen outline, each judged at placement (slow corner, ideal clocks), at the
tree stage and at global route. Every run used the placer's seed 1 and eight threads.

Changes
-------

- The outline no longer follows the cell area: the core (4,604.16 by 1,534.68 um) and the notch
  (2,574.72 by 457.38 um) are the figures frozen at RTL freeze, so the RTL's added registers (0.1% of
  the cell area) could not grow the die. This change stayed.
The changes below were tried; only the first stayed (see `What the trials show`_).

- Each SRAM row is two blocks of banks, 20 um apart (the two halos), with one channel between them: the
  upper row's, 500 um wide, at the die's centre below the timestamp pins, where the group selects'
  hits and slot allocation's broadcast cross; the lower row's, 400 um wide, at the notch's west edge,
  where the drain's output and the register traffic cross to the framer and where the clock pins
  enter. The upper row has three banks on each side, the lower row two west of its channel and four
  over the notch. The lane band is 111 rows (419.58 um) instead of 480.06 um, which makes the router
  band 380.16 um tall.
- The core clock mux stood in the middle of the router band at the die's centre (see `Clock tree`_).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 16 20

   * - layout
     - change
     - placed setup (ns)
     - core insertion at the tree stage (ns)
     - global-route overflow (tracks)
   * - release, rebuilt
     - rows of six banks, five 75 um gaps
     - +0.02
     - 2.11 to 2.34
     - 6,910
   * - P1b
     - two blocks a row, channels of 300 um (upper) and 250 um (lower), lane band 419.58 um
     - +0.08
     - 2.06 to 2.28
     - 1,803, tightest in the 20 um gaps
   * - P1
     - P1b with regions for slot allocation and the drain during global placement
     - -0.92
     - not built
     - not routed: the placer kept every other cell out of the regions and left half of them empty
   * - P2
     - upper channel 500 um, Metal1 to Metal4 closed in the 20 um gaps
     - +0.05
     - 3.38 to 3.59
     - 1,382, tightest at the lower channel
   * - P3
     - P2 with a region for the drain, its logic included, during global placement
     - -4.26
     - 3.07 to 3.30
     - 32,463: the region closed the router band's centre and split slot allocation
   * - P4
     - P2 with the drain's registers placed in a block at the banks' mean position
     - -0.57
     - 2.87 to 3.08
     - 8,970: slot allocation moved into the lower band
   * - P5
     - P4 with a placement density of 0.70
     - -1.47
     - 3.13 to 3.35
     - 8,012
   * - P6
     - registers of slot allocation, the drain and the bank ports placed in blocks
     - -3.35
     - not built
     - not routed: their logic spread into the lane band and the lower band
   * - P7
     - P2 with a lower channel of 400 um
     - -1.43
     - 3.80 to 4.00
     - 460
   * - P8
     - P7 without the closed gaps
     - +0.11
     - 2.84 to 3.09
     - not measured
   * - P10
     - P7, Metal2 to Metal4 closed only, core clock mux placed at the centre
     - -0.04
     - 3.48 to 3.68
     - 8,162
   * - P11
     - P8 with the core clock mux at the centre
     - +0.09
     - 2.54 to 2.77
     - 3,158
   * - P12
     - P7 with the closed gaps lifted while the tree is built
     - -1.43
     - 3.80 to 4.00
     - 460 (the same placement and tree as P7)
   * - P13
     - P11 with the gaps closed for the router only
     - +0.09
     - 2.54 to 2.77
     - 5,572: the demand moved into the router band's west
   * - P14
     - P13 with the lower band's density held to 40%
     - -9.67
     - 2.60 to 3.04
     - 67,700, global routing stopped

What the trials show
--------------------

The channels took the overflow from 6,910 to between 460 and 3,158 tracks on the placements that kept
slot allocation together, and detailed routing of P11 ended with 0 violations. No floorplan reached a
global route without overflow. Three causes remain:

- Slot allocation (22,900 cells, 0.37 mm2 with its logic) has no place of its own. The placer puts it in
  the lane band's centre above the upper channel (P1b, P2, P7) or splits it between the router band's
  west and the lower band (P4, P5, P11, P13), and each small change upstream moves it from one to the
  other. Where it reaches the lower band, its traffic crosses the lower row and the overflow rises by
  thousands of tracks. Regions and register blocks, which would pin it, fail with this placer: it keeps
  every other cell out of a region (P1, P3) and spreads a pinned unit's logic (P6).
- The lower band west of the notch (0.93 mm2) holds only 0.25 mm2 of the units that belong there (the
  framer, the register block and the register port), and the placer fills the rest at the global
  density with lane logic or slot allocation. Holding its density down (P14) pushed the whole design
  out of place.
- The 20 um gaps draw wires when open (P1b, P11), and closing them for placement and routing (P2, P7)
  changed the placement so that the core tree came out 14 to 17 levels deep instead of 9 to 11, with
  an insertion over the 3.0 ns limit at the tree stage.

Routed, the channels lost on timing. P11 was taken through the whole flow (layout F1) and compared with
the release floorplan built from the same RTL and constraints (layout F3):

.. list-table::
   :header-rows: 1

   * - layout
     - core setup, slow (ns)
     - failing endpoints
     - core clock, slow (ns)
     - global-route overflow
     - router violations
   * - F1, floorplan P11
     - -1.85
     - 459
     - 2.13 to 2.91, skew 0.78
     - 3,158
     - 0
   * - F3, release floorplan
     - -0.12
     - 29
     - 2.53 to 2.89, skew 0.36
     - 5,180
     - 0

F1's worst paths run from the lane heads to the group selects, whose clock arrives late through the
branches that cross the upper row (see `Clock tree`_). The release floorplan is kept; P7's and P11's
congestion maps are kept as ``floorplan_p7_congestion.png`` and ``floorplan_p11_congestion.png``, with
the registers coloured as in the README.

Clock tree
----------

With the mux left to the placer, it sat in the lower band 1 mm west of the clock pin, pulled between
the core clock pin and the scan clock pin on the left edge, and the tree builder rooted the core tree
there. Moving the root to the router band's centre (P11 against P8) lowered the tree-stage insertion
by 0.3 ns; it did not change the depth of the trees built on the placements of P7 and P10, which follow
the placement and not the root.

On P11's routed layout the core clock's registers arrive from 2.13 to 2.91 ns at the slow corner, a
skew of 0.78 ns against the tree stage's 0.23 ns. The late branches run to the group selects and lane
heads in the lane band, through buffers whose delay (0.39 to 0.44 ns each on sg13g2_buf_8) is wire:
the tree builder estimates straight wires, and the routes cross or go round the SRAM rows. On the same
layout the worst setup path (-1.85 ns) ran through a single sg13g2_inv_1 that the timing repair left on
0.10 pF with a 0.86 ns transition, 1.96 ns alone, which the Liberty limits allow. Holding every net of the
layout stages to a 0.5 ns transition (layout F2) made it worse: the repair then buffered the clock
nets too, the core skew rose to 1.07 ns and setup to -2.00 ns, so that limit was dropped.

Not done
--------

No second seed was routed on P11, and the seven-cycle bound, the scan chains and the sign-off's
checks on these trial layouts were not run; they are run on the layout that the sign-off record names.
