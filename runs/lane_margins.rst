Lane margin table
=================

The worst setup and hold slack (ns) of each lane's 13 rising-edge and 13 falling-edge capture flops,
from the extracted parasitics of the whole sign-off run on the release layout of commit ``97a0e51``
(``sign_off.rst``). The table is written by ``scripts/lane_margins.tcl`` (``make lane-margins``), one
corner a session, with the functional constraints, clocks propagated and 5% derates; it was copied
here from that run's output. Every figure is positive. The earlier table of commit ``0834f7e``, without
port buffers, read slow-corner hold -0.13 (rising) and -0.39 ns (falling).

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
     - +2.501
     - +0.339
     - +2.709
     - +0.127
     - +0.194
     - +3.103
     - +0.222
     - +3.079
   * - 1
     - +2.516
     - +0.338
     - +2.728
     - +0.128
     - +0.199
     - +3.103
     - +0.228
     - +3.079
   * - 2
     - +2.505
     - +0.341
     - +2.724
     - +0.129
     - +0.196
     - +3.104
     - +0.227
     - +3.080
   * - 3
     - +2.509
     - +0.336
     - +2.719
     - +0.127
     - +0.197
     - +3.102
     - +0.225
     - +3.079
   * - 4
     - +2.516
     - +0.325
     - +2.733
     - +0.116
     - +0.199
     - +3.098
     - +0.230
     - +3.075
   * - 5
     - +2.493
     - +0.350
     - +2.710
     - +0.127
     - +0.191
     - +3.107
     - +0.222
     - +3.081
   * - 6
     - +2.506
     - +0.331
     - +2.727
     - +0.118
     - +0.196
     - +3.101
     - +0.229
     - +3.076
   * - 7
     - +2.480
     - +0.333
     - +2.695
     - +0.115
     - +0.187
     - +3.102
     - +0.217
     - +3.075
   * - 8
     - +2.508
     - +0.343
     - +2.720
     - +0.128
     - +0.197
     - +3.105
     - +0.225
     - +3.079
   * - 9
     - +2.504
     - +0.335
     - +2.707
     - +0.124
     - +0.195
     - +3.102
     - +0.222
     - +3.078
   * - 10
     - +2.510
     - +0.328
     - +2.718
     - +0.113
     - +0.197
     - +3.100
     - +0.226
     - +3.074
   * - 11
     - +2.505
     - +0.334
     - +2.719
     - +0.125
     - +0.195
     - +3.102
     - +0.225
     - +3.078
   * - 12
     - +2.451
     - +0.344
     - +2.665
     - +0.128
     - +0.178
     - +3.105
     - +0.208
     - +3.079
   * - 13
     - +2.507
     - +0.327
     - +2.722
     - +0.116
     - +0.195
     - +3.098
     - +0.225
     - +3.075
   * - 14
     - +2.502
     - +0.342
     - +2.719
     - +0.118
     - +0.195
     - +3.103
     - +0.226
     - +3.076
   * - 15
     - +2.510
     - +0.344
     - +2.723
     - +0.126
     - +0.197
     - +3.104
     - +0.226
     - +3.080
