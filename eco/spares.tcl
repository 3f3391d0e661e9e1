source [file dirname [info script]]/../flow/settings.tcl

# Spare cells in the filler space of release 1.2's routed layout. No start cell moves; the fillers that
# make room go, and the space that they leave beside a spare is filled again.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $previous
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::micron)}] }
proc um {value} { return [expr {double($value) / $::micron}] }

# MIX
set group_cells {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
    sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1
}
set tie_master sg13g2_tielo
set tie_fanout 8                         ;# Liberty's default fanout limit
set tile_size 200.0
set tile_row_share 0.5                   ;# share of a tile in standard-cell rows for it to get a group
set single_reach 15.0
set group_reach 100.0
set keep_out_margin 5.0
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set channel [open $::env(SPARE_SINGLES)]
set singles {}
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "driver\t*" $line]} continue
    lassign [split $line "\t"] driver kind reason
    lappend singles [list $driver $kind $reason]
}
close $channel

# KEEP-OUTS
# SRAMs with their halo, the CRC stage's region, and each lane's capture cluster: its capture flops,
# delay line and capture clock mux, whose delays are matched.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $sram_halo]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set scope [format $lane_scope $lane]
    set prefixes [list $scope.$capture_pair_prefix $scope.$delay_scope. [format $lane_clock_mux $lane]]
    foreach cell [concat $capture_rise_cells $capture_fall_cells] { lappend prefixes $scope.$cell }
    set cluster {}
    foreach inst [$block getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        set member 0
        foreach prefix $prefixes { if {[string first $prefix $name] == 0} { set member 1 } }
        if {!$member} continue
        set box [$inst getBBox]
        if {$cluster eq ""} {
            set cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $cluster x0 y0 x1 y1
            set cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    if {$cluster eq ""} { error "spares: lane $lane has no capture cluster" }
    set margin [dbu $keep_out_margin]
    lassign $cluster x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# FILLER RUNS
# Abutting fillers in a row form a run.
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $fill_masters [$master getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[$db findMaster sg13g2_fill_1] getHeight]
set site_width [[$db findMaster sg13g2_fill_1] getWidth]
set runs {}
dict for {y fillers} $rows {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
        lassign $filler x0 x1 inst
        if {[llength $run] && [dict get $run end] == $x0} {
            dict set run end $x1
            dict lappend run fillers $inst
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [dict create y $y start $x0 end $x1 orient [$inst getOrient] fillers [list $inst] used {}]
        }
    }
    if {[llength $run]} { lappend runs $run }
}

# FREE METAL
# Every signal pin of a spare needs a free Metal2 track over it, clear of other wires and vias on Metal1
# and Metal2 between the rails, so that the router can reach it with every other wire held, now and in a
# later metal-only change.
set rail_clear [dbu 0.6]
set track_pitch [dbu $track_pitch_x]
set track_clear [dbu 0.36]
set via_margin [dbu 0.105]                ;# half a Via1 cut and its least enclosure
set via_landing [dbu 0.21]                ;# pin bars thinner than this take no via
set via_length [dbu 0.29]
set blocked {}
proc block_box {layer x0 y0 x1 y1} {
    global blocked row_height rail_clear
    if {$layer ni {Metal1 Metal2}} return
    set row_y [expr {$y0 - ($y0 % $row_height)}]
    for {set y $row_y} {$y < $y1} {incr y $row_height} {
        if {$y1 > $y + $rail_clear && $y0 < $y + $row_height - $rail_clear} { dict lappend blocked $y [list $x0 $x1] }
    }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {$via eq "NULL"} continue
                    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        block_box [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                } else {
                    block_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                block_box [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        } else {
            block_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
set row_blocks {}
dict for {y boxes} $blocked {
    set merged {}
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    dict set row_blocks $y $merged
}
unset blocked

# free_span: no blocked interval of the row meets [x0, x1]
proc free_span {y x0 x1} {
    if {![dict exists $::row_blocks $y]} { return 1 }
    set merged [dict get $::row_blocks $y]
    set low 0
    set high [llength $merged]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $merged $middle 1] <= $x0} { set low [expr {$middle + 1}] } else { set high $middle }
    }
    if {$low < [llength $merged] && [lindex $merged $low 0] < $x1} { return 0 }
    return 1
}

# Signal pins of each master as x ranges on Metal1 from the cell's origin; mirroring about x keeps them.
set pin_ranges {}
proc pin_ranges {master_name} {
    if {[dict exists $::pin_ranges $master_name]} { return [dict get $::pin_ranges $master_name] }
    set ranges {}
    foreach mterm [[$::db findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal1"} continue
                if {min([$box getDX], [$box getDY]) < $::via_landing} continue
                if {max([$box getDX], [$box getDY]) < $::via_length} continue
                lappend boxes [list [$box xMin] [$box xMax]]
            }
        }
        lappend ranges $boxes
    }
    dict set ::pin_ranges $master_name $ranges
    return $ranges
}

