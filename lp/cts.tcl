# Clock trees of lodicule_m13 for release 1.3: release 1.0's script with the tree settings of lp/settings.tcl (openroad)
source flow/backend_setup.tcl
source lp/settings.tcl
set_thread_count $threads
read_db $out_dir/place.odb
foreach lib $liberty(slow) { read_liberty $lib }
set ::clock_tree_built 0
read_sdc constraints/func.sdc

# The registers' mean clock arrival, for the macros' early clocks
source /opt/signoff/sdc.tcl
source $platform/setRC.tcl
set_estimate_rc slow
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins leave the sinks, so that the tree balances registers only
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![string match *CLK [[$pin getMTerm] getName]]} continue
        dict lappend macro_pins [$inst getName] [list [[$pin getMTerm] getName] [$net getName]]
        $pin disconnect
    }
}

# Trees of clk_core, clk_tb and clk_spi
# Gated nets get no tree from the tree builder, which gave each of release 1.3's first gates three or more
# sg13g2_buf_16 (2,448 below 622 gates, even below gates of four registers). Their own small trees follow.
set gated_nets {}
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} { lappend gated_nets [[$gclk getNet] getName] }
}
set_cts_config -skip_nets [lmap name $gated_nets {string map {\\ ""} $name}]

repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_buffer $cts_sink_buffer -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none {*}$cts_extra_args

# Own trees below the gates: the sinks are split in halves across the longer side of their box until no part has
# more than cts_cluster_size, and each part gets a leaf buffer at its centre. The leaf buffers are grouped so again
# while the gate would drive more than gate_direct_loads. A gate drives up to four register clock pins itself.
proc split_groups {pins size} {
    if {[llength $pins] <= $size} { return [list $pins] }
    set xs [lmap pin $pins {lindex [pin_centre $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_centre $pin] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_centre $pin] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lmap item [lrange $sorted 0 $half-1] {lindex $item 0}] $size] \
                   [split_groups [lmap item [lrange $sorted $half end] {lindex $item 0}] $size]]
}
proc pin_centre {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set gate_trees 0
set gate_tree_buffers 0
foreach name $gated_nets {
    set net [$block findNet $name]
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set level 0
    while {[llength $loads] > $gate_direct_loads} {
        set master [[ord::get_db] findMaster [expr {$level ? $gate_tree_buffer : $cts_sink_buffer}]]
        set next {}
        foreach group [split_groups $loads $cts_cluster_size] {
            set buffer_name gatebuf_[incr gate_tree_buffers]
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set out [odb::dbNet_create $block ${buffer_name}_net]
            $out setSigType CLOCK
            set sx 0.0
            set sy 0.0
            foreach pin $group {
                lassign [pin_centre $pin] px py
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
                $pin disconnect
                $pin connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $buffer setLocation [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
        }
        set loads $next
        incr level
    }
    if {$level} { incr gate_trees }

    # A gate with more than gate_root_loads buffers below it drives them through one strong buffer beside it
    if {[llength $loads] > $gate_root_loads} {
        set gate [[$net getFirstOutput] getInst]
        set buffer_name gatebuf_[incr gate_tree_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_root_buffer] $buffer_name]
        set out [odb::dbNet_create $block ${buffer_name}_net]
        $out setSigType CLOCK
        foreach pin $loads {
            $pin disconnect
            $pin connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        $buffer setPlacementStatus PLACED
    }
}
puts "gated trees built below $gate_trees of [llength $gated_nets] gates, $gate_tree_buffers buffers"
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf clock nets (with register clock pins among their loads) whose loads lie on both sides of a macro: r08 routed such leaf nets around the macro's end, up to
# 300 um out of their way, and their far sinks reached 400 ps of slew at the typical corner (limit 150). The loads
# that a straight line from the driver reaches only across a macro go to a copy of the driver placed among them,
# fed from the driver's own input net while that has fewer than 8 loads, else from the net itself.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
# Does the segment from (x1 y1) to (x2 y2) pass through a macro's box?
proc crosses_macro {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
        set t0 0.0
        set t1 1.0
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        set inside 1
        foreach {p q} [list [expr {-$dx}] [expr {$x1 - [$box xMin]}] $dx [expr {[$box xMax] - $x1}] \
                            [expr {-$dy}] [expr {$y1 - [$box yMin]}] $dy [expr {[$box yMax] - $y1}]] {
            if {$p == 0} {
                if {$q < 0} { set inside 0; break }
            } else {
                set t [expr {double($q) / $p}]
                if {$p < 0} { set t0 [expr {max($t0, $t)}] } else { set t1 [expr {min($t1, $t)}] }
                if {$t0 > $t1} { set inside 0; break }
            }
        }
        if {$inside} { return 1 }
    }
    return 0
}
proc load_count {net} {
    set count 0
    foreach pin [$net getITerms] { if {[$pin isInputSignal]} { incr count } }
    return $count
}
set splits 0
set split_log {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} continue
    lassign [pin_centre $driver] dx dy
    set far {}
    set loads 0
    set registers 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        incr loads
        if {[[$pin getMTerm] getName] in {CLK GATE}} { incr registers }
        if {[[[$pin getInst] getMaster] isBlock]} continue
        lassign [pin_centre $pin] px py
        if {[crosses_macro $dx $dy $px $py]} { lappend far $pin }
    }
    if {!$registers || ![llength $far] || [llength $far] == $loads} continue
    set sx 0.0
    set sy 0.0
    foreach pin $far {
        lassign [pin_centre $pin] px py
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
    }
    set feed [[$driver_inst findITerm A] getNet]
    if {$feed eq "NULL" || [load_count $feed] >= 8} { set feed $net }
    set name clkbuf_split_[incr splits]
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set out [odb::dbNet_create $block clknet_split_$splits]
    $out setSigType CLOCK
    foreach pin $far {
        $pin disconnect
        $pin connect $out
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]
    $buffer setPlacementStatus PLACED
    lappend split_log [format "%s: %d of %d loads to %s, fed from %s" [$net getName] [llength $far] $loads $name [$feed getName]]
}
detailed_placement
estimate_parasitics -placement

