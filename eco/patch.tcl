source [file dirname [info script]]/../flow/settings.tcl

# The netlist patch goes into the routed base database: the changed registers take their new cones, the
# dead old cones go, and the new registers join the clock tree, the reset and scan enable nets and the
# scan chains. New cells are placed beside their drivers and loads; every other cell stays in place, and
# only the nets of new, removed and rewired cells are routed again.
set corner slow

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
foreach lib $slow_libs { read_liberty -corner $corner $lib }
read_db $previous
tool_settings
source $::env(ECO_CONES)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $out/patch.txt w]

proc record {line} {
    puts $::report $line
    flush $::report
    puts "eco patch: $line"
}

remove_fillers
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set base_cells [dict size $places]
global_route -start_incremental

# NAMES
set new_names [concat [lmap cell $patch_cells { lindex $cell 0 }] [lmap cell $patch_registers { lindex $cell 0 }]]
foreach name $new_names {
    if {[$block findInst $name] ne "NULL"} { error "eco patch: cell $name exists in the base" }
}

set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
    return $net
}
proc patch_net {name} {
    global block
    if {[string index $name 0] eq "@"} {
        set split [string last / $name]
        set inst [$block findInst [string range $name 1 $split-1]]
        if {$inst eq "NULL"} { error "eco patch: no base cell for $name" }
        set net [[$inst findITerm [string range $name $split+1 end]] getNet]
        if {$net eq "NULL"} { error "eco patch: $name has no net" }
        return [touch $net]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return [touch $net]
}
foreach cell [concat $patch_cells $patch_registers] {
    foreach {pin name} [lindex $cell 2] {
        if {[string index $name 0] ne "@" && [$block findNet $name] ne "NULL"} {
            error "eco patch: net $name exists in the base"
        }
    }
}

# NEW CELLS
set new_insts {}
foreach cell $patch_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect [patch_net $net] }
    lappend new_insts $inst
}

# NEW REGISTERS
# They are scan flops from the start, as every register of the base is.
set registers {}
set launchers {}
foreach cell $patch_registers {
    lassign $cell name master connections shared launch
    if {![dict exists $scan_twins $master]} { error "eco patch: no scan twin of $master" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect [patch_net $net] }
    lappend new_insts $inst
    dict set registers $name $shared
    dict set launchers $name $launch
}

# CHANGED REGISTERS
set old_nets {}
foreach entry $patch_rewired {
    lassign $entry name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco patch: no register $name" }
    set iterm [$inst findITerm $pin]
    lappend old_nets [touch [$iterm getNet]]
    $iterm disconnect
    $iterm connect [patch_net $net]
}

# DEAD CELLS OF THE OLD CONES
# A cell whose outputs drive nothing goes, and its inputs are judged again. Registers, macros, clock
# cells and the cells of the new cones stay.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set removed {}
set keep_pattern {sg13g2_sdf* sg13g2_dfr* sg13g2_dll* sg13g2_slgcp* sg13g2_lgcp* RM_*}
set work [lmap net $old_nets { $net getName }]
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} continue
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
    if {[llength $drivers] != 1} continue
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    if {[llength [lmap pattern $keep_pattern { if {[string match $pattern $master]} { set pattern } else continue }]]} continue
    if {[string match crc_eco_* [$inst getName]]} continue
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [has_loads [$iterm getNet]]} { set live 1 }
        if {[$iterm isInputSignal]} { lappend inputs [[$iterm getNet] getName] }
    }
    if {$live} continue
    lappend removed [$inst getName]
    dict unset touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { touch [$block findNet $input] }
    lappend work {*}$inputs
}

