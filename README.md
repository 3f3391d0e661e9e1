# Solapur-EOC

Solapur-EOC is the time-sorting readout periphery of a 130 nm hybrid pixel chip, in IHP SG13G2. It takes
48-bit hits from sixteen forwarded-clock column lanes (DDR at 77.5 MHz), sorts them by coarse time into
64 buckets held in twelve 256 x 48 SRAMs, and sends every bucket as a CRC-protected frame on four 16-bit
links from a 155 MHz core. It is one flat level, `solapur_eoc`.

![placement, registers coloured by unit](runs/placed_units.png)

Registers by unit: lanes (blue), group select (orange), slot allocation (red), bank ports (teal), drain
(green), framer (yellow), register block (purple), timestamp (pink); logic and clock cells grey, SRAMs
in outline. The notch for the bias block is the empty lower right corner.

**The head of this repository is release 1.4, signed off: the whole sign-off of its layout gives
SIGNOFF PASS, and the project's own checks pass on it.** Release 1.4's RTL mends three defects of
release 1.3's. Its drain starts a waiting closure with no idle link position before it, two a cycle
where the first is empty, so that frames of every size leave at the rate table's figures (specification,
Link bandwidth and Drain to pin); a hit whose time enters the window as it is sorted is stored or counted
early, never late; and the core reset reaches the register port's read data and done flag only at
`clk_reg` edges. The flow has laid it out anew: the floorplan places every bank's write queue under its
SRAM's data pins, and the tree stage copies each core clock gate for every close group of its registers,
which brought the core clock insertion at the slow corner from 3.323 ns to 2.653 ns on the sign-off's
parasitics (`runs/release_1_4.rst`, run 4).

The whole sign-off of release 1.4's layout (`make signoff` at `fa32403`, `runs/sign_off.rst`, "Sign-off of
release 1.4, run 4") passes 29 checks, with slack in both modes at every corner (setup +0.112 ns, hold
+0.0012 ns at their worst), DRC, LVS, IR drop, power (62.54 mW against at most 80 mW) and the mutants
(26 of 30 with the port bench). At a release the locked top-level bench counts alone, and it catches 24
of 30 (bar 26), so the release run of this layout (`--release`) fails on the mutants alone, with its other
29 checks passing, the record check among them (`runs/sign_off.rst`). The layout
is rebuilt byte for byte by `make final` from the commit (DEF sha256 `1ccd4f18...`).

Release 1.3 is release 1.2's layout with 2,322 spare cells in its filler space, built by the spare
cell stage (`eco/`, DEF sha256 `e730e33e...`). Its whole sign-off (`make signoff-spares` at `0faf8d5`,
`runs/sign_off.rst`, "Sign-off of release 1.3") gives SIGNOFF PASS, and so does its release run. Release
1.3.1, a metal-only ECO on its spares, was not released (`runs/spares_eco.rst`).

## Targets and results

Figures come from the whole sign-off of release 1.4's layout and the project's own checks on its
parasitics (`make signoff` at `fa32403`, `runs/sign_off.rst`, "Sign-off of release 1.4, run 4") unless
another run is named; release 1.3's are beside them there. The flow's figures are its own extraction at
the slow corner.

