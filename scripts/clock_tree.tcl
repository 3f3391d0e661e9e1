# Clock latencies at register and macro clock pins, by scene. A latency is the midpoint of the early
# and late arrival, less the time of the clock edge that launches it, so the rising and the falling
# capture sets of a lane are measured alike.

proc clock_edge_time {clock edge} {
    set period [get_property [get_clocks $clock] period]
    return [expr {$edge eq "v" ? $period / 2.0 : 0.0}]
}

# {clock latency} at one clock pin, for the clock edge that reaches it as a rising edge.
proc pin_latency {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
            return [list $clock [expr {($early + $late) / 2.0 - [clock_edge_time $clock $edge]}]]
        }
    }
    error "no rising arrival at [get_full_name $pin] in scene $scene"
}

# min, max and count of the latencies of a list of pins.
proc latency_range {pins scene} {
    set low ""
    set high ""
    foreach pin $pins {
        set latency [lindex [pin_latency $pin $scene] 1]
        if {$low eq "" || $latency < $low} { set low $latency }
        if {$high eq "" || $latency > $high} { set high $latency }
    }
    if {$low eq ""} { error "no pins to measure" }
    return [list $low $high [llength $pins]]
}

# CORE TREE
# Every edge-triggered register of the core clock and every SRAM clock pin.
proc core_clock_pins {} {
    set pins [filter_pins_not_macro [all_registers -rise_clock clk_core -edge_triggered -clock_pins]]
    return [concat $pins [get_pins *.u_macro/A_CLK]]
}

proc filter_pins_not_macro {pins} {
    set kept {}
    foreach pin $pins {
        if {![string match */u_macro/* [get_full_name $pin]]} { lappend kept $pin }
    }
    return $kept
}

# LANE CAPTURE SETS
proc capture_clock_pins {lane} {
    return [get_pins [list "g_lane\[$lane\].u_lane.u_rx.rise_*/CLK" "g_lane\[$lane\].u_lane.u_rx.fall_*/CLK"]]
}

# REPORT
# Writes the table and returns the list of limits that are exceeded.
# With the core clock mux named, the core tree's pins ahead of its gates and behind them get rows of
# their own.
proc clock_tree_report {file scenes lanes insertion_limit skew_limit spread_limit {core_mux ""}} {
    set misses {}
    set channel [open $file w]
    puts $channel [format "%-14s %-6s %8s %8s %8s %6s" tree scene min_ns max_ns spread pins]
    foreach scene $scenes {
        lassign [latency_range [core_clock_pins] $scene] low high count
        set skew [expr {$high - $low}]
        puts $channel [format "%-14s %-6s %8.3f %8.3f %8.3f %6d" clk_core $scene $low $high $skew $count]
        if {$high > $insertion_limit} { lappend misses "clk_core insertion [format %.3f $high] ns at $scene" }
        if {$skew > $skew_limit} { lappend misses "clk_core skew [format %.3f $skew] ns at $scene" }
        if {$core_mux eq ""} continue
        foreach label {clk_core_free clk_core_gated} pins [core_sink_split $core_mux] {
            if {[llength $pins]} {
                lassign [latency_range $pins $scene] low high count
            } else {
                lassign {0 0 0} low high count
            }
            puts $channel [format "%-14s %-6s %8.3f %8.3f %8.3f %6d" $label $scene $low $high [expr {$high - $low}] $count]
        }
    }
    foreach scene $scenes {
        for {set lane 0} {$lane < $lanes} {incr lane} {
            lassign [latency_range [capture_clock_pins $lane] $scene] low high count
            set spread [expr {$high - $low}]
            puts $channel [format "%-14s %-6s %8.3f %8.3f %8.3f %6d" capture$lane $scene $low $high $spread $count]
            if {$count != 26} { lappend misses "lane $lane has $count capture flops, not 26" }
            if {$spread > $spread_limit} { lappend misses "lane $lane capture spread [format %.3f $spread] ns at $scene" }
        }
    }
    foreach miss $misses { puts $channel "MISS $miss" }
    close $channel
    return $misses
}

# CORE CLOCK GATES
# The core tree is walked from the core clock mux. A cell's level counts the clock cells from the mux to
# it, the mux being level 0; a leaf buffer is one that drives a register or SRAM clock pin.
proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]
}

proc clock_gate {inst} { return [string match sg13g2_*lgcp* [[$inst getMaster] getName]] }

# Sinks, clock cells and gates below one net: {sinks buffers leaf_levels gates}, each gate as
# {instance driver level leaf}. The walk stops at gates.
proc walk_tree {net level driver} {
    set sinks {}
    set buffers {}
    set leaf_levels {}
    set gates {}
    set here {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_sink $iterm]} {
            lappend sinks $iterm
            set leaf 1
        } elseif {[clock_gate $inst]} {
            lappend here $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend buffers $inst
            set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            lassign [walk_tree [$output getNet] [expr {$level + 1}] $inst] below_sinks below_buffers below_levels below_gates
            lappend sinks {*}$below_sinks
            lappend buffers {*}$below_buffers
            lappend leaf_levels {*}$below_levels
            lappend gates {*}$below_gates
        }
    }
    if {$leaf} { lappend leaf_levels [expr {$level - 1}] }
    foreach inst $here { lappend gates [list $inst $driver [expr {$level - 1}] $leaf] }
    return [list $sinks $buffers $leaf_levels $gates]
}

