# Release 1.2 netlist edit on release 1.0's final database (openroad): two free spare mux2 cells take the PLM and ID
# change that eco/plm_find.py found. No cell is added, removed, moved or resized.
#   ECO_START  release 1.0's final database
#   ECO_PLAN   plan from eco/plm_find.py
#   ECO_OUT    folder for edited.odb, edited.def and change_list.txt
source flow/backend_setup.tcl
foreach name {ECO_START ECO_PLAN ECO_OUT} {
    if {![info exists ::env($name)]} { error "plm_eco: $name is not set" }
}
set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan
set plan {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] \n] {
    if {[llength $line]} { dict set plan [lindex $line 0] [lrange $line 1 end] }
}
close $file
foreach key {plm_gate plm_mux id_gate id_mux} {
    if {![dict exists $plan $key]} { error "plm_eco: the plan has no $key line" }
}

proc find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} { error "plm_eco: no [string tolower $kind] $name" }
    return $object
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A spare is free while every input is on the net of its own tie cell
proc free_spare {inst} {
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne "[$inst getName]_tie"} { return 0 }
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# Nearest free spare of a master to a gate, by distance between centres
proc nearest_spare {master gate taken} {
    lassign [centre $gate] gx gy
    set best ""
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]} continue
        if {[$inst getName] in $taken || ![free_spare $inst]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "plm_eco: no free $master" }
    return [list $best $best_distance]
}

# Spares are dont_touch, so that repair leaves them alone: each used one is released for its edit and held again
set changes {}
set touched {}
proc reconnect {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "plm_eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::changes "disconnect [$inst getName] $pin [$old getName]"
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend ::changes "connect [$inst getName] $pin [$net getName]"
    lappend ::touched [$net getName]
}

# PLM: C2[2] xor C2[0] on both compare pins of the gate
set mux_master sg13g2_mux2_2
lassign [dict get $plan plm_gate] gate_name low_pin high_pin new_name
set plm_gate [find Inst $gate_name]
lassign [nearest_spare $mux_master $plm_gate {}] plm_spare plm_distance
lassign [dict get $plan plm_mux] - select - low - high
set plm_net [odb::dbNet_create $block $new_name]
reconnect $plm_spare S [find Net $select]
reconnect $plm_spare A0 [find Net $low]
reconnect $plm_spare A1 [find Net $high]
reconnect $plm_spare X $plm_net
reconnect $plm_gate $low_pin $plm_net
reconnect $plm_gate $high_pin $plm_net
lassign [centre $plm_spare] x y
lappend changes [format "spare %s %s %.2f %.2f %.1f %s" [$plm_spare getName] $mux_master $x $y $plm_distance $gate_name]

# ID: bit 1 of the read value masked off by the address 0 decode, with A1 left on its tie (0)
lassign [dict get $plan id_gate] gate_name pin new_name
set id_gate [find Inst $gate_name]
lassign [nearest_spare $mux_master $id_gate [list [$plm_spare getName]]] id_spare id_distance
lassign [dict get $plan id_mux] - select - data
set id_net [odb::dbNet_create $block $new_name]
reconnect $id_spare S [find Net $select]
reconnect $id_spare A0 [find Net $data]
reconnect $id_spare X $id_net
reconnect $id_gate $pin $id_net
lassign [centre $id_spare] x y
lappend changes [format "spare %s %s %.2f %.2f %.1f %s" [$id_spare getName] $mux_master $x $y $id_distance $gate_name]

# Every net that lost or gained a pin is rerouted
set touched [lsort -unique $touched]
foreach name $touched { lappend changes "net $name" }
set file [open $out/change_list.txt w]
puts $file [join $changes \n]
close $file
puts [join $changes \n]

write_db $out/edited.odb
write_def $out/edited.def
