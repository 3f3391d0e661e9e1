# INPUTS
set top $env(SYNTH_TOP)
set sources $env(SYNTH_FILES)
set constraints $env(SYNTH_SDC)
set out $env(SYNTH_OUT)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The macro's view goes last, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# CELLS
# Scan flops come in at the floorplan, and delay cells and clock gates only where the RTL places them.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_IOPad* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its own cell and polarity, so that the sign-off's register pairing holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -ignore_assertions {*}$sources
link_design

# Kit cells that the wrappers place (delay lines, clock muxes and gates, reset bypass muxes) stay as written.
set placed_cells [get_cells -hierarchical -filter {ref_name =~ sg13g2_*}]
set_dont_touch $placed_cells

read_sdc -read_dir /opt/signoff $constraints

# The lane pins go straight to their capture flops, whose delay line synthesis does not time, so their
# paths would read as missed and relax every lane clock. Layout and sign-off time them in full.
set_false_path -from [get_ports {lane*_data* lane*_valid}]

# BUILD
synthesize

# RESULTS
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt

set cells [get_cells *]
set buffers [get_cells -filter {is_buffer == 1} *]
set registers [all_registers -cells]
set macros [get_cells -filter {is_macro == 1} *]
set area 0.0
foreach cell $cells { set area [expr {$area + [get_property $cell area]}] }
set buffer_area 0.0
foreach cell $buffers { set buffer_area [expr {$buffer_area + [get_property $cell area]}] }
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "buffers [llength $buffers]"
puts $summary "cells_without_buffers [expr {[llength $cells] - [llength $buffers]}]"
puts $summary "registers [llength $registers]"
puts $summary "macros [llength $macros]"
puts $summary "kit_cells_placed [llength $placed_cells]"
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "buffer_area_um2 %.1f" $buffer_area]
close $summary
