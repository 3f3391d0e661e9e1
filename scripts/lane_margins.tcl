# Worst setup and hold slack of each lane's capture flops, by edge, at one corner, from a DEF and the
# extracted parasitics of that corner. Run once a corner:
#   MARGIN_DEF=... MARGIN_SPEF=... MARGIN_CORNER=slow|fast MARGIN_OUT=table.txt openroad -exit lane_margins.tcl
source [file dirname [info script]]/../flow/settings.tcl

foreach name {MARGIN_DEF MARGIN_SPEF MARGIN_CORNER MARGIN_OUT} {
    if {![info exists ::env($name)]} { error "lane margins: $name is not set" }
}
set corner $::env(MARGIN_CORNER)
if {$corner ni {slow fast}} { error "lane margins: corner $corner is neither slow nor fast" }
foreach file [list $::env(MARGIN_DEF) $::env(MARGIN_SPEF)] {
    if {![file exists $file]} { error "lane margins: no file $file" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_def $::env(MARGIN_DEF)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MARGIN_SPEF)

# TABLE
set channel [open $::env(MARGIN_OUT) w]
puts $channel [format "%-5s %-6s %-7s %6s %9s %9s" lane corner edge flops setup_ns hold_ns]
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach edge {rise fall} {
        set pins [get_pins "g_lane\[$lane\].u_lane.u_rx.${edge}_*/D"]
        if {[llength $pins] != 13} { error "lane $lane: [llength $pins] $edge capture flops, expected 13" }
        set setup ""
        set hold ""
        foreach pin $pins {
            set max [get_property $pin slack_max]
            set min [get_property $pin slack_min]
            if {![string is double -strict $max] || ![string is double -strict $min]} {
                error "lane $lane: no slack at [get_full_name $pin]"
            }
            if {$setup eq "" || $max < $setup} { set setup $max }
            if {$hold eq "" || $min < $hold} { set hold $min }
        }
        puts $channel [format "%-5d %-6s %-7s %6d %9.3f %9.3f" $lane $corner $edge [llength $pins] $setup $hold]
    }
}
close $channel
puts "lane margins: $corner written to $::env(MARGIN_OUT)"
