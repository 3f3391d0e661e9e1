# Core clock insertion and skew, also apart for the pins ahead of the core gates and behind them, and each
# lane's capture spread at one corner, from a DEF and the extracted parasitics of that corner, or wires
# estimated from the placement without CLOCK_SPEF. Run once a corner:
#   CLOCK_DEF=... [CLOCK_SPEF=...] CLOCK_CORNER=slow|fast CLOCK_OUT=table.txt openroad -exit clock_figures.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/clock_tree.tcl

foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_OUT} {
    if {![info exists ::env($name)]} { error "clock figures: $name is not set" }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} { error "clock figures: corner $corner is neither slow nor fast" }
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat [list $::env(CLOCK_DEF)] $spef] {
    if {![file exists $file]} { error "clock figures: no file $file" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty -corner $corner $lib }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    source [file dirname [info script]]/../flow/wire_rc.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

set misses [clock_tree_report $::env(CLOCK_OUT) [list $corner] $lanes \
    $clock_insertion_limit $clock_skew_limit $capture_spread_limit $core_clock_mux]
puts "clock figures: $corner written to $::env(CLOCK_OUT), [llength $misses] limits missed"
