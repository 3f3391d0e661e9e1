CRC stage as an ECO on the release 1.1 layout
=============================================

The ECO stages and their configuration described here were retired from main once the CRC stage went
into the RTL for release 1.2. They stand at commit ``c48be49`` (``eco/``, ``make eco-*``).

Release 1.1 (``dc36abb``) signs off with core setup of +0.027 ns at the slow corner on the drain's
transfer register to the framer's CRC, -0.040 ns in the flow's own extraction. The path is logic depth,
so the fix is in the RTL: the CRC stage of ``eco/rtl.patch`` (``eco/README.rst``). A layout built anew
on an earlier form of that stage moved the whole placement and came out worse (runs/closing.rst), so
this time the stage went into the signed-off layout as a functional ECO. The aims were both sides of the
new stage at +0.3 ns or more on the placement, core setup at +0.1 ns or more after routing in the
sign-off and the flow's extraction, fast-corner hold no lower than release 1.1's, 0 router violations,
and the base and then the ECO built in CI within 30 minutes.

Four ECO layouts were built. None met the routed aims, and the router alone took 6 minutes or more for
each, so release 1.1 stands as the signed-off release. All figures below are the flow's own, at the
slow corner (placement: estimated wires; routed: the flow's extraction before any closing session).
The scripts changed from attempt to attempt as the table says; those committed are attempt 4's.

Base and patch
--------------

The base is built by the flow from ``rtl/``, ``constraints/`` and ``flow/`` as released, and
``make eco-base`` stops unless its routed DEF and netlist carry the release 1.1 sums. A copy of the
tree with one line added to the DEF stopped there::

    build/flow/final/solapur_eoc.def: FAILED
    build/flow/final/solapur_eoc.v: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    eco: the base layout is not the release 1.1 layout

On this machine's build the sums match. The netlist patch replaces the fan-in cones of 64 registers
(``u_framer.receive_crc`` and ``u_framer.header_crc``) and adds 32 (``u_drain.xfer_crc_part`` and
``u_drain.drain_header_crc``): 1,347 cells of the new synthesis and 212 buffers at the cone inputs
go in, and 2,354 cells of the old cones go out.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - attempt
     - what changed
     - result
   * - 1. cones in place
     - first form of the stage (parts from the D2 registers); new cells at the mean place of the cells
       they join, legalized; repair by sizing and buffering only
     - placement: into the part -0.404 ns, out of it +2.532 ns, and repair moved 342 base cells to make
       room, under their wires, so that routing began with hundreds of shorts and was stopped; without
       repair the router had left 24 violations after 40 rounds (8.7 minutes)
   * - 2. global placement
     - buffers at the cone inputs; incremental global placement of the new cells with every base cell
       locked (0 moved)
     - placement +0.296 ns into the part; routed with 0 violations (6.3 minutes), then -1.367 ns into the
       part and +0.087 ns into the CRC, with 4 slew and 8 capacitance misses on base flops whose cone
       buffers the placer had taken far away; one closing session gave -0.691 ns
   * - 3. header a stage early
     - the header's CRC formed from D1 into a D2 register beside the hit registers; cone buffers held at
       their drivers; full repair of the new cells; scan flops stitched after placement
     - placement +0.397 ns into the part, +3.186 ns out of it, +0.844 ns into the CRC (J5 met); the
       router left 3 violations after 12.4 minutes and a second call cleared them in 5 s; routed: slew
       and capacitance clean, -0.121 ns into the part, -0.124 ns into the CRC, and -0.755 ns on the
       header's D1 to D2 path, which crosses the upper SRAM row; a closing session changed 17 cells,
       since repair read -0.138 ns on its estimated wires
   * - 4. repair margin
     - as 3, with the placement's repair aiming at +0.8 ns and allowed more area, and the router's first
       call cut to 24 rounds
     - placement +0.838 ns into the part, +3.182 ns out of it, +1.848 ns into the CRC, +1.348 ns into the
       header registers; the router's first call left 12 violations after 24 rounds (3.5 minutes), and the
       second still had 16 after 24 more (6 minutes), 11 minutes into the stage, so the run was stopped

The placement check (``make eco-stage-check``, ``scripts/check_eco_stage.py``) passed on attempts 3
and 4 and failed on a copy of attempt 4's record with 0.200 ns into the part (``FAIL
placed_setup_into_part: 0.200 ns against 0.3 ns``) and on one without the line for the other side. No
base cell moved in attempts 2 to 4, where the base cells were locked around placement and repair.

Cause
-----

The stage's logic is short: in unit synthesis the part is 12 levels, 2.48 ns with ideal clocks, against
37 levels for the release 1.1 path. On the layout each new net runs between cells that the base leaves
no room for beside the hit registers, and the estimates take the wires straight. The routed wires go
round the SRAM rows and the crowded rows beside the drain, as the base's own long nets do (design review
G2), and the XOR stages, which the kit has in one size only, took 0.6 to 1.1 ns each where the placement
gave them 0.3 to 0.45 ns. The closing sessions repair on estimated wires too (the release 1.1 closing
stage shares that limit), so they barely move these paths. One trial closing session on attempt 3's
layout repaired on the extracted wires instead (a change of ``eco/close.tcl`` that was not kept): it put
in 416 buffers, and after routing the part's input read -8.396 ns with 5 slew misses, while the CRC side
came to +0.071 ns. Holding the header's registers by the D1 registers beyond the upper SRAM row cut the
new nets over that row, but put the crossing into the D2 to D3 stage: -2.711 ns before closing.

Run time
--------

The base alone takes about 13 minutes, and CI's whole test command took 23 minutes on it with the checks
of this change beside it. The patch stages that finished took 7 to 14 minutes, 6 to 12 of them in the
router, whose calls spent their last rounds on a few markers (a second call cleared 3 in 5 s once, and
had 16 left after 6 minutes another time), and each closing session that changes cells routes again.
With the closing sessions, the reports and the proof after them, base and ECO come to about 35 minutes
or more, over CI's 30.

Not run
-------

No ECO layout went to a sign-off run, the clock figures, the lane margin table, the scan shift or the
equivalence proof; the fast-corner and ``shift`` closing sessions ran on none of them. Release 1.1
stands as the signed-off release, and its pending row for the CRC path stays.
