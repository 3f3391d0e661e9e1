# Solapur-EOC

Solapur-EOC is the time-sorting readout periphery of a 130 nm hybrid pixel chip, in IHP SG13G2. It takes
48-bit hits from sixteen forwarded-clock column lanes (DDR at 77.5 MHz), sorts them by coarse time into
64 buckets held in twelve 256 x 48 SRAMs, and sends every bucket as a CRC-protected frame on four 16-bit
links from a 155 MHz core. It is one flat level, `solapur_eoc`.

![routed layout](runs/routed.png)

The block is **not signed off**. It has been synthesized, placed, given clock trees, routed with no
router violation and streamed to GDS at full size, and the whole sign-off has run once on that layout
(commit `0834f7e`, `runs/sign_off.rst`; its DRC deck had not finished when the record was written).
The sign-off fails: core setup at the slow corner, SRAM input
hold, the lane capture window at the slow corner, slew and capacitance on long nets, the shift mode's
hold, and more, each listed in signoff/pending. RTL freeze is declared (below) with one change
already due, the delay line's length.

## Targets and results

Figures come from the runs named. The layout figures are from commit `0834f7e`.

| target | specification | measured | run |
|---|---|---|---|
| throughput on the links | at least 155 Mhit/s | 189.5 Mhit/s | bench `+test=workload +seed=1` |
| bench runs on the RTL | all pass, under 40 s | 10 of 10 pass | whole sign-off, `runs/sign_off.rst` |
| coverage | 90% of lines and branches | 98.9% of lines, 95.8% of branches | `signoff run --only coverage` at `b0de105` |
| mutants caught | 85% of 30, 70% of 20 in control logic | 86.7%, 95% | `signoff run --only mutants` at `b0de105` |
| size | about 105,000 cells (size check up to 315,000) | 105,197 without synthesis buffers at depth 24 | synthesis, `runs/placed_timing.rst` |
| starting utilization | 62% over the L shape | 64.6% placed | `runs/placed_timing.rst` |
| core clock, placed | WNS within 5% of 6.451 ns | -0.03 ns at `37e7bfd`; -0.65 ns at `0834f7e` | `runs/placed_timing.rst`, `runs/routed.rst` |
| core clock, routed, sign-off | 6.451 ns, slack at least 0 | setup -8.40 ns slow; hold -0.37 ns slow, -0.20 ns fast | `runs/sign_off.rst` |
| core clock insertion and skew | at most 3.0 ns, 0.8 ns | 1.30 ns, 0.26 ns slow; 0.56 ns, 0.11 ns fast (flow's extraction) | `runs/routed.rst` |
| lane capture clock spread | at most 0.4 ns | 0.26 ns slow, 0.04 ns fast | `runs/routed.rst` |
| lane capture margins | positive from extracted parasitics | fast setup +0.40 ns; slow hold -0.12 (rising) and -0.40 ns (falling) | `runs/lane_margins.rst` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, 0 router violations | `runs/routed.rst` |
| static IR drop | at most 3% per rail | see the sign-off record | `runs/sign_off.rst` |

## What is closed and what is open

Closed:
- The RTL of every unit, the bucket store's Murphi models (`make model`), the testbench and reference
  model, unit simulations, coverage and the mutation check.
- Constraints for both modes, synthesis, floorplan, scan swap and stitching (16 chains of 1,981 or 1,982
  flops), power grid, placement, clock trees, routing, a hold ECO on extracted wires, and the GDS.
- The project's own checks: floorplan and scan plan, placed and routed slack against signoff/pending,
  router violations and clock tree limits, the scan shift simulation through every chain, the
  four-state reset check, the equivalence proof of the routed netlist, and the lane margin table.
- One whole sign-off run in both modes at every corner, recorded with its misses.

Open (signoff/pending lists every miss; `runs/sign_off.rst` has the excerpts):
- Core setup at the slow corner (-8.40 ns in the sign-off) and slew and capacitance limits on long
  nets. The flow's own extraction, one corner a session, reads far more optimistic (+0.33 ns, no limit
  broken); the cause of the difference is not found, so the flow's repairs fall short.
- SRAM input hold at every corner: the hold ECO counts setup over the whole design and gives its
  buffers back.
- The lane capture window sits about 0.4 ns late at the slow corner; one delay cell less is due.
- Shift-mode hold on the lane inputs and the register port outputs, and two reset synchronizers whose
  first stage feeds a lockup latch in its scan chain.
- Supply pins cut off in the first row above the notch, whose lower rail has no via up to TopMetal1.
- Global routing of a second placement of the same design overflowed in the router band; the
  routed layout depends on this placement.
- The lane capture multicycle paths rest on the specification's derivation and the timer trial in
  `runs/lane_capture_exceptions.rst`; no testbench assertion covers them.

## RTL freeze

The RTL is frozen at commit `0834f7e`, with the outline that it fixes: die 4624.32 x 1557.36 um, core
4604.16 x 1534.68 um, and the notch of 2584.80 x 468.72 um in the lower right corner. From here an RTL
change needs a reason from a report, a review finding or a failing test, named in its commit. The
first such change is due: one delay cell less in `eoc_lane_delay`, from the lane margin table.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, `solapur_eoc.sv` at the top |
| tb/, model/ | testbench and reference model; `model/protocol` holds the Murphi models |
| tests/ | unit simulations, each with a `run.sh` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, ECO and report stages in OpenROAD Tcl; the GDS merge in KLayout |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, model check |
| runs/ | run table and records |
| tools/ | tool-specific include and synthesis script; tools/README.rst says which tool runs each step |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the unit simulations, `signoff run --only lock,design,bench,mutants`, the reset from unknown,
the whole flow to the routed DEF, netlist and GDS with the floorplan check, the placed and routed
slack, router violations and clock tree limits against signoff/pending, the scan shift through every
chain on the routed netlist, the equivalence proof of that netlist against the RTL, and
`signoff run --early` on the placed DEF. `make signoff` builds the layout and runs the whole sign-off
(about an hour) and then the project's own checks on it, `make lane-margins` the lane margin table from
its parasitics, and `make model` the protocol models.

Stages keep a database each under `build/flow/` and rerun when the content of their inputs changes.
`build/` may be a link to a cache folder.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD, KLayout, the
IHP SG13G2 PDK under `$PDK_ROOT`, the OpenROAD flow's IHP platform under `$FLOW_HOME`, and the
synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst.