# Clock gates: the tree builder hangs each gate at the leaves of the register tree and builds the gate's own
# tree below it, so that in r08 the gated registers of the M12 units took their clock 0.65 ns before the others
# (2.8 against 3.45 ns at the slow corner). Each gate's input gets a chain of buffers until the mean arrival of the
# registers below it meets the mean of the registers that no gate drives. Gates on one leaf net share a chain, set
# by the earliest of them.
proc is_repeater {inst} { return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] }
proc is_gate {inst} { return [expr {[$inst findITerm GCLK] ne "NULL"}] }
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    return NULL
}
# Register clock pins below a net: through repeaters, and through gates only if asked
proc clock_sinks {net through_gates} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_repeater $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend pending $next }
            } elseif {[is_gate $inst]} {
                if {$through_gates && [[$term getMTerm] getName] eq "CLK"} { lappend pending [[$inst findITerm GCLK] getNet] }
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                lappend sinks $term
            }
        }
    }
    return $sinks
}
proc term_arrival {term} {
    return [expr {[get_property [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]}]
}
proc mean_arrival {terms} {
    set sum 0.0
    foreach term $terms { set sum [expr {$sum + [term_arrival $term]}] }
    return [expr {$sum / max(1, [llength $terms])}]
}
set_cmd_units -time ns
set gate_buffer sg13g2_buf_4
set gate_tolerance 0.08
set gate_chains {}
set gate_log {}
foreach {name pins} $macro_pins { set root_net [$block findNet [lindex $pins 0 1]]; break }
set free_mean [mean_arrival [clock_sinks $root_net 0]]
# Each leaf net that feeds gates: its gates and the arrival that they need
set need_of {}
set gates_of {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set clk [$inst findITerm CLK]
    set leaf [$clk getNet]
    if {$leaf eq "NULL"} continue
    set below [clock_sinks [[$inst findITerm GCLK] getNet] 1]
    if {![llength $below]} continue
    set need [expr {[term_arrival $clk] + $free_mean - [mean_arrival $below]}]
    set key [$leaf getName]
    if {![dict exists $need_of $key] || $need < [dict get $need_of $key]} { dict set need_of $key $need }
    dict lappend gates_of $key [$inst getName]
}
proc gate_clock_pins {names} {
    return [lmap name $names {[[ord::get_db_block] findInst $name] findITerm CLK}]
}
proc earliest {terms} {
    set now 1e9
    foreach term $terms { set now [expr {min($now, [term_arrival $term])}] }
    return $now
}
set gate_stages 0
for {set round 0} {$round < 10} {incr round} {
    set added 0
    dict for {key gates} $gates_of {
        if {[dict get $need_of $key] - [earliest [gate_clock_pins $gates]] < $gate_tolerance} continue
        set stage gate_delay_[incr gate_stages]
        insert_buffer -buffer_cell [lindex [get_lib_cells $gate_buffer] 0] \
            -load_pins [lmap name $gates {sta::find_pin $name/CLK}] -buffer_name $stage -net_name ${stage}_net
        set stage_net [[[$block findInst [lindex $gates 0]] findITerm CLK] getNet]
        $stage_net setSigType CLOCK
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
dict for {key gates} $gates_of {
    lappend gate_log [format "%s: %d gates, need %.3f ns, now %.3f ns" $key [llength $gates] [dict get $need_of $key] \
        [earliest [gate_clock_pins $gates]]]
}
detailed_placement
estimate_parasitics -placement



# Latest rising arrival at a pin, in ns
proc rise_arrival {name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $name]
    set vertex [lindex [$pin vertices] 0]
    set latest -1e9
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} { set latest [expr {max($latest, [[$paths next] arrival])}] }
    $paths finish
    return [expr {$latest * 1e9}]
}

# Buffers of the tree grown from one net, with the output net of each
proc tree_taps {root} {
    set taps {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm X]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lappend taps [list $inst [$out getNet]]
            lappend pending [$out getNet]
        }
    }
    return $taps
}