| target | specification | measured | run |
|---|---|---|---|
| power on the workload | at most 80 mW at the typical corner | 62.54 mW (release 1.3: 54.40 mW); clock network 31.17, sequential 27.20, combinational 3.82, leakage 0.06 | sign-off power and goals |
| throughput on the links | at least 155 Mhit/s | 191.1 Mhit/s; backlogged frames of every size leave at the rate table's figures | bench `+test=workload +seed=1`; `tests/drain_rate`, `tests/ports` |
| bench on the RTL and the netlist | every run passes | 32 of 32 items, port bench 4 of 4; gate-level simulation 20 of 20 | sign-off bench, gatesim; `tests/ports/run.sh` |
| coverage | 90% of lines and branches | 99.1% of lines, 97.2% of branches (96.8% by the top-level bench alone) | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30) with the port bench, 95.0% (19 of 20); **80.0% (24 of 30) by the top-level bench alone, which binds at a release** | sign-off mutants |
| size | about 105,000 cells (size check up to 315,000) | 115,352 synthesized, 107,447 without buffers and ties | sign-off size |
| utilization | 62% at the start | 66.0% routed | sign-off placement |
| die area | at most 7,201,732 um2 (the frozen outline) | 7,201,731 um2 | sign-off goals |
| core setup, `func` | slack at least 0, slow, typical and fast | +0.112 ns slow; +0.974 typical; +0.180 fast; flow +0.100 slow; placed -1.48 (listed) | sign-off slack; flow |
| hold, `func` and `shift` | slack at least 0, every corner | `func` +0.097 slow, +0.167 typical, +0.083 fast; `shift` +0.240, +0.097, +0.0012 | sign-off slack |
| `shift` setup and port timing | slack at least 0 | setup +13.707 slow, +15.721 typical, +16.863 fast | sign-off slack, clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over, both modes, every corner | sign-off electrical |
| core clock insertion and skew | at most 3.0 ns and 0.8 ns | 2.289 to 2.653 ns, skew 0.365 ns slow (behind the gates 2.306 to 2.609 ns on 8,300 pins; free 2.289 to 2.653 ns); 1.010 to 1.269 ns, skew 0.259 ns fast | `make clock-figures` on the sign-off's parasitics; flow 2.295 to 2.677 ns |
| lane capture clock spread | at most 0.4 ns | 0.224 ns at most (capture6, slow), 0.032 ns (fast) | `make clock-figures` |
| lane capture margins | positive on both edges, both corners | all positive: slow hold +0.097 ns (falling), +0.307 ns (rising) at least; fast setup +0.180 ns at least; timed simulation passes at both corners (25,216 checks each) | `make lane-margins`, `make lane-capture` |
| static IR drop | at most 3% per rail (1% given to the block) | 0.115% (1.38 mV), fed over the TopMetal1 straps | sign-off ir |
| routing | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5, 0 router violations, 12.6 m of wire; global route ends with 3,689 overflowed tracks | sign-off routing, flow |
| DRC and LVS | no marker; clean | 0 markers (extra rules left out); LVS clean | sign-off drc, lvs |

Release 1.3's figures (the signed-off release before this one) are in `runs/sign_off.rst`, "Sign-off of
release 1.3", and in the README of `0faf8d5`.

Power by unit, flop and tree power in mW from the sign-off power runs (`scripts/power_by_unit.py`,
`runs/power.rst`; release 1.4 in `runs/power_1v4_units.tsv`, of run 3's layout):

| unit | release 1.1 | release 1.2 | release 1.4 (run 3) |
|---|---|---|---|
| bank ports | 20.70 + 10.20 | 4.60 + 4.60 | 4.78 + 4.88 |
| slot allocation | 19.61 + 8.44 | 3.89 + 5.30 | 4.18 + 7.18 |
| lanes, core side | 11.09 + 5.65 | 5.04 + 4.62 | 5.12 + 5.09 |
| register block and port | 5.60 + 2.27 | 5.42 + 2.88 | 5.43 + 3.04 |
| framer | 4.82 + 2.05 | 1.22 + 1.19 | 1.55 + 2.13 |
| group select | 3.37 + 1.61 | 2.19 + 2.00 | 2.26 + 2.08 |
| drain | 3.45 + 1.50 | 1.53 + 2.00 | 1.57 + 2.33 |
| lanes, lane side | 1.72 + 2.47 | 1.71 + 1.98 | 2.05 + 2.53 |
| time synchronizer and other | 0.65 + 0.37 | 0.64 + 0.43 | 0.66 + 0.45 |
| all registers and tree | 71.01 + 34.56 | 26.25 + 25.00 | 27.59 + 29.70 |

## What is closed and what is open

Closed:
- The RTL of every unit, with release 1.4's mends of the drain's frame starts, the window edge and the
  register port's reset crossing; the bucket store's Murphi models (`make model`, not rerun on release
  1.4's pipeline, doc/model_check.rst), the testbench and reference model, the port-level bench
  `tests/ports` (frame starts, window edge, bank stalls, lane capture in test mode), unit simulations
  (each gated group checked at every edge; every one of the 204 core clock gates of the RTL held closed
  once, and the bucket and bank queue gates also from after reset, each run seen to fail, `make
  held-gates`) and coverage (99.1% of lines, 97.2% of branches).
- Constraints for both modes; synthesis, floorplan with the bank queues under their SRAMs' data pins,
  scan swap and stitching (16 chains), power grid, placement with the CRC stage held in its own region,
  clock trees with copies of far-spread core gates and the gated trees built first, routing, three ECO
  stages on extracted wires, the closing stage, the skew stage under the insertion limit and the GDS.
- The hand-off views of release 1.4's layout (`make views`, read back by `make views-check`: 47 checks
  pass, view timing equal to sign-off in every mode and corner, `runs/views.rst`).
- The whole sign-off of release 1.4's layout (SIGNOFF PASS) and the project's own checks on it: floorplan
  and scan plan, placed and routed slack against signoff/pending, router violations, closing-stage slew
  and capacitance and clock limits, the gate check of the tree (`make clock-gates`: no gate on a leaf
  buffer), the scan shift through every chain, the four-state reset check, the equivalence proof of the
  routed netlist with the gate copies merged after their inputs are checked, the lane margin table, the
  clock figures on the sign-off's parasitics and the timed lane capture simulation.

Open (release 1.4):
- The release bar on the mutants: the locked top-level bench alone catches 24 of 30 (bar 26), so the
  release run fails on the mutants alone. The port
  bench's `bank_stall` and `scan_capture` runs catch 8 and 16 and count at sign-off, not at a release.
  Survivors 15, 18, 20 and 27 change nothing that the interface note states exactly
  (`runs/release_1_4.rst`).
- The shift hold aim at the fast corner: +0.0012 ns against +0.02 ns, between two neighbours of a scan
  chain behind different copies of one gate (signoff/pending). The setup aim of +0.1 ns is met (+0.112 ns).
- Placed slack -1.48 ns, closed by the later stages (signoff/pending).
- The timed lane capture check leaves out timing checks before every lane's first clock edge; its first
  run on run 3's layout failed on ten checks at lane 10's first edge, before the netlist had settled.
- The tree stage's result moves by up to 0.4 ns with small changes of its input (trials F and G of
  `runs/release_1_4.rst`), and the routed setup margin comes from the skew stage's 80 delayed leaves, so
  a change ahead of the tree stage needs its insertion and slack judged again.
