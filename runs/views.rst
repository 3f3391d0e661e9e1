Hand-off views
==============

``make views`` and then ``make views-check`` ran on the layout of release 1.1 (commit ``dc36abb``)
after its whole sign-off, from that sign-off's parasitics, in 31 and 7 minutes with one job, beside the
release run. They built the GDS (206 MB), the LEF abstract, Liberty models of ``func`` at the slow,
typical and fast corners, the netlist plain and with supply pins, the sign-off's SPEF of each corner,
and both modes' constraints resolved at each corner, and read each back: 47 checks, all pass. Each
Liberty model was written in a session of its own corner.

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
     - +0.027 / +0.027
     - +0.095 / +0.095
   * - func, typical
     - +0.994 / +0.994
     - +0.069 / +0.069
   * - func, fast
     - +0.192 / +0.192
     - +0.019 / +0.019
   * - shift, slow
     - +14.209 / +14.209
     - +0.159 / +0.159
   * - shift, typical
     - +16.339 / +16.339
     - +0.069 / +0.069
   * - shift, fast
     - +17.265 / +17.265
     - +0.020 / +0.020

- Each Liberty model reads in the timer as one cell with 394 pins (the 392 ports, VDD and VSS).

Not done: the abstract and models were not used in a chip-level place-and-route run. A truncated LEF
was shown once to stop the read-back with an error (on an earlier layout).

Release 1.2
-----------

``make views`` and then ``make views-check`` ran on the layout of release 1.2 (``9e8cf9e``) after its
whole sign-off, from that sign-off's parasitics, in 42 and 10 minutes with one job, beside the release
run. They built the same set of views (GDS 204 MB), each Liberty model in a session of its own corner,
and read each back: 47 checks, all pass. The abstract has 394 pins, as the DEF, VDD and VSS on
TopMetal1 only, every signal pin on the die edge and nothing inside the notch. The timer, from the
netlist, SPEF and written SDC alone, with 0 unannotated drivers at each corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views / sign-off (ns)
     - hold, views / sign-off (ns)
   * - func, slow
     - +0.022 / +0.022
     - +0.104 / +0.104
   * - func, typical
     - +0.976 / +0.976
     - +0.117 / +0.117
   * - func, fast
     - +0.181 / +0.181
     - +0.035 / +0.035
   * - shift, slow
     - +14.216 / +14.216
     - +0.257 / +0.257
   * - shift, typical
     - +16.097 / +16.097
     - +0.111 / +0.111
   * - shift, fast
     - +17.072 / +17.072
     - +0.020 / +0.020

Release 1.3
-----------

``make views`` and then ``make views-check`` ran on release 1.3's layout (the spare cell stage of
``ad8b71e``, spares DEF ``e730e33e...``) from the parasitics of its whole sign-off
(``build/signoff/spares``), in 35 and 4 minutes with one job, beside its release run. They built the same
set of views (GDS 214 MB), each Liberty model in a session of its own corner, and read each back: 47
checks, all pass. The abstract has 394 pins, as the DEF, VDD and VSS on TopMetal1 only, every signal pin
on the die edge and nothing inside the notch.

The read-back's parasitic check first failed on the 1,728 open outputs of the unused spares, which drive
no wire; it now counts open outputs apart and still fails on any other driver without parasitics. With
release 1.2's SPEF read against release 1.3's netlist it fails as it should::

   FAIL parasitics fast_1p32V_m40C: 594 unannotated drivers, 1728 open outputs

The timer, from the netlist, SPEF and written SDC alone, with 0 unannotated drivers and 1,728 open
outputs at each corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views / sign-off (ns)
     - hold, views / sign-off (ns)
   * - func, slow
     - +0.022 / +0.022
     - +0.104 / +0.104
   * - func, typical
     - +0.976 / +0.976
     - +0.117 / +0.117
   * - func, fast
     - +0.181 / +0.181
     - +0.035 / +0.035
   * - shift, slow
     - +14.217 / +14.217
     - +0.256 / +0.256
   * - shift, typical
     - +16.098 / +16.098
     - +0.111 / +0.111
   * - shift, fast
     - +17.073 / +17.073
     - +0.020 / +0.020

Release 1.4
-----------

``make views`` and then ``make views-check`` ran on release 1.4's flow layout (DEF ``b5348d2f...``, run
at ``974cdb7``) from the parasitics of its whole sign-off (``build/signoff/full``), in 64 minutes
together, beside its release run. They built the same set of views (GDS 207 MB), each Liberty model in
a session of its own corner, and read each back: 47 checks, all pass. The abstract has 394 pins, as the
DEF, VDD and VSS on TopMetal1 only, every signal pin on the die edge and nothing inside the notch. The
timer, from the netlist, SPEF and written SDC alone, with 0 unannotated drivers and 0 open outputs at
each corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views / sign-off (ns)
     - hold, views / sign-off (ns)
   * - func, slow
     - +0.035 / +0.035
     - +0.096 / +0.096
   * - func, typical
     - +0.999 / +0.999
     - +0.112 / +0.112
   * - func, fast
     - +0.195 / +0.195
     - +0.050 / +0.050
   * - shift, slow
     - +13.836 / +13.836
     - +0.210 / +0.210
   * - shift, typical
     - +15.748 / +15.748
     - +0.108 / +0.108
   * - shift, fast
     - +16.843 / +16.843
     - +0.013 / +0.013

The views are of a layout that is not signed off (its clock insertion and mutants are open).


Release 1.4, run 4
------------------

``make views`` and then ``make views-check`` ran on run 4's layout (DEF ``1ccd4f18...``, at
``2d0bbbd``) from the parasitics of its whole sign-off, beside its release run; the first call ran
one job at a time and was stopped after the slow corner's model, the second ran with ``-j6`` and
``-j7``. They built the same set of views (GDS 217 MB), each Liberty model in a session of its own
corner, and read each back: 47 checks, all pass. The abstract has 394 pins, as the DEF, VDD and VSS on
TopMetal1 only, every signal pin on the die edge. The timer, from the netlist, SPEF and written SDC
alone, with 0 unannotated drivers and 0 open outputs at each corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views / sign-off (ns)
     - hold, views / sign-off (ns)
   * - func, slow
     - +0.112 / +0.112
     - +0.097 / +0.097
   * - func, typical
     - +0.974 / +0.974
     - +0.167 / +0.167
   * - func, fast
     - +0.180 / +0.180
     - +0.083 / +0.083
   * - shift, slow
     - +13.707 / +13.707
     - +0.240 / +0.240
   * - shift, typical
     - +15.721 / +15.721
     - +0.097 / +0.097
   * - shift, fast
     - +16.863 / +16.863
     - +0.001 / +0.001

These are the hand-off views of release 1.4.
