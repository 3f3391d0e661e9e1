Solapur-EOC integration notes
=============================

Solapur-EOC is one hard block, ``solapur_eoc``, placed as a strip under the pixel matrix with a notch in
its lower right corner for the bias DAC and bandgap. These notes give what the chip must provide around
it. The ports, frames, registers and reset behaviour are in the interface note, and the derivations
behind the figures below are in the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 24 12 44

   * - clock
     - source
     - frequency
     - what the chip must provide
   * - ``clk_core``
     - chip PLL
     - 155 MHz
     - Balance the block's core clock insertion. The link budget (2.9 ns) counts from the mean arrival at
       the block's registers, so the serializer registers must be clocked that much later than the
       block's ``clk_core`` pin. The hand-off Liberty and SDC give the insertion delay at each corner
       (at most 3.0 ns at the slow corner).
   * - ``clk_lane0`` to ``clk_lane15``
     - forwarded by each column group
     - 77.5 MHz
     - Route each lane's clock with its data, so that every data and valid bit changes within 1.2 ns of
       either clock edge at the block's pins, lane skew included. The phase to the core clock is free.
   * - ``clk_bunch``
     - chip clock input
     - 40 MHz
     - Balance the block's bunch clock insertion against the matrix, which samples ``ts_gray``
       (output budget 10 ns from the mean arrival at the block's registers).
   * - ``clk_reg``
     - chip
     - 10 MHz
     - Register port budget of 50 ns on each side, from the mean arrival.
   * - ``clk_scan``
     - tester
     - 25 MHz
     - Shift mode only.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - notes
   * - ``rst_core_n``
     - 400 ns
     - clears the core, the lanes, the configuration and the counters, and every lane stays disabled
       until software sets ``LANE_ENABLE``
   * - ``rst_bunch_n``
     - 100 ns
     - clears the timestamp generator, and the core takes the end of it as a time restart
   * - ``rst_reg_n``
     - 400 ns
     - clears the register port's handshake only

All three are active low and asynchronous, and may come in any order. The block releases each one
through its own synchronizers, and every clock of the domains that a reset clears must run while it is
asserted.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins, in order
   * - top
     - lanes 0 to 15 from west to east (``clk_lane<i>``, ``lane<i>_data[11:0]``, ``lane<i>_valid``, each
       lane over its own slice), with ``ts_gray[15:0]`` in the centre between lanes 7 and 8
   * - bottom, west of the notch
     - ``link0`` to ``link3`` (``link<k>_data[15:0]``, ``link<k>_frame``) from west to east, then
       ``clk_core`` and ``clk_bunch`` at the notch's west corner
   * - left
     - register port, then ``rst_core_n``, ``rst_bunch_n``, ``rst_reg_n``, then ``clk_scan``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Every input is timed as driven by an sg13g2_buf_4 and every output as driving 10 fF. Signal pins and
wires stay on Metal5 and below.

Supply
------

The block's grid ends in TopMetal1 vertical straps (VDD and VSS alternating, 2.2 um wide, a strap of each
net every 50.4 um). The chip feeds them from its own TopMetal2, with TopVia2 arrays wherever a chip rail
crosses a block strap of its net. The block's drop analysis assumes horizontal TopMetal2 rails, VDD and
VSS alternating 100 um apart, so that each strap is fed every 200 um over the whole L shape. A coarser
chip grid must be checked with the block's static drop run at its own feed points.

Of the 3% static drop allowed on each rail, the block takes 1% from the feed points to its cells and
leaves 2% to the chip's TopMetal2 grid and pads. The block's estimate is about 1 mV at about 150 mW.

Notch
-----

