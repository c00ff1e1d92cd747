# Layout facts of a placed or final database for the floorplan check (openroad)
# flow/report_layout.tcl writes the layout report and leaves the database open. Its chain trace follows only
# sg13g2_buf cells and it takes the scan_en net itself as the enable, which the final layout breaks with hold delay
# cells on the chains and a buffer tree on the enable, so the chains and the enable are traced again here.
source flow/report_layout.tcl
set facts_json $::env(FLOORPLAN_FACTS)

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|dlygate)} $master]
}

# Input pins that a net reaches through repeaters, and the nets on the way
proc reach {net} {
    set pins {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![is_repeater [[$inst getMaster] getName]]} {
                lappend pins $pin
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return [list $pins [dict keys $seen]]
}

# Scan loads among those pins: flop scan inputs, lockup latches and the test output muxes
proc scan_loads {pins} {
    set found {}
    foreach pin $pins {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        set term [[$pin getMTerm] getName]
        if {$term eq "SCD" && [string match sg13g2_sdf* $master]} {
            lappend found [list flop $inst]
        } elseif {$term eq "D" && $master eq $::lockup_latch && [string match scan_lockup_* $name]} {
            lappend found [list latch $inst]
        } elseif {$term eq "A1" && [string match sg13g2_mux2* $master] && [regexp {g_scan_mux\[\d+\]} $name]} {
            lappend found [list mux $inst]
        }
    }
    return $found
}

# Chains from each DS1 add data pad
set chains {}
set chained {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set net [pad_core_net "ds1_add_data\[$k\]"]
    set length 0
    set latches 0
    set last ""
    set end ""
    set problem ""
    while {1} {
        set loads [scan_loads [lindex [reach $net] 0]]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads on [$net getName] after $length flops"
            break
        }
        lassign [lindex $loads 0] kind inst
        if {$kind eq "mux"} {
            set end [$inst getName]
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            set problem "[$inst getName] is reached a second time"
            break
        }
        dict set chained [$inst getName] $k
        if {$kind eq "flop"} {
            incr length
            set last [$inst getName]
        } else {
            incr latches
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "[$inst getName] drives nothing"
            break
        }
    }
    lappend chains "\{\"index\": $k, \"length\": $length, \"latches\": $latches, \"last\": [text $last], \"end\": [text $end], \"problem\": [text $problem]\}"
}

# Scan enable through its buffer tree
set enable_nets {}
foreach net [lindex [reach [pad_core_net scan_en]] 1] { dict set enable_nets $net 1 }
set loose 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![dict exists $enable_nets [[$inst findITerm SCE] getNet]]} { incr loose }
}

# The required keep-out square at the core's north-east corner: instances and wiring of any net over it
set core [$block getCoreArea]
set side [expr {round($keepout * $dbu)}]
set keepout_box [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]

proc over_keepout {x1 y1 x2 y2} {
    lassign $::keepout_box kx1 ky1 kx2 ky2
    return [expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}]
}

set instances {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set bbox [$inst getBBox]
    if {[over_keepout [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
        lappend instances "\[[text [$inst getName]], [text [[$inst getMaster] getName]]\]"
    }
}

set wires {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[over_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    dict lappend wires [$net getName] "wire [[$path_shape cget -layer] getName]"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![over_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
            dict lappend wires [$net getName] "special $layer"
        }
    }
}
set items {}
dict for {name shapes} $wires {
    lappend items "\{\"net\": [text $name], \"shapes\": [llength $shapes], \"first\": [text [lindex $shapes 0]]\}"
}

set out [open $facts_json w]
puts $out "\{"
puts $out "\"chains\": \[[join $chains ,\n]\],"
puts $out "\"scan_enable_missing\": $loose,"
puts $out "\"keepout_instances\": \[[join $instances ,\n]\],"
puts $out "\"keepout_wires\": \[[join $items ,\n]\]"
puts $out "\}"
close $out
puts "wrote $facts_json"
