source /opt/signoff/sdc.tcl

set lanes 16

# CORE CLOCK
create_clock -name clk_core -period 6.451 [get_ports clk_core]
set_clock_uncertainty -setup 0.194 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# LANE CLOCKS
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name clk_lane$lane -period 12.903 [get_ports clk_lane$lane]
    set_clock_uncertainty -setup 0.388 [get_clocks clk_lane$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_lane$lane]
}

# BUNCH CLOCK
create_clock -name clk_bunch -period 25.0 [get_ports clk_bunch]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bunch]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bunch]

# REGISTER CLOCK
create_clock -name clk_reg -period 100.0 [get_ports clk_reg]
set_clock_uncertainty -setup 3.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Every clock root selects its own clock and every reset its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional data input.
set_case_analysis 0 [get_ports scan_en]

# Scan data pins select nothing while scan_en is 0, but the kit's scan flops put no condition on their
# checks, so the checks of those pins are turned off in this mode.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbpq_* sg13g2_sdfrbp_*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# LANE INPUTS
# Words change within 1.2 ns of either edge of their own lane clock, measured at the pins.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set words [get_ports [list lane${lane}_data* lane${lane}_valid]]
    set_input_delay -clock clk_lane$lane -max 1.2 $words
    set_input_delay -clock clk_lane$lane -min -1.2 $words
    set_input_delay -clock clk_lane$lane -clock_fall -max 1.2 -add_delay $words
    set_input_delay -clock clk_lane$lane -clock_fall -min -1.2 -add_delay $words

    set receiver "g_lane\[$lane\].u_lane.u_rx"
    # Each capture set samples the word launched on its own edge, since the delay line moves its clock into
    # that word's eye. The default hold check then falls on the word of the next half-cycle.
    set_multicycle_path 0 -setup -rise_from [get_clocks clk_lane$lane] -to [get_cells $receiver.rise_*]
    # As above, for the set behind the clock inverter.
    set_multicycle_path 0 -setup -fall_from [get_clocks clk_lane$lane] -to [get_cells $receiver.fall_*]
}

# TIMESTAMP OUTPUT
set_output_delay {*}[at_mean_arrival clk_bunch] -max 10.0 [get_ports ts_gray*]
set_output_delay {*}[at_mean_arrival clk_bunch] -min 0.0 [get_ports ts_gray*]

# LINKS
set_output_delay {*}[at_mean_arrival clk_core] -max 2.9 [get_ports link*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports link*]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}[at_mean_arrival clk_reg] -max 50.0 $register_inputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0.0 $register_inputs
set_output_delay {*}[at_mean_arrival clk_reg] -max 50.0 $register_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0 $register_outputs

# SCAN PINS
# Scan pins are static in this mode, and each chain ends on a core flop.
# Their budget mirrors the shift mode's share, 40% of the period.
set_input_delay {*}[at_mean_arrival clk_core] -max 2.580 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports scan_out*]
# The scan outputs carry nothing in this mode, so one core period bounds them.
set_max_delay 6.451 -ignore_clock_latency -to [get_ports scan_out*]
# The scan outputs carry nothing in this mode.
set_false_path -hold -to [get_ports scan_out*]

