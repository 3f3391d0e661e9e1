source [file dirname [info script]]/../flow/settings.tcl

# Endpoint slacks of a layout on its extracted wires, one corner and mode a session: setup at the slow
# corner, hold at the fast one. The metal-only ECO keeps a change only where these tables show it helps.
set corner $::env(JUDGE_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
set check [expr {$corner eq "slow" ? "max" : "min"}]
set below [expr {$corner eq "slow" ? 0.3 : 0.1}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $previous
tool_settings
source [file dirname [info script]]/../flow/extract.tcl
extract_wires $corner $out/$corner.spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set channel [open $out/endpoints.tsv w]
puts $channel "endpoint\tslack_ns"
foreach path_end [find_timing_paths -path_delay $check -slack_max $below -group_path_count 1000000 -endpoint_path_count 1] {
    puts $channel [format "%s\t%.4f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $channel
puts [format "judge: worst %s slack %.4f ns" [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -$check]]
