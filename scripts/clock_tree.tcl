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
proc clock_tree_report {file scenes lanes insertion_limit skew_limit spread_limit} {
    set misses {}
    set channel [open $file w]
    puts $channel [format "%-10s %-6s %8s %8s %8s %6s" tree scene min_ns max_ns spread pins]
    foreach scene $scenes {
        lassign [latency_range [core_clock_pins] $scene] low high count
        set skew [expr {$high - $low}]
        puts $channel [format "%-10s %-6s %8.3f %8.3f %8.3f %6d" clk_core $scene $low $high $skew $count]
        if {$high > $insertion_limit} { lappend misses "clk_core insertion [format %.3f $high] ns at $scene" }
        if {$skew > $skew_limit} { lappend misses "clk_core skew [format %.3f $skew] ns at $scene" }
    }
    foreach scene $scenes {
        for {set lane 0} {$lane < $lanes} {incr lane} {
            lassign [latency_range [capture_clock_pins $lane] $scene] low high count
            set spread [expr {$high - $low}]
            puts $channel [format "%-10s %-6s %8.3f %8.3f %8.3f %6d" capture$lane $scene $low $high $spread $count]
            if {$count != 26} { lappend misses "lane $lane has $count capture flops, not 26" }
            if {$spread > $spread_limit} { lappend misses "lane $lane capture spread [format %.3f $spread] ns at $scene" }
        }
    }
    foreach miss $misses { puts $channel "MISS $miss" }
    close $channel
    return $misses
}
