# Writes the edited copies of a final database on which the ECO checks must pass or fail (openroad)
set source $::env(CASE_ODB)
set out $::env(CASE_OUT)
file mkdir $out

proc fresh {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::source
    return $db
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin {inst term} {
    set found [$inst findITerm $term]
    if {$found eq "NULL"} { error "[$inst getName] has no pin $term" }
    return $found
}

# Spares are dont_touch, so each edit lifts the flag and sets it again
proc reconnect {inst term net} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set found [pin $inst $term]
    $found disconnect
    if {$net ne "NULL"} { $found connect $net }
    $inst setDoNotTouch $touch
}

proc first_input {inst} {
    foreach found [$inst getITerms] {
        if {[$found isInputSignal]} { return [[$found getMTerm] getName] }
    }
    error "[$inst getName] has no input"
}

proc first_output {inst} {
    foreach found [$inst getITerms] {
        if {[$found isOutputSignal]} { return [[$found getMTerm] getName] }
    }
    error "[$inst getName] has no output"
}

# Spares of a cluster by master pattern, in name order
proc cluster_spares {block cluster pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_${cluster}_(\\d+)\$" [$inst getName] -> index]} continue
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found [list $index $inst] }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# The logic input pin nearest a point: a routed, driven signal net, no clock pin, no spare, tie, fill or decap
proc logic_pin {block point skip} {
    lassign $point x y
    set best {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] || $name in $skip} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {sg13g2_(fill|decap|antenna|tie)} [$master getName]]} continue
        lassign [centre $inst] ix iy
        set distance [expr {hypot($ix - $x, $iy - $y)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        foreach found [$inst getITerms] {
            set net [$found getNet]
            if {![$found isInputSignal] || $net eq "NULL" || [[$found getMTerm] getSigType] eq "CLOCK"} continue
            if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
            set best [list $distance $inst [[$found getMTerm] getName] $net]
            break
        }
    }
    if {![llength $best]} { error "no logic pin near $point" }
    return [lrange $best 1 3]
}

# New wiring on Metal2 and Metal3 between two points, in place of whatever the net had
proc route {net from to} {
    set tech [[[$net getBlock] getDataBase] getTech]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lassign $from x1 y1
    lassign $to x2 y2
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x1 [expr {$y2 + 200}]
    $encoder newPath [$tech findLayer Metal3] ROUTED
    $encoder addPoint $x1 $y2
    $encoder addPoint [expr {$x2 + 200}] $y2
    $encoder end
}

proc write_copy {db name} {
    odb::write_db $db $::out/$name.odb
    odb::dbDatabase_destroy $db
}

# Spare clusters by name with the centre of their spares
proc clusters {block} {
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+_\d+|extra_\d+)_\d+$} [$inst getName] -> cluster]} { dict lappend members $cluster $inst }
    }
    set found {}
    dict for {cluster insts} $members {
        set sx 0.0
        set sy 0.0
        foreach inst $insts {
            lassign [centre $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        dict set found $cluster [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}] $insts]
    }
    return $found
}

# Each spare's output drives the next spare's first input, the last the first's, so that all are used and no
# logic pin is touched
proc use_in_ring {block spares} {
    set count [llength $spares]
    for {set i 0} {$i < $count} {incr i} {
        set driver [lindex $spares $i]
        set load [lindex $spares [expr {($i + 1) % $count}]]
        set net [odb::dbNet_create $block case_ring_[$driver getName]]
        reconnect $driver [first_output $driver] $net
        reconnect $load [first_input $load] $net
    }
}

set names [open $out/names.txt w]

# Good ECO: a spare inverter goes in front of a logic input. The input moves to the inverter's output on a new net,
# the inverter's input leaves its tie net for the logic net, and the three nets are rerouted.
set db [fresh]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set spare [lindex [cluster_spares $block 4_4 sg13g2_inv_*] 0]
set spare_name [$spare getName]
lassign [logic_pin $block [centre $spare] {}] logic term net
set logic_name [$logic getName]
set net_name [$net getName]
set tie_net [[pin $spare A] getNet]
set tie_name [$tie_net getName]
if {[$tie_net getWire] eq "NULL"} { error "tie net $tie_name has no wiring" }
set new_net [odb::dbNet_create $block case_eco_net]
reconnect $logic $term $new_net
reconnect $spare A $net
reconnect $spare Y $new_net
route $net [centre [$net getFirstOutput]] [centre [pin $spare A]]
route $new_net [centre [pin $spare Y]] [centre [pin $logic $term]]
odb::dbWire_destroy [$tie_net getWire]

