# CORE CLOCK GATE COPIES
# A core gate whose registers lie far apart gets a copy for each group of them that lies close together,
# placed amid the group, with the same enable and test enable. Behind one gate, slot allocation's hit
# registers spread over up to 2.8 mm, and their trees of 1.2 to 1.7 ns set the whole core tree's
# insertion. Groups are halved across their longer side until they span gate_copy_span or less
# (width plus height) or would drop below gate_copy_sinks registers.
set gate_copy_span 250.0
set gate_copy_sinks 4

proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc point_extent {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_points {points span least} {
    lassign [point_extent $points] width height
    if {$width + $height <= $span || [llength $points] < 2 * $least} { return [list $points] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $span $least] \
        [split_points [lrange $sorted $half end] $span $least]]
}

proc place_amid {inst points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    set master [$inst getMaster]
    set x [expr {$x / [llength $points] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $points] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set core_clock_net [[[$block findInst $core_clock_mux] findITerm X] getNet]
set span [ord::microns_to_dbu $gate_copy_span]
set gates {}
foreach iterm [$core_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set copies 0
foreach gate $gates {
    set clock_net [[$gate findITerm GCLK] getNet]
    set groups [split_points [sink_points $clock_net] $span $gate_copy_sinks]
    if {[llength $groups] == 1} continue
    place_amid $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$clock_net getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach point $group {
            set sink [lindex $point 0]
            $sink disconnect
            $sink connect $net
        }
        place_amid $copy $group
        incr copies
    }
}
puts "core clock gates: [llength $gates], copies added: $copies"
detailed_placement
