source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners fast
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $previous
tool_settings
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD AT THE FAST CORNER
estimate_parasitics -placement
set_dont_touch [lane_input_nets]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose

# FILL
# Fill cells go in before detailed routing, which then routes around them. Decap cells are left out,
# because they break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -or_seed $route_seed -verbose 1
global_connect
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# ROUTER VIOLATIONS
set violations 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[regexp -nocase {^\s*violation type} $line]} { incr violations }
    }
    close $channel
}
set summary [open $out/route_drc.txt w]
puts $summary "router_violations $violations"
close $summary
