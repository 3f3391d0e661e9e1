source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set failures 0
proc um {value} { return [ord::dbu_to_microns $value] }
proc plain {name} { return [string map {\\[ [ \\] ]} $name] }
proc verdict {check ok text} {
    global failures
    puts [format "%-6s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $text]
    if {!$ok} { incr failures }
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}
proc box {bbox} { return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]] }

# OUTLINE
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set notch {}
foreach blockage [$block getBlockages] {
    set rect [box [$blockage getBBox]]
    if {[lindex $rect 1] <= $die_bottom && [lindex $rect 2] >= $die_right} { set notch $rect }
}
verdict notch [expr {[llength $notch] == 4}] "placement blockage in the lower right corner: $notch"
if {[llength $notch] != 4} { set notch [list $die_right $die_bottom $die_right $die_bottom] }
lassign $notch notch_left - - notch_top
set covered {}
foreach obstruction [$block getObstructions] {
    if {[overlap [box [$obstruction getBBox]] $notch] > 0} { dict set covered [[$obstruction getBBox] getTechLayer] 1 }
}
set routing_layers [lsearch -all -inline -not [lmap layer [[[ord::get_db] getTech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? $layer : ""} }] {}]
set missing [lmap layer $routing_layers { expr {[dict exists $covered $layer] ? "" : [$layer getName]} }]
set missing [lsearch -all -inline -not $missing {}]
verdict notch_layers [expr {![llength $missing]}] "routing obstruction over the notch on every layer; missing: $missing"
set box_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set l_area [expr {$box_area - [overlap $core $notch]}]
set notch_share [expr {[overlap $die $notch] / (($die_right - $die_left) * ($die_top - $die_bottom))}]
set aspect_ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
verdict outline [expr {$aspect_ratio > 2.5 && $aspect_ratio < 3.5 && $notch_share > 0.12 && $notch_share < 0.22}] \
    [format "box %.1f x %.1f um (%.2f to 1), notch %.1f%% of the box" [expr {$die_right - $die_left}] \
        [expr {$die_top - $die_bottom}] $aspect_ratio [expr {100 * $notch_share}]]

# MACROS
set upper {}
set lower {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set rect [box [$inst getBBox]]
    if {[lindex $rect 1] > ($core_bottom + $core_top) / 2} { lappend upper $inst } else { lappend lower $inst }
}
verdict macro_count [expr {[llength $upper] == $row_banks && [llength $lower] == $row_banks}] \
    "[llength $upper] banks in row U, [llength $lower] in row L"
set wrong {}
foreach inst $upper { if {[$inst getOrient] ne "R0"} { lappend wrong "[plain [$inst getName]] [$inst getOrient]" } }
foreach inst $lower { if {[$inst getOrient] ne "MX"} { lappend wrong "[plain [$inst getName]] [$inst getOrient]" } }
verdict orientation [expr {![llength $wrong]}] "row U R0, row L MX; wrong: [join $wrong {, }]"
set fixed [lsearch -all -inline -not [lmap inst $macros { expr {[$inst isFixed] ? "" : [plain [$inst getName]]} }] {}]
verdict macro_fixed [expr {![llength $fixed]}] "every macro fixed; not: $fixed"

# KEEP-OUTS
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set rect [box [$inst getBBox]]
    foreach macro $macros {
        lassign [box [$macro getBBox]] x0 y0 x1 y1
        set halo [list [expr {$x0 - $sram_halo + 0.01}] [expr {$y0 - $sram_halo + 0.01}] \
            [expr {$x1 + $sram_halo - 0.01}] [expr {$y1 + $sram_halo - 0.01}]]
        if {[overlap $rect $halo] > 0} { incr intruders; set example [plain [$inst getName]] }
    }
    if {[overlap $rect $notch] > 0} { incr intruders; set example [plain [$inst getName]] }
}
verdict keep_outs [expr {$intruders == 0}] "no cell within $sram_halo um of an SRAM or in the notch; found $intruders $example"

