# Solapur-EOC

Solapur-EOC is the time-sorting readout periphery of a 130 nm hybrid pixel chip, in IHP SG13G2. It takes
48-bit hits from sixteen forwarded-clock column lanes (DDR at 77.5 MHz), sorts them by coarse time into
64 buckets held in twelve 256 x 48 SRAMs, and sends every bucket as a CRC-protected frame on four 16-bit
links from a 155 MHz core. It is one flat level, `solapur_eoc`.

![placement, registers coloured by unit](runs/placed_units.png)

Registers by unit: lanes (blue), group select (orange), slot allocation (red), bank ports (teal), drain
(green), framer (yellow), register block (purple), timestamp (pink); logic and clock cells grey, SRAMs
in outline. The notch for the bias block is the empty lower right corner.

**Release 1.1, commit `dc36abb`, is signed off, and it stands as the release.** The whole sign-off of that commit (`make signoff`
from a clean checkout, `runs/sign_off.rst`) gives SIGNOFF PASS: 29 checks pass and 5 have nothing to
judge. The release run (`signoff run signoff/solapur_eoc.toml --release`) gives SIGNOFF PASS as
well (30 checks pass). The project's own checks pass on the same layout. One own figure stays open: the flow's own extraction
reads -0.040 ns at the slow corner on the framer's CRC path, where the sign-off reads +0.027 ns
(signoff/pending). A CRC stage that fixes that path in the RTL is on main as a patch (`eco/`), with the
scripts that put it into the release 1.1 layout as a functional ECO; four ECO layouts were built and
none met the routed aims (`runs/eco.rst`), so it is not released.

## Targets and results

Figures come from the whole sign-off of `dc36abb` (`runs/sign_off.rst`) unless another run is
named.

