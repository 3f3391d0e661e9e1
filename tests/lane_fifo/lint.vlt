`verilator_config
// Kit cell models
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
// The package serves every unit
lint_off -rule UNUSEDPARAM -file "*/eoc_pkg.sv"
// Assertions are disabled by the same resets that the flops take asynchronously
lint_off -rule SYNCASYNCNET -file "*rtl/eoc_lane*.sv"