# {free gated}: the core tree's register and SRAM clock pins ahead of any gate, and those behind one.
proc core_sink_split {mux_name} {
    set mux [[ord::get_db_block] findInst $mux_name]
    if {$mux eq "NULL"} { error "no clock mux $mux_name" }
    lassign [walk_tree [[$mux findITerm X] getNet] 1 $mux] free_sinks - - gates
    set gated_sinks {}
    foreach gate $gates {
        set inst [lindex $gate 0]
        lappend gated_sinks {*}[lindex [walk_tree [[$inst findITerm GCLK] getNet] 1 $inst] 0]
    }
    return [list [lmap iterm $free_sinks { sta_pin $iterm }] [lmap iterm $gated_sinks { sta_pin $iterm }]]
}

proc sta_pin {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }

# Writes one line a core gate and returns the gates driven by a leaf buffer.
proc core_gate_report {file scene mux_name} {
    set block [ord::get_db_block]
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} { error "no clock mux $mux_name" }
    set root [[$mux findITerm X] getNet]
    lassign [walk_tree $root 1 $mux] free_sinks free_buffers leaf_levels gates

    set channel [open $file w]
    set free [lmap iterm $free_sinks { sta_pin $iterm }]
    lassign [latency_range $free $scene] free_low free_high free_count
    puts $channel [format "ungated %d sinks, %d clock cells, leaf levels %d to %d, arrivals %.3f to %.3f ns" \
        $free_count [llength $free_buffers] [tcl::mathfunc::min {*}$leaf_levels] [tcl::mathfunc::max {*}$leaf_levels] \
        $free_low $free_high]
    puts $channel [format "%-60s %-26s %5s %4s %6s %7s %8s %8s %8s" gate driver level leaf sinks buffers clock_ns sink_min sink_max]

    set misses {}
    set gated_low ""
    set gated_high ""
    set gated_count 0
    foreach gate $gates {
        lassign $gate inst driver level leaf
        lassign [walk_tree [[$inst findITerm GCLK] getNet] [expr {$level + 2}] $inst] sinks buffers
        set clock [lindex [pin_latency [sta_pin [$inst findITerm CLK]] $scene] 1]
        if {[llength $sinks]} {
            lassign [latency_range [lmap iterm $sinks { sta_pin $iterm }] $scene] low high count
        } else {
            lassign {0 0 0} low high count
        }
        if {$gated_low eq "" || $low < $gated_low} { set gated_low $low }
        if {$gated_high eq "" || $high > $gated_high} { set gated_high $high }
        incr gated_count $count
        puts $channel [format "%-60s %-26s %5d %4s %6d %7d %8.3f %8.3f %8.3f" [string map {\\ ""} [$inst getName]] \
            [string map {\\ ""} [$driver getName]] $level [expr {$leaf ? "yes" : "no"}] $count [llength $buffers] $clock $low $high]
        if {$leaf} { lappend misses "gate [string map {\\ {}} [$inst getName]] is driven by the leaf buffer [string map {\\ {}} [$driver getName]]" }
    }
    if {[llength $gates]} {
        puts $channel [format "gated %d sinks behind %d gates, arrivals %.3f to %.3f ns" $gated_count [llength $gates] $gated_low $gated_high]
    } else {
        puts $channel "gated 0 sinks behind 0 gates"
    }
    foreach miss $misses { puts $channel "MISS $miss" }
    close $channel
    return $misses
}