foreach master [lsort -unique [concat $group_cells [list $tie_master] [lmap single $singles {lindex $single 1}]]] {
    foreach boxes [pin_ranges $master] {
        if {![llength $boxes]} { error "spares: $master has a pin with no bar that takes a via" }
    }
}

# reachable: each signal pin of the cells, side by side from x, has a free track over it
proc reachable {masters x y} {
    global track_pitch track_clear via_margin
    foreach master $masters {
        foreach boxes [pin_ranges $master] {
            set found 0
            foreach box $boxes {
                lassign $box b0 b1
                # on-track, half-track and centre places for the via, as the router tries them
                set low [expr {$x + $b0 + $via_margin}]
                set high [expr {$x + $b1 - $via_margin}]
                set half [expr {$track_pitch / 2}]
                set places [list [expr {$x + ($b0 + $b1) / 2}]]
                for {set place [expr {(($low + $half - 1) / $half) * $half}]} {$place <= $high} {incr place $half} { lappend places $place }
                foreach place $places {
                    if {$place < $low || $place > $high} continue
                    if {[free_span $y [expr {$place - $track_clear}] [expr {$place + $track_clear}]]} { set found 1; break }
                }
                if {$found} break
            }
            if {!$found} { return 0 }
        }
        incr x [[$::db findMaster $master] getWidth]
    }
    return 1
}

# SEGMENTS
# The parts of each run outside the keep-outs, on the site grid.
proc snap_up {x origin} { return [expr {$origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width}] }
proc snap_down {x origin} { return [expr {$origin + (($x - $origin) / $::site_width) * $::site_width}] }
set segments {}
set bin [dbu 20.0]
set bins {}
proc add_segment {segment} {
    global segments bins bin
    lappend segments $segment
    set index [expr {[llength $segments] - 1}]
    set y [dict get $segment y]
    for {set column [expr {[dict get $segment start] / $bin}]} {$column <= [dict get $segment end] / $bin} {incr column} {
        dict lappend bins "$column,[expr {$y / $bin}]" $index
    }
}
for {set index 0} {$index < [llength $runs]} {incr index} {
    set run [lindex $runs $index]
    set y [dict get $run y]
    set origin [dict get $run start]
    set cuts {}
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$y1 > $y && $y0 < $y + $row_height && $x1 > $origin && $x0 < [dict get $run end]} { lappend cuts [list $x0 $x1] }
    }
    set from $origin
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [dict get $run end] [dict get $run end]]]] {
        lassign $cut x0 x1
        set start [snap_up [expr {max($from, $origin)}] $origin]
        set end [snap_down [expr {min($x0, [dict get $run end])}] $origin]
        if {$end > $start} {
            add_segment [dict create run $index y $y start $start end $end orient [dict get $run orient]]
        }
        set from [expr {max($from, $x1)}]
    }
}
puts "spares: [llength $runs] filler runs, [llength $segments] segments outside the keep-outs"

