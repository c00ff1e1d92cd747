# Spare cells: share of the instances, tied inputs and reach of the clusters over the core (openroad)
set odb $::env(CHECK_ODB)
set out $::env(CHECK_OUT)
set minimum_share 0.015
set reach_um 200.0
set grid_um 10.0
file mkdir $out
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spares are named by the decap and spare stage as spare_COLUMN_ROW_N or spare_extra_K_N, each with its own
# tie cell spare_..._N_tie. The denominator is every instance of the netlist: all but fill and decap cells.
set failures {}
set instances 0
set spares 0
set untied 0
set clusters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)} $master]} continue
    incr instances
    if {![regexp {^spare_(\d+_\d+|extra_\d+)_(\d+)(_tie)?$} [$inst getName] -> cluster member tie]} continue
    if {$tie ne ""} continue
    incr spares
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {![$inst isPlaced]} { lappend failures "[$inst getName] is not placed" }

    # Every input on a net that a tie cell drives
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set net [$pin getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
            incr untied
            if {$untied <= 5} { lappend failures "[$inst getName] [[$pin getMTerm] getName] is not tied" }
        }
    }
}
set share [expr {$instances ? double($spares) / $instances : 0.0}]
if {$share < $minimum_share} {
    lappend failures [format "%d spares are %.2f%% of %d instances, less than %.1f%%" $spares [expr {100 * $share}] $instances [expr {100 * $minimum_share}]]
}
if {$untied > 5} { lappend failures "$untied spare inputs are not tied in all" }

# Cluster centres, then the farthest point of a grid over the whole core from its nearest centre
set centres {}
dict for {cluster points} $clusters {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
if {![llength $centres]} {
    lappend failures "no spare cluster"
    lappend centres [list -1e9 -1e9]
}
set step [expr {$grid_um * $dbu}]
set farthest {-1.0 0 0}
set x1 [$core xMin]
set x2 [$core xMax]
set y1 [$core yMin]
set y2 [$core yMax]
set xs {}
for {set x $x1} {$x < $x2} {set x [expr {$x + $step}]} { lappend xs $x }
lappend xs $x2
set ys {}
for {set y $y1} {$y < $y2} {set y [expr {$y + $step}]} { lappend ys $y }
lappend ys $y2
foreach x $xs {
    foreach y $ys {
        set nearest 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
    }
}
lassign $farthest distance x y
set distance [expr {$distance / $dbu}]
if {$distance > $reach_um} {
    lappend failures [format "the core point (%.1f, %.1f) um is %.1f um from the nearest cluster centre" \
                          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}

set lines {}
lappend lines [format "spares %d of %d instances, %.2f%% (at least %.1f%%)" $spares $instances [expr {100 * $share}] [expr {100 * $minimum_share}]]
lappend lines "clusters [dict size $clusters], untied inputs $untied"
lappend lines [format "reach %.1f um at (%.1f, %.1f) um on a %.0f um grid over the core (at most %.0f um)" $distance \
                   [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $grid_um $reach_um]
foreach failure $failures { lappend lines "FAIL $failure" }
lappend lines "check-spares [expr {[llength $failures] ? {FAIL} : {PASS}}]"
set file [open $out/result.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} { exit 1 }
