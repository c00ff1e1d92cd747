# Writes the databases on which check-routing-layers must pass or fail, from a placed or routed database (openroad)
set source $::env(CASE_ODB)
set out $::env(CASE_OUT)
file mkdir $out
file copy -force $source $out/unchanged.odb

read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Two core signal nets: the first gets a routed wire, the second special wiring
set chosen {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
    lappend chosen $net
    if {[llength $chosen] == 2} break
}
if {[llength $chosen] < 2} { error "no two core signal nets in $source" }
lassign $chosen wire_net special_net

proc via_between {bottom top} {
    foreach via [$::tech getVias] {
        if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} { return $via }
    }
    error "no via from $bottom to $top"
}

proc centre_of {net} {
    set box [[lindex [$net getITerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Legal copy: Metal4, Via4 and Metal5 on one net, a special Metal3 wire on the other
lassign [centre_of $wire_net] x y
set step [expr {10 * $dbu}]
set encoder [odb::dbWireEncoder]
if {[$wire_net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $wire_net]
} else {
    $encoder append [$wire_net getWire]
}
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $step}]
$encoder addTechVia [via_between Metal4 Metal5]
$encoder addPoint [expr {$x + $step}] [expr {$y + $step}]
$encoder end

lassign [centre_of $special_net] sx sy
set swire [odb::dbSWire_create $special_net ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal3] $sx $sy [expr {$sx + $step}] [expr {$sy + $dbu}] NONE
write_db $out/legal.odb

# Bad copy: the legal one with a TopVia1 and a TopMetal1 segment, and a special TopMetal2 wire
$encoder append [$wire_net getWire]
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint [expr {$x + $step}] [expr {$y + $step}]
$encoder addTechVia [via_between Metal5 TopMetal1]
$encoder addPoint [expr {$x + $step}] [expr {$y + 2 * $step}]
$encoder end
odb::dbSBox_create $swire [$tech findLayer TopMetal2] $sx $sy [expr {$sx + $step}] [expr {$sy + 2 * $dbu}] NONE
write_db $out/bad.odb

# A database cut short, as an interrupted write leaves it
set size [file size $source]
set input [open $source rb]
set output [open $out/truncated.odb wb]
puts -nonewline $output [read $input [expr {$size / 2}]]
close $input
close $output

set file [open $out/nets.txt w]
puts $file "wire [$wire_net getName]"
puts $file "special [$special_net getName]"
close $file
puts "wrote $out: unchanged, legal, bad and truncated databases; wire on [$wire_net getName], special wiring on [$special_net getName]"
