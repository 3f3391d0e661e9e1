# Modes, macros, simulation models, scan, exceptions and crossings of the block, shared by the
# configurations of release 1.1 and of the ECO.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[sim]
models = ["tb/models/sg13g2_dlygate4sd3_1.v"]

# Port-level runs of the drain's frame starts, of hits whose time enters the window as they are sorted, of
# hits sorted ahead of the window while the bank queues stall the core, and of lane capture on clk_scan in
# test mode
[[extra_bench]]
top = "solapur_eoc_port_tb"
files = ["model/eoc_model_pkg.sv", "tb/eoc_tb_pkg.sv", "tb/eoc_tb_lane.sv", "tb/eoc_tb_links.sv", "tests/ports/solapur_eoc_port_tb.sv"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+test=drain_rate +seed=11", "+test=window_edge +seed=12", "+test=bank_stall +seed=18", "+test=scan_capture +seed=13"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# Scan data inputs carry no functional data; they are timed in the shift mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; transparent only in shift"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.write_code", "g_lane[*].u_lane.u_fifo.read_code", "g_lane[*].u_lane.u_fifo.drop_gray", "g_lane[*].u_lane.u_fifo.align_gray", "u_timestamp.ts_gray", "u_reg_port.request", "u_reg_port.core_ack"]
reason = "Gray pointers and counts of the lane buffers, the Gray timestamp, and the register port's request and acknowledge levels; each changes one bit at a time into its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_fifo.g_word[*].content"]
to = ["g_lane[*].u_lane.u_fifo.head_hit"]
reason = "a buffer word is read only after the synchronized write pointer shows it, two core cycles after it was written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_write", "u_reg_port.held_write_data"]
to = ["u_reg_port.access_address", "u_reg_port.access_write", "u_reg_port.access_write_data"]
reason = "request fields are held from the start of a request and read by the core only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data_held"]
to = ["u_reg_port.reg_rdata"]
reason = "read data are held by the core before it raises its acknowledge, which the register side takes only after its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage*", "u_reg_port.u_reset_ack.stage*", "u_reg_port.u_core_running.stage[0]*"]
reason = "core reset pin: asserted asynchronously and released through a reset synchronizer in the core, and on clk_reg in a reset synchronizer that clears reg_ack alone, which feeds only its pin; the rest of the register side takes the pin through a two-stage synchronizer and acts on it at clk_reg edges only"

[[crossing]]
scheme = "reset"
from = ["rst_bunch_n", "rst_reg_n"]
reason = "reset pins, asserted asynchronously and released through a reset synchronizer in every domain they reach"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_lane.lane_run", "u_core_reset_sync.stage[1]"]
reason = "the lane resets, requested by core flops and released through each lane's own reset synchronizers"

# Each lane's capture flops are clocked a delay line after the rest of the lane, so that the
# edge-aligned words are sampled in their eye; their port timing is against the pin.
[[timing.offset]]
name = ["g_lane[*].u_lane.u_rx.rise_*", "g_lane[*].u_lane.u_rx.fall_*"]
reason = "lane capture flops, clocked through the delay line by design (specification, lane capture)"

# DECKS
# The kit's extra DRC rules are left out, as the sign-off's own release run does for a block of over
# 10,000 cells: on this 7.2 mm2 die they had not finished after 105 minutes.
[decks]
extra_rules = false
