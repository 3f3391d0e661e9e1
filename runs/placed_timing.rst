Placed timing within the 5% bound
=================================

The first placement (first_placement.rst) missed the core period by 1.53 ns. Its paths fell into
three causes, and we fixed each in the RTL or the flow before building any clock tree.

Causes
------

- The placement stage ran ``repair_design`` but no setup repair, so long nets stayed as chains of the
  smallest buffers. The worst core path, from a lane head through group select and back into the lane
  buffer's read pointer, had an ``xnor2_1`` driving 41 fF at a 0.66 ns slew (1.46 ns for one gate).
  A trial of ``repair_timing -setup`` on that placed database took the loop off the list of failing
  paths in 6 s, and left the SRAM read registers as the worst core paths.
- The SRAM read register had a load enable. A_CLK to A_DOUT is 5.55 ns at the slow corner with
  derates, which leaves 0.37 ns for wire and logic, and the enable mux alone took 0.40 ns::

     5.549    5.549 ^ g_bank[10].u_port.u_sram.u_macro/A_DOUT[47] (RM_IHPSG13_1P_256x48_c2_bm_bist)
     ...
     0.405    6.376 ^ _117366_/X (sg13g2_a21o_1)
                      -0.455   slack (VIOLATED)

  The drain samples a read register only in the second cycle after its read, so the register now
  loads every cycle (``eoc_bank_port``).
- Both lane resets came from the ``rst_core_n`` pin on the left edge, so the release had to cross
  4.6 mm to lane 15 inside one core period (-1.06 ns recovery, -0.77 ns on the crossing bound). The
  lane resets are now requested by core flops that the core reset clears without a clock (the enable
  sequence's run flop and the core's synchronized reset), and the pin is used only in ``test_mode``
  (``eoc_lane``). The counter reset of each lane got the crossing bound that the lane reset had.

Flow change: ``flow/place.tcl`` now runs ``repair_timing -setup -skip_pin_swap -repair_tns 100`` after
``repair_design`` and before legalization. Lane capture paths, whose delay line is not timed under ideal
clocks, show -1.96 ns there, and the repair sets them apart from the other ends.

Results
-------

Slow corner, ideal clocks, 5% derates, the locked uncertainties (``build/flow/place/timing_clocks.txt``
of ``make place``):

.. list-table::
   :header-rows: 1

   * - path group
     - first placement WNS (ns)
     - this run WNS (ns)
     - this run TNS (ns)
   * - clk_core
     - -1.53
     - -0.03
     - -0.13
   * - asynchronous (recovery)
     - -1.06
     - +0.36
     - 0
   * - path_delay (crossing bounds)
     - -0.77
     - +0.31
     - 0
   * - lane clocks, worst (capture flops apart)
     - +3.92
     - +4.00
     - 0
   * - clk_bunch
     - +11.37
     - +11.41
     - 0
   * - clk_reg
     - +45.63
     - +46.43
     - 0

The 5% bound of the core clock is 0.32 ns, so every clock is within it. The worst core paths now end
at the framer's header CRC register (``u_framer.header_crc[44]``, from the drain's transfer register,
-0.033 ns). Hold before the tree is -0.56 ns, almost all of it the SRAMs' input hold time on the bank
write registers, which the tree stage repairs.

Synthesis gave 112,320 cells (105,197 without its buffers, 31,456 registers). Placed cell area is
2,948,208 um2 without the macros, 64.8% of the L-shaped core (``make flow-check``), against 2,976,980
um2 and 65.0% at the first placement.

Checks
------

- ``make flow-check`` first failed on this placement with 26,650 flops on no chain: the repair put
  inverter pairs on some scan links, which the check did not follow. The check now follows inverters
  and fails a link that an odd count of them inverts. On a copy of the DEF with one link of chain 7
  through a single inverter it fails (``7: inverted after g_bank[0].u_port.count[1]``) and exits 1. On
  this placement it passes, with 16 chains of 1,957 to 2,013 flops.
- The bench (``signoff run --only lock,design,bench``) passes all 32 items, throughput 189.5, and every
  unit simulation passes.

Not done here: clock trees, hold repair, routing, the fast corner.
