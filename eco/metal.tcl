source [file dirname [info script]]/../flow/settings.tcl

# Metal-only ECO on release 1.3's routed layout: spares take over weak drivers or go in front of a load,
# and only the nets whose connections change are routed again. No cell is added, moved, resized or
# removed, and the fillers stay.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $previous
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal: no cell $name" }
    return $inst
}

# A spare's input leaves its tie net before it takes a signal.
set changed {}
proc take_input {iterm net} {
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_* [$tie getName]]} {
        error "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    dict set ::changed [$tie getName] 1
    $iterm connect $net
    dict set ::changed [$net getName] 1
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    error "metal: [$inst getName] has no output"
}

set count 0
set taken {}
set channel [open $::env(METAL_SWAPS)]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "kind\t*" $line]} continue
    lassign [split $line "\t"] kind target spare_name reason
    if {$kind eq "reroute"} {
        # A net whose route detours far round the SRAM rows is routed again as it stands.
        set net [$block findNet $target]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $target]] }
        if {$net eq "NULL"} { error "metal: no net $target" }
        dict set changed [$net getName] 1
        incr count
        continue
    }
    set spare [find_inst $spare_name]
    if {![string match spare_* [$spare getName]]} { error "metal: $spare_name is not a spare" }
    if {[dict exists $taken $spare_name]} { error "metal: $spare_name is used twice" }
    dict set taken $spare_name 1
    $spare setDoNotTouch 0
    switch $kind {
        swap {
            # The spare takes the driver's inputs and output net; the driver's output is left open.
            set driver [find_inst $target]
            foreach iterm [$driver getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                set twin [$spare findITerm [$mterm getName]]
                if {$twin eq "NULL"} { error "metal: $spare_name has no pin [$mterm getName]" }
                take_input $twin [$iterm getNet]
            }
            set output [output_of $driver]
            set net [$output getNet]
            $output disconnect
            [output_of $spare] connect $net
            dict set changed [$net getName] 1
        }
        buffer -
        delay {
            # The spare goes in front of one load pin, on a new net.
            lassign [split $target /] load_name pin_name
            set load [[find_inst $load_name] findITerm $pin_name]
            if {$load eq "NULL"} { error "metal: no pin $target" }
            set net [$load getNet]
            set inputs {}
            foreach iterm [$spare getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} { lappend inputs $iterm }
            }
            if {[llength $inputs] != 1} { error "metal: $spare_name is not a buffer" }
            take_input [lindex $inputs 0] $net
            set new [odb::dbNet_create $block ${spare_name}_out]
            $new setSigType SIGNAL
            $load disconnect
            $load connect $new
            [output_of $spare] connect $new
            dict set changed [$new getName] 1
        }
        default { error "metal: unknown change $kind" }
    }
    incr count
}
close $channel

foreach name [dict keys $taken] { [$block findInst $name] setDoNotTouch 1 }

# Tie nets that lost every load keep their tie cell only.
set rerouted {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend rerouted $name }
}
puts "metal: $count changes, [llength $rerouted] nets to route"

write_def $out/patched.def
set channel [open $out/route_nets.txt w]
puts $channel [join $rerouted "\n"]
close $channel