# PLACES
# Each new cell starts at the mean place of the cells it connects to, the new ones taken where the last
# round put them; the base cells hold still.
proc cell_xy {inst} {
    lassign [$inst getLocation] x y
    set box [[$inst getMaster] getWidth]
    return [list [expr {$x + $box / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}
set position {}
foreach inst $new_insts { dict set position [$inst getName] {} }
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}
set links {}
foreach inst $new_insts { dict set links [$inst getName] [neighbours $inst] }
for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $links [$inst getName]] {
            set name [$other getName]
            if {[dict exists $position $name]} {
                set xy [dict get $position $name]
                if {$xy eq ""} continue
            } else {
                set xy [cell_xy $other]
            }
            set sum_x [expr {$sum_x + [lindex $xy 0]}]
            set sum_y [expr {$sum_y + [lindex $xy 1]}]
            incr count
        }
        if {$count} { dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    dict for {name xy} $next { dict set position $name $xy }
}
foreach inst $new_insts {
    set xy [dict get $position [$inst getName]]
    if {$xy eq ""} { error "eco patch: no place for [$inst getName]" }
    $inst setLocation [expr {int([lindex $xy 0])}] [expr {int([lindex $xy 1])}]
    $inst setPlacementStatus PLACED
}

# NETS WITH ROOM
# A new register takes the nearest net of its signal that has fewer loads than the fanout limit.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [cell_xy [$iterm getInst]] }
    }
    return {}
}
proc nearest_with_room {inst nets limit} {
    lassign [cell_xy $inst] x y
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= $limit} continue
        set place [net_place $net]
        if {$place eq ""} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# CLOCK, RESET AND SCAN ENABLE
# Leaves of the core tree were built with eight sinks, the kit's fanout limit. A register without a
# leaf with room near it gets a new leaf buffer, a copy of the nearest leaf's, under that leaf's parent
# where the parent has room.
set clock_leaves 0
set new_leaves {}
set attach_report {}
# A new leaf hangs under a parent of the leaves that clock the register's launching flops, so that
# its flops are clocked about as late as the flops that launch into them.
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc new_clock_leaf {inst launch leaves} {
    global block micron clock_cluster_size clock_leaves new_insts
    lassign [cell_xy $inst] x y
    set parents {}
    set reach [expr {200 * $micron}]     ;# a parent's wire reaches no further for a new leaf
    set launch_leaves [lmap name $launch { [[$block findInst $name] findITerm CLK] getNet }]
    foreach leaf [concat $launch_leaves $leaves] {
        set buffer [driver_of $leaf]
        if {$buffer eq "" || ![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
        set parent [[$buffer findITerm A] getNet]
        set weight [expr {$leaf in $launch_leaves}]
        if {[dict exists $parents [$parent getName]]} {
            dict set parents [$parent getName] [lreplace [dict get $parents [$parent getName]] 2 2 \
                [expr {[lindex [dict get $parents [$parent getName]] 2] + $weight}]]
        } else {
            dict set parents [$parent getName] [list $parent $buffer $weight]
        }
    }
    # within reach, the parent of most launching flops, the nearest of equals
    set best ""
    set best_distance 0
    set best_count 0
    dict for {name entry} $parents {
        lassign $entry parent buffer count
        if {[load_count $parent] >= $clock_cluster_size} continue
        lassign [cell_xy $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance > $reach} continue
        if {$best eq "" || $count > $best_count || ($count == $best_count && $distance < $best_distance)} {
            set best $entry
            set best_distance $distance
            set best_count $count
        }
    }
    if {$best eq ""} { return "" }
    lassign $best parent buffer count
    set name "crc_eco_clock_leaf_$clock_leaves"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$copy findITerm A] connect [touch $parent]
    [$copy findITerm X] connect $net
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    lappend new_insts $copy
    incr clock_leaves
    puts [format "eco patch: new clock leaf %s under %s (%d launching flops), beside %s, %.0f um from its first flop" \
        $name [$parent getName] $count [$buffer getName] [expr {$best_distance / double($micron)}]]
    return $net
}

proc sibling_nets {siblings pin} {
    global block
    set nets {}
    foreach sibling $siblings {
        set net [[[$block findInst $sibling] findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return [dict values $nets]
}
dict for {name shared} $registers {
    set inst [$block findInst $name]
    lassign [nearest_with_room $inst $new_leaves $clock_cluster_size] net distance
    if {$net eq "" || $distance > $clock_cluster_diameter * $micron} {
        set net [new_clock_leaf $inst [dict get $launchers $name] [sibling_nets [dict get $shared CLK] CLK]]
        if {$net eq ""} { error "eco patch: no clock parent with room for $name" }
        lappend new_leaves $net
        set distance 0
    }
    [$inst findITerm CLK] connect [touch $net]
    dict lappend attach_report CLK [format "%s %s %.0f" $name [$net getName] [expr {$distance / double($micron)}]]
}

# The registers of each new leaf share one new buffer for their reset and one for their scan enable, fed
# from the nearest net of that signal with room, so that a base net gains one load and no long branch.
set signal_buffers 0
foreach leaf $new_leaves {
    set flops [lmap iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [cell_xy $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    foreach pin {RESET_B SCE} {
        set siblings {}
        foreach flop $flops {
            set shared [dict get $registers [$flop getName]]
            lappend siblings {*}[dict get $shared [expr {$pin eq "SCE" ? "CLK" : $pin}]]
        }
        set best ""
        set best_distance 0
        foreach net [sibling_nets [lsort -unique $siblings] $pin] {
            if {[load_count $net] >= $clock_cluster_size} continue
            set place [net_place $net]
            if {$place eq ""} continue
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco patch: no $pin net with room near [$leaf getName]" }
        set master sg13g2_buf_4
        set driver [driver_of $best]
        if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} { set master [[$driver getMaster] getName] }
        set name "${patch_prefix}[string tolower $pin]_$signal_buffers"
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect [touch $best]
        [$buffer findITerm X] connect $net
        foreach flop $flops { [$flop findITerm $pin] connect $net }
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        incr signal_buffers
        foreach flop $flops {
            dict lappend attach_report $pin [format "%s %s %.0f" [$flop getName] [$best getName] [expr {$best_distance / double($micron)}]]
        }
    }
}

foreach pin {CLK RESET_B SCE} {
    if {[dict exists $attach_report $pin]} { foreach line [dict get $attach_report $pin] { record "[string tolower $pin]: $line" } }
}

# LEGALIZATION
# Base cells are locked while the new ones find free sites; then every cell is as it was.
proc count_moved {label} {
    global block places
    set moved 0
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getLocation] ne [lindex $place 0]} { incr moved }
    }
    puts "eco patch: $moved base cells moved after $label"
}
proc legalize {} {
    detailed_placement -max_displacement {400 200}
}

# Base cells are locked from here on; placement and repair move the new cells alone.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}

# KEEP THE BASE
# Every base cell and every net between base cells is kept from repair and from the timing-driven
# placement's sizing.
source [file dirname [info script]]/../flow/wire_rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set new_names {}
foreach inst [$block getInsts] { if {![dict exists $places [$inst getName]]} { dict set new_names [$inst getName] 1 } }
set base_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set new 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $new_names [[$iterm getInst] getName]]} { set new 0 }
    }
    if {[llength [$net getBTerms]]} { set new 0 }
    if {!$new} { lappend base_nets [$net getName] }
}
set kept_cells [lmap name [dict keys $places] { if {[$block findInst $name] ne "NULL"} { set name } else continue }]
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $base_nets]
record "repair_kept [llength $kept_cells] cells [llength $base_nets] nets"

