set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK ROOTS
# Each flop's clock is traced back through buffers, inverters, delay cells, clock gates and the
# functional input of its clock mux to a clock port, which names its tree.
set clock_inputs {sg13g2_mux2 A0 sg13g2_slgcp CLK sg13g2_lgcp CLK sg13g2_buf A sg13g2_inv A sg13g2_dlygate4sd A}

proc clock_root {iterm} {
    global clock_inputs
    set delayed 0
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $delayed $inverted] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set master [[[$driver getInst] getMaster] getName]
        set next ""
        dict for {prefix pin} $clock_inputs {
            if {[string match $prefix* $master]} { set next $pin; break }
        }
        if {$next eq ""} { return {} }
        if {[string match sg13g2_dlygate* $master]} { set delayed 1 }
        if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
        set iterm [[$driver getInst] findITerm $next]
    }
    return {}
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![llength $root]} { error "no clock port found behind [$inst getName]" }
    dict lappend flops [lindex $root 0] [list $inst [expr {[lindex $root 1] ? 1 + [lindex $root 2] : 0}]]
}

# ORDER BY PLACE
# Flops go in bands of rows, west to east and back, so that each link of a chain is short.
proc by_band {entries} {
    set band [ord::microns_to_dbu 30]
    set keyed {}
    foreach entry $entries {
        lassign [[lindex $entry 0] getLocation] x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
proc mean_x {entries} {
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex [[lindex $entry 0] getLocation] 0]}] }
    return [expr {$sum / max(1, [llength $entries])}]
}

# SEGMENTS
# Chain i starts in lane i with its input stage (below), the falling capture set, the rising set and the
# rest of the lane. Each set is clocked half a period after the one before it takes its bit, so every flop
# holds a bit of its own. The capture sets hang on a clock mux of their own, so a lockup latch stands between them and
# the rest of the lane. The bunch and register domains join the chain nearest to them.
set chain_segments {}
set chain_size {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lane_flops [expr {[dict exists $flops clk_lane$chain] ? [dict get $flops clk_lane$chain] : {}}]
    set rising [lsearch -all -inline -index 1 $lane_flops 1]
    set falling [lsearch -all -inline -index 1 $lane_flops 2]
    set rest [lsearch -all -inline -index 1 $lane_flops 0]
    dict set chain_segments $chain [list [list clk_lane${chain}_capture [concat [by_band $falling] [by_band $rising]]] \
        [list clk_lane$chain [by_band $rest]]]
    dict set chain_size $chain [llength $lane_flops]
}

set die_width [[$block getDieArea] dx]
foreach root [dict keys $flops] {
    if {$root eq "clk_core" || [string match clk_lane* $root]} continue
    set entries [dict get $flops $root]
    set chain [expr {min($scan_chains - 1, int([mean_x $entries] * $scan_chains / $die_width))}]
    dict lappend chain_segments $chain [list $root [by_band $entries]]
    dict incr chain_size $chain [llength $entries]
}

# Every chain ends in the core domain, on whose clock the scan outputs are timed in functional mode. The
# core's flops are shared out west to east so that every chain comes to the same length.
set core [lsort -integer -index 0 [lmap entry [dict get $flops clk_core] { list [lindex [[lindex $entry 0] getLocation] 0] $entry }]]
set total [expr {[llength $core] + [tcl::mathop::+ {*}[dict values $chain_size]]}]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set goal [expr {round(($chain + 1) * $total / double($scan_chains))}]
    set done [expr {$start + [tcl::mathop::+ {*}[lmap index [lrange [dict keys $chain_size] 0 $chain] { dict get $chain_size $index }]]}]
    set take [expr {$chain == $scan_chains - 1 ? [llength $core] - $start : max(0, $goal - $done)}]
    set part [lrange $core $start [expr {$start + $take - 1}]]
    incr start $take
    dict lappend chain_segments $chain [list clk_core [by_band [lmap item $part { lindex $item 1 }]]]
}

# LINKS
# A net left without loads loses its buffers and inverters back to the tie cell that fed the scan
# output in synthesis; otherwise it would keep the port's name beside the port's new net.
proc drop_dead_net {net} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input ne "NULL"} { drop_dead_net $input }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

proc q_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# Synchronizer first stages: flops whose data comes straight from a flop of another clock tree.
proc first_stage {inst root} {
    global flop_root
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [[$driver getInst] getName]
    return [expr {[dict exists $flop_root $source] && [dict get $flop_root $source] ne $root}]
}
proc plain {name} { return [string map {\\[ [ \\] ]} $name] }

