# KIT
# Layout views and cell timing are the flow platform's, which the sign-off reads too. The platform's
# SRAM Liberty gives the read data's capacitance limit in farads, so the PDK's copy is read for it.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set site CoreSite
set extraction_rules $platform/rcx_patterns.rules
set rc_spread {slow 1.12 fast 0.88}      ;# nominal rules against the kit's other rule sets

# TOOL SETTINGS
# Options of the place-and-route tool's own, beyond OpenROAD's commands, are kept with the tools.
proc tool_settings {} {
    if {[info exists ::env(FLOW_TOOL_SETTINGS)]} { uplevel #0 [list source $::env(FLOW_TOOL_SETTINGS)] }
}

# STAGE FILES
proc stage_file {name} { return [expr {[info exists ::env($name)] ? $::env($name) : ""}] }
set top [stage_file FLOW_TOP]
set netlist [stage_file FLOW_NETLIST]
set constraints [stage_file FLOW_SDC]
set out [stage_file FLOW_OUT]
set previous [stage_file FLOW_IN]

# FLOORPLAN
set utilization_start 0.62               ;# cells and macros over the L-shaped core
set frozen_core_width 4604.16            ;# outline frozen at RTL freeze, from 62% of that netlist
set frozen_core_height 1534.68
set frozen_notch_width 2574.72
set frozen_notch_height 457.38
set core_margin_x 10.08                  ;# 21 sites
set core_margin_y 11.34                  ;# 3 rows
set band_shares {lane 0.45 router 0.30 lower 0.43}
set bank_gap 75.0
set sram_halo 10.0
set lanes 16
set banks 12
set bank_queue_depth 4                   ;# entries, as BANK_QUEUE_DEPTH in the RTL
set row_banks 6

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set lane_pin_pitch 8.4                   ;# half a scan flop, so each pair of pins gets a flop column
set side_pin_pitch 5.04
set bottom_pin_pitch 20.16

# LANE CAPTURE CLUSTER
set lane_scope "g_lane\[%d\].u_lane"
set capture_rise_cells {u_rx.rise_low u_rx.rise_high u_rx.rise_valid}
set capture_fall_cells {u_rx.fall_low u_rx.fall_high u_rx.fall_valid}
set capture_pair_prefix u_rx.pair_fall_
set delay_scope u_capture                 ;# delay line, buffers and inverters of the capture clocks
set lane_clock_mux "g_lane\[%d\].u_capture_mux.u_mux"

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains 16
set lockup_master sg13g2_dllrq_1
set input_stage_master sg13g2_sdfrbpq_1
set tie_high_master sg13g2_tiehi

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 75.6              ;# 20 rows
set metal5_strap_offset 39.69            ;# 10.5 rows
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 50.4            ;# every gap between banks holds both nets
set sram_strap_width 2.2
set sram_strap_pitch 20.0

# PLACEMENT
set place_density 0.62
set place_seed 1
set port_buffer_cell sg13g2_buf_4
set max_wire_length 1000                 ;# um; a repeater at least every millimetre
set slew_margin 20                       ;# percent of the limits kept in hand before routing
set cap_margin 20

# CRC STAGE
set crc_header_registers {u_drain.g_drain_header*.crc*}
set crc_part_registers {u_drain.xfer_crc_part* u_drain.g_xfer_header*.g_crc.crc*}
set crc_stage_density 0.6

# RESET INPUTS
# Nets from each reset pin through its buffers, which the functional constraints bound to a core
# period; the shift mode's hold repair leaves them alone.
proc reset_input_nets {} {
    set nets {}
    set front [get_nets -of_objects [get_ports {rst_core_n rst_bunch_n rst_reg_n}]]
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        lappend nets $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {![string match sg13g2_buf* [get_property [get_lib_cells -of_objects $cell] name]] &&
                ![string match sg13g2_dlygate* [get_property [get_lib_cells -of_objects $cell] name]]} continue
            lappend front {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    return $nets
}

# LANE INPUTS
# The lane data and valid nets, from the pins through their port buffers to the capture flops, carry
# the delay that the delay line is matched to: repair leaves them alone.
proc lane_input_nets {} {
    set nets [get_nets -of_objects [get_ports {lane*_data* lane*_valid}]]
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set buffer [get_cells -of_objects $pin]
        if {![string match port_buffer_* [get_name $buffer]]} continue
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    return $nets
}

# CLOCK TREES
set clock_mux_pattern {*clock_mux.u_mux}
set core_clock_mux u_core_clock_mux.u_mux
set clock_root_cell sg13g2_buf_16
set clock_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8                 ;# the kit's fanout limit
set clock_cluster_diameter 60
set clock_max_skew 0.15                  ;# of the 0.8 ns allowed; 0.3 gave 2.46 to 2.89 ns routed, 0.1 padded all to 3.4 ns
set hold_margin 0.1                      ;# the SRAM inputs' long hold times
set eco_hold_margin 0.05                 ;# on extracted wires
set clock_insertion_limit 3.0
set clock_skew_limit 0.8
set capture_spread_limit 0.4

# ROUTING
set route_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.15 Metal5 0.15}
set route_seed 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
