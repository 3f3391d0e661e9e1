source [file dirname [info script]]/settings.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top
tool_settings
read_sdc $constraints

set block [ord::get_db_block]
set db [ord::get_db]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc microns {units} { return [ord::dbu_to_microns $units] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
# Instance names from the netlist hold escaped brackets in the database.
proc plain {name} { return [string map {\\[ [ \\] ]} $name] }
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

# CELL AREA
# Flops count at their scan twins' size, since the swap comes before placement.
set master_area {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        dict set master_area [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [dict get $master_area $name]}]
        lappend macros $inst
        continue
    }
    if {[dict exists $scan_twins $name]} { set name [dict get $scan_twins $name] }
    set cell_area [expr {$cell_area + [dict get $master_area $name]}]
}
if {[llength $macros] != $banks} { error "found [llength $macros] macros, expected $banks" }

# OUTLINE
# The outline was frozen at RTL freeze: an L-shaped core of 4,604.16 by 1,534.68 um with the notch cut
# from its lower right corner. The cells only have to fit it at the starting utilization.
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set core_site [$lib findSite $site] }
}
set site_width [microns [$core_site getWidth]]
set row_height [microns [$core_site getHeight]]
set sram_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $macros 0] getMaster] getHeight]]

set core_width $frozen_core_width
set core_height $frozen_core_height
set notch_width $frozen_notch_width
set notch_height $frozen_notch_height
set core_l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
if {($cell_area + $macro_area) / $core_l_area > $utilization_start + 0.02} {
    error "cells fill [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_l_area}]]% of the frozen core"
}

# Rows of six banks and their gaps must fit the core's width.
set row_width [expr {$row_banks * $sram_width + ($row_banks - 1) * $bank_gap}]
if {$row_width + 2 * ($sram_halo + $bank_gap) > $core_width} {
    error "rows of $row_banks banks need [format %.2f $row_width] um, more than the core gives"
}

set free_height [expr {$core_height - 2 * ($sram_height + 2 * $sram_halo)}]
set share_sum [tcl::mathop::+ {*}[dict values $band_shares]]
foreach {band share} $band_shares {
    dict set band_height $band [snap [expr {$free_height * $share / $share_sum}] $row_height]
}
if {abs([dict get $band_height lower] - $notch_height) > 0.01} {
    error "the lower band ([dict get $band_height lower] um) does not match the frozen notch ($notch_height um)"
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# NOTCH
# The notch holds the chip's bias block: no rows, no cells and no wires on any layer.
set notch_left [expr {$core_right - $notch_width}]
set notch_top [expr {$core_bottom + $notch_height}]
# The first row above the notch is cut back too: its lower rail would lie on the notch's edge, where
# the grid has no strap to reach it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $notch_top + $row_height - 0.001} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {int(round(($notch_left - [microns [lindex $origin 0]]) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $core_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
        $sites [dbu $site_width]
}
set notch_box [list [dbu $notch_left] 0 [dbu $die_width] [dbu $notch_top]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer {*}$notch_box
}

