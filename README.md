# Solapur-EOC

Solapur-EOC is the time-sorting readout periphery of a 130 nm hybrid pixel chip, in IHP SG13G2. It takes
48-bit hits from sixteen forwarded-clock column lanes (DDR at 77.5 MHz), sorts them by coarse time into
64 buckets held in twelve 256 x 48 SRAMs, and sends every bucket as a CRC-protected frame on four 16-bit
links from a 155 MHz core. It is one flat level, `solapur_eoc`.

![placement, registers coloured by unit](runs/placed_units.png)

Registers by unit: lanes (blue), group select (orange), slot allocation (red), bank ports (teal), drain
(green), framer (yellow), register block (purple), timestamp (pink); logic and clock cells grey, SRAMs
in outline. The notch for the bias block is the empty lower right corner.

**Release 1.3 is signed off: release 1.2's layout with 2,322 spare cells in its filler space, built by
the spare cell stage (`eco/`, layout of `ad8b71e`, DEF sha256 `e730e33e...`).** The stage starts from
release 1.2's routed database (commit `e299618`, layout of `9e8cf9e`, DEF sha256 `16ebdcd6...`), moves
no cell or clock wire and routes only the spares' tie nets, below Metal4, so release 1.2's paths, trees
and chains stay. The whole sign-off of that layout (`make signoff-spares`, `runs/sign_off.rst`,
"Sign-off of release 1.3") gives SIGNOFF PASS: 30 checks pass and 4 have nothing to judge, with 54.40 mW
on the workload against the goal of at most 80 mW. The release run (`signoff run
signoff/solapur_eoc_spares.toml --release`) gives SIGNOFF PASS as well: 31 checks pass, the record check
among them, and 3 have nothing to judge. The project's own checks pass on the same layout (`make
signoff-spares`): lane margin table, clock figures, timed lane capture, routed slack, the scan shift of
31,885 flops in 16 chains, the equivalence proof, and the floorplan and scan check with the spares
counted apart. The two aims beyond the limits stay as in release 1.2 and stand as own rows in
signoff/pending: core setup +0.0217 ns at the slow corner (aim +0.1 ns) and hold +0.0199 ns in shift at
the fast corner (aim +0.02 ns).

Release 1.3.1, a metal-only ECO on release 1.3's spares, is not released. It meets the hold aim (+0.0254
ns in shift at the fast corner, aim +0.02 ns) with one spare delay cell and new wires on Metal1 to
Metal3 only, but three attempts on the setup aim were rejected on extracted wires or by the frozen check
(`runs/spares_eco.rst`), so its setup goal of +0.1 ns stands in signoff/pending at +0.0218 ns. The worst
path loses its time on a 3.6 mm route that detours round the lower SRAM row on Metal5, which a change
that holds Metal5 cannot reroute. Release 1.3 therefore stands.

## Targets and results

Figures come from the whole sign-off of release 1.3's layout (`make signoff-spares`,
`runs/sign_off.rst`, "Sign-off of release 1.3") unless another run is named; release 1.2's are beside
them there. The flow's figures are its own extraction at the slow corner.

| target | specification | measured | run |
|---|---|---|---|
| power on the workload | at most 80 mW at the typical corner | 54.40 mW (release 1.1: 109.19 mW); sequential 25.99, clock network 25.01, combinational 3.15, leakage 0.06 | sign-off power and goals |
| throughput on the links | at least 155 Mhit/s | 190.7 Mhit/s | bench `+test=workload +seed=1` |
| bench on the RTL and the netlist | every run passes | 32 of 32 items; gate-level simulation 20 of 20 | sign-off bench, gatesim |
| coverage | 90% of lines and branches | 99.0% of lines, 96.6% of branches | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 95.0% (19 of 20); each of the five survivors fails a unit test or a bound check (tb/README.rst) | sign-off mutants |
| size | about 105,000 cells (size check up to 315,000) | 109,118 synthesized, 101,338 without buffers and ties | sign-off size |
| utilization | 62% at the start | 65.1% routed, spares included (release 1.2: 64.7%) | sign-off placement |
| die area | at most 7,201,732 um2 (the frozen outline) | 7,201,731 um2 | sign-off goals |
| core setup, `func` | slack at least 0, slow, typical and fast | +0.0217 ns slow (slot allocation's C3 bucket into C4's valid); +0.976 typical; +0.181 fast; flow +0.002 slow | sign-off slack, `eco/judge.tcl` |
| hold, `func` and `shift` | slack at least 0, every corner | `func` +0.104 slow, +0.117 typical, +0.035 fast; `shift` +0.256, +0.111, +0.0199 | sign-off slack |
| `shift` setup and port timing | slack at least 0 | setup +14.217 slow, +16.098 typical, +17.073 fast; port skew 0.38 ns (at most 1.2) | sign-off slack, clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over, both modes, every corner | sign-off electrical |
| core clock insertion and skew | at most 3.0 ns and 0.8 ns | 2.278 to 2.824 ns, skew 0.546 ns slow (behind the gates 2.410 to 2.824 ns, 7,712 pins; free 2.278 to 2.709 ns); 0.991 to 1.298 ns, 0.307 ns fast | `make clock-figures` on the sign-off's parasitics (`make signoff-spares`) |
| lane capture clock spread | at most 0.4 ns | 0.225 ns at most (capture0, slow), 0.032 ns (fast) | `make clock-figures` (`make signoff-spares`) |
| lane capture margins | positive on both edges, both corners | all positive: slow hold +0.104 ns (falling), +0.318 ns (rising) at least; fast setup +0.181 ns at least; timed simulation passes at both corners (25,216 checks each) | `make lane-margins`, `make lane-capture` (`make signoff-spares`) |
| static IR drop | at most 3% per rail (1% given to the block) | 0.109% (1.30 mV), fed over the TopMetal1 straps | sign-off ir |
| routing | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5, 0 router violations, 12.1 m of wire; global route ends with 8,392 overflowed tracks (open) | sign-off routing, flow |
| DRC and LVS | no marker; clean | 0 markers (extra rules left out); LVS clean | sign-off drc, lvs |
| spare cells | about 125 grid groups; timing singles within 15 um of the near-critical drivers; no spare flop | 126 groups, 216 singles, 594 tie cells (2,322 cells, 26,341 um2), only tie nets routed, Metal4 and above unchanged; 146 of 362 drivers without a single | spare stage, sign-off frozen |
| aims of release 1.3.1 (goals of its configuration) | setup at least +0.1 ns, hold at least +0.02 ns | setup +0.0218 ns (missed), hold +0.0254 ns (met); SIGNOFF OPEN on that goal alone; not released | whole sign-off of `signoff/solapur_eoc_metal.toml` |

Power by unit, flop and tree power in mW from the sign-off power runs (`scripts/power_by_unit.py`,
`runs/power.rst`):

| unit | release 1.1 | release 1.2 |
|---|---|---|
| bank ports | 20.70 + 10.20 | 4.60 + 4.60 |
| slot allocation | 19.61 + 8.44 | 3.89 + 5.30 |
| lanes, core side | 11.09 + 5.65 | 5.04 + 4.62 |
| register block and port | 5.60 + 2.27 | 5.42 + 2.88 |
| framer | 4.82 + 2.05 | 1.22 + 1.19 |
| group select | 3.37 + 1.61 | 2.19 + 2.00 |
| drain | 3.45 + 1.50 | 1.53 + 2.00 |
| lanes, lane side | 1.72 + 2.47 | 1.71 + 1.98 |
| time synchronizer and other | 0.65 + 0.37 | 0.64 + 0.43 |
| all registers and tree | 71.01 + 34.56 | 26.25 + 25.00 |

## What is closed and what is open

Closed:
- The RTL of every unit with the core clock gates and the CRC stage, the bucket store's Murphi models
  (`make model`), the testbench and reference model, unit simulations (each gated group checked at
  every edge; every one of the 183 core clock gates held closed once, and the bucket and bank queue
  gates also from after reset, each run seen to fail, `make held-gates`), coverage and the mutation
  check, with a unit test or bound check that fails on each mutant that survives the bench.
- Constraints for both modes; synthesis, floorplan, scan swap and stitching (16 chains, gated flops in
  their chains), power grid, placement with the CRC stage held in its own region, clock trees with the
  gated trees built first, routing, three ECO stages on extracted wires, the closing stage, the skew
  stage and the GDS.
- The spare cell stage (release 1.3) and its whole sign-off; the metal-only ECO stage and its scratch
  routing with every other net held.
- The project's own checks: floorplan and scan plan (spares counted apart), placed and routed slack
  against signoff/pending, router violations, closing-stage slew and capacitance and clock limits, the
  gate check of the tree (`make clock-gates`), the scan shift through every chain, the four-state reset
  check, the equivalence proof of the routed netlist, the lane margin table, the clock figures on the
  sign-off's parasitics and the timed lane capture simulation.
- The hand-off views of release 1.3 (`make views`, read back by `make views-check`: 47 checks pass,
  `runs/views.rst`).

Open:
- The setup aim (own row in signoff/pending and the goal of release 1.3.1): core setup at sign-off
  +0.0222 ns in release 1.2, +0.0217 ns in release 1.3 and +0.0218 ns in release 1.3.1, against +0.1 ns. The hold aim
  is met only in release 1.3.1, which is not released; releases 1.2 and 1.3 keep +0.0199 ns.
- 146 of the 362 drivers chosen for a timing spare had no filler space with free tracks within 15 um.
- Routed, the gated subtrees come out up to 0.3 ns from the free ones, because the tree stage balances
  them on estimated wires; the skew stage delays 37 leaves to close setup (`runs/gated_layouts.rst`).
- Global routing ends with overflow (8,392 tracks on this layout; design review G2). Nets that cross an
  SRAM row are routed round it, some by a few millimetres on Metal5 (the worst setup path among them).
- The scan clock padding of design review G5 is unchanged (optional).

## Releases

Release 1.3 is the spare cell stage on release 1.2's layout. Its layout is that of `ad8b71e` (spares
DEF sha256 `e730e33e...`); later commits change documents, run records, pending rows, the views'
source and CI's settings, not the RTL, constraints, flow or ECO stages. It adds no logic: 126 grid
groups and 216 timing singles of spare gates, tied low, with open outputs (doc/specification.rst,
"Spare cells"). `make spares` builds it from an empty `build/`.

Release 1.3.1 (the metal-only ECO of `eco/metal_swaps.tsv`) is not released: its setup goal is missed
(`runs/spares_eco.rst`). Its whole sign-off (`signoff run signoff/solapur_eoc_metal.toml --record`) gives
SIGNOFF OPEN: 29 checks pass, among them frozen (no cell added, removed, resized or moved, 3 nets routed
again, base layers and Metal4 and above unchanged), equivalence, DRC and LVS, and the goals check is open
on the setup goal alone, which signoff/pending lists. On its layout and that run's parasitics the
project's own checks pass: routed slack, floorplan and scan check, lane margin table (equal to release
1.3's), clock figures, timed lane capture at both corners, scan shift and equivalence proof
(`runs/spares_eco.rst`, run at `3d67950`).

Release 1.2 is commit `e299618`, whose layout is that of `9e8cf9e` (SIGNOFF PASS from the whole
sign-off, and SIGNOFF PASS from `--release`, 30 checks). It is rebuilt and signed off from its own
commit with `git checkout e299618` and `make signoff` from an empty `build/`; from this commit
`make signoff-base` does the same on the same layout, which the flow here rebuilds byte for byte (DEF
sha256 `16ebdcd6...`, checked by `make eco-base`). Changes in release 1.2, each for a line of a report:
- RTL: core registers that hold in most cycles are clock-gated, 183 gates over 7,712 flops (power run
  of release 1.1, `runs/power.rst`: registers and their tree 105.6 of 109.2 mW).
- RTL: the CRC stage in the drain and framer (sign-off of release 1.1: +0.027 ns at sign-off and
  -0.040 ns in the flow on the transfer register to the framer's CRC).
- Flow: gated trees built first, the CRC stage's region, router calls of eight iterations with
  follow-ups, the skew stage with its scan-input guard (`runs/gated_layouts.rst`).

Release 1.1 is commit `dc36abb` (SIGNOFF PASS, and SIGNOFF PASS from `--release`), signed off before
the power goal was added to the limits; with the goal its 109.19 mW would fail. It is rebuilt from its
own commit with `git checkout dc36abb` and `make final` (or `make signoff`) from an empty `build/`. The
CRC stage's ECO stages on its layout, which did not meet their routed aims (`runs/eco.rst`), stand at
`c48be49`. Release 1.0 is commit `82c72ed`, whose layout is that of `97a0e51`; it was not signed off.

## RTL freeze

The RTL is frozen at commit `0834f7e`, with the outline that it fixes: die 4624.32 x 1557.36 um, core
4604.16 x 1534.68 um, and the notch of 2584.80 x 468.72 um in the lower right corner. From here an RTL
change needs a reason from a report, a review finding or a failing test, named in its commit. Those
made since are listed under Releases.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, `solapur_eoc.sv` at the top |
| tb/, model/ | testbench and reference model; `model/protocol` holds the Murphi models |
| tests/ | unit simulations and the port-level bench `tests/ports`, each with a `run.sh`; the lane capture and scan shift benches of the netlist |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, extraction, ECO, report and view stages in OpenROAD Tcl; the GDS merge and pictures in KLayout |
| eco/ | the spare cell stage and the metal-only ECO on release 1.2's routed layout, their scratch routing and splice, and the lists they read |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, model check |
| runs/ | run table and records; `signoff.csv` holds the recorded figures of the whole sign-off |
| tools/ | tool-specific includes, settings and synthesis script; tools/README.rst says which tool runs each step |

## Building and testing

The test command, which CI runs, is:

    make -j10 test

It runs the unit simulations, `signoff run --only lock,design,bench,mutants,coverage`, the reset from unknown,
the whole flow to the routed DEF, netlist and GDS with the floorplan check, the placed and routed slack,
router violations, the closing stage's slew and capacitance misses and clock tree limits against
signoff/pending, `signoff run --early` on the placed DEF, and the equivalence proof of the routed
netlist. It then checks the flow's DEF and netlist against release 1.2's sums, builds the spare cell
stage and the metal-only ECO on them, and checks their router violations and routed slack against
signoff/pending and their floorplan and scan plan, spares counted apart. Each check beside the flow gets
a job of its own, at a lower priority and on the last seven processors, so that no flow stage waits for
a job slot. On a clean clone of `ee0de77`, with nothing else running on the machine, CI passed in 23 min
59 s (25 min 41 s on `9cc93a2`), and rebuilt release 1.2's DEF and both ECO layouts byte for byte
(`runs/ci.rst`). A run writes about 14 GB under `build/`; `.ci/run` stops at once with a message when
less than 25 GB is free there (`CI_MIN_FREE_GB` sets the bound).

`make signoff` builds release 1.2's layout, checks its DEF and netlist against `eco/base.sha256`, builds
both ECO stages and their GDS, and signs off each ECO configuration with `--record`
(`signoff/solapur_eoc_spares.toml`, then `signoff/solapur_eoc_metal.toml`, about 50 minutes each), each
followed by the project's own checks on its layout: the lane margin table, the clock figures, the timed
lane capture simulation, the routed slack, the scan shift, the equivalence proof and the floorplan and
scan check with the spares counted apart. `make signoff-base` signs off release 1.2's own layout in the
same way. `make views` builds the hand-off views of the released layout into `build/views` and `make
views-check` reads them back. `make held-gates` holds every core clock gate closed once, and `make
model` runs the protocol models.

Stages keep a database each under `build/flow/` and rerun when the content of their inputs changes.
`build/` may be a link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, Verilator, OpenROAD, OpenSTA,
KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, the OpenROAD flow's IHP platform under `$FLOW_HOME`, and
the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst.
