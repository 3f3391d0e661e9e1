source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_corners.tcl

# One corner a session: with several loaded, the fast view would take the slow clock-to-output times.
set corner $::env(VIEWS_CORNER)
set libs [dict get $corner_libs $corner]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_def $::env(VIEWS_DEF)

# SIGN-OFF PARASITICS AND CONSTRAINTS
# The parasitics are read ahead of the constraints, so that the port budgets count from the clock
# arrivals on extracted wires.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# VIEWS
if {[info exists ::env(VIEWS_LIBERTY)]} {
    write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIBERTY)
}
if {[info exists ::env(VIEWS_SDC_OUT)]} {
    set file $::env(VIEWS_SDC_OUT)
    write_sdc -no_timestamp -digits 4 $file

    # The timer names the loaded corner's library in each lib-cell reference. The library is left open,
    # so that the constraints read at every corner.
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}
