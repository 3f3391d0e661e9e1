# Solapur-EOC

Solapur-EOC is the time-sorting readout periphery of a 130 nm hybrid pixel chip, in IHP SG13G2. It takes
48-bit hits from sixteen forwarded-clock column lanes (DDR at 77.5 MHz), sorts them by coarse time into
64 buckets held in twelve 256 x 48 SRAMs, and sends every bucket as a CRC-protected frame on four 16-bit
links from a 155 MHz core. It is one flat level, `solapur_eoc`.

![placed layout](runs/placed.png)

The block is **not signed off**. It has been synthesized and placed at full size. The clock tree,
routing, GDS and a whole sign-off run are still to come. Placed, every clock is within 5% of its period.

## Targets and results

Figures come from the runs named, on the commit that adds each run record (the RTL changed last with `runs/placed_timing.rst`).

| target | specification | measured | run |
|---|---|---|---|
| throughput on the links | at least 155 Mhit/s | 189.5 Mhit/s | bench `+test=workload +seed=1` |
| bench runs on the RTL | all pass, under 40 s | 10 of 10 pass, 37.4 s one after another | bench, all runs |
| mutants caught | 85% of 30, 70% of 20 in control logic | 90%, 85% | `signoff run --only mutants` at `9ce5302` |
| size | about 105,000 cells (size check up to 315,000) | 105,288 without synthesis buffers, 113,827 with | synthesis, `runs/first_placement.rst` |
| lane buffer depth | 4 to 24, nearest 105,000 cells | 24 | `runs/lane_fifo_share.rst` |
| starting utilization | 62% over the L shape | 64.8% placed (62% at floorplan) | `runs/placed_timing.rst` |
| core clock, slow corner, placed | 6.451 ns, WNS within 5% (0.32 ns) | WNS -0.03 ns, TNS -0.13 ns | `runs/placed_timing.rst` |
| lane clocks, slow corner, placed | 12.903 ns | WNS +4.00 ns worst lane | `runs/placed_timing.rst` |
| bunch and register clocks | 25 ns, 100 ns | +11.41 ns, +46.43 ns | `runs/placed_timing.rst` |
| core clock insertion and skew | at most 3.0 ns, 0.8 ns | not built yet | |
| lane capture clock spread | at most 0.4 ns | not built yet | |
| lane capture margins, both edges and corners | positive from extracted parasitics | not measured yet; 0.15 to 0.54 ns before wires | specification, lane capture |
| signal layers | Metal1 to Metal5 | set in the flow, not routed yet | |
| static IR drop | at most 3% per rail | not measured yet | |

## What is closed and what is open

Closed:
- The RTL of every unit, one module per file, with the wrappers that hold the kit cells.
- The bucket store's ordering rules, model-checked in Murphi before its RTL (`make model`, outside CI;
  see doc/model_check.rst).
- The self-checking testbench and its reference model (tb/, model/), all ten runs passing, and the
  mutation check.
- Unit simulations of the lane buffer at depths 4, 12, 16 and 24, the time synchronizer, the register
  port, the framer and slot allocation (tests/).
- Constraints for the functional and shift modes, synthesis, floorplan, scan swap, power grid,
  placement and scan stitching; the floorplan check (scripts/check_floorplan.tcl).

Open (signoff/pending lists the misses that CI allows):
- Placed core timing: -0.03 ns on the framer's CRC register, inside the 5% bound; hold is repaired
  only with the clock tree.
- Clock trees, routing, GDS, the lane margin table, the core insertion and skew measurement, IR drop,
  and a whole sign-off run in both modes.
- Coverage is not measured yet.
- The lane capture multicycle paths rest on the derivation in the specification and the timer trial in
  `runs/lane_capture_exceptions.rst`; no testbench assertion covers them.
- No gate-level simulation, equivalence proof or crossing check has been run yet.
- Scan shift simulation through every chain and the four-state reset check.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, `solapur_eoc.sv` at the top |
| tb/, model/ | testbench and reference model; `model/protocol` holds the Murphi models |
| tests/ | unit simulations, each with a `run.sh` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, scan, power grid and placement stages, in OpenROAD Tcl |
| scripts/ | the project's own checks on the placed design |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, model check |
| runs/ | run table and records |
| tools/ | tool-specific include and synthesis script; tools/README.rst says which tool runs each step |

## Building and testing

The test command, which CI runs, is:

    make test

It runs the unit simulations, `signoff run --only lock,design,bench,mutants`, the flow through placement with
the floorplan check, the placed slack against signoff/pending, and `signoff run --early` on the placed
DEF. `make model` runs the protocol models, and `make signoff` will run the whole sign-off once the
flow reaches GDS.

Stages keep a database each under `build/flow/` and rerun when the content of their inputs changes.
`build/` may be a link to a cache folder.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD, the IHP SG13G2
PDK under `$PDK_ROOT`, the OpenROAD flow's IHP platform under `$FLOW_HOME`, and the synthesis and
place-and-route tools named in tools/README.rst.
