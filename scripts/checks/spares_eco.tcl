# Spare cells after a metal-only ECO: free and used spares, the free share and the reach of each kind (openroad)
set odb $::env(CHECK_ODB)
set out $::env(CHECK_OUT)
set changes [expr {[info exists ::env(CHECK_CHANGES)] ? $::env(CHECK_CHANGES) : ""}]
set minimum_share 0.015
set reach_um 200.0
set grid_um 10.0
set kinds {inverter sg13g2_inv_* nand2 sg13g2_nand2_* nor2 sg13g2_nor2_* mux2 sg13g2_mux2_*}
file mkdir $out
file delete -force $out/result.txt

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$odb holds no block" }
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spares as the decap and spare stage names them: spare_COLUMN_ROW_N or spare_extra_K_N, each with its own tie
# cell spare_..._N_tie. The denominator is that of scripts/checks/spares.tcl: all but fill and decap cells.
set failures {}
set instances 0
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} continue
    incr instances
    if {[regexp {^spare_(\d+_\d+|extra_\d+)_\d+$} [$inst getName] -> cluster]} { lappend spares [list $inst $cluster] }
}
if {![llength $spares]} { lappend failures "no spare cells named spare_*_N in $odb" }

proc net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Loads of a net besides the pin that drives it: input pins of cells and output ports
proc loads {net} {
    if {$net eq "NULL"} { return 0 }
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { incr count }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] in {OUTPUT INOUT}} { incr count }
    }
    return $count
}

# Free: every input on its tie cell's net and no output with a load. Used: an output drives logic.
set free 0
set used {}
set clusters {}
set free_clusters {}
foreach item $spares {
    lassign $item inst cluster
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]

    set tie [$block findInst ${name}_tie]
    set tie_net NULL
    if {$tie eq "NULL" || ![regexp {^sg13g2_tie(lo|hi)$} [[$tie getMaster] getName]]} {
        lappend failures "$name has no tie cell ${name}_tie"
    } else {
        foreach pin [$tie getITerms] {
            if {[$pin isOutputSignal]} { set tie_net [$pin getNet] }
        }
    }

    set off_tie {}
    set floating {}
    set driving {}
    set connections {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        set term [[$pin getMTerm] getName]
        if {[$pin isInputSignal]} {
            lappend connections "$term [net_name $net]"
            if {$net eq "NULL"} { lappend floating $term }
            if {$net eq "NULL" || $tie_net eq "NULL" || $net ne $tie_net} { lappend off_tie $term }
        } elseif {[$pin isOutputSignal]} {
            set count [loads $net]
            lappend connections "$term [net_name $net] ($count loads)"
            if {$count} { lappend driving $term }
        }
    }

    if {[llength $driving]} {
        dict set used $name [list $master $box $connections]
        if {[llength $floating]} { lappend failures "used spare $name has unconnected inputs [join $floating {, }]" }
        continue
    }
    if {![llength $off_tie]} {
        incr free
        foreach {kind pattern} $kinds {
            if {[string match $pattern $master]} { dict lappend free_clusters $kind $cluster }
        }
        continue
    }
    lappend failures "$name ($master) has inputs [join $off_tie {, }] off its tie cell and drives nothing"
}

set share [expr {$instances ? double($free) / $instances : 0.0}]
if {$share < $minimum_share} {
    lappend failures [format "%d free spares are %.2f%% of %d instances, less than %.1f%%" $free [expr {100 * $share}] \
                          $instances [expr {100 * $minimum_share}]]
}

