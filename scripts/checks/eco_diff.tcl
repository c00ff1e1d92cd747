# Metal-only ECO against its start database: connections and wiring, held to the change list (openroad)
set start_odb $::env(CHECK_START)
set odb $::env(CHECK_ODB)
set out $::env(CHECK_OUT)
set changes [expr {[info exists ::env(CHECK_CHANGES)] ? $::env(CHECK_CHANGES) : ""}]
set shown 50
file mkdir $out
file delete -force $out/result.txt

# Each database is read into a dbDatabase of its own
proc load {path} {
    if {![file readable $path]} { error "missing $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$path holds no block" }
    return [$chip getBlock]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Net on each pin, by cell
proc pins {block} {
    set found {}
    foreach inst [$block getInsts] {
        set connections {}
        foreach pin [$inst getITerms] { lappend connections [[$pin getMTerm] getName] [net_name [$pin getNet]] }
        dict set found [$inst getName] $connections
    }
    return $found
}

# Wiring of a net as its raw wire data and its special boxes, so that any change of a shape, via or junction shows
proc wiring {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set count [$wire length]
        for {set i 0} {$i < $count} {incr i} { lappend shapes [$wire getOpcode $i] [$wire getData $i] }
    }
    foreach swire [$net getSWires] {
        lappend shapes [$swire getWireType]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [expr {$via eq "NULL" ? "NULL" : [$via getName]}]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            lappend shapes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
        }
    }
    return $shapes
}

proc nets {block} {
    set found {}
    foreach net [$block getNets] { dict set found [$net getName] [wiring $net] }
    return $found
}

set start_block [load $start_odb]
set start_pins [pins $start_block]
set start_nets [nets $start_block]
set block [load $odb]
set eco_pins [pins $block]
set eco_nets [nets $block]

# Pins of the cells that both hold, by the net before and after. A cell that only one side has is left to the
# sign-off command's frozen check.
set connected {}
set disconnected {}
dict for {name connections} $eco_pins {
    if {![dict exists $start_pins $name]} continue
    set before [dict get $start_pins $name]
    if {$before eq $connections} continue
    set terms [lsort -unique [concat [dict keys $before] [dict keys $connections]]]
    foreach term $terms {
        set old [expr {[dict exists $before $term] ? [dict get $before $term] : ""}]
        set new [expr {[dict exists $connections $term] ? [dict get $connections $term] : ""}]
        if {$old eq $new} continue
        if {$old ne ""} { lappend disconnected "$name $term $old" }
        if {$new ne ""} { lappend connected "$name $term $new" }
    }
}

# Nets whose wiring differs, nets that only one side has among them when they have any wiring
set rewired {}
set nets_added {}
set nets_removed {}
dict for {name shapes} $eco_nets {
    if {![dict exists $start_nets $name]} {
        lappend nets_added $name
        if {[llength $shapes]} { lappend rewired $name }
    } elseif {[dict get $start_nets $name] ne $shapes} {
        lappend rewired $name
    }
}
dict for {name shapes} $start_nets {
    if {![dict exists $eco_nets $name]} {
        lappend nets_removed $name
        if {[llength $shapes]} { lappend rewired $name }
    }
}

# Change list
set failures {}
set listed_nets {}
set listed_connect {}
set listed_disconnect {}
set listed_spares 0
if {$changes eq ""} {
    lappend failures "no change list given"
} elseif {![file readable $changes]} {
    lappend failures "no change list $changes"
} else {
    set file [open $changes]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            spare {
                if {[llength $words] == 7} { incr listed_spares } else { lappend failures "unparsed line $number of $changes: $line" }
            }
            connect {
                if {[llength $words] == 4} { lappend listed_connect [join [lrange $words 1 3]] } else { lappend failures "unparsed line $number of $changes: $line" }
            }
            disconnect {
                if {[llength $words] == 4} { lappend listed_disconnect [join [lrange $words 1 3]] } else { lappend failures "unparsed line $number of $changes: $line" }
            }
            net {
                if {[llength $words] == 2} { lappend listed_nets [lindex $words 1] } else { lappend failures "unparsed line $number of $changes: $line" }
            }
            default { lappend failures "unparsed line $number of $changes: $line" }
        }
    }
    close $file
}

# Set differences both ways, each item named
proc compare {what found listed} {
    set missing {}
    set extra {}
    set found [lsort -unique $found]
    set listed [lsort -unique $listed]
    foreach item $found {
        if {[lsearch -exact -sorted $listed $item] < 0} { lappend missing "$what $item, not in the change list" }
    }
    foreach item $listed {
        if {[lsearch -exact -sorted $found $item] < 0} { lappend extra "change list: $what $item, not in the database" }
    }
    return [concat $missing $extra]
}

if {$changes ne "" && [file readable $changes]} {
    lappend failures {*}[compare connected $connected $listed_connect]
    lappend failures {*}[compare disconnected $disconnected $listed_disconnect]
    lappend failures {*}[compare "rerouted net" $rewired $listed_nets]
}

set lines [list "start $start_odb" "eco   $odb"]
if {$changes eq ""} {
    lappend lines "change list: none given"
} elseif {![file readable $changes]} {
    lappend lines "change list $changes: missing"
} else {
    lappend lines "change list $changes: $listed_spares spares, [llength $listed_connect] connect,\
        [llength $listed_disconnect] disconnect, [llength $listed_nets] nets"
}
lappend lines "pins connected [llength $connected], disconnected [llength $disconnected]"
lappend lines "nets [dict size $start_nets] before, [dict size $eco_nets] after: added [llength $nets_added],\
    removed [llength $nets_removed], wiring differs on [llength $rewired]"
foreach {what items} [list connect $connected disconnect $disconnected net $rewired "new net" $nets_added "removed net" $nets_removed] {
    foreach item [lrange [lsort $items] 0 [expr {$shown - 1}]] { lappend lines "$what $item" }
    if {[llength $items] > $shown} { lappend lines "$what and [expr {[llength $items] - $shown}] more" }
}
foreach failure [lrange $failures 0 [expr {$shown - 1}]] { lappend lines "FAIL $failure" }
if {[llength $failures] > $shown} { lappend lines "FAIL and [expr {[llength $failures] - $shown}] more" }
lappend lines "check-eco-diff [expr {[llength $failures] ? {FAIL} : {PASS}}]"
set file [open $out/result.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} { exit 1 }