proc centre {pins} {
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        set box [$pin getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# The tap whose arrival, plus the local buffer and its wire from the tap, comes nearest the target
proc best_tap {taps x y target base wire_delay} {
    set best {}
    set cost 1e9
    foreach tap $taps {
        lassign $tap inst net arrival
        set box [$inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $::dbu}]
        if {$distance > $::macro_clock_reach || [load_count $net] >= $::cts_cluster_size} continue
        set miss [expr {abs($arrival + $base + $wire_delay * $distance - $target)}]
        if {$miss < $cost} {
            set cost $miss
            set best [list {*}$tap $distance]
        }
    }
    return $best
}

# Late gates: a gate whose registers come later than the free ones by more than the tolerance takes its clock from
# a net of its own tree that is earlier by that much, within gate_tap_reach and under the fanout limit. Only
# sg13g2_buf_4 and stronger drivers serve as taps, so that the gate's clock pin keeps its slew.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set gates_moved 0
for {set pass 0} {$pass < $gate_retap_passes} {incr pass} {
    set taps_of {}
    set moved_now 0
    foreach inst [$block getInsts] {
        if {![is_gate $inst]} continue
        set below [clock_sinks [[$inst findITerm GCLK] getNet] 1]
        if {![llength $below]} continue
        set late [expr {[mean_arrival $below] - $free_mean}]
        if {$late < $gate_tolerance} continue
        set clk [$inst findITerm CLK]
        set root [tree_root [$clk getNet]]
        set key [$root getName]
        if {![dict exists $taps_of $key]} {
            set taps {}
            foreach tap [tree_taps $root] {
                lassign $tap tap_inst tap_net
                if {![regexp {_(4|8|16)$} [[$tap_inst getMaster] getName]]} continue
                lappend taps [list $tap_inst $tap_net [rise_arrival [$tap_inst getName]/X]]
            }
            dict set taps_of $key $taps
        }
        set target [expr {[term_arrival $clk] - $late}]
        lassign [pin_centre $clk] x y
        set best {}
        set cost 1e9
        foreach tap [dict get $taps_of $key] {
            lassign $tap tap_inst tap_net arrival
            if {$tap_net eq [$clk getNet] || [load_count $tap_net] >= $cts_cluster_size} continue
            set box [$tap_inst getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
            if {$distance > $gate_tap_reach} continue
            set miss [expr {abs($arrival + $gate_tap_wire_delay * $distance - $target)}]
            if {$miss < $cost} {
                set cost $miss
                set best $tap_net
            }
        }
        if {$best eq "" || $cost > $late - $gate_tolerance / 2} continue
        $clk disconnect
        $clk connect $best
        incr moved_now
    }
    incr gates_moved $moved_now
    if {!$moved_now} break
    estimate_parasitics -placement
}
set late_gates 0
set lateness {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set below [clock_sinks [[$inst findITerm GCLK] getNet] 1]
    if {![llength $below]} continue
    set late [expr {[mean_arrival $below] - $free_mean}]
    if {$late >= $gate_tolerance} { incr late_gates }
    dict incr lateness [format "%.1f" [expr {round($late * 10) / 10.0}]] [llength $below]
}
lappend gate_log "gate clock pins moved to earlier taps: $gates_moved, gates still late by $gate_tolerance ns or more: $late_gates"
foreach step [lsort -real [dict keys $lateness]] {
    lappend gate_log [format "  gated registers %+.1f ns from the free mean: %d" $step [dict get $lateness $step]]
}
# Test clock muxes: in shift and capture modes the core clock reaches the telecom bus and SPI trees through the
# muxes' A1 pins, which the tree builder hangs at a leaf of the core tree. r31 then clocked the telecom bus port
# registers 1.84 ns after the mean port register of the shift clock (limit 1.2). A1 moves to the tap of the core
# tree whose arrival, with the mux and the tree behind it, meets the free registers' mean.
set mux_log {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    set test [[$inst findITerm A1] getNet]
    if {$out eq "NULL" || $test eq "NULL" || [$out getSigType] ne "CLOCK" || [$test getSigType] ne "CLOCK"} continue
    set below [clock_sinks $out 1]
    if {![llength $below]} continue
    set behind [expr {[mean_arrival $below] - [term_arrival [$inst findITerm A0]]}]
    set now [term_arrival [$inst findITerm A1]]
    set target [expr {$free_mean - $behind}]
    set taps {}
    foreach tap [tree_taps [tree_root $test]] {
        lassign $tap tap_inst tap_net
        if {![regexp {_(4|8|16)$} [[$tap_inst getMaster] getName]]} continue
        lappend taps [list $tap_inst $tap_net [rise_arrival [$tap_inst getName]/X]]
    }
    lassign [pin_centre [$inst findITerm A1]] x y
    set best {}
    set cost [expr {abs($now - $target)}]
    foreach tap $taps {
        lassign $tap tap_inst tap_net arrival
        if {[load_count $tap_net] >= $cts_cluster_size} continue
        set box [$tap_inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
        if {$distance > $macro_clock_reach} continue
        set miss [expr {abs($arrival + $gate_tap_wire_delay * $distance - $target)}]
        if {$miss < $cost} {
            set cost $miss
            set best $tap_net
        }
    }
    set line [format "%s: registers behind it %.3f ns after A0, A1 at %.3f ns, target %.3f ns" [$inst getName] $behind $now $target]
    if {$best ne ""} {
        [$inst findITerm A1] disconnect
        [$inst findITerm A1] connect $best
        append line ", moved to [$best getName]"
    }
    lappend mux_log $line
}
estimate_parasitics -placement

# Register latency of clk_core: the macros go this far ahead of it
set flop_latency [mean_clock_arrival clk_core]
set target [expr {$flop_latency - $macro_clock_lead}]

# One buffer for each macro, just outside its pin edge, fed from a tap of the register tree. The local delay is
# estimated as the buffer's own delay and a wire part in ns/um, and the wire part is then measured for each macro
# and the tap chosen again.
set root [$block findNet [lindex [dict values $macro_pins] 0 0 1]]
set taps {}
foreach tap [tree_taps $root] {
    lassign $tap inst net
    lappend taps [list $inst $net [rise_arrival [$inst getName]/X]]
}
set buffer_delay 0.2
set wire_delay 0.0008
set placed {}
dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    if {[llength [lsort -unique [lmap pin $pins {lindex $pin 1}]]] != 1} { error "$name has clock pins on several nets" }
    set terms [lmap pin $pins {$inst findITerm [lindex $pin 0]}]
    set box [$inst getBBox]
    lassign [centre $terms] x y
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 8 * $dbu : [$box yMax] + 4 * $dbu}]
    set tap [best_tap $taps $x $y $target $buffer_delay $wire_delay]
    if {$tap eq ""} { error "no clock tap within $macro_clock_reach um of $name" }
    set buffer_name macro_clkbuf_[string map {/ _ . _} $name]
    set out [odb::dbNet_create $block ${buffer_name}_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $buffer_name]
    [$buffer findITerm A] connect [lindex $tap 1]
    [$buffer findITerm X] connect $out
    foreach term $terms { $term connect $out }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    $out setSigType CLOCK
    lappend placed [list $name $buffer $terms $x $y $tap]
}
detailed_placement

