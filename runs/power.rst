Workload power by unit
======================

Release 1.1 draws 109.19 mW on the workload at the typical corner (sign-off ``--release`` run of
``dc36abb``, power check): sequential 70.76 mW, clock network 34.56 mW, combinational 3.61 mW, SRAMs
0.26 mW. Before any register was gated we summed that run's per-instance power by unit and by register
group with ``scripts/power_by_unit.py``, from the run's ``power/instances.tsv``, its workload activity
(``activity/activity.tcl``) and the routed netlist of the same layout::

    python3 scripts/power_by_unit.py build/signoff/release build/flow/final/solapur_eoc.v \
        runs/power_1v1_units.tsv runs/power_1v1_groups.tsv

Each clock cell's power is shared evenly over the register and SRAM clock pins below it (tree power).
The leaf column is the share of the buffer that drives the pin directly. Toggle rate is the mean number
of Q transitions per cycle of the register's own clock. It is a lower bound of the load duty, since a
load of an equal value is not seen, and most hit fields change on every load. The workload is 1,024
hits in 25 us (3,882 core cycles), so a group select sees a hit in about 7% of cycles and a bank about
2%.

Release 1.1 by unit
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 14

   * - unit
     - clock pins
     - toggle rate
     - flop power (mW)
     - tree power (mW)
     - of it leaf (mW)
   * - bank ports
     - 3,336
     - 0.0014
     - 20.70
     - 10.20
     - 6.77
   * - slot allocation
     - 2,972
     - 0.0049
     - 19.61
     - 8.44
     - 5.65
   * - lanes, core side
     - 1,760
     - 0.0018
     - 11.09
     - 5.65
     - 3.55
   * - register block and port
     - 901
     - 0.0016
     - 5.60
     - 2.27
     - 1.54
   * - framer
     - 750
     - 0.0268
     - 4.82
     - 2.05
     - 1.38
   * - group select
     - 540
     - 0.0111
     - 3.37
     - 1.61
     - 1.02
   * - drain
     - 532
     - 0.0397
     - 3.45
     - 1.50
     - 0.96
   * - lanes, lane side (buffer words gated)
     - 20,848
     - 0.0081
     - 1.72
     - 2.47
     - 0.94
   * - time synchronizer
     - 91
     - 0.0223
     - 0.55
     - 0.24
     - 0.16
   * - other (resets, scan lockups)
     - 86
     - 0.0368
     - 0.10
     - 0.13
     - 0.07
   * - all
     - 31,816
     -
     - 71.01
     - 34.56
     - 22.05

A core flop that takes every edge costs 6.2 to 6.6 uW of its own and 2.6 to 3.1 uW of tree, about
9.3 uW in all, which is above the 4.6 to 7.8 uW that the plan took from the clock pin and leaf wire
alone. The 18,432 gated lane buffer bits cost 0.26 mW of flop power together.

Groups chosen for gating
------------------------

These groups hold in most cycles on the workload and have a load condition or a registered superset of
one. The table sums their rows of ``runs/power_1v1_groups.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 12 10 10 10

   * - unit
     - registers
     - flops
     - toggle rate
     - flop (mW)
     - tree (mW)
     - leaf (mW)
   * - bank ports
     - queue entries
     - 2,688
     - 0.0009
     - 16.48
     - 7.90
     - 5.33
   * - lanes, core side
     - head registers and read pointers
     - 1,056
     - 0.0025
     - 6.63
     - 3.61
     - 2.24
   * - slot allocation
     - fill and overflow counters
     - 1,024
     - 0.0003
     - 6.79
     - 2.84
     - 1.95
   * - slot allocation
     - C2 to C4, skid, broadcast, barrier
     - 1,670
     - 0.0053
     - 11.05
     - 4.77
     - 3.14
   * - group select
     - group hit registers
     - 192
     - 0.0049
     - 1.28
     - 0.62
     - 0.38
   * - framer
     - hit and header stores
     - 624
     - 0.0059
     - 3.85
     - 1.71
     - 1.15
   * - drain
     - read words and header issue
     - 139
     - 0.0224
     - 0.85
     - 0.40
     - 0.26
   * - register block
     - configuration
     - 32
     - 0.0001
     - 0.20
     - 0.10
     - 0.07
   * - all
     -
     - 7,425
     -
     - 47.13
     - 21.96
     - 14.53

Left ungated: the SRAM read registers (3.58 mW, they take the macro's data two edges after the request),
the link registers, the register block's counters and previous-count copies (4.5 mW, which load every
cycle by design), the synchronizers and the bucket busy and window copies of the group selects.

Corrected estimate
------------------

A closed gate stops its flops' clock pins and the leaf and cluster buffers below it. With enable duties
of about 2% for queue entries and fill counters, 5 to 7% for lane heads and group hits, 25% for the
slot allocation stages (any of four groups valid), 10% for the framer stores and 30% for the drain, the
flop and leaf power of the chosen groups falls by about 56 mW, and by about 62 mW if the cluster
buffers below the gates stop as well. About 250 gates at 3.4 uW each add about 1 mW. The estimate for
release 1.2 is therefore 47 to 55 mW, against the plan's 46 to 72 mW and the goal of 80 mW.

Release 1.2
-----------

The whole sign-off of the gated layout (``9e8cf9e``, ``sign_off.rst``) reads 54.40 mW on the same
workload: sequential 25.99 mW, clock network 25.00 mW, combinational 3.14 mW, SRAMs 0.26 mW. The same
script on that run's power folder and netlist gives ``runs/power_1v2_units.tsv`` and
``runs/power_1v2_groups.tsv``::

    python3 scripts/power_by_unit.py build/signoff/full build/flow/final/solapur_eoc.v \
        runs/power_1v2_units.tsv runs/power_1v2_groups.tsv

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - unit
     - flop, 1.1 (mW)
     - flop, 1.2 (mW)
     - tree, 1.1 (mW)
     - tree, 1.2 (mW)
   * - bank ports
     - 20.70
     - 4.60
     - 10.20
     - 4.60
   * - slot allocation
     - 19.61
     - 3.89
     - 8.44
     - 5.30
   * - lanes, core side
     - 11.09
     - 5.04
     - 5.65
     - 4.62
   * - register block and port
     - 5.60
     - 5.42
     - 2.27
     - 2.88
   * - framer
     - 4.82
     - 1.22
     - 2.05
     - 1.19
   * - group select
     - 3.37
     - 2.19
     - 1.61
     - 2.00
   * - drain
     - 3.45
     - 1.53
     - 1.50
     - 2.00
   * - lanes, lane side
     - 1.72
     - 1.71
     - 2.47
     - 1.98
   * - time synchronizer and other
     - 0.65
     - 0.64
     - 0.37
     - 0.43
   * - all
     - 71.01
     - 26.25
     - 34.56
     - 25.00

The registers fell by 44.8 mW, close to the estimate, but the tree by only 9.6 mW against the 14 to 20
mW estimated. The trees behind the gates carry 2,715 buffers of their own, many of them padding that
balances small gated branches against the free tree, and every gate and the tree above it still
switch on every edge. The tree share rose in the group selects, the drain and the register block; we
have not broken the tree power down further than this table.
