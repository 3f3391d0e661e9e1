source [file dirname [info script]]/settings.tcl

set views $::env(VIEWS_OUT)
set scratch $::env(VIEWS_RUN)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(VIEWS_DEF)

# NETLISTS
write_verilog -remove_cells $fill_cells $views/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/$top.pg.v

# PINS
# The stock abstract gives the pins as placed. Its obstructions cover the notch on every layer, from the
# notch blockage, so they are replaced below.
write_abstract_lef $scratch/pins.lef

# OUTLINE
# The notch is the blockage that the floorplan puts on every layer at the die's lower right corner. No
# row or instance may reach into it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set covered {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set notch [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set found {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {$name ni $covered || [$box xMax] != [$die xMax] || [$box yMin] != [$die yMin]} continue
    lappend found $name
    set notch [list [expr {max([lindex $notch 0], [$box xMin])}] [$die yMin] [$die xMax] \
        [expr {min([lindex $notch 3], [$box yMax])}]]
}
foreach name $covered {
    if {$name ni $found} { error "views: no blockage on $name at the die's lower right corner" }
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
foreach object [concat [$block getRows] [$block getInsts]] {
    set box [$object getBBox]
    if {[$box xMax] > $notch_x0 && [$box yMin] < $notch_y1 && [$box xMin] < $notch_x1 && [$box yMax] > $notch_y0} {
        error "views: [$object getName] reaches into the notch"
    }
}
set outline [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [odb::newSetFromRect {*}$notch]]
puts "views: notch [lmap value $notch { expr {$value / double($dbu)} }] um"

# OBSTRUCTIONS
# Every layer that holds the block's wires or grid is covered over the L shape. Each pin keeps a window of
# its layer's spacing around it, so that the chip can reach it.
set tech [ord::get_db_tech]
set obstructions {}
foreach name $covered {
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing]
    set shape $outline
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $name} continue
                set window [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
                set shape [odb::subtractSet $shape $window]
            }
        }
    }
    dict set obstructions $name [odb::getRectangles $shape]
}
# The OVERLAP layer gives the L shape itself, for placement checks at the chip.
dict set obstructions OVERLAP [odb::getRectangles $outline]

# ABSTRACT
set channel [open $scratch/pins.lef]
set text [read $channel]
close $channel
set end [string first "\n  OBS\n" $text]
if {$end < 0} { set end [string first "\nEND $top\n" $text] }
if {$end < 0} { error "views: no end of macro $top in the abstract" }

set channel [open $views/$top.lef w]
puts $channel [string range $text 0 $end]
puts $channel "  OBS"
dict for {name rects} $obstructions {
    puts $channel "    LAYER $name ;"
    foreach rect $rects {
        puts $channel [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$rect xMin] / double($dbu)}] \
            [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
    }
}
puts $channel "  END"
puts $channel "END $top"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