- Release 1.4's layout has no spare cells; the spare cell stage works on release 1.2's layout only.
- Global routing ends with overflow (3,689 tracks on this layout; design review G2); the scan clock
  padding of design review G5 is unchanged (optional).

## Releases

Release 1.4 is this commit's flow layout, signed off (above). Its changes, each for a failing test or a
report line named in its commit: the drain and framer start up to two frames a cycle with eleven header
credits, slot allocation offers two closures with registered empty flags, the group select's window
test travels with each hit, the register port takes the core reset at clock edges, the floorplan places
the bank queues, and the tree stage copies far-spread core clock gates under a tighter skew bound, with
the skew stage held under the insertion limit. Run 3's layout of the same RTL, whose core insertion
missed the limit, also gives SIGNOFF PASS with the port bench's `scan_capture` run (at `bcbb8bb`).

Release 1.3 is the spare cell stage on release 1.2's layout. Its layout is that of `ad8b71e` (spares
DEF sha256 `e730e33e...`). It adds no logic: 126 grid groups and 216 timing singles of spare gates,
tied low, with open outputs (doc/specification.rst, "Spare cells"). The spare cell stage and the
metal-only ECO of release 1.3.1 start from release 1.2's layout, which the flow here no longer builds;
their scripts and configurations stay in `eco/`, and they run at `0faf8d5` (`make spares`, `make
metal`, `make signoff` from an empty `build/`, the flow rebuilding release 1.2's DEF byte for byte,
sha256 `16ebdcd6...`).
Release 1.3.1 (the metal-only ECO of `eco/metal_swaps.tsv`) is not released: its setup goal is missed
(`runs/spares_eco.rst`).

Release 1.2 is commit `e299618`, whose layout is that of `9e8cf9e` (SIGNOFF PASS from the whole
sign-off, and SIGNOFF PASS from `--release`, 30 checks). It is rebuilt and signed off from its own
commit with `git checkout e299618` and `make signoff` from an empty `build/`. Changes in release 1.2,
each for a line of a report:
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
| eco/ | the spare cell stage and the metal-only ECO on release 1.2's routed layout, their scratch routing and splice, the lists they read and their sign-off configurations; not part of the build (they run at `0faf8d5`) |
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
netlist. Each check beside the flow gets a job of its own, at a lower priority and on the last seven
processors, so that no flow stage waits for a job slot. On a clean clone of `34dcb73` CI passed in
23 min 44 s, beside other runs, and rebuilt the DEF of release 1.4's sign-off byte for byte
(`runs/ci.rst`). A run writes
about 14 GB under `build/`; `.ci/run` stops at once with a message when less than 25 GB is free there
(`CI_MIN_FREE_GB` sets the bound).

`make signoff` builds the flow's layout and signs it off with `--record` (about an hour), followed by
the project's own checks on it: the lane margin table, the clock figures, the timed lane capture
simulation, the routed slack, the scan shift and the equivalence proof (`make equiv-copies-bad` shows
that the merge of the gate copies refuses a copy with another enable). `make views` builds the hand-off
views of the flow's layout into `build/views` and `make views-check` reads them back. `make held-gates`
holds every core clock gate closed once, and `make model` runs the protocol models.

Stages keep a database each under `build/flow/` and rerun when the content of their inputs changes.
`build/` may be a link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, Verilator, OpenROAD, OpenSTA,
KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, the OpenROAD flow's IHP platform under `$FLOW_HOME`, and
the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst.