# SRAM ROWS
# Banks alternate between the rows, column by column from the west, so that consecutive banks (the
# slots of one bucket) sit one above the other on both sides of the router band.
set lane_band_bottom [expr {$core_top - [dict get $band_height lane]}]
set upper_row_y [snap [expr {$lane_band_bottom - $sram_halo - $sram_height}] $row_height]
set lower_row_y [snap [expr {$notch_top + $sram_halo}] $row_height]
set row_left [snap [expr {$core_left + ($core_width - $row_width) / 2}] $site_width]
foreach inst $macros {
    if {![regexp {g_bank\[([0-9]+)\]} [plain [$inst getName]] -> bank]} { error "no bank number in [$inst getName]" }
    set column [expr {$bank / 2}]
    set x [snap [expr {$row_left + $column * ($sram_width + $bank_gap)}] $site_width]
    if {$bank % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $upper_row_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $lower_row_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
proc place_edge_pins {names layer edge first step} {
    global die_width die_height
    set position $first
    foreach name $names {
        switch $edge {
            top    { set location [list $position $die_height] }
            bottom { set location [list $position 0] }
            left   { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Lanes on the top edge, each group centred on its slice with the clock in the middle.
set slice_width [expr {$core_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set data [bus lane${lane}_data 12]
    set group [concat [lrange $data 0 5] clk_lane$lane [lrange $data 6 11] lane${lane}_valid]
    set centre [expr {$core_left + ($lane + 0.5) * $slice_width}]
    set first [snap [expr {$centre - ([llength $group] - 1) * $lane_pin_pitch / 2}] $track_pitch_x]
    dict set lane_first_pin $lane $first
    place_edge_pins $group $pin_layer_vertical top $first $lane_pin_pitch
}

# Timestamp on the top edge between lanes 7 and 8.
set timestamp [bus ts_gray 16]
set centre [expr {$core_left + $lanes / 2 * $slice_width}]
place_edge_pins $timestamp $pin_layer_vertical top \
    [snap [expr {$centre - 15 * $lane_pin_pitch / 2}] $track_pitch_x] $lane_pin_pitch

# Links on the bottom edge west of the notch, the core and bunch clocks at its corner.
set links {}
for {set link 0} {$link < 4} {incr link} {
    set links [concat $links [bus link${link}_data 16] link${link}_frame]
}
set clocks {clk_core clk_bunch}
set span [expr {$notch_left - $core_left - 60}]
set step [expr {min($bottom_pin_pitch, $span / [llength $links])}]
set step [snap $step $track_pitch_x]
set first [snap [expr {$notch_left - 60 - [llength $links] * $step}] $track_pitch_x]
place_edge_pins $links $pin_layer_vertical bottom $first $step
place_edge_pins $clocks $pin_layer_vertical bottom [snap [expr {$notch_left - 30}] $track_pitch_x] 10.08

# Register port, resets and scan on the left edge, the register port lowest beside the register block.
set register [concat clk_reg reg_req reg_we [bus reg_addr 8] [bus reg_wdata 16] reg_ack [bus reg_rdata 16]]
set control [concat rst_core_n rst_bunch_n rst_reg_n clk_scan test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
place_edge_pins [concat $register $control] $pin_layer_horizontal left \
    [snap [expr {$core_bottom + 20}] $track_pitch_y] $side_pin_pitch

# LANE CAPTURE CLUSTERS
# Capture flops sit in four rows under their pins, a column for each pair of pins, and the clock mux and
# delay line under the clock pin. Every lane gets the same offsets from its first pin.
proc top_row {index} {
    global block core_top row_height
    set y [dbu [expr {$core_top - ($index + 1) * $row_height}]]
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return $row }
    }
    error "no row at [microns $y] um"
}
proc put {inst x row} {
    global site_width
    set origin [$row getOrigin]
    set x [expr {[lindex $origin 0] + [dbu [snap [expr {$x - [microns [lindex $origin 0]]}] $site_width]]}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex $origin 1]
    $inst setPlacementStatus FIRM
}
proc twin_width {inst} {
    global scan_twins block db
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $name]} { set name [dict get $scan_twins $name] }
    return [microns [[$db findMaster $name] getWidth]]
}

set column_pitch [expr {2 * $lane_pin_pitch}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set scope [format $lane_scope $lane]
    set first [dict get $lane_first_pin $lane]
    set ports [concat [lrange [bus lane${lane}_data 12] 0 5] {{}} [lrange [bus lane${lane}_data 12] 6 11] lane${lane}_valid]
    set placed 0
    set paired 0
    for {set index 0} {$index < [llength $ports]} {incr index} {
        set port [lindex $ports $index]
        if {$port eq ""} continue
        set column [expr {$index / 2}]
        set x [expr {$first + $column * $column_pitch - $lane_pin_pitch / 2}]
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            set set ""
            foreach prefix $capture_rise_cells { if {[string first $scope.$prefix $name] == 0} { set set rise } }
            foreach prefix $capture_fall_cells { if {[string first $scope.$prefix $name] == 0} { set set fall } }
            if {$set eq ""} continue
            set row [expr {($index % 2) * 2 + ($set eq "fall")}]
            put $inst $x [top_row $row]
            incr placed

            # The falling set's word is taken up by the next rising edge of the undelayed clock, which
            # leaves it half a cycle less the delay line, so its pair register stands right below it.
            if {$set ne "fall"} continue
            # The valid bit's pair register resets high, so synthesis puts an inverter on each side of it.
            set loads [[[$inst findITerm Q] getNet] getITerms]
            foreach load $loads {
                if {[$load isInputSignal] && [string match sg13g2_inv* [[[$load getInst] getMaster] getName]]} {
                    lappend loads {*}[[[[$load getInst] findITerm Y] getNet] getITerms]
                }
            }
            foreach load $loads {
                set pair [$load getInst]
                if {![$load isInputSignal] || [string first $scope.$capture_pair_prefix [plain [$pair getName]]] != 0} continue
                put $pair $x [top_row [expr {6 + $index % 2}]]
                incr paired
            }
        }
    }
    if {$placed != 26} { error "lane $lane: placed $placed capture flops, expected 26" }
    if {$paired != 13} { error "lane $lane: placed $paired pair registers, expected 13" }

    set clock_x [expr {$first + 6 * $lane_pin_pitch}]
    # The delay line in signal order from the clock mux, then the buffers and inverters at its end.
    set mux [find_inst [format $lane_clock_mux $lane]]
    set line [list $mux]
    set net [[$mux findITerm X] getNet]
    set delay_prefix "$scope.$delay_scope."
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string first $delay_prefix [plain [$inst getName]]] == 0 && [$iterm isInputSignal]
                    && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} { set next $inst }
        }
        if {$next eq ""} break
        lappend line $next
        set net [[$next findITerm X] getNet]
    }
    set ends {}
    foreach inst [$block getInsts] {
        if {[string first $delay_prefix [plain [$inst getName]]] == 0 && [lsearch -exact $line $inst] < 0} { lappend ends $inst }
    }
    if {[llength $line] < 2 || ![llength $ends]} { error "lane $lane: no delay line under $delay_prefix" }
    foreach cells [list $line $ends] row {4 5} {
        set width [tcl::mathop::+ {*}[lmap inst $cells { twin_width $inst }]]
        set x [snap [expr {$clock_x - $width / 2}] $site_width]
        foreach inst $cells {
            put $inst $x [top_row $row]
            set x [expr {$x + [twin_width $inst]}]
        }
    }
}