# LANE CROSSINGS
for {set lane 0} {$lane < $lanes} {incr lane} {
    set buffer "g_lane\[$lane\].u_lane.u_fifo"

    # Gray write pointer into the core synchronizer. One bit changes per write, so a bound of one core
    # period keeps every sample within one step of the pointer.
    set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk_lane$lane] -to [get_cells $buffer.u_write_sync.stage*]
    # Hold between unrelated clocks has no meaning on a synchronizer input.
    set_false_path -hold -from [get_clocks clk_lane$lane] -to [get_cells $buffer.u_write_sync.stage*]

    # Gray drop and alignment counts into the core, bounded like the write pointer.
    set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk_lane$lane] -to [get_cells $buffer.u_count_sync.stage*]
    # Synchronizer input, as above.
    set_false_path -hold -from [get_clocks clk_lane$lane] -to [get_cells $buffer.u_count_sync.stage*]

    # Gray read pointer back into the lane, bounded by the faster (core) period.
    set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells $buffer.u_read_sync.stage*]
    # Synchronizer input, as above.
    set_false_path -hold -from [get_clocks clk_core] -to [get_cells $buffer.u_read_sync.stage*]

    # Buffer words are read by the core only after the synchronized write pointer shows them, two core
    # cycles after they were written, so one core period bounds them.
    set_max_delay 6.451 -ignore_clock_latency -from [get_cells $buffer.g_word*] -to [get_cells $buffer.head_hit*]
    # The words stand still while the core reads them.
    set_false_path -hold -from [get_cells $buffer.g_word*] -to [get_cells $buffer.head_hit*]

    # The enable sequence releases the lane reset through the lane's own reset synchronizer.
    set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells g_lane\[$lane\].u_lane.u_lane_reset.stage*]
    # Asynchronous assertion, synchronous release, as above.
    set_false_path -hold -from [get_clocks clk_core] -to [get_cells g_lane\[$lane\].u_lane.u_lane_reset.stage*]

    # The core reset releases the lane counters through their own reset synchronizer.
    set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells g_lane\[$lane\].u_lane.u_count_reset.stage*]
    # Asynchronous assertion, synchronous release, as above.
    set_false_path -hold -from [get_clocks clk_core] -to [get_cells g_lane\[$lane\].u_lane.u_count_reset.stage*]
}

# TIMESTAMP CROSSING
# Gray timestamp into the core synchronizer; one bit changes per bunch period.
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk_bunch] -to [get_cells u_time_sync.u_gray.stage*]
# Synchronizer input, as above.
set_false_path -hold -from [get_clocks clk_bunch] -to [get_cells u_time_sync.u_gray.stage*]

# REGISTER PORT CROSSINGS
set register_port u_reg_port

# Request level into the core synchronizer, bounded by the faster (core) period.
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_cells $register_port.u_request.stage*]
# Synchronizer input, as above.
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells $register_port.u_request.stage*]

# Acknowledge level back into the register side's synchronizer.
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells $register_port.u_core_ack.stage*]
# Synchronizer input, as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells $register_port.u_core_ack.stage*]

# Held request fields are loaded when a request starts and read by the core only after the request
# level has crossed, so one core period bounds them.
set_max_delay 6.451 -ignore_clock_latency -from [get_cells $register_port.held_*] -to [get_cells $register_port.access_*]
# The held fields stand still while the core reads them.
set_false_path -hold -from [get_cells $register_port.held_*] -to [get_cells $register_port.access_*]

# Read data are held by the core before it raises its acknowledge, which the register side sees two
# of its cycles later, so one core period bounds them.
set_max_delay 6.451 -ignore_clock_latency -from [get_cells $register_port.read_data_held*] -to [get_cells $register_port.reg_rdata*]
# The held read data stand still while the register side reads them.
set_false_path -hold -from [get_cells $register_port.read_data_held*] -to [get_cells $register_port.reg_rdata*]

# RESETS
# The input delays only name each pin's own domain; the bounds below time the pins. They count from
# the clock edge itself, since a reference pin would add the tree's latency to a bound that ignores it.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_bunch 0.0 [get_ports rst_bunch_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]

# Each reset is asserted asynchronously and released through a synchronizer in every domain it reaches,
# so its pin is bounded by the fastest of those clocks.
set_max_delay 6.451 -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous input, as above.
set_false_path -hold -from [get_ports rst_core_n]
# Reaches the bunch domain and the core's copy of the bunch reset.
set_max_delay 6.451 -ignore_clock_latency -from [get_ports rst_bunch_n]
# Asynchronous input, as above.
set_false_path -hold -from [get_ports rst_bunch_n]
# Reaches the register port and the core's copy of it.
set_max_delay 6.451 -ignore_clock_latency -from [get_ports rst_reg_n]
# Asynchronous input, as above.
set_false_path -hold -from [get_ports rst_reg_n]