set patch_density 0.7                   ;# the free sites that the old cones left, not the crowded rows by the hits
set targets {}
foreach inst $new_insts { dict set targets [$inst getName] [$inst getLocation] }
count_moved placing

# The buffers at the cone inputs stand at their base drivers, so that a base net only grows by a pin.
# The header CRC registers stand among the hit registers, the other D2 registers of the part's logic,
# so that the long way from the D1 registers beyond the upper SRAM row falls into the D1 to D2 stage,
# which has time to spare. They hold still while the placer spreads the other new cells.
set anchored_registers {u_drain.drain_header_crc* u_drain.drain_hit*}
set anchored {}
foreach inst $new_insts {
    if {![string match ${patch_prefix}input_* [$inst getName]]} continue
    set driver [driver_of [[$inst findITerm A] getNet]]
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus LOCKED
    lappend anchored $inst
}
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
foreach {pattern beside} $anchored_registers {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $beside [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "eco patch: no register $beside" }
    foreach name [dict keys $registers] {
        if {![string match $pattern $name]} continue
        set inst [$block findInst $name]
        $inst setLocation [median $xs] [median $ys]
        $inst setPlacementStatus LOCKED
        lappend anchored $inst
    }
}
set_dont_touch [get_cells [lmap inst $anchored { $inst getName }]]
global_placement -incremental -timing_driven -density $patch_density
foreach inst $anchored { $inst setPlacementStatus PLACED }
unset_dont_touch [get_cells [lmap inst $anchored { $inst getName }]]
set new_insts [lmap inst [$block getInsts] { if {[dict exists $places [$inst getName]]} continue; set inst }]
count_moved "global placement"

