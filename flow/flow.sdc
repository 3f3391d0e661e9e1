# The layout stages read the functional constraints with scan enable left free, so that its net gets a
# buffer tree and the scan flops' enable pins meet the slew limit. Sign-off holds it at 0 in this mode.
source [file dirname [info script]]/../constraints/func.sdc
unset_case_analysis [get_ports scan_en]
