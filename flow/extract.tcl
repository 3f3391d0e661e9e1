# EXTRACTED WIRES
# set_layer_rc writes its estimates into the database's layers, and the extractor takes via resistance
# from there, so the technology LEF's values are put back first. The extraction rules are nominal:
# capacitance is scaled by the corner's spread, and the timer sees the wires once the SPEF is read back.
proc restore_layer_rc {tech_lef} {
    set tech [ord::get_db_tech]
    set layer NULL
    set channel [open $tech_lef]
    while {[gets $channel line] >= 0} {
        regsub {#.*} $line "" line
        if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*END\s} $line]} {
            set layer NULL
        } elseif {$layer eq "NULL"} {
            continue
        } elseif {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([-\d.eE+]+)} $line -> ohms]} {
            $layer setResistance $ohms
        } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([-\d.eE+]+)} $line -> farads]} {
            $layer setCapacitance $farads
        } elseif {[regexp {^\s*EDGECAPACITANCE\s+([-\d.eE+]+)} $line -> farads]} {
            $layer setEdgeCapacitance $farads
        }
    }
    close $channel
}

proc extract_wires {corner spef} {
    restore_layer_rc $::tech_lef
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    set scale [dict get $::rc_spread $corner]
    exec sed -i "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef
    read_spef $spef
}