# UTILIZATION
# Counted over the L-shaped core, since the notch holds no cells.
set bands {}
lassign [box [[lindex $upper 0] getBBox]] - upper_bottom - upper_top
lassign [box [[lindex $lower 0] getBBox]] - lower_bottom - lower_top
dict set bands lane [list $core_left [expr {$upper_top + $sram_halo}] $core_right $core_top]
dict set bands router [list $core_left [expr {$lower_top + $sram_halo}] $core_right [expr {$upper_bottom - $sram_halo}]]
dict set bands lower [list $core_left $core_bottom $notch_left [expr {$lower_bottom - $sram_halo}]]
set cell_area 0.0
set macro_area 0.0
set band_cells {}
# Fillers and spare cells are counted apart from the design's cells.
set spare_area 0.0
foreach inst [$block getInsts] {
    set rect [box [$inst getBBox]]
    set area [overlap $rect $rect]
    if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}]; continue }
    set cell_area [expr {$cell_area + $area}]
    dict for {band bounds} $bands {
        set sum [expr {[dict exists $band_cells $band] ? [dict get $band_cells $band] : 0.0}]
        dict set band_cells $band [expr {$sum + [overlap $rect $bounds]}]
    }
}
# The bound holds for the placed layout; a routed one also holds the trees and the repairs' cells.
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set utilization_text [format "%.1f%% of the L-shaped core (%.0f um2), start %.0f%%; cells %.0f um2, macros %.0f um2" \
    [expr {100 * $utilization}] $l_area [expr {100 * $utilization_start}] $cell_area $macro_area]
if {[info exists ::env(FLOW_CHECK_ROUTED)] && $::env(FLOW_CHECK_ROUTED)} {
    puts [format "%-6s %-14s %s" SKIP utilization "$utilization_text; not judged on a routed layout"]
} else {
    verdict utilization [expr {$utilization >= $utilization_start && $utilization <= $utilization_start + 0.1}] $utilization_text
}
dict for {band bounds} $bands {
    puts [format "       band %-7s %.1f%% of %.0f um2" $band \
        [expr {100 * [dict get $band_cells $band] / [overlap $bounds $bounds]}] [overlap $bounds $bounds]]
}

# SPARE CELLS
# Spares hold no flop. An unused spare has every input on a spare tie net and its output open; a tie
# net drives only spare inputs, at most eight. Spares in use are counted.
set spare_masters {}
set unused 0
set in_use {}
set spare_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    dict incr spare_masters $master
    if {[string match sg13g2_*df* $master] || [string match sg13g2_*dl* $master] && ![string match sg13g2_dlygate* $master]} {
        lappend spare_faults "$name is a storage cell"
    }
    if {$master eq "sg13g2_tielo"} {
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            incr loads
            if {![string match spare_* [[$iterm getInst] getName]] || ![$iterm isInputSignal]} {
                lappend spare_faults "[$net getName] reaches [plain [[$iterm getInst] getName]]"
            }
        }
        if {$loads > 8} { lappend spare_faults "[$net getName] ties $loads inputs" }
        continue
    }
    set tied 1
    set open 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set open 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            set tied 0
        }
    }
    if {$tied && $open} {
        incr unused
    } elseif {$tied || $open} {
        lappend spare_faults "$name is half connected"
    } else {
        lappend in_use $name
    }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_masters]]
verdict spares [expr {![llength $spare_faults]}] \
    [format "%d spare cells (%.0f um2) apart from the design's cells, %d unused, %d in use; %s" \
        $spare_count $spare_area $unused [llength $in_use] [lrange $spare_faults 0 3]]
if {$spare_count} {
    puts "       spares by cell: [join [lmap {master count} $spare_masters {format "%s %d" $master $count}] {, }]"
}

# PINS
proc side {bterm} {
    global die_left die_right die_bottom die_top
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { return [list none 0 0 ""] }
    set rect [box [$pin getBBox]]
    set x [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}]
    set y [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {abs($y - $die_top) < 1} { return [list top $x $y $layer] }
    if {abs($y - $die_bottom) < 1} { return [list bottom $x $y $layer] }
    if {abs($x - $die_left) < 1} { return [list left $x $y $layer] }
    if {abs($x - $die_right) < 1} { return [list right $x $y $layer] }
    return [list inside $x $y $layer]
}
set slice [expr {($core_right - $core_left) / $lanes}]
set misplaced {}
set high_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [side $bterm] edge x y layer
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact {TopMetal1 TopMetal2} $layer] >= 0} { lappend high_layers $name }
    set wanted left
    if {[regexp {^(clk_lane|lane)([0-9]+)} $name -> - lane]} {
        set wanted top
        if {$x < $core_left + $lane * $slice || $x > $core_left + ($lane + 1) * $slice} { lappend misplaced "$name off its slice" }
    } elseif {[string match ts_gray* $name]} {
        set wanted top
        if {abs($x - ($core_left + $lanes / 2 * $slice)) > $slice / 2} { lappend misplaced "$name off the centre" }
    } elseif {[string match link* $name] || $name in {clk_core clk_bunch}} {
        set wanted bottom
        if {$x > $notch_left} { lappend misplaced "$name under the notch" }
    }
    if {$edge ne $wanted} { lappend misplaced "$name on $edge, not $wanted" }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports on their planned edges; [lrange $misplaced 0 5]"

