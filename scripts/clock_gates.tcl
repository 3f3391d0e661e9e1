# Core clock gates at one corner: the level of the cell that drives each gate's clock pin, the sinks and
# clock cells behind it and their arrivals. Fails where a leaf buffer drives a gate. Run once a corner:
#   CLOCK_DEF=... [CLOCK_SPEF=...] CLOCK_CORNER=slow|fast CLOCK_OUT=gates.txt openroad -exit clock_gates.tcl
# Without CLOCK_SPEF the wires are estimated from the placement, as the tree stage does.
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/clock_tree.tcl

foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_OUT} {
    if {![info exists ::env($name)]} { error "clock gates: $name is not set" }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} { error "clock gates: corner $corner is neither slow nor fast" }

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty -corner $corner $lib }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source [file dirname [info script]]/../flow/wire_rc.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

set misses [core_gate_report $::env(CLOCK_OUT) $corner $core_clock_mux]
puts "clock gates: $corner written to $::env(CLOCK_OUT), [llength $misses] gates on leaf buffers"
if {[llength $misses]} { exit 1 }