lassign [$spare getOrigin] x y
lassign [centre $logic] lx ly
lassign [centre $spare] sx sy
set file [open $out/good.txt w]
puts $file [format "spare %s %s %.3f %.3f %.3f %s" $spare_name [[$spare getMaster] getName] [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] [expr {hypot($lx - $sx, $ly - $sy) / $dbu}] $logic_name]
puts $file "disconnect $spare_name A $tie_name"
puts $file "connect $spare_name A $net_name"
puts $file "disconnect $logic_name $term $net_name"
puts $file "connect $logic_name $term case_eco_net"
puts $file "connect $spare_name Y case_eco_net"
puts $file "net $net_name"
puts $file "net case_eco_net"
puts $file "net $tie_name"
close $file
puts $names "spare $spare_name"
puts $names "logic $logic_name"
puts $names "pin $term"
puts $names "net $net_name"
puts $names "tie_net $tie_name"
puts $names "other_spare [[lindex [cluster_spares $block 4_4 sg13g2_inv_*] 1] getName]"
odb::write_db $db $out/good.odb

# Bad wiring: the good ECO with a net rerouted and a logic pin moved to that net, both left out of the change list.
# A cell moved by one site, one flipped, one resized, a tie cell added and a decap cell removed are the frozen
# check's to judge, so eco_diff must not fail on them.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [$inst isFixed]} continue
    if {![dict exists $plain $master]} { dict set plain $master $inst }
}
foreach master {sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_decap_8} {
    if {![dict exists $plain $master]} { error "no movable $master" }
}
set moved [dict get $plain sg13g2_nand2_1]
lassign [$moved getOrigin] x y
$moved setOrigin [expr {$x + 480}] $y
set flipped [dict get $plain sg13g2_buf_1]
$flipped setOrient [expr {[$flipped getOrient] eq "R0" ? "MX" : "R0"}]
set resized [dict get $plain sg13g2_inv_1]
$resized swapMaster [$db findMaster sg13g2_inv_2]
set added [odb::dbInst_create $block [$db findMaster sg13g2_tielo] case_added_tie]
$added setLocation {*}[$moved getOrigin]
$added setPlacementStatus PLACED
set removed [dict get $plain sg13g2_decap_8]
odb::dbInst_destroy $removed
lassign [logic_pin $block [centre $moved] [list $logic_name]] other other_term other_net
if {[$other_net getName] eq $net_name} { error "the extra net is the ECO's" }
route $other_net [centre [$other_net getFirstOutput]] [centre [pin $other $other_term]]
lassign [logic_pin $block [centre $flipped] [list $logic_name [$other getName]]] stray stray_term stray_net
if {[$stray_net getName] in [list $net_name $tie_name case_eco_net [$other_net getName]]} { error "the stray pin's net is already changed" }
reconnect $stray $stray_term $other_net
puts $names "rerouted [$other_net getName]"
puts $names "stray [$stray getName]"
puts $names "stray_pin $stray_term"
puts $names "stray_net [$stray_net getName]"
write_copy $db bad_wiring

# Bad spares: a NAND2 with one input moved to a logic net and its output unused, a NAND2 whose tie cell is gone,
# and a NOR2 that drives a logic pin with one input left open
set db [fresh]
set block [[$db getChip] getBlock]
lassign [cluster_spares $block 2_2 sg13g2_nand2_*] half_done untied
set open_input [lindex [cluster_spares $block 2_2 sg13g2_nor2_*] 0]
lassign [logic_pin $block [centre $half_done] {}] logic term net
reconnect $half_done B $net
odb::dbInst_destroy [$block findInst [$untied getName]_tie]
lassign [logic_pin $block [centre $open_input] [list [$logic getName]]] logic term net
set floating_net [odb::dbNet_create $block case_open_input_net]
reconnect $logic $term $floating_net
reconnect $open_input Y $floating_net
reconnect $open_input B NULL
puts $names "half_done [$half_done getName]"
puts $names "untied [$untied getName]"
puts $names "open_input [$open_input getName]"
write_copy $db bad_spares

# Exhausted: every spare of the clusters left of the core's centre in use
set db [fresh]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set used 0
dict for {cluster record} [clusters $block] {
    lassign $record x y spares
    if {$x >= $middle} continue
    use_in_ring $block $spares
    incr used [llength $spares]
}
puts $names "exhausted $used"
write_copy $db exhausted

# Inverters gone: every inverter of the top row of clusters in use, the other kinds left free
set db [fresh]
set block [[$db getChip] getBlock]
set found [clusters $block]
set top [tcl::mathfunc::max {*}[lmap {cluster record} $found {lindex $record 1}]]
set used 0
dict for {cluster record} $found {
    lassign $record x y spares
    if {$y < $top - 50 * $dbu} continue
    set inverters [lmap inst $spares {expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    use_in_ring $block $inverters
    incr used [llength $inverters]
}
puts $names "inverters_gone $used"
write_copy $db inverters_gone
close $names

# A database cut short, as an interrupted write leaves it
set size [file size $source]
set input [open $source rb]
set output [open $out/truncated.odb wb]
puts -nonewline $output [read $input [expr {$size / 2}]]
close $input
close $output
puts "wrote good, bad_wiring, bad_spares, exhausted, inverters_gone and truncated copies of $source in $out"
