CRC stage as an ECO
===================

The drain and framer of release 1.1 update the frame CRC in one stage, from the transfer register (D3)
to the framer's CRC registers (D4), about 37 gates deep. This folder holds the change that splits it
across two stages, as a patch on the release 1.1 sources, and the scripts that put it into the release
1.1 routed layout as a functional ECO. It is not released: runs/eco.rst records the attempts and why
release 1.1 stands.

Change
------

The CRC (0x1021, from 0xFFFF, most significant bit first) is linear: the state after a hit is M times
the state before it plus L of the hit. What a transfer's hits add therefore does not depend on the
state before them, and only the running CRC's advance depends on the hit count.

- The drain forms the header's CRC from its D1 registers into a new 16-bit D2 register
  ``drain_header_crc``, since the D1 header registers lie beyond the upper SRAM row.
- At D3 the drain registers the transfer's part, ``xfer_crc_part``, beside the rest of the transfer:
  with a header, the whole CRC of the header and the transfer's hits; without one, the CRC of its hits
  from a zero state. A cycle with neither a header nor hit 0 carries 0.
- At D4 the framer takes the part as its running CRC when a header comes, and otherwise advances its
  running CRC over one or two hits of zeros and XORs the part in.

Every part and advance bit is an XOR under a mask that a function computes from the CRC at elaboration,
so that synthesis builds balanced trees. The ports, the register map, the frame format and the cycle at
which each link word leaves are those of release 1.1, and the drain-read-to-link bound stays at six
cycles. The top only wires the new transfer signal.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``rtl.patch``
     - the drain, framer and top, against the release 1.1 sources
   * - ``tests.patch``
     - ``tests/framer`` driving the part from its own reference CRC, and the new ``tests/drain_crc``
   * - ``changes``
     - the base registers whose fan-in cones the change replaces
   * - ``base.sha256``
     - sums of the release 1.1 routed DEF and netlist
   * - ``cones.py``
     - the netlist patch: changed cones of the new synthesis, as Tcl data
   * - ``patch.tcl``
     - the patch in the routed database, placement, clock, reset, scan enable, scan chains, repair and
       routing of the changed nets
   * - ``close.tcl``
     - closing sessions, one corner and one mode each
   * - ``eco.mk``, ``design.py``
     - make rules, and the design file of the patched copy

Stages
------

``make eco-source`` copies ``rtl/``, ``tests/``, ``tb/``, ``model/`` and ``design.json`` to
``build/eco/source`` and applies the patches there; ``rtl/`` keeps the released sources, so that the
flow rebuilds the release 1.1 layout. ``make eco-unit`` runs the unit tests in the copy and
``make eco-function`` the sign-off's function checks on it (``signoff/solapur_eoc_eco.toml``).

The layout stages start from the release 1.1 routed database and nothing else. ``make eco-base`` stops
unless the base's routed DEF and netlist carry the sums in ``base.sha256``. Then:

#. ``eco-synth`` synthesizes the patched RTL with the flow's script, and ``cones.py`` takes from it the
   fan-in cones of the registers in ``changes`` and of the new registers, bounded by registers, macros
   and ports. New cells get the prefix ``crc_eco_``; registers keep their names.
#. ``eco-patch`` puts the cones into the routed base: the changed registers take their new cones, the
   old cones' dead cells go, and each cone input gets a buffer at its base driver, so that a base net
   gains one load. New registers hang on new clock leaves under the parents that clock the flops
   launching into them (at most eight sinks a leaf), and each leaf's registers share one new reset buffer
   and one scan enable buffer. The base cells are locked and kept from repair. The new cells are placed
   by the incremental global placement, the scan flops go ahead of the nearest core chain flops (at most
   16 to a chain), and repair sizes and buffers the new cells. Only the nets of new, removed and
   rewired cells are routed again.
#. ``eco-close`` runs the closing sessions: setup and hold of ``func`` at the slow corner, hold of both
   modes at the fast corner, hold of ``shift`` at the slow corner, and the typical corner judged. Each
   repairs the new cells alone.
#. ``eco-reports`` and ``eco-final`` time the result at both corners and write the DEF, netlist and GDS.

``make eco-stage-check`` holds the placement to its margins (both sides of the new stage at least
+0.3 ns at the slow corner, at most 2% of the base cells moved). The flow's floorplan and scan check
reads a placed DEF before fill and hold repair, so it does not apply to an ECO on the routed base; the
patch stage traces every chain itself, and the scan shift simulation (``make scan-shift`` with
``SCAN_NETLIST`` set to the ECO's netlist) is the check of its chains.
