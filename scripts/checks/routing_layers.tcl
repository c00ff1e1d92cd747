# Layers of the signal and clock wiring in a routed database (openroad)
set odb $::env(CHECK_ODB)
set out $::env(CHECK_OUT)
set allowed {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
file mkdir $out
file delete -force $out/result.txt

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$odb holds no block" }
set tech [ord::get_db_tech]

# Counts by layer and kind, and the shapes of each net that lie off the signal layers
set shapes {}
set kinds {segment 0 via 0 patch 0 special 0}
set offenders {}
proc tally {net layer kind {via ""}} {
    dict incr ::shapes $layer
    dict incr ::kinds $kind
    if {$via eq ""} {
        if {$layer ni $::allowed} { offend $net "$kind on $layer" }
        return
    }
    set layers [via_layers $via]
    foreach item $layers {
        if {$item ni $::allowed} {
            offend $net "$kind [$via getName] ([join $layers {, }])"
            return
        }
    }
}

proc offend {net what} {
    set found [expr {[dict exists $::offenders $net] ? [dict get $::offenders $net] : {}}]
    dict incr found $what
    dict set ::offenders $net $found
}

# A via's cut layers, then the metals that it joins
set via_cache {}
proc via_layers {via} {
    if {[dict exists $::via_cache $via]} { return [dict get $::via_cache $via] }
    set cuts {}
    set metals {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} { error "via [$via getName] has a box with no layer" }
        if {[$layer getType] eq "CUT"} { lappend cuts [$layer getName] } else { lappend metals [$layer getName] }
    }
    if {![llength $cuts]} { error "via [$via getName] has no cut" }
    set layers [concat [lsort -unique $cuts] [lsort -unique [concat $metals [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]]]
    dict set ::via_cache $via $layers
    return $layers
}

proc cut_of {via} {
    return [lindex [via_layers $via] 0]
}

# Wire of every net but the supplies. A segment is every point after the first of a path; a via moves the path to
# its other layer.
set nets 0
set wired 0
set special_nets 0
set undecoded {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        set failed [catch {
            $decoder begin $wire
            set points 0
            set steps 0
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {[incr steps] > [$wire length]} { error "no end after [$wire length] entries" }
                if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set points 0
                } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    set layer [$decoder getLayer]
                    if {$layer eq "NULL"} { error "a point with no layer" }
                    if {[incr points] > 1} { tally $name [$layer getName] segment }
                } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                    if {$via eq "NULL"} { error "a technology via that is not in the technology" }
                    tally $name [cut_of $via] via $via
                } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                    if {$via eq "NULL"} { error "a block via that is not in the block" }
                    tally $name [cut_of $via] via $via
                } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                    set layer [$decoder getLayer]
                    if {$layer eq "NULL"} { error "a patch with no layer" }
                    tally $name [$layer getName] patch
                } elseif {$opcode ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
                    error "opcode $opcode"
                }
            }
        } message]
        if {$failed} { lappend undecoded "$name: $message" }
    }

    # Special wiring
    set swires [$net getSWires]
    if {[llength $swires]} { incr special_nets }
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {$via eq "NULL"} {
                    lappend undecoded "$name: a special via with no definition"
                    continue
                }
                tally $name [cut_of $via] special $via
            } else {
                tally $name [[$box getTechLayer] getName] special
            }
        }
    }
}

# Ports are pins of the die, not wiring, and the signal ports lie in the bond pads
set port_layers {}
set signal_ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signal_ports }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { dict incr port_layers [[$box getTechLayer] getName] }
    }
}

# Report
set failures {}
set lines [list "database $odb"]
lappend lines "nets $nets signal and clock, $wired with a wire, $special_nets with special wiring"
lappend lines "ports [llength [$block getBTerms]] left out ($signal_ports signal), pin shapes [join [lmap {layer count} $port_layers {set _ "$count on $layer"}] {, }]"
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $shapes $name]} { lappend lines [format "layer %-10s %9d" $name [dict get $shapes $name]] }
}
lappend lines [format "shapes %d: %d segments, %d vias, %d patches, %d special" [tcl::mathop::+ {*}[dict values $shapes] 0] \
                   {*}[dict values $kinds]]
lappend lines "allowed [join $allowed { }]"

# A database without signal wiring would pass unseen, so it fails unless CHECK_ALLOW_UNROUTED says it is placed only
set allow_unrouted [expr {[info exists ::env(CHECK_ALLOW_UNROUTED)] && $::env(CHECK_ALLOW_UNROUTED)}]
if {$wired == 0 && $special_nets == 0 && !$allow_unrouted} {
    lappend failures "no signal or clock net has wiring, so $odb is not routed"
}
foreach item $undecoded { lappend failures "net $item" }
dict for {net found} $offenders {
    lappend failures "net $net: [join [lmap {what count} $found {set _ "$count $what"}] {, }]"
}
foreach failure $failures { lappend lines "FAIL $failure" }
lappend lines "offending nets [dict size $offenders], undecoded nets [llength $undecoded]"
lappend lines "check-routing-layers [expr {[llength $failures] ? {FAIL} : {PASS}}]"
set file [open $out/result.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} { exit 1 }
