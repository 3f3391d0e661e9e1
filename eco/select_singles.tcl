source [file dirname [info script]]/../flow/settings.tcl

# Drivers on the paths of the endpoints that release 1.2's sign-off leaves closest to their limits, one
# corner and mode a session: setup of func at the slow corner, hold of func and shift at the fast corner.
set corner $::env(SELECT_CORNER)
set mode $::env(SELECT_MODE)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
set setup_below 0.15
set hold_below 0.05

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $::env(SELECT_DB)
read_spef $::env(SELECT_SPEF)

set channel [open $::env(SELECT_OUT) w]
puts $channel [join {check mode endpoint slack_ns driver master stage_ns} "\t"]

proc data_drivers {path_end} {
    set drivers {}
    set start [get_full_name [get_property $path_end startpoint]]
    set data_side 0
    set before ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_full_name $pin] eq $start} {
            set data_side 1
            set before $arrival
        }
        if {!$data_side || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} continue
        set stage [expr {$before eq "" ? 0.0 : $arrival - $before}]
        set before $arrival
        lappend drivers [list [get_full_name $cell] $stage]
    }
    return $drivers
}

proc list_paths {mode check below} {
    global channel
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $delay -slack_max $below -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        set pin [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        set endpoint [get_full_name $pin]
        if {$check eq "setup"} {
            set drivers [data_drivers $path_end]
        } else {
            set drivers [lrange [data_drivers $path_end] end end]
        }
        foreach driver $drivers {
            lassign $driver name stage
            set master [[[ord::get_db_block] findInst $name] getMaster]
            puts $channel [join [list $check $mode $endpoint [format %.4f $slack] $name [$master getName] \
                [format %.4f $stage]] "\t"]
        }
    }
    return [llength $ends]
}

# ENDPOINTS
set ::clock_tree_built 1
read_sdc $::env(SELECT_SDC)
set_propagated_clock [all_clocks]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set below [expr {$check eq "setup" ? $setup_below : $hold_below}]
puts "$check $mode: [list_paths $mode $check $below] endpoints under $below ns"
close $channel
