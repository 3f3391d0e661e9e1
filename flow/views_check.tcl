source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_corners.tcl
package require json

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set tolerance 0.01                       ;# ns, against the sign-off's slack
set results {}

proc check {name passed detail} {
    lappend ::results "[expr {$passed ? "pass" : "FAIL"}] $name: $detail"
}

# NETLIST, PARASITICS AND CONSTRAINTS
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_verilog $views/$top.v
link_design $top
read_sdc $views/${top}_${mode}_$corner.sdc
read_spef $views/${top}_$corner.spef

# An open output drives no wire and needs no parasitics: an unused spare cell's, or a tie cell's whose
# only load a metal-only change took onto a design net (its net then holds the driver alone).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "views check: no parasitic annotation report"
}
set unannotated 0
set open_outputs 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set section drivers; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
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
check "parasitics $corner" [expr {$unannotated == 0}] "$unannotated unannotated drivers, $open_outputs open outputs"

# SLACK AGAINST THE SIGN-OFF
set slack(setup) [worst_slack -max]
set slack(hold) [worst_slack -min]
set signoff {}
if {$::env(VIEWS_SIGNOFF) ne ""} {
    set channel [open $::env(VIEWS_SIGNOFF)]
    set signoff [dict get [json::json2dict [read $channel]] figures]
    close $channel
}
foreach kind {setup hold} {
    set figure ${kind}_slack_${mode}_${corner}_ns
    if {[dict exists $signoff $figure]} {
        set reference [dict get $signoff $figure]
        check "$kind $mode $corner" [expr {abs($slack($kind) - $reference) <= $tolerance}] \
            [format "%.3f ns from the views, %.3f ns in the sign-off" $slack($kind) $reference]
    } else {
        check "$kind $mode $corner" 0 [format "%.3f ns from the views, no sign-off figure %s" $slack($kind) $figure]
    }
}

# TIMING MODEL
# The model's pins are the netlist's ports, and the supply pins, which the model gives as inputs.
if {$mode eq "func"} {
    set library ${top}_$corner
    read_liberty $views/$library.lib
    set cells [get_lib_cells -quiet $library/$top]
    check "Liberty cell $corner" [expr {[llength $cells] == 1}] "[llength $cells] cell $top in $library"
    set ports [lmap port [get_ports *] { get_full_name $port }]
    set pins {}
    foreach pin [get_lib_pins -quiet $library/$top/*] {
        if {![$pin is_bus]} { lappend pins [get_name $pin] }
    }
    set missing [lmap port $ports { if {$port in $pins} continue; set port }]
    set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
    check "Liberty pins $corner" [expr {![llength $missing] && [lsort $extra] eq {VDD VSS}}] \
        "[llength $pins] pins for [llength $ports] netlist ports, missing {$missing}, beyond them {$extra}"
}

set channel [open $::env(VIEWS_CHECK_OUT) w]
puts $channel [join $results \n]
close $channel
puts [join $results \n]
if {[lsearch -glob $results FAIL*] >= 0} { exit 1 }