# Synchronizer stages follow each other, so that a first stage feeds only its own next stage.
proc stages_together {entries} {
    set index {}
    foreach entry $entries {
        dict set index [regsub {\$.*$} [plain [[lindex $entry 0] getName]] ""] $entry
    }
    set placed {}
    set ordered {}
    foreach entry $entries {
        set name [regsub {\$.*$} [plain [[lindex $entry 0] getName]] ""]
        # Start from the synchronizer's first stage, whichever stage comes first in the segment.
        while {[regexp {^(.*\.stage\[)([0-9]+)(\].*)$} $name -> head stage tail] && $stage > 0} {
            set candidate "$head[expr {$stage - 1}]$tail"
            if {![dict exists $index $candidate] || [dict exists $placed $candidate]} break
            set name $candidate
        }
        while {$name ne "" && ![dict exists $placed $name]} {
            dict set placed $name 1
            lappend ordered [dict get $index $name]
            set next ""
            if {[regexp {^(.*\.stage\[)([0-9]+)(\].*)$} $name -> head stage tail]} {
                set candidate "$head[expr {$stage + 1}]$tail"
                if {[dict exists $index $candidate]} { set next $candidate }
            }
            set name $next
        }
    }
    return $ordered
}
dict for {chain segments} $chain_segments {
    dict set chain_segments $chain [lmap segment $segments {
        list [lindex $segment 0] [stages_together [lindex $segment 1]]
    }]
}

set flop_root {}
dict for {root entries} $flops {
    foreach entry $entries { dict set flop_root [[lindex $entry 0] getName] $root }
}

set latches 0
set input_stages 0
set tie_high [$db findMaster $tie_high_master]
set input_stage [$db findMaster $input_stage_master]
set lockup [$db findMaster $lockup_master]
set report [open $out/scan_chains.txt w]
puts $report "chain flops latches domains"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {[$input getNet] eq "NULL"} { $input connect [odb::dbNet_create $block "scan_in\[$chain\]"] }
    set previous_net [$input getNet]
    set previous_inst ""
    set previous_root ""
    set count 0
    set chain_latches 0
    set segments [lsearch -all -inline -not -index 1 [dict get $chain_segments $chain] {}]

    # INPUT STAGE
    # The pin lies on the left edge, up to 4.6 mm from its lane, and the falling capture set would take
    # its bit half a period after the tester's edge. A flop on the rising capture clock beside the set
    # takes the bit first, so that the pin's path gets a whole period and the half-period step stays in
    # the lane. It goes on the rising branch with fewer flops, and its functional input is tied.
    set rising [lsearch -all -inline -index 1 [expr {[dict exists $flops clk_lane$chain] ? [dict get $flops clk_lane$chain] : {}}] 1]
    if {[llength $rising]} {
        set branches {}
        foreach entry $rising { dict lappend branches [[[lindex $entry 0] findITerm CLK] getNet] [lindex $entry 0] }
        set branch [lindex [lsort -integer -index 1 [lmap net [dict keys $branches] {
            list $net [llength [$net getITerms]]
        }]] 0 0]
        set name "scan_input_$chain"
        set stage [odb::dbInst_create $block $input_stage $name]
        set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_tie_hi"]
        [$tie findITerm L_HI] connect $tie_net
        foreach pin {D RESET_B} { [$stage findITerm $pin] connect $tie_net }
        [$stage findITerm SCE] connect [[$block findBTerm scan_en] getNet]
        [$stage findITerm CLK] connect $branch
        [$stage findITerm SCD] connect $previous_net
        set anchor [lindex [dict get $branches $branch] 0]
        foreach cell [list $stage $tie] {
            $cell setLocation {*}[$anchor getLocation]
            $cell setPlacementStatus PLACED
        }
        set previous_net [q_net $stage]
        set previous_inst $stage
        incr count
        incr input_stages
    }

    # A chain must not end on a synchronizer's first stage: move such a flop back in its segment.
    set last [lindex $segments end]
    set entries [lindex $last 1]
    set tail [llength $entries]
    while {$tail > 1 && [first_stage [lindex $entries $tail-1 0] [lindex $last 0]]} { incr tail -1 }
    if {$tail < [llength $entries]} {
        set entries [concat [lrange $entries 0 $tail-2] [lrange $entries $tail end] [list [lindex $entries $tail-1]]]
        lset segments end 1 $entries
    }

    foreach segment $segments {
        lassign $segment root entries
        if {$previous_root ne "" && $root ne $previous_root} {
            # Lockup latch, open while the launching flop's clock is low, between two clock trees.
            set name "scan_lockup_${chain}_$chain_latches"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $latch_net
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous_inst getLocation]
                $cell setPlacementStatus PLACED
            }
            set previous_net $latch_net
            incr chain_latches
        }
        foreach entry $entries {
            set inst [lindex $entry 0]
            [$inst findITerm SCD] connect $previous_net
            set previous_net [q_net $inst]
            set previous_inst $inst
            incr count
        }
        set previous_root $root
    }

    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} { drop_dead_net $old }
    $output connect $previous_net
    incr latches $chain_latches
    puts $report "$chain $count $chain_latches [join [lmap segment $segments { lindex $segment 0 }] ,]"
}

# Tie cells that only fed the scan outputs are left without loads.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach pin {L_HI L_LO} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

puts $report "total [expr {[llength [dict keys $flop_root]] + $input_stages}] $latches"
close $report
puts "scan stitch: $scan_chains chains, [llength [dict keys $flop_root]] flops, $input_stages input stages, $latches lockup latches"
