# Pad ring of a lodicule_m13 database as JSON, for scripts/pad_list.py (openroad)
read_db $::env(PAD_LIST_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc box {rect} { return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]" }
proc text {value} { return "\"[string map {\\ \\\\ \" \\\"} $value]\"" }

proc pins_of {inst} {
    set pins {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        set ports {}
        if {$net ne "NULL"} {
            foreach port [$net getBTerms] {
                lappend ports "\{\"name\": [text [$port getName]], \"io\": [text [$port getIoType]], \"use\": [text [$port getSigType]]\}"
            }
        }
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        lappend pins "\{\"pin\": [text [[$pin getMTerm] getName]], \"net\": [text $net_name], \"ports\": \[[join $ports {, }]\]\}"
    }
    return "\[[join $pins {, }]\]"
}

# Pad cells and bond pads
set pads {}
set bonds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set fields "\"name\": [text [$inst getName]], \"master\": [text [$master getName]], \"type\": [text [$master getType]],\
        \"orient\": [text [$inst getOrient]], \"status\": [text [$inst getPlacementStatus]], \"box\": [box [$inst getBBox]],\
        \"pins\": [pins_of $inst]"
    if {[string match sg13g2_IOPad* [$master getName]]} {
        lappend pads "\{$fields\}"
    } elseif {[$master getName] eq "bondpad_70x70"} {
        lappend bonds "\{$fields\}"
    }
}

# Top-level ports, to find one without a pad
set ports {}
foreach port [$block getBTerms] {
    lappend ports "\{\"name\": [text [$port getName]], \"io\": [text [$port getIoType]], \"use\": [text [$port getSigType]]\}"
}

set out [open $::env(PAD_LIST_JSON) w]
puts $out "\{\"die\": [box [$block getDieArea]],"
puts $out "\"pads\": \[[join $pads ",\n"]\],"
puts $out "\"bonds\": \[[join $bonds ",\n"]\],"
puts $out "\"ports\": \[[join $ports ",\n"]\]\}"
close $out
