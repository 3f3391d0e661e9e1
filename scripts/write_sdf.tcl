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

# A SPEF of another netlist would leave wires without delay. An open output drives no wire and needs
# none: an unused spare cell's, or a tie cell's whose only load a metal-only change took onto a design
# net (its net then holds the driver alone).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_outputs 0
set unannotated 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} { set section drivers; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} { set section partial; continue }
    set name [string trim $line]
    if {$section ne "drivers" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net eq "" || $net eq "NULL"
                       || ([llength [get_pins -quiet -of_objects $net]] <= 1
                           && [llength [get_ports -quiet -of_objects $net]] == 0))} {
        incr open_outputs
    } else {
        incr unannotated
    }
}
puts "write sdf: $unannotated drivers without parasitics, $open_outputs open outputs, [expr {[info exists partial] ? $partial : "no count of"}] partially annotated"
if {$unannotated || ![info exists partial] || $partial} {
    error "write sdf: some drivers have no parasitics"
}

# DELAYS
write_sdf -no_timestamp -no_version -digits 4 $::env(SDF_OUT)
puts "write sdf: $corner written to $::env(SDF_OUT)"
