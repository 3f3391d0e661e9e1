CI run time
===========

CI runs ``.ci/run`` on a clean clone, with an empty ``build/``: the unit simulations, the sign-off's
function checks and early run and the equivalence proof's synthesis beside the flow, then the routed
checks. Each run below is a clean clone with ``CI=true`` and no HOME, timed from start to end.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - commit
     - make jobs
     - time
     - what ran beside it, and what we saw
   * - ``e299618``
     - 3
     - stopped at 22 min
     - nothing. The clock tree stage started 12 minutes after placement ended (09:28:30 to 09:40:25),
       when the early sign-off run gave up its job: the unit tests, the function checks and the early run
       held all three job slots, so the flow waited for the longest of them
   * - ``be6e1c8``
     - 10
     - 30 min 47 s
     - our ECO trials and sign-off slack runs, on all processors for part of the run. Detailed route
       took 9 min 19 s and the closing stage 8 min 28 s; the function checks ended at 28 min (mutants
       1,665 s on five processors)
   * - ``fdd06f2``
     - 10
     - 19 min 56 s
     - nothing. Detailed route 5 min 40 s, closing stage 5 min 16 s; function checks done at 9 min on seven
       processors (mutants 512 s). The flow rebuilt release 1.2's DEF byte for byte
   * - ``bcf6ba5``
     - 10
     - 23 min 32 s
     - nothing. The ECO stages and their checks, now in CI's list, ran from 13:40:53 to 13:42:46, about
       two minutes after the flow's last stage; detailed route took 6 min 45 s. The flow rebuilt release
       1.2's DEF, and the spare and metal-only ECO stages their DEFs (``e730e33e...`` and ``8557f906...``),
       byte for byte
   * - ``62a85b0``
     - 10
     - failed at 21 min 48 s
     - nothing. The closing stage stopped on "No space left on device": the machine's cache folders held
       99 GB of earlier builds, and a run needs about 14 GB. The cache was cut to 25 GB, and ``.ci/run``
       now checks the free space under ``build/`` first (at least 25 GB, ``CI_MIN_FREE_GB``) and stops at
       once with a message otherwise; with ``CI_MIN_FREE_GB=100000`` it stopped at once, as it should
   * - ``9cc93a2``
     - 10
     - 25 min 41 s
     - nothing. Detailed route 6 min 46 s, closing stage 6 min 12 s, ECO stages from 15:18:25 to 15:19:19.
       The disk use peaked 13.4 GB above its start (``df`` every 20 s); ``build/`` held 14 GB at the end
   * - ``ee0de77``
     - 10
     - 23 min 59 s
     - nothing. The disk use again peaked 13.4 GB above its start; the flow and both ECO stages rebuilt
       their DEFs byte for byte (``16ebdcd6...``, ``e730e33e...``, ``8557f906...``)
   * - ``68cdd38``
     - 10
     - 20 min 12 s
     - release 1.4: the flow alone, without the ECO stages, and a four-thread netlist simulation beside
       it for the first minutes. Closing stage done at 16 min, skew stage at 19 min; the function checks
       (mutants 862 s with the port bench) read the mutants open on their pending row, 25 of 30. The flow
       rebuilt the DEF that the sign-off judged byte for byte (``b5348d2f...``, netlist ``37181e9b...``); the
       disk use peaked 11.6 GB above its start
   * - ``1cec3c0``
     - 10
     - 22 min 28 s
     - nothing. The code is that of ``68cdd38`` but for the lane capture check's window, which CI does
       not run; the flow rebuilt the same DEF byte for byte (``b5348d2f...``)
   * - ``34dcb73``
     - 10
     - 23 min 44 s
     - release 1.4, run 4: gate copies, the tree's skew bound and the capped skew stage. Ran beside the
       project's own checks of the whole sign-off and the views' timing models, so slower than alone. The
       function checks read the mutants 26 of 30 (927 s); the flow rebuilt the DEF that the sign-off
       judged byte for byte (``1ccd4f18...``), and the equivalence proof passed on it with the gate copies
       merged

Two changes made the difference: CI gives every check beside the flow a make job of its own
(``make -j10 test``), so no flow stage waits for a slot, and the simulations run on the last seven
processors (of fifteen), so that the function checks end well before the flow.