set moved 0
foreach pass {1 2 3} {
    estimate_parasitics -placement
    set next {}
    foreach item $placed {
        lassign $item name buffer terms x y tap
        set arrival [rise_arrival $name/[[[lindex $terms 0] getMTerm] getName]]
        if {abs($arrival - $target) > 0.1} {
            set measured [expr {max(0.0002, ($arrival - [lindex $tap 2] - $buffer_delay) / max(50.0, [lindex $tap 3]))}]
            set better [best_tap $taps $x $y $target $buffer_delay $measured]
            if {$better ne "" && [lindex $better 1] ne [lindex $tap 1]} {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect [lindex $better 1]
                set tap $better
                incr moved
            }
        }
        lappend next [list $name $buffer $terms $x $y $tap]
    }
    set placed $next
}

estimate_parasitics -placement

# Record: register latency, macro clock pin arrivals and the tree's size
set file [open $report_dir/cts_clock.txt w]
puts $file [format "clk_core register latency (slow, mean) %.3f ns, macro target %.3f ns" $flop_latency $target]
foreach item $placed {
    lassign $item name buffer terms
    set feed [[[$buffer findITerm A] getNet] getName]
    foreach term $terms {
        set pin $name/[[$term getMTerm] getName]
        puts $file [format "%-45s %7.3f ns  lead %6.3f ns  from %s" $pin [rise_arrival $pin] \
            [expr {$flop_latency - [rise_arrival $pin]}] $feed]
    }
}
puts $file "macro buffer inputs moved after measuring: $moved"
puts $file [format "clock gates: registers free of gates at %.3f ns (slow, mean), %d delay buffers ahead of gates" $free_mean $gate_stages]
foreach line $gate_log { puts $file "  $line" }
foreach line $mux_log { puts $file "test clock mux $line" }
puts $file "clock nets split across a macro: $splits"
foreach line $split_log { puts $file "  $line" }
set count 0
foreach inst [$block getInsts] { if {[string match clk* [$inst getName]] || [string match macro_clkbuf* [$inst getName]]} { incr count } }
puts $file "clock buffers $count"
close $file
puts [exec cat $report_dir/cts_clock.txt]
report_cts -out_file $report_dir/cts_tree.txt
report_clock_skew > $report_dir/cts_skew.txt
report_worst_slack -max
report_worst_slack -min

# Power estimate for ranking trees: default activities, slow corner
report_power > $report_dir/cts_power.txt


write_db $out_dir/cts.odb
