Parasitics against the sign-off
===============================

The first whole sign-off read setup -8.40 ns where the flow had read +0.33 ns on the same layout. We
took one routed layout (the flow of f2e5b91 with the first row above the notch cut back, rebuilt on
this machine) and compared the flow's extraction with the sign-off's, net by net, then the timing
that each gives.

Findings
--------

- The router's ``extract_parasitics`` does not reach its own timer. Its log says that timing sees no
  wires until a SPEF is written and read back, so every routed figure of the flow so far was timed on
  placement estimates. This is the main cause of the optimism.
- ``set_layer_rc`` in the router writes its values into the database's layers, and the extractor
  takes via resistance from there. The platform's figures give a via 2 ohms in kilohm units, which
  became 0.002 ohms per cut against the LEF's 20. Over the whole layout the sign-off's net resistance
  was 4.0 times the flow's.
- The IHP extraction rules are nominal. The sign-off scales capacitance by 1.12 at the slow corner
  and 0.88 at the fast one (the spread of the kit's other rule sets). The flow did not.
- The flow read the PDK's cell Liberty (revision 0.1.4), the sign-off the flow platform's (0.1.3).
  Cell delays on the worst path differed by 2 to 4%.

Fixes
-----

``flow/extract.tcl`` puts the technology LEF's layer values back, extracts with the platform's
rules, writes the SPEF, scales its capacitance unit by the corner's spread and reads it back. The
stages read the platform's cell Liberty and the PDK's SRAM Liberty (the platform's copy states the
read data's capacitance limit in farads). The constraints are read after the wires, because port
budgets count from the mean clock arrival. The estimates before routing (``flow/wire_rc.tcl``) are
fitted by ``scripts/fit_wire_rc.py`` to the routed layout A below at the slow corner:

.. list-table::
   :header-rows: 1

   * - wires
     - resistance
     - capacitance
   * - signal, Metal2 to Metal5
     - 0.44 ohm/um, 20 ohm a via
     - 0.177, 0.217, 0.177, 0.184 fF/um
   * - signal, all, vias included
     - 2.63 ohm/um
     - 0.191 fF/um
   * - clock, all, vias included
     - 2.86 ohm/um
     - 0.142 fF/um

The platform's figures had taken clock wire as bare Metal4 (0.63 ohm/um) and a via as 2 ohms.

Before and after
----------------

Layout L0 is the rebuild of f2e5b91 with the notch row cut back, judged by ``signoff run --only
slack,electrical`` (se0). Layout A is the first flow with these fixes in its routed stages (se1).
Slack is the worst of the clock groups, in ns; slew in ns, capacitance in fF.

.. list-table::
   :header-rows: 1

   * - layout, figure
     - flow before
     - flow after
     - sign-off
   * - L0, setup slow
     - +0.33
     - -5.20
     - -5.164
   * - L0, hold slow
     - -0.64
     - -0.37
     - -0.373
   * - L0, hold fast
     - -0.27
     - -0.18 (PDK Liberty)
     - -0.165
   * - L0, worst slew slow
     - none over the limit
     - 6.07
     - 6.06
   * - A, setup slow
     -
     - -0.70
     - -0.672
   * - A, hold slow (lane capture)
     -
     - -0.47
     - -0.483
   * - A, worst slew / capacitance slow
     -
     - 2.75 / 420
     - 2.763 / 419.1
   * - A, core insertion slow (min to max)
     -
     - 1.882 to 3.003
     - 1.887 to 3.028
   * - A, core insertion fast (min to max)
     -
     - 0.804 to 1.487
     - 0.805 to 1.502

On L0 the net capacitance and resistance of the 20 largest nets and the 15 largest clock nets agree
within 1% once the via resistance and the scaling are mended. Every figure of layout A is within
30 ps (or 1%) of the sign-off's. The sign-off figures for the clock tree come from
``make clock-figures`` on the sign-off run's parasitics; the flow's from its report stage.

What this changed: the routed layout A reads -0.70 ns of setup instead of -5.16 ns, because the ECO
stages now repair slew, capacitance and setup on the extracted wires. Its clock tree, built on the old
estimates, misses the insertion and skew limits at the slow corner (3.03 ns, 1.14 ns); with the fitted
estimates the next layout's tree reads 2.13 to 2.51 ns.

Not checked
-----------

The typical corner is not timed by the flow. The fitted figures come from one layout and one corner;
they were not refitted after the tree changed.
