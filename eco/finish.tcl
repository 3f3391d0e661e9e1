source [file dirname [info script]]/../flow/settings.tcl

# The spliced DEF as the stage's database and netlist; DEF keeps no dont_touch, so the spares and their
# tie nets get it again.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FINISH_DEF)
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr spares
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "finish: $spares spare cells"
write_db $out/route.odb
write_verilog $out/$top.v
