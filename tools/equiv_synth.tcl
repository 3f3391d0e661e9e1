# The synthesis script of the flow, run as it is, with the inner stages written for the equivalence check.
# They do not change the netlist, which equiv.mk compares with the flow's.
rename synthesize synthesize_netlist
proc synthesize {args} { synthesize_netlist {*}$args -stages $::env(SYNTH_STAGES) }

source [file join [file dirname [info script]] synth.tcl]
