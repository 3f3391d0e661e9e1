source [file dirname [info script]]/../flow/settings.tcl

# Routes the nets named in ROUTE_NETS on the layers ROUTE_LAYERS, with every other wire held: in this
# scratch session each other net is made special, its wires turned into special wires, so that the
# router keeps off them and cannot move them. The routed nets are then spliced back by the caller.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $previous
tool_settings
set block [ord::get_db_block]

set channel [open $::env(ROUTE_NETS)]
set routed {}
while {[gets $channel name] >= 0} {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { error "route: no net $name" }
    dict set routed $name 1
}
close $channel

# HELD NETS
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held as $boxes special shapes, [dict size $routed] to route"

# ROUTE
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -allow_congestion -verbose
detailed_route -output_drc $out/drc.rpt -or_seed $route_seed -verbose 1
# The held nets' special wires go again before the DEF is written, since some of their patches have no
# special-wire form; only the routed nets are read from it.
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $out/routed.def

set violations 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[regexp -nocase {^\s*violation type} $line]} { incr violations }
    }
    close $channel
}
set summary [open $out/route_drc.txt w]
puts $summary "router_violations $violations"
close $summary
