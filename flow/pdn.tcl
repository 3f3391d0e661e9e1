source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $previous
tool_settings

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 across and TopMetal1 along the height, the rails and Metal5 both joined to
# TopMetal1, which crosses them. The chip feeds it from TopMetal2 where
# its rails cross the TopMetal1 straps, so the block's pins are those straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 runs parallel to the rails, so each strap stands mid-row, clear of the rails' via stacks.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset $metal5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 (VDD! low, VDDARRAY! high, VSS! all along), so Metal5
# straps across each macro reach all three and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $out/pdn.odb
write_def $out/pdn.def