# SRAM READ REGISTERS
# The macro's clock-to-output leaves about 0.35 ns for the wire to its read register (see the
# specification), so each register stands in the first two rows outside the halo, under its pin.
# Pins are 11.24 um apart and a scan flop is 12.96 um wide, so even and odd bits take one row each.
proc row_at {x y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [$box xMax] >= [dbu [expr {$x + 13.0}]]} { return $row }
    }
    error "no row at $x $y"
}
set read_registers 0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_left [microns [$box xMin]]
    set below [expr {[$inst getOrient] eq "R0"}]
    set heights {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
        if {$below && [microns [$row_box yMax]] <= [microns [$box yMin]] - $sram_halo + 0.01} { lappend heights [microns [$row_box yMin]] }
        if {!$below && [microns [$row_box yMin]] >= [microns [$box yMax]] + $sram_halo - 0.01} { lappend heights [microns [$row_box yMin]] }
    }
    set heights [lsort -unique -real $heights]
    set pin_rows [expr {$below ? [lreverse [lrange $heights end-1 end]] : [lrange $heights 0 1]}]
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        set pin_x [expr {$macro_left + [microns [[lindex $pin_box 0] xMin]]}]
        set register ""
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [string match *read_data* [plain [[$load getInst] getName]]]} { set register [$load getInst] }
        }
        if {$register eq ""} { error "no read register on [plain [$inst getName]]/A_DOUT\[$bit\]" }
        set x [expr {$pin_x - 6.0}]
        set row [row_at $x [lindex $pin_rows [expr {$bit % 2}]]]
        put $register $x $row
        incr read_registers
    }
}
if {$read_registers != $banks * 48} { error "placed $read_registers read registers, expected [expr {$banks * 48}]" }