# LANE CAPTURE CLUSTERS
# Every capture flop stands within 40 um of the pin that it samples, and every lane has the same offsets.
set farthest 0.0
set offsets {}
set missing 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set scope [format $lane_scope $lane]
    set found {}
    foreach port [concat [lmap bit [lsearch -all -inline [lmap b [$block getBTerms] { $b getName }] lane${lane}_data*] { set bit }] lane${lane}_valid] {
        set bterm [$block findBTerm $port]
        lassign [side $bterm] - px py
        # The capture flops hang on the pin's net or behind the port's buffer.
        set loads [[$bterm getNet] getITerms]
        foreach iterm $loads {
            if {[string match port_buffer_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend loads {*}[[$output getNet] getITerms] }
                }
            }
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            if {![regexp "^[string map {[ \\[ ] \\]} $scope]\\.u_rx\\.(rise|fall)_" $name]} continue
            lassign [box [$inst getBBox]] x0 y0 x1 y1
            set distance [expr {hypot(($x0 + $x1) / 2 - $px, ($y0 + $y1) / 2 - $py)}]
            set farthest [expr {max($farthest, $distance)}]
            lappend found [list [string range $name [string length $scope] end] [format %.2f [expr {$x0 - $px}]] [format %.2f [expr {$y0 - $py}]]]
        }
    }
    if {[llength $found] != 26} { incr missing }
    dict set offsets $lane [lsort $found]
}
set alike [llength [lsort -unique [dict values $offsets]]]
verdict capture_reach [expr {$farthest <= 40.0 && $alike == 1 && !$missing}] \
    [format "capture flops at most %.1f um from their pins, %d lane layouts, %d lanes short of 26 flops" $farthest $alike $missing]

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] end]
verdict routing_layers [expr {$top_signal eq "Metal5" && ![llength $high_layers]}] \
    "signals on $signal_layers, clock on $clock_layers; ports above Metal5: $high_layers"

# SCAN CHAINS
# Each chain is followed from its input through scan data pins, lockup latches, and the buffers and
# inverters of repair. A stage reached through an odd count of inverters is an inverted link.
proc next_stage {net} {
    global reached inverted
    set reached {}
    set inverted 0
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lassign $current current parity
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            lappend reached [$bterm getName]
            if {$parity} { set inverted 1 }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
                lappend found $inst
                if {$parity} { set inverted 1 }
            }
            if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend queue [list $out $parity] }
            }
            if {[string match sg13g2_inv* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue [list $out [expr {!$parity}]] }
            }
        }
    }
    return $found
}
set stitched {}
set chains 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} { lappend broken "$chain: no ports"; continue }
    set net [$input getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set next [next_stage $net]
        if {[lsearch -exact $reached "scan_out\[$chain\]"] >= 0} { set ended 1 }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { lappend broken "$chain: fans out at [plain [$net getName]]"; break }
        if {$inverted} { lappend broken "$chain: inverted after [plain [$net getName]]"; break }
        set inst [lindex $next 0]
        if {[dict exists $stitched $inst]} { lappend broken "$chain: loops at [plain [$inst getName]]"; break }
        dict set stitched $inst $chain
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr length }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { lappend broken "$chain: open at [plain [$inst getName]]"; break }
    }
    if {!$ended} { lappend broken "$chain: does not reach scan_out" } else { incr chains }
    puts [format "       chain %2d: %d flops" $chain $length]
}
set unstitched 0
set spares_stitched 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $stitched $inst]} { incr unstitched }
    if {[string match spare_* [$inst getName]] && [dict exists $stitched $inst]} { incr spares_stitched }
}
puts "       $spare_count spare cells apart from the chains, $spares_stitched of them on a chain"
if {$spares_stitched} { lappend broken "$spares_stitched spare cells on a chain" }
verdict scan_chains [expr {$chains == $scan_chains && !$unstitched && ![llength $broken]}] \
    "$chains of $scan_chains chains from scan_in to scan_out; $unstitched flops on no chain; [lrange $broken 0 3]"

# SETTINGS
verdict settings [expr {$utilization_start == 0.62 && $top_signal eq "Metal5"}] \
    "flow settings: start utilization $utilization_start, signals up to $top_signal"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