# Each new clock leaf drives its flops from their centre; its parent's wire reaches it there.
foreach net $new_leaves {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    [driver_of $net] setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
legalize
count_moved legalization

# SCAN CHAINS
# Once the new registers are placed, the chains are traced from their inputs. Each new register goes
# ahead of the nearest chain flop of the core clock whose scan input comes straight from another core
# flop, at most a few to a chain, so that the chains stay balanced.
proc chain_successor {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dll* $master] && $pin eq "D")} {
            return [$iterm getInst]
        }
    }
    # Repair may have put buffers, delay cells or inverter pairs on a link.
    if {$depth >= 32} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [chain_successor [$out getNet] [expr {$depth + 1}]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}
proc reaches_port {net port {depth 0}} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    if {$depth >= 8} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {1} {
        set inst [chain_successor $net]
        if {$inst eq ""} break
        if {[dict exists $chain_of [$inst getName]]} { error "eco patch: chain $chain loops at [$inst getName]" }
        dict set chain_of [$inst getName] $chain
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr count }
        set net [[$inst findITerm Q] getNet]
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
        error "eco patch: chain $chain ends at [$net getName], not at its output"
    }
    dict set chain_length $chain $count
}
record "[clock format [clock seconds] -format %T] chains traced"
record "scan chains before: [join [dict values $chain_length] { }]"

set core_clock_nets {}
dict for {name shared} $registers {
    foreach sibling [dict get $shared CLK] {
        set net [[[$block findInst $sibling] findITerm CLK] getNet]
        dict set core_clock_nets [$net getName] 1
    }
}
proc core_flop {inst} {
    global core_clock_nets
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { return 0 }
    set root [clock_root_net [[$inst findITerm CLK] getNet]]
    return [expr {$root eq "clk_core"}]
}
proc clock_root_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
            if {[string match sg13g2_mux2* $master]} {
                set net [[[$driver getInst] findITerm A0] getNet]
                continue
            }
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set scan_per_chain_limit 16                ;# of the 1% that the chains may differ by
set chain_added {}
set used {}
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set scd_net [[$inst findITerm SCD] getNet]
    set driver [$scd_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} continue
    lappend candidates [list $inst [$driver getInst]]
}
set scan_report {}
dict for {name shared} $registers {
    set inst [$block findInst $name]
    lassign [cell_xy $inst] x y
    set best ""
    set best_distance 0
    foreach pair $candidates {
        lassign $pair candidate upstream_flop
        set candidate_name [$candidate getName]
        if {[dict exists $used $candidate_name]} continue
        set chain [dict get $chain_of $candidate_name]
        if {[dict exists $chain_added $chain] && [dict get $chain_added $chain] >= $scan_per_chain_limit} continue
        lassign [cell_xy $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            if {![core_flop $candidate] || ![core_flop $upstream_flop]} continue
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco patch: no chain place for $name" }
    # The chain flop and the net into it are kept from repair; they are let go for the moment of the
    # new connection.
    set scd [$best findITerm SCD]
    set upstream [touch [$scd getNet]]
    unset_dont_touch [get_cells [$best getName]]
    unset_dont_touch [get_nets [$upstream getName]]
    [$inst findITerm SCD] connect $upstream
    $scd disconnect
    $scd connect [touch [[$inst findITerm Q] getNet]]
    set_dont_touch [get_cells [$best getName]]
    set_dont_touch [get_nets [$upstream getName]]
    set chain [dict get $chain_of [$best getName]]
    dict incr chain_added $chain
    dict set used [$best getName] 1
    lappend scan_report [format "%s chain %d ahead of %s %.0f" $name $chain [$best getName] [expr {$best_distance / double($micron)}]]
}
dict for {chain added} $chain_added { dict incr chain_length $chain $added }
record "scan chains after: [join [dict values $chain_length] { }]"
foreach line $scan_report { record "scan: $line" }

set shift_sum 0.0
set shift_max 0.0
foreach inst $new_insts {
    if {![dict exists $targets [$inst getName]]} continue
    lassign [dict get $targets [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set shift [expr {(abs($x - $x0) + abs($y - $y0)) / double($micron)}]
    set shift_sum [expr {$shift_sum + $shift}]
    set shift_max [expr {max($shift_max, $shift)}]
}
record [format "new_cell_shift_mean_um %.1f" [expr {$shift_sum / max(1, [llength $new_insts])}]]
record [format "new_cell_shift_max_um %.1f" $shift_max]

# REPAIR OF THE NEW CELLS
# The cones come from synthesis at its own sizes: repair sizes and buffers the new cells alone against
# estimated wires, with margin for the router.
estimate_parasitics -placement
set stage_margin 0.8                     ;# routed wires of the new nets came out up to 0.7 ns slower than estimated
# The base cells are locked and kept, so repair sizes, buffers, rebuilds and moves the new cells alone;
# its last steps, which change the clock tree, are left out.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp -setup_margin $stage_margin -repair_tns 100
count_moved repair
legalize
count_moved "second legalization"
record "[clock format [clock seconds] -format %T] repaired"

set moved 0
set moved_distance 0.0
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [lindex $place 0] x0 y0
    lassign [$inst getLocation] x y
    if {$x != $x0 || $y != $y0 || [[$inst getMaster] getName] ne [lindex $place 1]} {
        if {$moved < 20} { puts "eco patch: base cell $name [lindex $place 1] at $x0 $y0 is now [[$inst getMaster] getName] at $x $y" }
        incr moved
        set moved_distance [expr {max($moved_distance, (abs($x - $x0) + abs($y - $y0)) / double($micron))}]
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
        if {![string match crc_eco_* [$inst getName]] && ![dict exists $registers [$inst getName]]} {
            $inst rename crc_eco_[$inst getName]
        }
        incr added
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] } }
    }
}

