source [file dirname [info script]]/settings.tcl

# Useful skew on the routed layout at the slow corner. The tree stage balances the gated subtrees
# against the free ones on estimated wires, and routed they came out up to 0.4 ns apart, so some
# registers capture early from others. A leaf net whose registers miss setup, or meet it by less than
# skew_select, gets a buffer ahead of its clock pins when the paths that those registers launch, their
# hold and the core insertion limit can give the time.
set corner slow

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $slow_libs { read_liberty -corner $corner $lib }
read_db $previous
tool_settings
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/../scripts/clock_tree.tcl
set block [ord::get_db_block]

proc judge {name} {
    global out corner constraints clock_layers signal_layers
    remove_fillers
    extract_wires $corner $out/$name.spef
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [worst_slack -max] [worst_slack -min]]
}

set figures [judge before]
puts [format "skew before: slew %d capacitance %d setup %.3f hold %.3f" {*}$figures]

# LATE LEAVES
# Leaf nets that clock registers whose setup slack is under skew_select.
proc late_leaves {file} {
    global skew_select
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $skew_select \
        -format end > $file
    set leaves {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)/D\s.*\((VIOLATED|MET)\)} $line -> name]} continue
        set cell [get_cells -quiet $name]
        if {$cell eq ""} { error "skew: no cell $name" }
        set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        if {[llength $clock_pin] != 1} continue
        dict set leaves [get_full_name [get_nets -of_objects $clock_pin]] 1
    }
    close $channel
    return [dict keys $leaves]
}

set skew_select 0.1                       ;# setup slack under which a register's leaf may be delayed
set skew_aim 0.12                         ;# setup slack sought at those registers
set launch_reserve 0.05                   ;# setup slack left on the paths they launch
set hold_reserve 0.15                     ;# slow-corner hold kept, for the fast corner's thinner margin
set skew_cell sg13g2_buf_2
set skew_step 0.12                        ;# its delay at the slow corner into a leaf of eight pins
set insertion_reserve 0.05                ;# below the core insertion limit, for the sign-off's extraction

set places {}
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
global_route -start_incremental
set micron [$block getDbUnitsPerMicron]

# A leaf gets at most two buffers, and fewer where the paths that its registers launch, or their hold,
# cannot give the time of two, or where its clock would arrive later than the core insertion limit
# allows. Three passes take in the registers that the first one left failing.
proc delay_leaves {leaves} {
    global block micron skew_aim launch_reserve hold_reserve skew_cell skew_step corner
    global clock_insertion_limit insertion_reserve
    set moved 0
    foreach leaf $leaves {
        set loads [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
        set capture 1e9
        set launch 1e9
        set hold 1e9
        set latest 0
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            set latest [expr {max($latest, [lindex [pin_latency $load $corner] 1])}]
            set cell [get_cells -of_objects $load]
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock]} continue
                set capture [expr {min($capture, [get_property $pin slack_max])}]
                set hold [expr {min($hold, [get_property $pin slack_min])}]
            }
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set launch [expr {min($launch, [get_property $pin slack_max])}]
            }
            set inst [$block findInst [get_full_name $cell]]
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set steps [expr {int(ceil(($skew_aim - $capture) / $skew_step))}]
        set steps [expr {min($steps, 2, int(floor(($launch - $launch_reserve) / $skew_step)), \
            int(floor(($hold - $hold_reserve) / $skew_step)), \
            int(floor(($clock_insertion_limit - $insertion_reserve - $latest) / $skew_step)))}]
        if {$steps < 1} {
            puts [format "skew: %s left, capture %.3f launch %.3f hold %.3f latency %.3f" \
                $leaf $capture $launch $hold $latest]
            continue
        }
        set count [llength $loads]
        set location [list [expr {$sum_x / $count / double($micron)}] [expr {$sum_y / $count / double($micron)}]]
        for {set step 0} {$step < $steps} {incr step} {
            insert_buffer -load_pins $loads -buffer_cell $skew_cell -location $location \
                -buffer_name skew_buffer -net_name skew_net
        }
        guard_scan_inputs $leaf $loads
        puts [format "skew: %s delayed by %d buffers, capture %.3f launch %.3f hold %.3f" \
            $leaf $steps $capture $launch $hold]
        incr moved
    }
    return $moved
}

# SCAN HOLD
# A delayed register takes its scan input later too, and in shift the scan input comes straight from
# the chain's previous register. Where that register is clocked by another leaf, a delay cell goes
# ahead of the scan input, which has some 14 ns of shift setup to spare: without it the fast corner's
# shift hold read -0.055 ns into a drain read word behind a bank's read register.
proc guard_scan_inputs {leaf loads} {
    global block scan_guard_cell
    set own {}
    foreach load $loads { dict set own [get_full_name [get_cells -of_objects $load]] 1 }
    foreach load $loads {
        set cell [get_cells -of_objects $load]
        set scan_pin [get_pins -quiet -of_objects $cell -filter "name == SCD"]
        if {$scan_pin eq ""} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $scan_pin] -filter "direction == output"]
        if {$driver ne "" && [dict exists $own [get_full_name [get_cells -of_objects $driver]]]} continue
        set inst [$block findInst [get_full_name $cell]]
        lassign [$inst getLocation] x y
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -load_pins $scan_pin -buffer_cell $scan_guard_cell \
            -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name skew_scan_buffer -net_name skew_scan_net
    }
}

set scan_guard_cell sg13g2_dlygate4sd3_1
set moved 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set leaves [late_leaves $out/failing$pass.txt]
    if {![llength $leaves]} break
    set count [delay_leaves $leaves]
    puts "skew: pass $pass delayed $count of [llength $leaves] leaves"
    if {$count == 0} break
    incr moved $count
}
detailed_placement

# Nets of the new buffers and of the cells that legalization moved lose their wires.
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
global_route -end_incremental

# FILL AND ROUTE
filler_placement $fill_cells
global_connect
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
# As in the closing rounds, calls of eight iterations go on from each other's wires.
set calls 0
while {$calls == 0 || ([router_markers $out/drc.rpt] > 0 && $calls < 5)} {
    detailed_route -output_drc $out/drc.rpt -or_seed $route_seed -droute_end_iter 8 -verbose 1
    incr calls
}
global_connect

set figures [judge after]
puts [format "skew after: slew %d capacitance %d setup %.3f hold %.3f" {*}$figures]
filler_placement $fill_cells
global_connect
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

lassign $figures slews caps setup hold
set summary [open $out/route_drc.txt w]
puts $summary "router_violations [router_markers $out/drc.rpt]"
close $summary
set channel [open [file dirname $previous]/close.txt]
regexp {rounds (\d+)} [read $channel] -> rounds
close $channel
set summary [open $out/close.txt w]
puts $summary "rounds $rounds"
puts $summary "skew_leaves $moved"
puts $summary "slew_violations $slews"
puts $summary "capacitance_violations $caps"
puts $summary [format "setup_slack %.3f" $setup]
puts $summary [format "hold_slack %.3f" $hold]
close $summary
