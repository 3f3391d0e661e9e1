source [file dirname [info script]]/../scripts/clock_tree.tcl

set misses [clock_tree_report $out/clock_tree.txt {slow} $lanes \
    $clock_insertion_limit $clock_skew_limit $capture_spread_limit]
foreach miss $misses { puts "clock tree: $miss" }

set misses [core_gate_report $out/clock_gates.txt slow $core_clock_mux]
foreach miss $misses { puts "clock gates: $miss" }
