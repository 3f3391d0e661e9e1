`verilator_config
lint_off -rule UNUSEDPARAM -file "*/eoc_pkg.sv"
