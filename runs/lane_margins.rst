Lane margin table
=================

The worst setup and hold slack (ns) of each lane's 13 rising-edge and 13 falling-edge capture flops,
from the extracted parasitics of the whole sign-off run on the layout of commit ``dc36abb``, release
1.1 (``sign_off.rst``). ``make lane-margins`` times them with ``scripts/lane_margins.tcl``, one corner a
session, with the functional constraints, clocks propagated and 5% derates, and
``scripts/lane_margins_table.py`` writes the table below from its output. Every figure is positive.
The smallest are the falling-edge hold at the slow corner (+0.095 ns, lane 15) and the rising-edge
setup at the fast corner (+0.192 ns, lane 12). Release 1.0's table (commit ``97a0e51``) read +0.113
and +0.178 ns there.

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
     - +2.531
     - +0.335
     - +2.720
     - +0.127
     - +0.205
     - +3.102
     - +0.226
     - +3.079
   * - 1
     - +2.529
     - +0.331
     - +2.730
     - +0.114
     - +0.204
     - +3.101
     - +0.229
     - +3.074
   * - 2
     - +2.522
     - +0.346
     - +2.720
     - +0.126
     - +0.202
     - +3.105
     - +0.226
     - +3.078
   * - 3
     - +2.521
     - +0.346
     - +2.722
     - +0.127
     - +0.201
     - +3.104
     - +0.225
     - +3.079
   * - 4
     - +2.526
     - +0.343
     - +2.730
     - +0.124
     - +0.203
     - +3.104
     - +0.228
     - +3.078
   * - 5
     - +2.510
     - +0.339
     - +2.715
     - +0.123
     - +0.197
     - +3.103
     - +0.223
     - +3.077
   * - 6
     - +2.538
     - +0.333
     - +2.728
     - +0.118
     - +0.207
     - +3.100
     - +0.228
     - +3.076
   * - 7
     - +2.535
     - +0.320
     - +2.733
     - +0.110
     - +0.206
     - +3.096
     - +0.229
     - +3.073
   * - 8
     - +2.516
     - +0.325
     - +2.718
     - +0.115
     - +0.199
     - +3.098
     - +0.224
     - +3.075
   * - 9
     - +2.525
     - +0.331
     - +2.728
     - +0.118
     - +0.203
     - +3.100
     - +0.228
     - +3.076
   * - 10
     - +2.522
     - +0.328
     - +2.707
     - +0.122
     - +0.202
     - +3.099
     - +0.223
     - +3.078
   * - 11
     - +2.529
     - +0.330
     - +2.727
     - +0.126
     - +0.203
     - +3.100
     - +0.227
     - +3.079
   * - 12
     - +2.490
     - +0.343
     - +2.692
     - +0.130
     - +0.192
     - +3.105
     - +0.216
     - +3.080
   * - 13
     - +2.506
     - +0.334
     - +2.713
     - +0.115
     - +0.197
     - +3.101
     - +0.224
     - +3.076
   * - 14
     - +2.528
     - +0.314
     - +2.724
     - +0.102
     - +0.203
     - +3.094
     - +0.227
     - +3.072
   * - 15
     - +2.536
     - +0.306
     - +2.727
     - +0.095
     - +0.205
     - +3.091
     - +0.227
     - +3.069
