# Lane capture flops are kept apart: before the clock tree their delay line is not timed, so their
# figures mean something only once clocks are propagated.
proc capture_endpoint {name} { return [regexp {\.u_rx\.(rise|fall)_} $name] }

# {group {endpoint slack ..}} from one report of every endpoint, group by group.
proc group_slacks {delay} {
    global out
    set file $out/timing_$delay.end
    report_checks -path_delay $delay -group_path_count 1000000 -format end > $file
    set groups {}
    set group ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\S+ group (.+)$} $line -> group]} continue
        if {$group ne "" && [regexp {^(\S+)\s.*\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> endpoint slack]} {
            dict lappend groups $group [list $endpoint $slack]
        }
    }
    close $channel
    file delete $file
    return $groups
}

# SUMMARY BY PATH GROUP
set summary [open $out/timing_clocks.txt w]
set columns "%-12s %8s %9s %8s %9s %8s %8s %8s"
puts $summary [format $columns group setup setup_tns hold hold_tns failing capture capture]
puts $summary [format $columns "" wns "" wns "" "" setup hold]
set slacks [dict create max [group_slacks max] min [group_slacks min]]
set names [lsort -unique [concat [dict keys [dict get $slacks max]] [dict keys [dict get $slacks min]]]]
foreach group [lsort -dictionary $names] {
    set row [list [string map {" " _} $group]]
    set capture {}
    set failing 0
    foreach delay {max min} {
        set worst -
        set worst_capture -
        set tns 0.0
        set entries [expr {[dict exists $slacks $delay $group] ? [dict get $slacks $delay $group] : {}}]
        foreach entry $entries {
            lassign $entry endpoint slack
            if {[capture_endpoint $endpoint]} {
                if {$worst_capture eq "-" || $slack < $worst_capture} { set worst_capture $slack }
                continue
            }
            if {$worst eq "-" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        lappend row $worst [format %.3f $tns]
        lappend capture $worst_capture
    }
    puts $summary [format $columns {*}$row $failing {*}$capture]
}
close $summary

# WORST PATHS BY GROUP
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $out/timing_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/timing_hold_paths.txt
report_worst_slack -max -digits 3 > $out/timing_worst.txt
report_worst_slack -min -digits 3 >> $out/timing_worst.txt
report_tns -max -digits 3 >> $out/timing_worst.txt
report_tns -min -digits 3 >> $out/timing_worst.txt
