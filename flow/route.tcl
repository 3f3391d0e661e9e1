source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_db $previous
tool_settings
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Metal2 is kept freer than the upper layers, since pin access crowds it.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose

# REPAIR AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_touch [lane_input_nets]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

write_db $out/global.odb
