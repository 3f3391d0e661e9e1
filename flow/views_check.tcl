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

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "views check: no parasitic annotation report"
}
check "parasitics $corner" [expr {$unannotated == 0}] "$unannotated unannotated drivers"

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
