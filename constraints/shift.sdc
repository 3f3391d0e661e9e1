source /opt/signoff/sdc.tcl

# SCAN CLOCK
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: every clock root takes the scan clock, every reset follows its pin, and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset pin high while it shifts, because in test_mode each pin reaches its flops
# straight through the reset bypass and would clear the chains. The pins change only with scan_en low
# and the scan clock stopped, so no recovery or removal check against the scan clock applies.
set_case_analysis 1 [get_ports {rst_core_n rst_bunch_n rst_reg_n}]
# While shifting, a scan flop takes its scan input: the functional data pin is not captured, so its
# checks are turned off, as the functional mode does for the scan pins.
set_disable_timing -from CLK -to D [get_lib_cells {sg13g2_sdfrbpq_* sg13g2_sdfrbp_*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORTS
# The tester gives every port 40% of the scan period on each side.
set inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk_scan] -max 16.0 $inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 $inputs
set_output_delay {*}[at_mean_arrival clk_scan] -max 16.0 [all_outputs]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 [all_outputs]