| target | specification | measured | run |
|---|---|---|---|
| throughput on the links | at least 155 Mhit/s | 190.7 Mhit/s | bench `+test=workload +seed=1` |
| bench on the RTL | every run passes | 32 of 32 items | sign-off bench |
| coverage | 90% of lines and branches | 98.9% of lines, 95.9% of branches | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 100% (20 of 20); each of the four survivors fails a unit test or a bound check (tb/README.rst) | sign-off mutants |
| size | about 105,000 cells (size check up to 315,000) | 112,387 synthesized, 104,711 without buffers and ties | sign-off size |
| utilization | 62% at the start | 62.3% routed | sign-off placement |
| die area | at most 7,201,732 um2 (the frozen outline) | 7,201,731 um2 | sign-off goals |
| core setup, `func` | slack at least 0, slow, typical and fast | +0.027 ns slow (the framer's CRC); +0.994 typical; +0.192 fast | sign-off slack |
| hold, `func` and `shift` | slack at least 0, every corner | `func` +0.095 slow, +0.069 typical, +0.019 fast; `shift` +0.159, +0.069, +0.020 | sign-off slack |
| `shift` setup and port timing | slack at least 0 | setup +14.209 slow, +16.339 typical, +17.265 fast; port skew 0.33 ns (at most 1.2) | sign-off slack, clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over, both modes, every corner | sign-off electrical |
| core clock insertion and skew | at most 3.0 ns and 0.8 ns | 2.515 to 2.883 ns, skew 0.368 ns slow; 1.037 to 1.228 ns, 0.191 ns fast | `make clock-figures` on the sign-off's parasitics |
| lane capture clock spread | at most 0.4 ns | 0.223 ns at most (slow), 0.031 ns (fast) | `make clock-figures` |
| lane capture margins | positive on both edges, both corners | all positive: slow hold +0.095 ns (falling), +0.306 ns (rising) at least; fast setup +0.192 ns at least; timed simulation passes at both corners | `make lane-margins` (`runs/lane_margins.rst`), `make lane-capture` |
| static IR drop | at most 3% per rail (1% given to the block) | 0.136% (1.63 mV), fed over the TopMetal1 straps | sign-off ir |
| routing | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5, 0 router violations, 11.8 m of wire; global route ends with 5,180 overflowed tracks (open) | sign-off routing, flow |
| DRC and LVS | no marker; clean | 0 markers (extra rules left out); LVS clean | sign-off drc, lvs |
| power on the workload | (no limit) | 109.2 mW at the typical corner | sign-off power |

## What is closed and what is open

Closed:
- The RTL of every unit, the bucket store's Murphi models (`make model`), the testbench and reference
  model, unit simulations, coverage and the mutation check, with a unit test or bound check that fails
  on each mutant that survives the bench.
- Constraints for both modes; synthesis, floorplan, scan swap and stitching (16 chains of 1,985 or 1,986
  flops, each starting with an input stage beside its lane), power grid, placement, clock trees, routing,
  four ECO stages on extracted wires (slew, capacitance, setup and hold of `func` at the slow corner, its
  hold at the fast corner, and the scan clock balance, setup and hold of `shift`), the closing stage
  that extracts, judges and repairs the routed layout until no slew or capacitance miss is left
  (`runs/closing.rst`), and the GDS.
- The whole sign-off: SIGNOFF PASS on `dc36abb`.
- The flow's timing correlates with the sign-off's within 30 ps on most paths (`runs/parasitics.rst`);
  on the framer's CRC path the two differ by 67 ps.
- The project's own checks: floorplan and scan plan, placed and routed slack against signoff/pending,
  router violations, closing-stage slew and capacitance and clock limits, the scan shift through every
  chain, the four-state reset check, the equivalence proof of the routed netlist, the lane margin
  table, the clock figures on the sign-off's parasitics and the timed lane capture simulation
  (`runs/lane_capture.rst`).
- The hand-off views of release 1.1 (`make views`, read back by `make views-check`, `runs/views.rst`).
- The CRC stage patch at RTL: its unit tests, the bench, mutants and coverage pass in the patched copy
  of the sources (`make eco-unit`, `make eco-function`, tb/README.rst), and `make eco-base` holds the
  base of any ECO to the release 1.1 layout.

Open:
- The framer's CRC path has +0.027 ns at sign-off and -0.040 ns in the flow's own extraction, less
  than the 0.1 ns that moves from layout to layout. Listed in signoff/pending. The CRC stage of
  `eco/rtl.patch` meets its margin on the ECO's placement (+0.838 ns and +3.182 ns on its two sides),
  but the routed wires of the new nets round the SRAM rows came out far longer than estimated (best
  routed: -0.121 ns into the new stage, -0.755 ns on the header's D1 to D2 path), and the router took 6
  minutes or more on each ECO, so base and ECO do not fit CI's 30 minutes (`runs/eco.rst`, design review
  J1 to J6).
- The layout has no spare cells, so any fix after release needs every layer.
- Global routing ends with overflow (5,180 tracks on this layout). Fourteen floorplans with planned
  channels were tried; the best reached 460 tracks, but a routed channel floorplan missed core setup by
  1.85 ns, so the release floorplan is kept (`runs/floorplan_channels.rst`, design review G2). The
  router's detours across the SRAM rows, which the closing stage now catches, come from it.
- The core tree's depth and routed skew follow the placement (design review G6); insertion is 2.883 ns
  at the slow corner against 3.0 ns.
- The scan clock padding of design review G5 is unchanged (optional).
- Hold at the fast corner is thin: +0.019 ns in `func` and +0.020 ns in `shift`, into bank 9's SRAM
  address pins.

## Releases

Release 1.1 is commit `dc36abb` (SIGNOFF PASS, and SIGNOFF PASS from `--release`). It is rebuilt from
its own commit with `git checkout dc36abb` and `make final` (or `make signoff`), from an empty `build/`;
later commits keep its sources, constraints and flow scripts, and `make eco-base` checks that their
routed DEF and netlist still carry its sums. CI on a clean clone of `345d5b7` rebuilt them with those
sums, and passed the whole test command in 23 min 11 s. Release 1.0 is commit
`82c72ed`, whose layout is that of `97a0e51`; it was not signed off (SIGNOFF OPEN, core setup -0.967 ns
and the shift mode open).

Changes in release 1.1, each for a line of an earlier sign-off:
- RTL: slot allocation registers the time synchronizer's time in a stage of its own, registers each
  hit's outcome flags and counts them a cycle later, and the register block registers the event counts
  before adding them (release 1.0 sign-off: `now` to `late_events` -0.939 ns, `c3_bucket` to
  `overflow_events` -0.764 ns, `overrun_events` to `u_regs.overrun` -0.729 ns). A counter shows a hit
  four core cycles after slot allocation decides it (doc/interface.rst).
- Scan: each chain starts with an input stage on its lane's rising capture clock (shift setup -3.83 ns
  from `scan_in[15]`).
