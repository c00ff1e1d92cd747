# Spare cell clusters on a grid and decap over the whole core, before routing (openroad)
source flow/backend_setup.tcl
set_thread_count $threads
read_db $out_dir/repair.odb
foreach lib $liberty(slow) { read_liberty $lib }
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Logic cells, which the spare share counts against: no pads, macros, fill, decap or antenna cells
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [string match sg13g2_fill* [$master getName]]} continue
        if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} continue
        incr count
    }
    return $count
}

# Places where no cluster can stand: macros with their halo, and hard blockages
set closed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round(($macro_halo + 5.0) * $dbu)}]
    lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A grid point inside a closed area moves to the nearest free point of the first ring (10 um apart) that has one
proc is_open {x y} {
    global closed core
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
    foreach box $closed {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 0 }
    }
    return 1
}

proc open_point {x y} {
    set step [expr {10 * $::dbu}]
    for {set ring 0} {$ring < 100} {incr ring} {
        set radius [expr {$ring * $step}]
        set found {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list [expr {$i * $step}] -$radius [expr {$i * $step}] $radius -$radius [expr {$i * $step}] $radius [expr {$i * $step}]] {
                if {[is_open [expr {$x + $dx}] [expr {$y + $dy}]]} { lappend found [list [expr {hypot($dx, $dy)}] [expr {$x + $dx}] [expr {$y + $dy}]] }
            }
        }
        if {[llength $found]} { return [lrange [lindex [lsort -real -index 0 $found] 0] 1 2] }
    }
    error "no open place near $x $y"
}

# Cluster grid, with each cluster's recipe repeated so that the spares reach their share of the logic cells
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
set recipe_size [tcl::mathop::+ {*}[dict values $spare_recipe]]
set logic [logic_cells]
set needed [expr {int(ceil($spare_share * 1.1 * $logic / (1.0 - $spare_share)))}]
set repeats [expr {int(ceil(double($needed) / ($columns * $rows * $recipe_size)))}]

# Each spare cell has a tie cell of its own beside it. r08 tied a whole cluster (55 pins) to one tie cell, and the
# extraction of three of those nets, whose routes closed loops, left islands of pins unjoined to the tie.
set low_master [$db findMaster [lindex $tie_low 0]]
proc add_cluster {name x y} {
    global block db dbu low_master tie_low spare_recipe repeats
    set members {}
    set index 0
    for {set repeat 0} {$repeat < $repeats} {incr repeat} {
        dict for {master count} $spare_recipe {
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_[incr index]]
                set cell_x [expr {$x + ($index % 6 - 3) * 8 * $dbu}]
                set cell_y [expr {$y + ($index / 6 - 2) * 4 * $dbu}]
                set tie [odb::dbInst_create $block $low_master ${name}_${index}_tie]
                set low [odb::dbNet_create $block ${name}_${index}_low]
                [$tie findITerm [lindex $tie_low 1]] connect $low
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { $pin connect $low }
                }
                $inst setLocation $cell_x $cell_y
                $inst setPlacementStatus PLACED
                $tie setLocation [expr {$cell_x + 6 * $dbu}] $cell_y
                $tie setPlacementStatus PLACED
                lappend members $inst
            }
        }
    }
    return $members
}

# The farthest point of the core, sampled every 10 um, from the centre of its nearest cluster: {distance x y}
proc farthest_point {clusters} {
    global core dbu
    set centres {}
    foreach members $clusters {
        set sx 0.0
        set sy 0.0
        foreach inst $members {
            lassign [$inst getLocation] ix iy
            set sx [expr {$sx + $ix}]
            set sy [expr {$sy + $iy}]
        }
        lappend centres [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
    set farthest {0.0 0 0}
    set sample [expr {10 * $dbu}]
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $sample} {
        for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $sample} {
            set nearest 1e18
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            }
            if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
        }
    }
    return [list [expr {[lindex $farthest 0] / $dbu}] [lindex $farthest 1] [lindex $farthest 2]]
}

set clusters {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lassign [open_point [expr {[$core xMin] + round(($column + 0.5) * $step_x)}] \
                            [expr {[$core yMin] + round(($row + 0.5) * $step_y)}]] x y
        lappend clusters [add_cluster spare_${column}_$row $x $y]
    }
}
detailed_placement

# Clusters moved out of macros and the keep-out leave gaps in the grid: another cluster goes at the open place
# nearest the farthest point until every point is within reach
set extra 0
lassign [farthest_point $clusters] farthest x y
while {$farthest > $spare_reach && $extra < 12} {
    lassign [open_point $x $y] x y
    lappend clusters [add_cluster spare_extra_[incr extra] $x $y]
    detailed_placement
    lassign [farthest_point $clusters] farthest x y
}
set spares [concat {*}$clusters]
global_connect

# Gates of the spares are dont_touch so that repair leaves them alone, and the flops are left free because a
# dont_touch flop stops the tree builder. global_connect skips dont_touch cells, so it runs first.
foreach inst $spares {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} { set_dont_touch [$inst getName] }
}

# Decap: fill every gap with decap cells (narrow fill where none fits), then keep an even share of the decap cells,
# enough for the target
set capacitance {}
dict for {master value} $decap_cells { dict set capacitance $master $value }
filler_placement -prefix DECAP_ [concat [dict keys $decap_cells] sg13g2_fill_2 sg13g2_fill_1]
set decaps {}
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    if {[dict exists $capacitance [[$inst getMaster] getName]]} {
        lappend decaps [list {*}[$inst getLocation] $inst]
    } else {
        odb::dbInst_destroy $inst
    }
}
set decaps [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $decaps]] {lindex $item 2}]
set available 0.0
foreach inst $decaps { set available [expr {$available + [dict get $capacitance [[$inst getMaster] getName]]}] }
set stride [expr {max(1, int(floor($available / ($decap_target_pf * 1000.0))))}]
set kept 0
set total 0.0
set index 0
foreach inst $decaps {
    if {[incr index] % $stride == 0} {
        incr kept
        set total [expr {$total + [dict get $capacitance [[$inst getMaster] getName]]}]
    } else {
        odb::dbInst_destroy $inst
    }
}
global_connect
check_placement -verbose

set file [open $report_dir/decap_spares.txt w]
puts $file "logic_cells_before $logic"
puts $file "spare_clusters [llength $clusters] (${columns} x ${rows} at [format %.1f [expr {$step_x / double($dbu)}]] x [format %.1f [expr {$step_y / double($dbu)}]] um, $extra more to close gaps)"
puts $file "spare_cells [llength $spares] ([format %.2f [expr {100.0 * [llength $spares] / [logic_cells]}]] % of [logic_cells] logic cells)"
puts $file [format "spare_reach_um %.1f (limit %.1f)" $farthest $spare_reach]
puts $file "decap_cells $kept of [llength $decaps] placed, every ${stride}th kept"
puts $file [format "decap_pf %.1f (target %.1f)" [expr {$total / 1000.0}] $decap_target_pf]
close $file
puts [exec cat $report_dir/decap_spares.txt]
if {$farthest > $spare_reach} { puts "WARNING: a point of the core is [format %.1f $farthest] um from its nearest spare cluster" }
if {$total / 1000.0 < 300.0} { error "decap of [format %.1f [expr {$total / 1000.0}]] pF is below 300 pF" }

write_db $out_dir/decap.odb
