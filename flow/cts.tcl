source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# One corner a session: with both loaded the timer mixed their delays (hold buffers on lane inputs that
# met hold, clock latencies twice the single-corner figures). Hold at the fast corner is repaired
# before detailed routing.
define_corners slow
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_db $previous
tool_settings
read_sdc $constraints
source [file dirname [info script]]/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

source [file dirname [info script]]/gate_copies.tcl

# TREE NETS
# Trees are built from the output of every clock mux and every clock gate. The nets inside each lane's
# delay line and behind it are left as they are, because their delay sets the capture window.
set block [ord::get_db_block]
set gated_nets {}
set root_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[string match $clock_mux_pattern [$inst getName]]} {
        lappend root_nets [[[$inst findITerm X] getNet] getName]
    }
}
puts "tree nets: [llength $root_nets] from clock muxes, [llength $gated_nets] from clock gates"

# CLOCK TREES
# The trees behind the gates are built first, so that the upper trees know their delay, drive each gate
# from a level above the leaves and balance it against the free branches. Built in one call, the gated
# trees came after the core tree: in a trial with 118 core gates, 48 hung on leaf buffers and the core
# skew read 1.46 ns. A gated tree gets no root buffer of its own, since the gate drives its first level
# directly: with one, the gated RTL's core insertion read 2.89 ns at this stage, without it 2.67 ns.
set tree_options [list -buf_list $clock_cells -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew]
if {[llength $gated_nets]} { clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options }
clock_tree_synthesis -clk_nets $root_nets -root_buf $clock_root_cell {*}$tree_options

# Port wires ahead of the clock muxes (the scan clock reaches every mux) get repeaters of their own.
repair_clock_nets
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so the constraints are read
# again.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The lane inputs reach their capture flops by design: padding them for hold would take setup margin.
set_dont_touch [lane_input_nets]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $out/cts.odb
write_def $out/cts.def

estimate_parasitics -placement
report_design_area > $out/area.txt
source [file dirname [info script]]/report_timing.tcl
source [file dirname [info script]]/report_clocks.tcl
