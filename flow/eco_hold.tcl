# ECO round 4, sourced by flow/eco.tcl: clock nets over the fanout limit split, setup repaired by sizing, then a
# delay cell ahead of each endpoint that round 3's hold repair left short of eco_hold_margin (RSZ-0064). Release
# 1.3's first layout kept one such endpoint, a scan input behind a late gated tree at -0.201 ns (slow), where
# repair_timing added nothing. Each gets the shortest cell of eco_hold_cells that meets eco_hold_margin while the
# pin keeps eco_setup_margin in every scene, else the longest that keeps it, and none where even the shortest would
# take the setup margin.
set eco_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_log {}

# Clock nets over the fanout limit of 8 get a buffer of the driver's size ahead of some of their loads: the
# farthest ones when one buffer brings the net to the limit, else every load in halves of the box. Release 1.3's
# first layout had two: the root of clk_spi's tree with 16 tree buffers, and a clk_core net that the macro clock
# buffers had taken to 9 after the late gates moved onto it.
proc load_pins {net} {
    return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}
proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc term_halves {terms size} {
    if {[llength $terms] <= $size} { return [list $terms] }
    set xs [lmap term $terms {lindex [term_centre $term] 0}]
    set ys [lmap term $terms {lindex [term_centre $term] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap term $terms {list $term [lindex [term_centre $term] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [term_halves [lmap item [lrange $sorted 0 $half-1] {lindex $item 0}] $size] \
                   [term_halves [lmap item [lrange $sorted $half end] {lindex $item 0}] $size]]
}
set fanout_limit 8
set split_log {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [load_pins $net]
    set count [llength $loads]
    if {$count <= $fanout_limit} continue
    set driver [$net getFirstOutput]
    set master [expr {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
        ? [[[$driver getInst] getMaster] getName] : "sg13g2_buf_8"}]
    if {$driver ne "NULL" && $count - $fanout_limit + 1 <= $fanout_limit} {
        lassign [term_centre $driver] dx dy
        set far [lsort -integer -decreasing -index 1 [lmap term $loads {
            lassign [term_centre $term] x y
            list $term [expr {abs($x - $dx) + abs($y - $dy)}]
        }]]
        set groups [list [lmap item [lrange $far 0 [expr {$count - $fanout_limit}]] {lindex $item 0}]]
    } else {
        set groups [term_halves $loads $fanout_limit]
    }
    set net_name [$net getName]
    foreach group $groups {
        set name eco_clksplit_[incr ::fixes]
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
        set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $out setSigType CLOCK
        set sx 0
        set sy 0
        foreach term $group {
            lassign [term_centre $term] x y
            incr sx $x
            incr sy $y
            $term disconnect
            $term connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend ::touched $net_name ${name}_net
    }
    lappend split_log [format "%s: %d loads, %d behind %d new %s" $net_name $count \
        [llength [concat {*}$groups]] [llength $groups] $master]
}

proc pin_slacks {pin} {
    set object [get_pins $pin]
    return [list [get_property $object slack_min] [get_property $object slack_max]]
}

# Register and latch clock pins over eco_sink_slew_slow at the slow corner get a buffer beside them, one for the
# pins of each net. Round 2 looks at register clock pins only, so r31 left the lockup latch scan_lockup_7_2 at
# 197.79 ps on GATE_N at the typical corner (limit 150). 0.20 ns at the slow corner keeps the typical corner under
# 150 ps at the ratios that r13 measured (0.58 to 0.72).
set eco_sink_slew_slow 0.20
proc hold_pin_centre {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
}
set slow_pins {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */GATE_N]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^sg13g2_(s?dfr|dll)} $master]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $eco_sink_slew_slow} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend slow_pins [get_full_name $net] [get_full_name $pin]
}
dict for {net pins} $slow_pins {
    set name eco_sinkbuf_[incr ::fixes]
    foreach pin $pins { touch_pin $pin }
    insert_buffer -buffer_cell [lindex [get_lib_cells sg13g2_buf_2] 0] -load_pins [edit_pins $pins] \
        -location [hold_pin_centre $pins] -buffer_name $name -net_name ${name}_net
    set out [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
    $out setSigType CLOCK
    lappend ::touched [$out getName]
    lappend split_log [format "%s: %d clock pins over %.2f ns at the slow corner behind %s" $net [llength $pins] \
        $eco_sink_slew_slow [[[$out getFirstOutput] getInst] getName]]
}
set file [open $report_dir/eco_clock_fanout.txt w]
foreach line $split_log { puts $file $line }
close $file
puts "ECO clock fanout and sink slew:\n[join $split_log \n]"

# Setup by sizing alone, as in round 1, on paths under eco_setup_margin at the slow corner, before the hold cells
# and their setup guard. Each round's reroute moves slack by up to 0.1 ns (r21: +0.044 ns in round 1's session,
# -0.084 ns after its reroute), and nothing after round 3 repaired setup: r35 ended round 3 at -0.091 ns.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
puts [format "ECO round 4 setup after sizing: %.3f ns" [expr {[sta::worst_slack_scene func_slow max] * 1e9}]]

set hold_ends {}
foreach path [sta::find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
        -endpoint_path_count 1] {
    set pin [get_full_name [$path pin]]
    if {[get_property [get_pins $pin] is_port]} continue
    dict set hold_ends $pin 1
}
foreach pin [dict keys $hold_ends] {
    lassign [pin_slacks $pin] hold_before setup_before
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set name eco_hold_[incr ::fixes]
    insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $eco_hold_cells 0]] 0] -load_pins [get_pins $pin] \
        -buffer_name $name -net_name ${name}_net

    # insert_buffer may add a number to the names, so the new cell is the pin's driver. It takes the next size while
    # the pin's hold is short; a cell that removed itself again confused the incremental router.
    set out [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set inst [[$out getFirstOutput] getInst]
    set kept ""
    set setup_miss 0
    foreach cell $eco_hold_cells {
        if {$cell ne [[$inst getMaster] getName]} { replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $cell] 0] }
        lassign [pin_slacks $pin] hold setup
        if {$setup < min($setup_before, $eco_setup_margin)} {
            set setup_miss 1
            break
        }
        set kept $cell
        if {$hold >= $eco_hold_margin} break
    }

    # A size that misses setup goes back to the last one that passed, or the cell goes when none did
    set inst_name [$inst getName]
    if {$setup_miss && $kept ne ""} {
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells $kept] 0]
    } elseif {$setup_miss} {
        # remove_buffers with an empty or unmatched argument strips every buffer, the clock tree too
        set cells [get_cells -quiet $inst_name]
        if {[llength $cells] != 1} { error "ECO hold: $inst_name names [llength $cells] cells" }
        remove_buffers $cells
        set inst_name "removed"
    }
    lassign [pin_slacks $pin] hold setup
    if {$inst_name eq "removed"} {
        lappend ::touched [get_full_name [get_nets -of_objects [get_pins $pin]]]
        set placed "none"
    } else {
        lappend ::touched [$out getName] $net
        set placed [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
    }
    lappend hold_log [format "%s: hold %.3f -> %.3f, setup %.3f -> %.3f ns, %s %s" $pin $hold_before $hold \
        $setup_before $setup $placed $inst_name]
}
set file [open $report_dir/eco_hold.txt w]
foreach line $hold_log { puts $file $line }
close $file
puts "ECO hold cells:\n[join $hold_log \n]"
