# Writes the databases on which the floorplan check must pass or fail, from a placed database (openroad)
source flow/settings.tcl
set source $::env(CASE_ODB)
set out $::env(CASE_OUT)
file mkdir $out
file copy -force $source $out/unchanged.odb

read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout_x [expr {[$core xMax] - round($keepout * $dbu / 2)}]
set keepout_y [expr {[$core yMax] - round($keepout * $dbu / 2)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set notes [open $out/cases.txt w]

proc via_between {bottom top} {
    foreach via [$::tech getVias] {
        if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} { return $via }
    }
    error "no via from $bottom to $top"
}

# Pads and macros are FIRM, which odb does not let move
proc move {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc find_macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} { return $inst }
    }
    error "no macro matches $pattern"
}

# A core signal net without ports, an inverter and a scan flop inside a chain
set signal_net ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] >= 2} {
        set signal_net $net
        break
    }
}
set cell ""
set flop ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$cell eq "" && [string match sg13g2_inv_* $master] && [$inst getPlacementStatus] eq "PLACED"} { set cell $inst }
    if {$flop eq "" && [string match sg13g2_sdf* $master]} {
        set scan_in [[$inst findITerm SCD] getNet]
        if {$scan_in ne "NULL" && [string match *ds1_add_data* [$scan_in getName]] == 0} { set flop $inst }
    }
}
if {$signal_net eq "" || $cell eq "" || $flop eq ""} { error "no signal net, inverter or scan flop in $source" }

# Legal wiring outside the keep-out: Metal4, Via4 and Metal5 in the middle of the core
set encoder [odb::dbWireEncoder]
set wire [odb::dbWire_create $signal_net]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint $middle_x $middle_y
$encoder addPoint $middle_x [expr {$middle_y + 10 * $dbu}]
$encoder addTechVia [via_between Metal4 Metal5]
$encoder addPoint [expr {$middle_x + 10 * $dbu}] [expr {$middle_y + 10 * $dbu}]
$encoder end
write_db $out/legal.odb

# Wiring over the keep-out, up to TopMetal1
$encoder append $wire
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint $keepout_x $keepout_y
$encoder addPoint $keepout_x [expr {$keepout_y + 10 * $dbu}]
$encoder addTechVia [via_between Metal4 Metal5]
$encoder addTechVia [via_between Metal5 TopMetal1]
$encoder addPoint [expr {$keepout_x + 10 * $dbu}] [expr {$keepout_y + 10 * $dbu}]
$encoder end
write_db $out/wiring.odb
odb::dbWire_destroy $wire
puts $notes "wiring [$signal_net getName]"

# A cell in the keep-out
set home [$cell getLocation]
move $cell $keepout_x $keepout_y
write_db $out/keepout_cell.odb
move $cell {*}$home
puts $notes "keepout_cell [$cell getName]"

# A stack macro flipped about the y axis on its own footprint
set macro [find_macro *u_tx_store1*]
set orient [$macro getOrient]
set status [$macro getPlacementStatus]
set place [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation {*}$place
$macro setPlacementStatus $status
write_db $out/flipped_macro.odb
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setLocation {*}$place
$macro setPlacementStatus $status
puts $notes "flipped_macro [$macro getName]"

# Two pads of the north edge swapped
set swapped {}
foreach port {sts_add_data[3] sts_add_data[4]} {
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} { lappend swapped [$pin getInst] }
    }
}
if {[llength $swapped] != 2} { error "no two pads for sts_add_data\[3\] and sts_add_data\[4\]" }
lassign $swapped first second
set first_place [$first getLocation]
set second_place [$second getLocation]
move $first {*}$second_place
move $second {*}$first_place
write_db $out/swapped_pads.odb
move $first {*}$first_place
move $second {*}$second_place
puts $notes "swapped_pads [$first getName] [$second getName]"

# A chain cut ahead of one flop, and that flop's scan enable on a net of its own
set scan_pin [$flop findITerm SCD]
set enable_pin [$flop findITerm SCE]
set scan_net [$scan_pin getNet]
set enable_net [$enable_pin getNet]
$scan_pin disconnect
$enable_pin disconnect
$enable_pin connect [odb::dbNet_create $block case_loose_enable]
write_db $out/scan.odb
$enable_pin disconnect
odb::dbNet_destroy [$block findNet case_loose_enable]
$scan_pin connect $scan_net
$enable_pin connect $enable_net
puts $notes "scan [$flop getName]"

# Cells that put placement past its growth: 60% of the core less the keep-out
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match sg13g2_decap* [$master getName]]} continue
    if {[$master isCore] || [$master isBlock]} { set used [expr {$used + double([$master getWidth]) * [$master getHeight]}] }
}
set available [expr {double([$core dx]) * [$core dy] - ($keepout * $dbu) ** 2}]
set filler_master [[ord::get_db] findMaster sg13g2_buf_16]
set count [expr {int(ceil((0.60 * $available - $used) / ([$filler_master getWidth] * [$filler_master getHeight])))}]
set added {}
for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $block $filler_master case_growth_$k]
    $inst setLocation $middle_x $middle_y
    $inst setPlacementStatus PLACED
    lappend added $inst
}
write_db $out/grown.odb
foreach inst $added { odb::dbInst_destroy $inst }
puts $notes "grown $count"

# Keep-out open on Metal3 and without its placement blockage
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal3" && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} { odb::dbBlockage_destroy $blockage }
}
write_db $out/keepout_open.odb

# A database cut short, as an interrupted write leaves it
set size [file size $source]
set input [open $source rb]
set output [open $out/truncated.odb wb]
puts -nonewline $output [read $input [expr {$size / 2}]]
close $input
close $output

close $notes
puts "wrote the cases in $out"
