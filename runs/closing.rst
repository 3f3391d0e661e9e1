Closing rounds on the routed layout
===================================

The sign-off of ``6d42284`` missed core setup by 0.087 ns at the slow corner and one slew by 0.47 ns.
The slew miss and the worst setup path sit on one net. ``u_slot_alloc.write_hit[139]`` drives ``rebuffer51603`` (sg13g2_inv_4),
whose output net ``net51587`` runs to ``load_slew69440`` 402 um away, across the upper SRAM row. The
shift mode's ECO round took that net 5,198 um east and round the end of the row (902 fF), so the
inverter's output rose in 2.97 ns and the buffer after it took 2.18 ns::

    1  902.2302    1.0894    0.3832    3.7361 ^ rebuffer51603/Y (sg13g2_inv_4)
    3  104.1521    0.1899    2.1846    5.9207 ^ load_slew69440/X (sg13g2_buf_8)
    ...
                                       -0.0867   slack (VIOLATED)

Repair judges a net by its estimated wire, which runs straight through the nearest gap between
banks, so it found nothing to do. The next paths were the framer's CRC (-0.040 ns at sign-off, -0.12
ns in the flow's own report).

Closing stage
-------------

``flow/close.tcl`` runs after the shift mode's round, in the functional mode at the slow corner. It
extracts the routed database and counts slew and capacitance misses and the worst setup and hold
slack. While a miss is left, or setup is under +0.1 ns, it runs another round, up to four: each
driver of a net that misses on its extracted wire is made the strongest buffer or inverter of its
kind (or gets a strong buffer at its own place, or at its loads' centre where the strongest driver
still misses), that cell is kept from later repair, setup and hold are repaired, and the touched nets
are routed again. The stage writes ``close.txt``, and the routed check (``make routed``) fails on a
slew or capacitance miss that signoff/pending does not list. Given a copy of ``close.txt`` with one
slew miss, the check printed ``FAIL routed_electrical: not listed in signoff/pending``; an unreadable
line stopped it with an error.

Rounds on the layout of ``6d42284`` (flow's own extraction, slow corner):

.. list-table::
   :header-rows: 1

   * - round
     - slew misses
     - capacitance misses
     - worst setup (ns)
     - worst hold (ns)
     - nets routed again
   * - 0 (as routed)
     - 1
     - 0
     - -0.119
     - +0.093
     - n/a
   * - 1 (``rebuffer51603`` to sg13g2_inv_16)
     - 0
     - 0
     - -0.052
     - +0.093
     - 156
   * - 2
     - 0
     - 0
     - -0.041
     - +0.093
     - 41
   * - 3
     - 0
     - 0
     - -0.040
     - +0.093
     - 10
   * - 4
     - 0
     - 0
     - -0.040
     - +0.093
     - 6

The stage took 3 min 13 s at eight threads, with 0 router violations. A first version let the next
round's repair shrink the inverter back to sg13g2_inv_4 by its estimate, and the miss came back in
round 2; the strengthened cells are now kept. Run again from the same database with the final script,
the stage wrote a byte-identical DEF and netlist.

On the closed layout, commit ``dc36abb``, the broadcast path through ``rebuffer51603`` has +2.008 ns
and the worst of all broadcast paths +0.145 ns (``write_hit`` to bank 9's queue, flow's extraction).
The broadcast's buffer trees are deep, since its registers sit on slot allocation's side of the
upper row: ``write_hit[129]`` reaches bank 11's queue through seven repeaters, 4.95 ns from clock to
input, with +0.330 ns. Copies of the broadcast register for each SRAM row were not built, since every
broadcast path now has more than 0.1 ns. The worst setup path is
the framer's CRC, -0.040 ns in the flow and +0.027 ns at sign-off (``sign_off.rst``), so its row stays
in signoff/pending. The sign-off shows that path itself, ending at ``u_framer.header_crc[8]``: -0.040
ns from ``u_drain.xfer_hit[33]`` on ``6d42284`` and +0.027 ns from ``u_drain.xfer_hit[47]`` on
``dc36abb``.

CRC stage in the drain
----------------------

We built one answer to the CRC path in the RTL: the drain formed the header and data parts of the
frame CRC from its D2 registers and registered them with the transfer, so the framer only joined them
with its running CRC. The framer's unit test (104 checks, and a failure on one flipped CRC bit), the
bench, coverage and the mutants passed on it, and the drain-read-to-link check still showed at most
six cycles. The full flow on it gave a different layout:

.. list-table::
   :header-rows: 1

   * - layout
     - setup before closing (ns)
     - setup after closing (ns)
     - slew misses after closing
   * - ``6d42284`` with the closing stage
     - -0.119
     - -0.040
     - 0
   * - with the CRC stage
     - -0.937
     - -0.365
     - 1

On the CRC-stage layout the worst paths were slot allocation's time fan-out (``now[7]`` over a net of
0.82 pF round the upper row, -0.94 ns), a bank's SRAM data input (-0.89 ns) and the new CRC tree from
D2 to D3 (-0.73 ns, 29 to 32 gates deep in synthesis, against 37 for the old path). One net joined
two sg13g2_inv_16 137 um apart with 5,860 um of wire, round the upper row again, and no buffer
mended its slew. The change was not taken. The trial's commits stood on a branch that is not in the
repository, so these two figures cannot be rebuilt from it. The CRC stage is on main since ``9afe58e``,
revised and as a patch for an ECO on the release 1.1 layout (``eco/rtl.patch``), and runs/eco.rst
records its layouts. The CRC path keeps its thin margin, and the long detours across the SRAM rows are
the global-route overflow of design review G2.

Not run: the CRC-stage layout went to no sign-off run, and no other seed was routed.
