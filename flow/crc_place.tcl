set block [ord::get_db_block]

# STAGE CELLS
# The header's CRC register (D2) and the transfer's part (D3) in the drain, the XOR trees ahead of both,
# and the header registers (D1) that feed the first tree. The framer's join is one XOR level behind its
# own selection logic, which stays where the placer puts it.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]}]
}

proc fan_in {registers} {
    set cone {}
    set sources {}
    set front {}
    foreach inst $registers { lappend front [[$inst findITerm D] getNet] }
    set seen {}
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[sequential $inst]} {
            dict set sources [$inst getName] $inst
            continue
        }
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        dict set cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend front [$iterm getNet] }
        }
    }
    return [list [dict values $cone] [dict values $sources]]
}

proc registers_named {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $inst; break }
        }
    }
    if {![llength $found]} { error "no register matches $patterns" }
    return $found
}

set header_crc [registers_named $crc_header_registers]
set part [registers_named $crc_part_registers]
lassign [fan_in $header_crc] header_tree header_sources
lassign [fan_in $part] part_tree
set members [lsort -unique [concat $header_crc $part $header_sources $header_tree $part_tree]]

# PLACE
# Global placement already draws the stage together below the drain's hit registers. The region keeps it
# so through repair and legalization in every later stage: it is centred on the members as placed, sized
# for them at the stage's density, and the legalizer pulls in the few that lie outside.
set area 0.0
set sum_x 0.0
set sum_y 0.0
foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
}
set side [expr {sqrt($area / $crc_stage_density)}]
set centre_x [expr {$sum_x / [llength $members]}]
set centre_y [expr {$sum_y / [llength $members]}]

# It is held inside the lower band, between the core's edge, the notch and the halo of row L.
set core [$block getCoreArea]
set band_left [ord::dbu_to_microns [$core xMin]]
set band_bottom [ord::dbu_to_microns [$core yMin]]
set band_right [ord::dbu_to_microns [$core xMax]]
set band_top ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $sram_halo}]
    if {$band_top eq "" || $y < $band_top} { set band_top $y }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] <= [$core yMin]} { set band_right [expr {min($band_right, [ord::dbu_to_microns [$box xMin]])}] }
}
set centre_x [expr {min(max($centre_x, $band_left + $side / 2), $band_right - $side / 2)}]
set centre_y [expr {min(max($centre_y, $band_bottom + $side / 2), $band_top - $side / 2)}]

set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set left [expr {round(($centre_x - $side / 2) / $site_width) * $site_width}]
set bottom [expr {round(($centre_y - $side / 2 - $band_bottom) / $row_height) * $row_height + $band_bottom}]
set right [expr {$left + round($side / $site_width) * $site_width}]
set top [expr {$bottom + round($side / $row_height) * $row_height}]

set region [odb::dbRegion_create $block crc_stage]
odb::dbBox_create $region {*}[lmap value [list $left $bottom $right $top] { ord::microns_to_dbu $value }]
set group [odb::dbGroup_create $region crc_stage]
foreach inst $members { $group addInst $inst }

puts [format "crc stage: %d cells (%d registers, %d header registers, %d in the trees), %.0f um2, region %.2f %.2f %.2f %.2f" \
    [llength $members] [expr {[llength $header_crc] + [llength $part]}] [llength $header_sources] \
    [expr {[llength $header_tree] + [llength $part_tree]}] $area $left $bottom $right $top]
