# SCAN CLOCK BALANCE
# In shift mode the scan clock reaches every register through the clock mux of its tree, and the port
# budgets count from its mean arrival over all registers. Trees of different depth then launch their
# outputs and chains up to a few ns apart. Each mux's scan input gets delay cells, then single buffers,
# until the mean arrival at its registers is within 0.15 ns of the latest tree's. The functional clocks
# do not pass these cells.
source [file dirname [info script]]/../scripts/clock_tree.tcl

set balance_cell sg13g2_dlygate4sd3_1
set balance_trim_cell sg13g2_buf_1
set balance_limit 30                     ;# cells on one mux input
set balance_sample 64                    ;# clock pins timed in each tree

# Clock pins under a mux, through buffers, inverters, delay cells and clock gates.
proc tree_sinks {mux} {
    set sinks {}
    set front [list [[$mux findITerm X] getNet]]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set gate [string match *gcp* [$master getName]]
            if {[$master isBlock] || !$gate && [$master isSequential] && $pin in {CLK GATE_N}} {
                lappend sinks "[$inst getName]/$pin"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend front [$output getNet] }
            }
        }
    }
    return $sinks
}

proc mean_latency {pins} {
    global corner balance_sample
    set step [expr {max(1, [llength $pins] / $balance_sample)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [lindex [pin_latency [get_pins [lindex $pins $index]] $corner] 1]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The mux input whose net comes from the scan clock pin through buffers and inverters.
proc from_scan_pin {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk_scan"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [[$driver getInst] getITerms]] > 4} { return 0 }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        set net $input
    }
    return 0
}
proc scan_input {mux} {
    global corner
    foreach pin {A0 A1} {
        if {[from_scan_pin [[$mux findITerm $pin] getNet]]} {
            return [list $pin [lindex [pin_latency [get_pins "[$mux getName]/$pin"] $corner] 1]]
        }
    }
    error "scan balance: no scan clock at [$mux getName]"
}

set trees {}
foreach inst [$block getInsts] {
    if {![string match *clock_mux.u_mux [$inst getName]] && ![string match *capture_mux.u_mux [$inst getName]]} continue
    set sinks [tree_sinks $inst]
    if {![llength $sinks]} { error "scan balance: no clock pins under [$inst getName]" }
    lassign [scan_input $inst] pin input
    dict set trees [$inst getName] [list $inst $pin [expr {[mean_latency $sinks] - $input}] [llength $sinks]]
}
if {[dict size $trees] != 3 + 2 * $lanes} { error "scan balance: [dict size $trees] clock muxes, expected [expr {3 + 2 * $lanes}]" }

set target 0.0
dict for {name tree} $trees {
    lassign $tree inst pin depth
    set target [expr {max($target, [lindex [scan_input $inst] 1] + $depth)}]
}
set report [open $out/scan_balance.txt w]
puts $report [format "%-34s %6s %9s %9s %5s" mux sinks before_ns after_ns cells]
set added 0
dict for {name tree} $trees {
    lassign $tree inst pin depth count
    set before [expr {[lindex [scan_input $inst] 1] + $depth}]
    set cells 0
    while {$cells < $balance_limit} {
        set now [expr {[lindex [scan_input $inst] 1] + $depth}]
        if {$target - $now <= 0.15} break
        set cell [expr {$target - $now > 0.45 ? $balance_cell : $balance_trim_cell}]
        set location [$inst getLocation]
        insert_buffer -load_pins [get_pins "$name/$pin"] -buffer_cell $cell \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name scan_balance_$added -net_name scan_balance_$added
        incr cells
        incr added
    }
    puts $report [format "%-34s %6d %9.3f %9.3f %5d" $name $count $before [expr {[lindex [scan_input $inst] 1] + $depth}] $cells]
}
puts $report [format "target_ns %.3f cells %d" $target $added]
close $report
puts "scan balance: $added delay cells, target [format %.3f $target] ns"
