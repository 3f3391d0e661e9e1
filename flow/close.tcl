source [file dirname [info script]]/settings.tcl

# Closing rounds of the functional mode at the slow corner on the routed database. A net that a round's
# router takes round an SRAM row can break the slew limit after the round that repaired it, so each
# round is extracted and judged again, and rounds go on until no slew, capacitance or setup miss is left.
set corner slow
set libs $slow_libs

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $previous
tool_settings
source [file dirname [info script]]/extract.tcl
set block [ord::get_db_block]

# ROUTER MARKERS
proc router_markers {report} {
    if {![file exists $report]} { return 0 }
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp -nocase {^\s*violation type} $line]} { incr count }
    }
    close $channel
    return $count
}

# JUDGE THE ROUTED WIRES
proc judge {round} {
    global out corner constraints clock_layers signal_layers
    remove_fillers
    extract_wires $corner $out/round$round.spef
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    report_check_types -max_slew -max_capacitance -violators > $out/electrical$round.txt
    puts [format "close round %d: slew %d capacitance %d setup %.3f hold %.3f" $round $slews $caps $setup $hold]
    return [list $slews $caps $setup $hold]
}

# STRONG DRIVERS ON THE ROUTED MISSES
# Repair judges a net by its estimated wire, so a net that the router took round an SRAM row looks
# short to it. Each driver of a net that misses on its extracted wire is made the strongest of its
# kind, or gets a strong buffer at its own place, where routing cannot lengthen the net ahead of it.
# Both are kept from later repair, which would shrink them again by the same estimate.
proc strengthen_drivers {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "close: no pin $name" }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 16} {
            puts "close: [get_full_name $cell] $master to sg13g2_${kind}_16 on $name"
            replace_cell [get_full_name $cell] sg13g2_${kind}_16
            set_dont_touch $cell
        } elseif {![regexp {^sg13g2_(buf|inv)_16$} $master]} {
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            lassign [$inst getLocation] x y
            puts "close: strong buffer after [get_full_name $cell] ($master) on $name"
            set buffer [insert_buffer -net $name -buffer_cell sg13g2_buf_16 -location [list \
                [expr {$x / double($micron)}] [expr {$y / double($micron)}]] -buffer_name close_buffer -net_name close_net]
            set_dont_touch [get_cells [$buffer getName]]
        } else {
            # The strongest driver still misses, so the wire itself is too long: a second buffer at the
            # loads' centre drives them, and the long wire ends on its single input.
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {[llength [get_cells -quiet -of_objects $loads -filter "name =~ close_buffer*"]]} {
                puts "close: no further remedy for $name, which a closing buffer already ends"
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $loads]
            puts "close: strong buffer ahead of the $count loads of $name"
            set buffer [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_16 -location [list \
                [expr {$sum_x / $count / double($micron)}] [expr {$sum_y / $count / double($micron)}]] \
                -buffer_name close_buffer -net_name close_net]
            set_dont_touch [get_cells [$buffer getName]]
        }
    }
    return [dict size $nets]
}

set max_rounds 4
set route_calls 5
set route_iterations 8
set setup_margin 0.1                     ;# the slack that moves from layout to layout
set round 0
set figures [judge $round]
set_dont_touch [lane_input_nets]

while {$round < $max_rounds} {
    lassign $figures slews caps setup hold
    if {$slews == 0 && $caps == 0 && $setup >= $setup_margin && $hold >= 0} break
    incr round

    # REPAIR
    # Estimates for the nets that repair makes are set again, since extraction put back the LEF's.
    source [file dirname [info script]]/wire_rc.tcl
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    strengthen_drivers $out/electrical[expr {$round - 1}].txt
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement

    # Nets of new or moved cells lose their wires and are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "close round $round: [dict size $touched] nets to route again"
    global_route -end_incremental

    # FILL AND ROUTE
    # Each call ends after eight iterations, and one that leaves markers is followed by more, which go on
    # from its wires. On the gated layout a single call reached 50 markers in three minutes and then spent
    # sixteen on the last two Metal5 spacing markers over an SRAM, which a second call cleared in 31 s.
    filler_placement $fill_cells
    global_connect
    set calls 0
    while {$calls == 0 || ([router_markers $out/drc.rpt] > 0 && $calls < $route_calls)} {
        detailed_route -output_drc $out/drc.rpt -or_seed $route_seed -droute_end_iter $route_iterations -verbose 1
        incr calls
    }
    global_connect
    set figures [judge $round]
}

# The last judgement took the fill out for extraction: it goes back before the database is written.
filler_placement $fill_cells
global_connect
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# With no round run, the router's count is the previous stage's.
set violations 0
if {$round == 0} {
    set channel [open [file dirname $previous]/route_drc.txt]
    regexp {router_violations (\d+)} [read $channel] -> violations
    close $channel
} else {
    set violations [router_markers $out/drc.rpt]
}
lassign $figures slews caps setup hold
set summary [open $out/route_drc.txt w]
puts $summary "router_violations $violations"
close $summary
set summary [open $out/close.txt w]
puts $summary "rounds $round"
puts $summary "slew_violations $slews"
puts $summary "capacitance_violations $caps"
puts $summary [format "setup_slack %.3f" $setup]
puts $summary [format "hold_slack %.3f" $hold]
close $summary
