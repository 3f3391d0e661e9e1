# SDF of a routed netlist at one corner, from the extracted parasitics of that corner. Run once a corner:
#   SDF_NETLIST=... SDF_SPEF=... SDF_CORNER=slow|fast SDF_OUT=... sta -no_init -exit write_sdf.tcl
source [file dirname [info script]]/../flow/settings.tcl

foreach name {SDF_NETLIST SDF_SPEF SDF_CORNER SDF_OUT} {
    if {![info exists ::env($name)]} { error "write sdf: $name is not set" }
}
set corner $::env(SDF_CORNER)
if {$corner ni {slow fast}} { error "write sdf: corner $corner is neither slow nor fast" }
foreach file [list $::env(SDF_NETLIST) $::env(SDF_SPEF)] {
    if {![file exists $file]} { error "write sdf: no file $file" }
}

# DESIGN
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_verilog $::env(SDF_NETLIST)
link_design solapur_eoc
read_sdc [file dirname [info script]]/../constraints/func.sdc
read_spef $::env(SDF_SPEF)

# A SPEF of another netlist would leave wires without delay.
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found 0 unannotated drivers} $annotation]
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "write sdf: some drivers have no parasitics"
}

# DELAYS
write_sdf -no_timestamp -no_version -digits 4 $::env(SDF_OUT)
puts "write sdf: $corner written to $::env(SDF_OUT)"