- Shift constraints: the reset pins are held high while shifting (shift removal -0.66 ns at
  `rst_reg_n`); doc/integration.rst tells the tester.
- Floorplan: the outline comes from its frozen figures, not from the cell area.
- Closing stage after the last ECO round (sign-off of `6d42284`: slew 2.973 ns at
  `load_slew69440/A`, and core setup -0.087 ns through the same net).
- Testbench and tests: `ts_gray` is sampled inside its output budget; new runs, the drain-read-to-link
  check, and tests that fail on each mutant that survives the bench.

Later commits change documents, run records, the number of jobs in CI with the make rule that it
needed, and a case of the closing stage that the release layout does not meet. CI's flow from an empty
build on commit `d8a213c` writes the release's DEF and netlist byte for byte (DEF sha256
`0d3ac9f6...`), in 17 min 54 s for the whole test command.

## RTL freeze

The RTL is frozen at commit `0834f7e`, with the outline that it fixes: die 4624.32 x 1557.36 um, core
4604.16 x 1534.68 um, and the notch of 2584.80 x 468.72 um in the lower right corner. From here an RTL
change needs a reason from a report, a review finding or a failing test, named in its commit. The one
made since is listed under Releases.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, `solapur_eoc.sv` at the top |
| tb/, model/ | testbench and reference model; `model/protocol` holds the Murphi models |
| tests/ | unit simulations, each with a `run.sh`; the lane capture and scan shift benches of the netlist |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, extraction, ECO, report and view stages in OpenROAD Tcl; the GDS merge and pictures in KLayout |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, model check |
| runs/ | run table and records; `signoff.csv` holds the recorded figures of the whole sign-off |
| tools/ | tool-specific includes, settings and synthesis script; tools/README.rst says which tool runs each step |
| eco/ | the CRC stage as a patch on the released sources, and the stages of a functional ECO on the release 1.1 layout (`eco/README.rst`); not released |

## Building and testing

The test command, which CI runs, is:

    make -j3 test

With three jobs the unit simulations and the bench's mutant runs go beside the flow. It runs the unit simulations, `signoff run --only lock,design,bench,mutants`, the reset from unknown,
the whole flow to the routed DEF, netlist and GDS with the floorplan check, the placed and routed
slack, router violations, the closing stage's slew and capacitance misses and clock tree limits
against signoff/pending, the scan shift through every
chain on the routed netlist, the equivalence proof of that netlist against the RTL, and
`signoff run --early` on the placed DEF. Beside these it runs the CRC stage patch's unit simulations
and function checks in the patched copy of the sources (`make eco-unit`, `make eco-function`) and the
check of the base's sums (`make eco-base`). The ECO's layout stages (`make eco-patch`, `eco-close`,
`eco-reports`, `eco-final`) are not in CI: the patch stage alone took 7 to 14 minutes (`runs/eco.rst`).

`make signoff` builds the layout, runs the whole sign-off with `--record` (about 45 minutes) and then
the project's own checks on it: the lane margin table (`make lane-margins`), the clock figures
(`make clock-figures`), the timed lane capture simulation (`make lane-capture`), the routed slack, the
scan shift and the equivalence proof. `make views` builds the hand-off views into `build/views` and
`make views-check` reads them back. `make model` runs the protocol models.

Stages keep a database each under `build/flow/` and rerun when the content of their inputs changes.
`build/` may be a link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, Verilator, OpenROAD, OpenSTA,
KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, the OpenROAD flow's IHP platform under `$FLOW_HOME`, and
the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst.
