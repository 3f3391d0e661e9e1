source [file dirname [info script]]/../flow/settings.tcl

# Closing of the ECO, one corner and one mode a session on extracted wires: setup and hold of func at the
# slow corner, shift hold at the slow corner, hold of both modes at the fast corner, the typical corner
# judged only. The base cells and the nets between them are kept from repair, so that no base path is
# changed; repair works on the new cells and the nets that the patch touched.
lassign [split $::env(ECO_STEP) _] corner mode
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set libs [dict get [list slow $slow_libs fast $fast_libs typ $typ_libs] $corner]
dict set rc_spread typ 1.0
set eco_setup_margin 0.15               ;# the sign-off's figure may lie up to 0.07 ns under the flow's
set patch_hold_margin 0.07

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $previous
tool_settings
source [file dirname [info script]]/../flow/extract.tcl
source $::env(ECO_CONES)
set block [ord::get_db_block]
set new_registers [lmap cell $patch_registers { lindex $cell 0 }]

proc eco_cell {name} {
    expr {[string match ${::patch_prefix}* $name] || $name in $::new_registers}
}

# JUDGEMENT
# The new stage's own paths are judged apart: into the CRC part, out of it, and into the running CRC.
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
    if {![llength $paths]} { error "eco close: no path for $args" }
    return [get_property [lindex $paths 0] slack]
}
proc judge {label} {
    global out corner constraints clock_layers signal_layers mode
    remove_fillers
    extract_wires $corner $out/$corner.spef
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set part [get_cells {u_drain.xfer_crc_part*}]
    set part_inputs [get_pins -of_objects $part -filter "name == D"]
    set joined [get_pins -of_objects [get_cells {u_framer.receive_crc* u_framer.header_crc*}] -filter "name == D"]
    set eco_pins [get_pins -of_objects [get_cells "${::patch_prefix}* [join $::new_registers]"]]
    set figures [dict create \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        setup [worst_slack -max] \
        hold [worst_slack -min] \
        setup_into_part [worst max -to $part_inputs] \
        setup_from_part [worst max -from $part] \
        setup_into_crc [worst max -to $joined] \
        hold_into_part [worst min -to $part_inputs] \
        hold_from_part [worst min -from $part] \
        hold_into_crc [worst min -to $joined] \
        hold_eco [worst min -through $eco_pins] \
        setup_eco [worst max -through $eco_pins]]
    report_check_types -max_slew -max_capacitance -violators > $out/electrical_$label.txt
    report_checks -path_delay max -to $part_inputs -format full_clock_expanded > $out/into_part_$label.txt
    report_checks -path_delay max -to $joined -format full_clock_expanded > $out/into_crc_$label.txt
    report_checks -path_delay min -through $eco_pins -group_path_count 5 > $out/hold_eco_$label.txt
    report_checks -path_delay max -group_path_count 5 > $out/setup_$label.txt
    report_checks -path_delay min -group_path_count 5 > $out/hold_$label.txt
    puts "eco close $corner $mode $label: [join [lmap {key value} $figures { format "%s %s" $key $value }] {, }]"
    return $figures
}

set before [judge before]
set after $before
set rounds 0

if {$corner ne "typ"} {
    # KEEP THE BASE
    set base_cells [lmap inst [$block getInsts] { if {[eco_cell [$inst getName]]} continue; $inst getName }]
    set_dont_touch [get_cells $base_cells]
    set base_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set eco 0
        foreach iterm [$net getITerms] { if {[eco_cell [[$iterm getInst] getName]]} { set eco 1; break } }
        if {!$eco} { lappend base_nets [$net getName] }
    }
    set_dont_touch [get_nets $base_nets]
    set held {}
    foreach inst [$block getInsts] {
        if {![eco_cell [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
        }
    }

    # REPAIR
    source [file dirname [info script]]/../flow/wire_rc.tcl
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    if {$corner eq "slow" && $mode eq "func"} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin -repair_tns 100
    }
    repair_timing -hold -hold_margin $patch_hold_margin
    if {$corner eq "slow"} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    detailed_placement -max_displacement {400 200}

    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
        incr changed
        if {![eco_cell $name]} { $inst rename ${patch_prefix}$name }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    set removed [llength [lmap name [dict keys $places] { if {[$block findInst $name] eq "NULL"} { set name } else continue }]]
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts "eco close: $changed cells new or changed, $removed removed, [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    if {$changed || $removed} {
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $out/drc.rpt -or_seed $route_seed -verbose 1
        global_connect
        set after [judge after]
        set rounds 1
    }
    filler_placement $fill_cells
    global_connect
    write_db $out/route.odb
    write_def $out/route.def
    write_verilog $out/route.v
}

# RECORD
set violations 0
if {$rounds == 0} {
    set channel [open [file dirname $previous]/route_drc.txt]
    regexp {router_violations (\d+)} [read $channel] -> violations
    close $channel
} elseif {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[regexp -nocase {^\s*violation type} $line]} { incr violations }
    }
    close $channel
}
set summary [open $out/route_drc.txt w]
puts $summary "router_violations $violations"
close $summary
set summary [open $out/close.txt w]
puts $summary "rounds $rounds"
puts $summary "slew_violations [dict get $after slew]"
puts $summary "capacitance_violations [dict get $after capacitance]"
puts $summary [format "setup_slack %.3f" [dict get $after setup]]
puts $summary [format "hold_slack %.3f" [dict get $after hold]]
close $summary
set summary [open $out/figures.txt w]
puts $summary [format "%-16s %9s %9s" "$corner $mode" before after]
foreach key [dict keys $before] {
    puts $summary [format "%-16s %9.3f %9.3f" $key [dict get $before $key] [dict get $after $key]]
}
puts $summary "router_violations $violations"
close $summary
