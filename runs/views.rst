Hand-off views
==============

``make views views-check`` ran on the release layout (commit ``97a0e51``) after its whole sign-off, in
10 minutes with four jobs. It built the GDS (209 MB), the LEF abstract, Liberty models of ``func`` at the
slow, typical and fast corners, the netlist plain and with supply pins, the sign-off's SPEF of each
corner, and both modes' constraints resolved at each corner, and read each back: 47 checks, all pass.

- KLayout: the abstract has 394 pins (as the DEF), VDD and VSS on TopMetal1 only, every signal pin on
  the die edge, nothing on any layer inside the notch (2039.52, 0 to 4624.32, 468.72 um), TopMetal2 empty,
  Metal1 to Metal5 and TopMetal1 covered over the L shape; the GDS has the top cell ``solapur_eoc`` and
  the die as its bounding box.
- The timer, from the netlist, SPEF and written SDC alone, with 0 unannotated drivers at each corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views / sign-off (ns)
     - hold, views / sign-off (ns)
   * - func, slow
     - -0.967 / -0.967
     - +0.113 / +0.113
   * - func, typical
     - +0.972 / +0.972
     - +0.136 / +0.136
   * - func, fast
     - +0.178 / +0.178
     - +0.035 / +0.035
   * - shift, slow
     - -3.828 / -3.828
     - -0.643 / -0.643 (the removal miss at ``rst_reg_n``)
   * - shift, typical
     - -1.370 / -1.370
     - -0.625 / -0.625
   * - shift, fast
     - +0.113 / +0.113
     - -0.665 / -0.665

- Each Liberty model reads in the timer as one cell with 394 pins (the 392 ports, VDD and VSS).

Not done: the abstract and models were not used in a chip-level place-and-route run. A truncated LEF
was shown once to stop the read-back with an error (on an earlier layout).
