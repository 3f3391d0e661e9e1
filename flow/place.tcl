source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $previous
tool_settings
read_sdc $constraints
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# CRC STAGE
source [file dirname [info script]]/crc_place.tcl
write_db $out/global.odb
write_def $out/global.def

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl
global_connect
write_db $out/stitch.odb
write_def $out/stitch.def

# PORT BUFFERS
# Every signal port meets the logic through a buffer of its own beside the pin, the clock and
# mode ports too, which the stock port buffering leaves out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location $location \
            -buffer_name port_buffer_$name -net_name port_$name
    } else {
        insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer_cell -location $location \
            -buffer_name port_buffer_$name -net_name port_$name
    }
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_design_area > $out/area.txt
source [file dirname [info script]]/report_timing.tcl

write_db $out/place.odb
write_def $out/place.def
