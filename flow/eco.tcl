source [file dirname [info script]]/settings.tcl

# Repair on extracted wires, one corner and one mode a session: slew, capacitance, setup and hold of the
# functional mode at the slow corner, its hold at the fast one, and the shift mode's scan clock
# balance, setup and hold at the slow corner. Shift hold is not repaired at the fast corner: there it
# put 1,274 buffers on lane-to-core crossings and broke their functional maximum delay by 0.90 ns.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $previous
tool_settings
source [file dirname [info script]]/extract.tcl
set block [ord::get_db_block]
remove_fillers
extract_wires $corner $out/$corner.spef

# Port budgets count from the mean clock arrival, so the constraints are read once the wires are.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [lane_input_nets]
if {$mode eq "shift"} {
    set_dont_touch [reset_input_nets]
}

# REPAIR
# The estimates for the nets that repair makes are set again, since extraction put back the LEF's.
source [file dirname [info script]]/wire_rc.tcl
set places {}
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
global_route -start_incremental
if {$mode eq "func" && $corner eq "slow"} {
    repair_design
    repair_timing -setup -skip_pin_swap -repair_tns 100
}
if {$mode eq "shift" && $corner eq "slow"} {
    source [file dirname [info script]]/scan_balance.tcl

    # The port budgets count from the mean arrival, which the balance moved, so the constraints are
    # read again before the shift mode's setup repair.
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    repair_timing -setup -skip_pin_swap
}
repair_timing -hold -hold_margin $eco_hold_margin

# Delay cells that hold repair puts ahead of SRAM inputs can pass slews over the macro's limit at the
# slow corner. At the fast corner repair would judge the slow corner's repeaters by fast slews and take
# some out, so it runs only in slow-corner sessions.
if {$corner eq "slow"} {
    repair_design
}
detailed_placement

# Nets of new or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# FILL AND ROUTE
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/drc.rpt -or_seed $route_seed -verbose 1
global_connect
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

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