# BANK QUEUE REGISTERS
# Left to the placer, a bank's write queue can land on the far side of its SRAM row, and every queue
# bit then crosses the row to the data pins. Each queue entry therefore stands in two rows behind the
# read registers, one bit under each data input pin, and the address words of the queue stand in the
# gap at the address pins. Slot allocation's broadcast reaches the queues inside the router band.
set queue_registers 0
foreach inst $macros {
    if {![regexp {^(g_bank\[[0-9]+\]\.u_port)\.} [plain [$inst getName]] -> port]} { error "no bank port for [plain [$inst getName]]" }
    set box [$inst getBBox]
    set macro_left [microns [$box xMin]]
    set below [expr {[$inst getOrient] eq "R0"}]
    set heights {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
        if {$below && [microns [$row_box yMax]] <= [microns [$box yMin]] - $sram_halo + 0.01} { lappend heights [microns [$row_box yMin]] }
        if {!$below && [microns [$row_box yMin]] >= [microns [$box yMax]] + $sram_halo - 0.01} { lappend heights [microns [$row_box yMin]] }
    }
    set heights [lsort -unique -real $heights]
    if {$below} { set heights [lreverse $heights] }
    set address_x {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        set pin_x [expr {$macro_left + [microns [[lindex $pin_box 0] xMin]]}]
        if {[regexp {^A_ADDR\[[0-9]+\]$} $pin]} { lappend address_x $pin_x }
        if {![regexp {^A_DIN\[([0-9]+)\]$} $pin -> bit]} continue
        for {set entry 0} {$entry < $bank_queue_depth} {incr entry} {
            set register [find_inst "$port.queue_hit\[[expr {$entry * 48 + $bit}]\]\$_DFFE_PP_"]
            set row [row_at [expr {$pin_x - 6.0}] [lindex $heights [expr {2 + 2 * $entry + $bit % 2}]]]
            put $register [expr {$pin_x - 6.0}] $row
            incr queue_registers
        }
    }
    set centre [expr {([tcl::mathfunc::min {*}$address_x] + [tcl::mathfunc::max {*}$address_x]) / 2.0}]
    for {set index 0} {$index < $bank_queue_depth * 8} {incr index} {
        set register [find_inst "$port.queue_word\[$index\]\$_DFFE_PP_"]
        set width [twin_width $register]
        set x [expr {$centre - $width - 0.5 + ($width + 1.0) * ($index % 2)}]
        put $register $x [row_at $x [lindex $heights [expr {2 + $index / 2}]]]
        incr queue_registers
    }
}
if {$queue_registers != $banks * $bank_queue_depth * 56} {
    error "placed $queue_registers queue registers, expected [expr {$banks * $bank_queue_depth * 56}]"
}

# REPORT
set report [open $out/floorplan.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_l_area_um2 %.0f" $core_l_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "aspect %.2f" [expr {$die_width / $die_height}]]
puts $report [format "notch_um %.2f %.2f" [expr {$die_width - $notch_left}] $notch_top]
dict for {band height} $band_height { puts $report [format "band_%s_um %.2f" $band $height] }
puts $report [format "sram_rows_um %.2f %.2f" $upper_row_y $lower_row_y]
close $report

write_db $out/floorplan.odb
write_def $out/floorplan.def
