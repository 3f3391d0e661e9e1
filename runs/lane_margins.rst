Lane margin table
=================

The worst setup and hold slack (ns) of each lane's 13 rising-edge and 13 falling-edge capture flops,
from the extracted parasitics of the whole sign-off run on the layout of commit ``0834f7e``
(``sign_off.rst``). The table is written by ``scripts/lane_margins.tcl`` (``make lane-margins``), one
corner a session, with the functional constraints, clocks propagated and 5% derates; it was copied
here from that run's output.

.. list-table::
   :header-rows: 1

   * - lane
     - slow rise setup
     - slow rise hold
     - slow fall setup
     - slow fall hold
     - fast rise setup
     - fast rise hold
     - fast fall setup
     - fast fall hold
   * - 0
     - +3.025
     - -0.129
     - +3.271
     - -0.388
     - +0.408
     - +2.902
     - +0.448
     - +2.862
   * - 1
     - +3.032
     - -0.134
     - +3.268
     - -0.387
     - +0.409
     - +2.900
     - +0.448
     - +2.863
   * - 2
     - +3.043
     - -0.140
     - +3.278
     - -0.396
     - +0.412
     - +2.899
     - +0.450
     - +2.860
   * - 3
     - +3.040
     - -0.139
     - +3.278
     - -0.394
     - +0.412
     - +2.900
     - +0.450
     - +2.861
   * - 4
     - +3.036
     - -0.134
     - +3.274
     - -0.389
     - +0.410
     - +2.901
     - +0.450
     - +2.863
   * - 5
     - +3.032
     - -0.132
     - +3.271
     - -0.386
     - +0.409
     - +2.901
     - +0.448
     - +2.863
   * - 6
     - +3.034
     - -0.131
     - +3.268
     - -0.387
     - +0.410
     - +2.902
     - +0.447
     - +2.863
   * - 7
     - +3.023
     - -0.122
     - +3.256
     - -0.376
     - +0.407
     - +2.904
     - +0.444
     - +2.866
   * - 8
     - +3.022
     - -0.119
     - +3.257
     - -0.372
     - +0.406
     - +2.905
     - +0.444
     - +2.868
   * - 9
     - +3.032
     - -0.118
     - +3.267
     - -0.379
     - +0.410
     - +2.906
     - +0.447
     - +2.865
   * - 10
     - +3.039
     - -0.129
     - +3.270
     - -0.388
     - +0.411
     - +2.902
     - +0.448
     - +2.862
   * - 11
     - +3.028
     - -0.133
     - +3.262
     - -0.384
     - +0.408
     - +2.901
     - +0.446
     - +2.864
   * - 12
     - +3.014
     - -0.122
     - +3.258
     - -0.380
     - +0.405
     - +2.904
     - +0.445
     - +2.865
   * - 13
     - +3.024
     - -0.123
     - +3.262
     - -0.377
     - +0.408
     - +2.904
     - +0.446
     - +2.866
   * - 14
     - +3.013
     - -0.119
     - +3.255
     - -0.372
     - +0.404
     - +2.905
     - +0.444
     - +2.867
   * - 15
     - +3.013
     - -0.118
     - +3.255
     - -0.370
     - +0.404
     - +2.905
     - +0.444
     - +2.868

Every lane is alike within 0.03 ns, since each delay line now has a clock mux of its own and its
cells and capture flops stand at the same offsets. Setup binds at the fast corner (+0.40 ns at worst)
and hold at the slow corner, where every lane misses: -0.12 to -0.14 ns on the rising set and -0.37 to
-0.40 ns on the falling set, whose clock passes an inverter and travels the line as a falling edge.
The capture clock therefore comes about 0.4 ns too late at the slow corner. One delay cell less moves
it by about 0.62 ns at the slow corner and 0.23 ns at the fast one, which would leave about +0.2 ns on
both binding checks. That change is open (signoff/pending).

The check was seen to fail: with a pin pattern that matched no flop it stopped with "lane 0: 0 rise
capture flops, expected 13" and exit 1.