# PLACING
# take: the place nearest (x, y) within reach microns where the cells fit side by side with every pin
# reachable, as {x y orient distance}; the segment is split round it.
proc take {masters x y reach} {
    global segments bins bin row_height runs site_width db
    set width 0
    foreach master $masters { incr width [[$db findMaster $master] getWidth] }
    set reach_dbu [dbu $reach]
    set best ""
    set best_distance 1e18
    set rings [expr {$reach_dbu / $bin + 1}]
    set center_column [expr {$x / $bin}]
    set center_row [expr {$y / $bin}]
    set seen {}
    for {set column [expr {$center_column - $rings}]} {$column <= $center_column + $rings} {incr column} {
        for {set row [expr {$center_row - $rings}]} {$row <= $center_row + $rings} {incr row} {
            if {![dict exists $bins "$column,$row"]} continue
            foreach index [dict get $bins "$column,$row"] {
                if {[dict exists $seen $index]} continue
                dict set seen $index 1
                set segment [lindex $segments $index]
                set sy [dict get $segment y]
                if {abs($sy + $row_height / 2 - $y) > $reach_dbu} continue
                set start [dict get $segment start]
                set end [dict get $segment end]
                if {$end - $start < $width} continue
                # positions from the one nearest x outwards
                set nearest [expr {min(max($x - $width / 2, $start), $end - $width)}]
                set nearest [expr {$start + (($nearest - $start) / $site_width) * $site_width}]
                set limit [expr {max($nearest - $start, $end - $width - $nearest)}]
                for {set step 0} {$step <= $limit} {incr step $site_width} {
                    set done 0
                    foreach px [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
                        if {$px < $start || $px + $width > $end} continue
                        set distance [expr {hypot($px + $width / 2.0 - $x, $sy + $row_height / 2.0 - $y)}]
                        if {$distance >= $best_distance} continue
                        if {![reachable $masters $px $sy]} continue
                        set best_distance $distance
                        set best [list $index $px]
                        set done 1
                    }
                    if {$done || $step > $best_distance + $width} break
                }
            }
        }
    }
    if {$best eq "" || $best_distance > $reach_dbu} { return "" }
    lassign $best index px
    set segment [lindex $segments $index]
    set right [dict replace $segment start [expr {$px + $width}]]
    dict set segment end $px
    lset segments $index $segment
    if {[dict get $right end] > [dict get $right start]} { add_segment $right }
    set run_index [dict get $segment run]
    set run [lindex $runs $run_index]
    dict lappend run used [list $px [expr {$px + $width}]]
    lset runs $run_index $run
    return [list $px [dict get $segment y] [dict get $segment orient] $best_distance]
}

set placed {}
set tie_nets {}
proc create_spare {name master_name x y orient} {
    global db block placed
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed $inst
    return $inst
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        lappend pins $iterm
    }
    return $pins
}

# CLUSTERS
# A tie cell and the spares whose inputs it ties, side by side in one segment, at most tie_fanout
# inputs to a tie. Returns the distance from (x, y), or "" where no segment within reach holds it.
proc place_cluster {prefix names masters x y reach} {
    global db block tie_master tie_nets
    set place [take [concat [list $tie_master] $masters] $x $y $reach]
    if {$place eq ""} { return "" }
    lassign $place px py orient distance
    set tie [create_spare ${prefix}_tie $tie_master $px $py $orient]
    set net [odb::dbNet_create $block ${prefix}_low]
    $net setSigType SIGNAL
    [$tie findITerm L_LO] connect $net
    lappend tie_nets [$net getName]
    set px [expr {$px + [[$db findMaster $tie_master] getWidth]}]
    foreach name $names master $masters {
        set inst [create_spare $name $master $px $py $orient]
        foreach iterm [signal_inputs $inst] { $iterm connect $net }
        set px [expr {$px + [[$db findMaster $master] getWidth]}]
    }
    return $distance
}

proc input_count {master_name} {
    set count 0
    foreach mterm [[$::db findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TIMING SINGLES
# Within single_reach of the driver that they may replace or relieve; singles are placed first, so
# that the groups do not take the space beside the drivers.
set report [open $out/spares.tsv w]
puts $report [join {name master kind driver distance_um} "\t"]
set missed [open $out/singles_missed.tsv w]
puts $missed [join {driver kind reason} "\t"]
set single_count 0
foreach single $singles {
    lassign $single driver kind reason
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $driver]] }
    if {$inst eq "NULL"} { error "spares: no driver $driver" }
    lassign [center $inst] x y
    set prefix [format "spare_single_%03d" $single_count]
    set name ${prefix}_[string map {sg13g2_ ""} $kind]
    set distance [place_cluster $prefix [list $name] [list $kind] $x $y $single_reach]
    if {$distance eq ""} {
        puts $missed [join [list $driver $kind $reason] "\t"]
        continue
    }
    puts $report [join [list $name $kind single $driver [format %.2f [um $distance]]] "\t"]
    incr single_count
}
close $missed

