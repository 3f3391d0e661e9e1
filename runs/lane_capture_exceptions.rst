Lane capture exceptions
=======================

The lane words change within 1.2 ns of either edge of their own clock, at the pins, and each lane has
two capture sets behind its delay line: a rising set, and a falling set whose clock passes an inverter.
Each set must sample the word launched on its own edge, and its hold check must be against the word of
the next half-cycle. The constraints give the words an input delay of -1.2 to +1.2 ns against both
edges of the lane clock. We looked for the multicycle form that makes the timer check exactly those
pairs of edges.

Trial
-----

The lane slice (``eoc_lane`` at a depth of 16, with seven delay cells and the trim cell) was
synthesized by ``tools/synth.tcl`` and timed in OpenSTA 3.1.0 with the slow and the fast Liberty, the
lane clock propagated through the delay line, the locked uncertainties (0.388 ns setup, 0.05 ns hold),
5% derates, no wires and no clock tree. Two forms were compared on one flop of each set, with
``report_checks -rise_from`` and ``-fall_from`` the lane clock for each launch edge.

- Plan's form: ``set_multicycle_path 0 -setup`` and ``set_multicycle_path -1 -hold`` to each capture
  set, for both launch edges.
- Chosen form: ``set_multicycle_path 0 -setup -rise_from clk_lane<i>`` to the rising set and
  ``-fall_from clk_lane<i>`` to the falling set, and nothing for hold.

Edges that each check uses (launch edge, capture edge, in ns) and the slack at the slow corner:

.. list-table::
   :header-rows: 1

   * - capture set
     - check
     - launch
     - chosen form
     - slack
     - plan's form
     - slack
   * - rising
     - setup, own edge
     - rise 0
     - rise 0
     - 3.017
     - rise 0
     - 3.017
   * - rising
     - setup, other edge
     - fall 6.451
     - rise 12.903
     - 9.468
     - rise 0
     - -3.435
   * - rising
     - hold, next half-cycle
     - fall 6.451
     - rise 0
     - -0.201
     - rise 0
     - -0.201
   * - rising
     - hold, own edge
     - rise 0
     - rise -12.903
     - 6.250
     - rise 0
     - -6.653
   * - falling
     - setup, own edge
     - fall 6.451
     - fall 6.451
     - 3.094
     - fall 6.451
     - 3.094
   * - falling
     - setup, other edge
     - rise 0
     - fall 6.451
     - 9.545
     - fall -6.451
     - -3.358
   * - falling
     - hold, next half-cycle
     - rise 12.903
     - fall 6.451
     - -0.282
     - fall 6.451
     - -0.282
   * - falling
     - hold, own edge
     - fall 6.451
     - fall -6.451
     - 6.169
     - fall 6.451
     - -6.734

At the fast corner the chosen form gives 0.411 ns (rising) and 0.398 ns (falling) of setup on the own
edge and 2.849 and 2.874 ns of hold against the next half-cycle.

Result
------

The plan's form applied to both launch edges moves the other edge's setup check back by a whole
cycle and puts the own edge's hold check on the very word that is being captured, so it reports 3 to
7 ns of false violations. A setup multicycle of 0 restricted to the set's own launch edge gives the
intended checks: setup on the own edge, and, by the default hold rule, hold against the word launched
on the next half-cycle (the falling word for the rising set, the next rising word for the falling set).
The own-edge hold check then falls a whole period back and never binds. ``constraints/func.sdc``
uses this form, with the capture sets found by name (``g_lane[i].u_lane.u_rx.rise_*`` and ``fall_*``).

The hold misses of -0.20 and -0.28 ns at the slow corner come from this trial's unbuffered lane clock
(the clock port drives about a thousand flops, 0.4 ns of driver delay) and no wires. They are not a
verdict on the delay line, which is judged from the extracted margins after the clock tree.

Not checked here: the sign-off's own reading of the exception (its exceptions check notes that the
multicycle paths need the project's proof), and both corners with a built clock tree.