The notch is a sixth of the block's bounding box (2584.80 x 468.72 um, fixed at RTL freeze). It holds no
cell, wire, pin or strap of the block, and is a blockage on every layer in the block's database. The LEF
abstract's outline is the L shape without it, so the bias DAC and bandgap can abut the block on the notch's
two inner edges. The chip's TopMetal2 may pass over it.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_core``, ``clk_lane0`` to ``clk_lane15``, ``clk_bunch``, ``clk_reg``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_core_n`` = ``rst_bunch_n`` = ``rst_reg_n`` = 1
     - ``clk_scan`` alone, which reaches every flop through the clock muxes

The chip must hold ``test_mode`` and ``scan_en`` static in each mode. In ``shift`` every internal reset
follows its pin, so the tester must hold all three reset pins high for the whole load and unload. A reset
pin may change only while ``scan_en`` is low and ``clk_scan`` is stopped, and it clears the chains'
flops when it is low. The shift constraints hold the reset pins at 1 for that reason, so they carry no
recovery or removal check against ``clk_scan``.

The chains run from ``scan_in[i]`` to ``scan_out[i]``, 16 chains of 1,985 or 1,986 flops and two or
three lockup latches each. Each
chain begins with an input stage, a scan flop on lane i's rising capture clock placed beside that lane's
capture flops, whose functional input is tied high. It takes the bit from the pin on the rising edge and
passes it to the falling capture set half a period later. Shift runs at up to 25 MHz.

Hand-off
--------

``make views`` builds every view into ``build/views`` from the routed layout, and ``make views-check``
reads each back once: the abstract and GDS in KLayout, and the netlist, SPEF and written SDC of each
mode and corner in the timer, against the sign-off's slack.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``solapur_eoc.gds``
     - the block's layout as the sign-off judged it, cells and SRAMs merged
   * - ``solapur_eoc.lef``
     - the L-shaped abstract: signal pins as placed, VDD and VSS on TopMetal1, obstructions on Metal1 to
       Metal5 and TopMetal1 over the L shape only
   * - ``solapur_eoc_<corner>.lib``
     - timing models of ``func`` at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each
       written in a session of its own corner from constraints without input drivers
   * - ``solapur_eoc.v``, ``solapur_eoc.pg.v``
     - the routed netlist with the scan chains, plain and with supply pins (fill cells left out)
   * - ``solapur_eoc_<corner>.spef``
     - the sign-off's extracted parasitics of each corner
   * - ``solapur_eoc_<mode>_<corner>.sdc``
     - the constraints of ``func`` and ``shift`` with every port budget resolved at that corner, since
       budgets count from the mean clock arrival, which differs by corner
   * - lane margin table
     - for every lane, the setup and hold margin of the rising and falling capture sets at the slow and
       fast corners, from the sign-off's extracted parasitics (``make lane-margins``)

The lane margin table holds 16 x 2 x 2 x 2 = 128 figures. The block is accepted when it signs off in
both modes and every figure of that table is positive. The table depends on the chip keeping the lane
inputs within 1.2 ns of their clock edges at the block's pins.

The layout handed over is release 1.4's, built by the flow at commit ``fa32403`` (DEF sha256
``1ccd4f18...``). Its whole sign-off passes (SIGNOFF PASS, 29 checks, both modes at every corner). Its
release run fails on one check alone, the share of RTL mutants that the top-level testbench catches (24
of 30, where 26 are needed), and passes the other 29. Its views were built and read back on that layout.
Every figure of its lane margin table is positive, the smallest being the falling-edge hold at the slow
corner (+0.097 ns, lane 15) and the rising-edge setup at the fast corner (+0.180 ns, lane 9). Its core
clock arrives 2.289 to 2.653 ns after the pin at the slow corner (1.010 to 1.269 ns fast), within the
3.0 ns that the link budget counts on, and the link outputs keep at least +1.681 ns of setup (slow corner)
and +0.172 ns of hold (fast corner) against their budget. These figures come from that sign-off run and
the project's checks on its parasitics, in the run records (First whole sign-off, section Sign-off of
release 1.4, run 4; Hand-off views, section Release 1.4, run 4).
