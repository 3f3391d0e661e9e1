source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $previous
tool_settings

set db [ord::get_db]
set block [ord::get_db_block]

# SWAP
# Each flop becomes its scan twin in place. The scan enable goes to the port at once; the scan inputs
# stay open until the chains are stitched by location after global placement.
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [$db findMaster [dict get $scan_twins $name]]
    set instance_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    # The twin has two more pins, which odb's own master swap refuses, so the flop is made anew.
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $enable
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
}

set left [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_df*]]
if {$left} { error "$left flops have no scan twin" }

set report [open $out/scan_swap.txt w]
puts $report "swapped $swapped"
close $report
puts "scan swap: $swapped flops"

write_db $out/scan_swap.odb
write_def $out/scan_swap.def
