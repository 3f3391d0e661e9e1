source [file dirname [info script]]/settings.tcl

# One corner a session: with both loaded, extracted wires and derived clocks mix the corners' delays.
set corner $::env(FLOW_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $previous
tool_settings
source [file dirname [info script]]/extract.tcl
extract_wires $corner $out/$corner.spef

# Port budgets count from the mean clock arrival, so the constraints are read once the wires are.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

report_design_area > $out/area.txt
source [file dirname [info script]]/report_timing.tcl
source [file dirname [info script]]/../scripts/clock_tree.tcl
set misses [clock_tree_report $out/clock_tree.txt [list $corner] $lanes \
    $clock_insertion_limit $clock_skew_limit $capture_spread_limit]
foreach miss $misses { puts "clock tree: $miss" }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