record "cells_base $base_cells"
record "cells_added $added"
record "cells_removed [llength $removed]"
record "cells_moved_or_resized $moved"
record [format "cells_moved_max_um %.2f" $moved_distance]
record "clock_leaves_added $clock_leaves"
record "reset_and_scan_enable_buffers_added $signal_buffers"

# SLACK OF THE NEW STAGE ON THE PLACEMENT
estimate_parasitics -placement
set part [get_cells -quiet {u_drain.xfer_crc_part*}]
set joined [get_cells -quiet {u_framer.receive_crc* u_framer.header_crc*}]
if {![llength $part] || ![llength $joined]} { error "eco patch: new stage registers not found" }
set into_part [get_property [lindex [find_timing_paths -to [get_pins -of_objects $part -filter "name == D"] -group_path_count 1] 0] slack]
set from_part [get_property [lindex [find_timing_paths -from $part -group_path_count 1] 0] slack]
set into_join [get_property [lindex [find_timing_paths -to [get_pins -of_objects $joined -filter "name == D"] -group_path_count 1] 0] slack]
record [format "placed_setup_into_part %.3f" $into_part]
record [format "placed_setup_from_part %.3f" $from_part]
record [format "placed_setup_into_crc %.3f" $into_join]
set header [get_cells -quiet {u_drain.drain_header_crc*}]
if {[llength $header]} {
    set into_header [get_property [lindex [find_timing_paths -to [get_pins -of_objects $header -filter "name == D"] -group_path_count 1] 0] slack]
    record [format "placed_setup_into_header_crc %.3f" $into_header]
}
record [format "placed_setup_worst %.3f" [worst_slack -max]]
report_checks -path_delay max -to [get_pins -of_objects $part -filter "name == D"] -format full_clock_expanded > $out/into_part.txt
report_checks -path_delay max -from $part -format full_clock_expanded > $out/from_part.txt
report_checks -path_delay max -to [get_pins -of_objects $joined -filter "name == D"] -format full_clock_expanded > $out/into_crc.txt
write_db $out/placed.odb
write_def $out/placed.def
if {[info exists ::env(ECO_PLACE_ONLY)]} { exit }

foreach inst $held { $inst setPlacementStatus PLACED }

# ROUTING OF THE CHANGED NETS
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
record "nets_rerouted $rerouted"
global_route -end_incremental
filler_placement $fill_cells
global_connect
# The router can end a call with a few markers left round the new nets; a further call starts from
# them, and took seconds where the first took minutes. The first call is cut short for that reason.
set first_route_iterations 24
proc router_violations {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[regexp -nocase {^\s*violation type} $line]} { incr count }
        }
        close $channel
    }
    return $count
}
detailed_route -output_drc $out/drc.rpt -or_seed $route_seed -verbose 1 -droute_end_iter $first_route_iterations
for {set call 2} {$call <= 3 && [router_violations $out/drc.rpt] > 0} {incr call} {
    record "router call $call: [router_violations $out/drc.rpt] markers left"
    detailed_route -output_drc $out/drc.rpt -or_seed $route_seed -verbose 1
}
global_connect

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

set violations [router_violations $out/drc.rpt]
set summary [open $out/route_drc.txt w]
puts $summary "router_violations $violations"
close $summary
close $report