# Cluster centres from all their spares, since a cluster keeps its place whatever is used
set centres {}
dict for {cluster points} $clusters {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    dict set centres $cluster [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Grid over the whole core, as in scripts/checks/spares.tcl
set step [expr {$grid_um * $dbu}]
set xs {}
for {set x [$core xMin]} {$x < [$core xMax]} {set x [expr {$x + $step}]} { lappend xs $x }
lappend xs [$core xMax]
set ys {}
for {set y [$core yMin]} {$y < [$core yMax]} {set y [expr {$y + $step}]} { lappend ys $y }
lappend ys [$core yMax]

# Farthest grid point from the nearest cluster with a free cell of each kind
set reach_lines {}
foreach {kind pattern} $kinds {
    set points {}
    if {[dict exists $free_clusters $kind]} {
        foreach cluster [lsort -unique [dict get $free_clusters $kind]] { lappend points [dict get $centres $cluster] }
    }
    if {![llength $points]} {
        lappend failures "no cluster has a free $kind"
        lappend reach_lines "reach $kind: no cluster with a free $kind"
        continue
    }
    set farthest {-1.0 0 0}
    foreach x $xs {
        foreach y $ys {
            set nearest 1e36
            foreach point $points {
                lassign $point cx cy
                set squared [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$squared < $nearest} { set nearest $squared }
            }
            if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
        }
    }
    lassign $farthest squared x y
    set distance [expr {sqrt($squared) / $dbu}]
    set where [format "(%.1f, %.1f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend reach_lines [format "reach %-8s %6.1f um at %s, %d clusters with a free one (at most %.0f um)" \
                             $kind $distance $where [llength $points] $reach_um]
    if {$distance > $reach_um} {
        lappend failures [format "the core point %s is %.1f um from the nearest cluster with a free %s" $where $distance $kind]
    }
}

# Change list: the used spares must be exactly its spare lines
set listed {}
if {$changes ne ""} {
    if {![file readable $changes]} {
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
                    if {[llength $words] != 7 || ![string is double -strict [lindex $words 3]] \
                            || ![string is double -strict [lindex $words 4]] || ![string is double -strict [lindex $words 5]]} {
                        lappend failures "unparsed line $number of $changes: $line"
                    } else {
                        dict set listed [lindex $words 1] [lindex $words 2]
                    }
                }
                connect - disconnect {
                    if {[llength $words] != 4} { lappend failures "unparsed line $number of $changes: $line" }
                }
                net {
                    if {[llength $words] != 2} { lappend failures "unparsed line $number of $changes: $line" }
                }
                default { lappend failures "unparsed line $number of $changes: $line" }
            }
        }
        close $file
        dict for {name master} $listed {
            if {![dict exists $used $name]} {
                lappend failures "change list names $name as a spare, which is not used"
            } elseif {[lindex [dict get $used $name] 0] ne $master} {
                lappend failures "change list gives $name as $master, the database as [lindex [dict get $used $name] 0]"
            }
        }
        dict for {name record} $used {
            if {![dict exists $listed $name]} { lappend failures "used spare $name is not in the change list" }
        }
    }
}

set lines [list "database $odb"]
lappend lines [format "spares %d: free %d, used %d, neither %d; free spares %.2f%% of %d instances (at least %.1f%%)" \
                   [llength $spares] $free [dict size $used] [expr {[llength $spares] - $free - [dict size $used]}] \
                   [expr {100 * $share}] $instances [expr {100 * $minimum_share}]]
lappend lines "clusters [dict size $clusters], grid $grid_um um over the core"
lappend lines {*}$reach_lines
if {$changes eq ""} {
    lappend lines "change list: none given, used spares not compared"
} elseif {![file readable $changes]} {
    lappend lines "change list $changes: missing"
} else {
    lappend lines "change list $changes: [dict size $listed] spares"
}
dict for {name record} $used {
    lassign $record master box connections
    lappend lines [format "used %s %s at (%.2f, %.2f) um: %s" $name $master [expr {[$box xMin] / double($dbu)}] \
                       [expr {[$box yMin] / double($dbu)}] [join $connections {, }]]
}
foreach failure [lrange $failures 0 49] { lappend lines "FAIL $failure" }
if {[llength $failures] > 50} { lappend lines "FAIL and [expr {[llength $failures] - 50}] more" }
lappend lines "check-spares-eco [expr {[llength $failures] ? {FAIL} : {PASS}}]"
set file [open $out/result.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} { exit 1 }
