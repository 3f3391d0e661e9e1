# ECO STAGES
# The ECO's stages take the flow's settings. Their repair may not touch the base, whose own paths read
# worse on estimated wires than on routed ones, so it works on every end within reach rather than only
# on the worst.
source [file dirname [info script]]/pnr_settings.tcl
set_opt_config -close_reachable 1

# The new cells may spend more area on slack than the flow allows: they are few, and the routed wires
# of a patch come out longer than their estimates.
set_opt_config -area_per_period 30