# GRID GROUPS
set core [$block getCoreArea]
set columns [expr {max(1, round([um [expr {[$core xMax] - [$core xMin]}]] / $tile_size))}]
set tile_rows [expr {max(1, round([um [expr {[$core yMax] - [$core yMin]}]] / $tile_size))}]
set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($tile_rows)}]
set cell_area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] - [$core xMin]) / $tile_width)}]
    set tile_row [expr {int(([$box yMin] - [$core yMin]) / $tile_height)}]
    dict incr cell_area "$column,$tile_row" [expr {([$box xMax] - [$box xMin]) * $row_height}]
}
set group_count 0
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    for {set column 0} {$column < $columns} {incr column} {
        set area [expr {[dict exists $cell_area "$column,$tile_row"] ? [dict get $cell_area "$column,$tile_row"] : 0}]
        if {$area < $tile_row_share * $tile_width * $tile_height} continue
        set x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
        set y [expr {round([$core yMin] + ($tile_row + 0.5) * $tile_height)}]
        set prefix [format "spare_group_%03d" $group_count]
        set kinds {}
        set cluster_names {}
        set cluster_masters {}
        set clusters {}
        set inputs 0
        foreach master $group_cells {
            dict incr kinds $master
            set name [format "%s_%s_%d" $prefix [string map {sg13g2_ ""} $master] [expr {[dict get $kinds $master] - 1}]]
            set count [input_count $master]
            if {$inputs + $count > $tie_fanout} {
                lappend clusters [list $cluster_names $cluster_masters]
                set cluster_names {}
                set cluster_masters {}
                set inputs 0
            }
            lappend cluster_names $name
            lappend cluster_masters $master
            incr inputs $count
        }
        lappend clusters [list $cluster_names $cluster_masters]
        set part 0
        foreach cluster $clusters {
            lassign $cluster names masters
            set distance [place_cluster ${prefix}_$part $names $masters $x $y $group_reach]
            if {$distance eq ""} { set distance [place_cluster ${prefix}_$part $names $masters $x $y [expr {4 * $group_reach}]] }
            if {$distance eq ""} { error "spares: no room for group $prefix in tile $column,$tile_row" }
            foreach name $names master $masters {
                puts $report [join [list $name $master $prefix "" [format %.2f [um $distance]]] "\t"]
            }
            incr part
        }
        incr group_count
    }
}
close $report
puts "spares: $group_count groups of [llength $group_cells] cells, $single_count singles of [llength $singles] asked, [llength $tie_nets] tie cells"

# FILLERS
# The fillers under a spare go; what they covered beside it is filled again.
set removed [open $out/replaced_fillers.txt w]
set refill_count 0
foreach run $runs {
    set used [lsort -integer -index 0 [dict get $run used]]
    if {![llength $used]} continue
    foreach filler [dict get $run fillers] {
        set box [$filler getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set pieces [list [list $x0 $x1]]
        foreach interval $used {
            lassign $interval u0 u1
            set next {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$u1 <= $p0 || $u0 >= $p1} { lappend next $piece; continue }
                if {$u0 > $p0} { lappend next [list $p0 $u0] }
                if {$u1 < $p1} { lappend next [list $u1 $p1] }
            }
            set pieces $next
        }
        if {[llength $pieces] == 1 && $pieces eq [list [list $x0 $x1]]} continue
        puts $removed [$filler getName]
        odb::dbInst_destroy $filler
        foreach piece $pieces {
            lassign $piece x end
            while {$x < $end} {
                foreach master_name $fill_masters {
                    set master [$db findMaster $master_name]
                    if {$x + [$master getWidth] <= $end} break
                }
                set inst [odb::dbInst_create $block $master [format "FILLER_spare_%d" $refill_count]]
                $inst setOrient [dict get $run orient]
                $inst setLocation $x [dict get $run y]
                $inst setPlacementStatus PLACED
                incr refill_count
                set x [expr {$x + [$master getWidth]}]
            }
        }
    }
}
close $removed
puts "spares: $refill_count fillers put back beside the spares"

foreach inst $placed { $inst setDoNotTouch 1 }
foreach name $tie_nets { [$block findNet $name] setDoNotTouch 1 }
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $out/placed.odb
write_def $out/placed.def
set channel [open $out/route_nets.txt w]
puts $channel [join $tie_nets "\n"]
close $channel
puts "spares: [llength $tie_nets] tie nets to route"
