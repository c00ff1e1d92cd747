# Clock edits of the ECO on the extracted layout, sourced by flow/eco.tcl after setup and hold repair (openroad).
#
# Useful skew: sizing left r12's routed layout 13 endpoints short of setup at func slow, by up to 0.106 ns, each a
# register (or a macro's write port) whose clock reached it up to 0.65 ns before its launching register's, while
# paths from it had 1.4 ns or more to spare and paths into it at least 0.19 ns of hold at the fast corner. A
# delay cell ahead of the clock pins of such endpoints on one clock net moves their capture edge later. The cells
# are tried from the shortest delay up, and a cell is kept only while the registers behind it keep their hold
# (eco_hold_margin) and the paths from them their setup (eco_skew_aim), each no worse than before where it was
# less already. A macro's clock pins on the net move together, so that its ports stay aligned.
#
# Sink slew: r12 left one register clock pin at 0.323 ns at the slow corner (230 ps at the typical corner, against
# 150 ps): the far load of a tree stage's split net that runs 351 um to two other tree buffers beside it. The
# session also reads the typical corner on the nominal extraction, where the specification sets the limit, and
# the register clock pins of one net over eco_sink_slew there get a buffer beside them, under the same guard. The
# tree buffers' inputs on such a net keep their slew, within Liberty's limit.
#
# The guard reads each new net without extracted parasitics, and can misjudge hold: in trial t15 it read a sink
# buffer as a gain of 0.015 ns of hold where the extraction gave a loss of 0.066 ns. Round 3 of the ECO therefore
# repairs hold on the extraction of this round's result.
#
# New nets have no extracted parasitics until the final extraction, so the choice reads them on the wire
# estimate of a short net beside its loads; the final timing report and sign-off read them extracted.

# Delay cells tried, shortest first: on r12's extracted layout, ahead of one or two register clock pins, buf_1 gave
# 0.08 ns at the slow corner and dlygate4sd1_1 0.18 ns (0.07 at the fast corner); dlygate4sd3_1 gave 0.55 ns, more
# than the fast corner's hold allowed.
set eco_skew_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
# Setup slack aimed for at the endpoints, and kept on paths from the registers behind the cell
set eco_skew_aim 0.05
# Register clock pin slew at the typical corner over which the pins get a buffer of their own: 10 ps under the
# specification's 150 ps. r13 aimed at 0.20 ns at the slow corner instead, and left pins at 148.41 ps typical that
# read 0.184 to 0.192 ns slow, since the two corners' ratio ran from 0.58 to 0.72 over r12's slowest pins.
set eco_sink_slew 0.140
set eco_sink_buffer sg13g2_buf_2
# Pins of one net that share a buffer lie within this Manhattan distance (um) of the group's first pin. r18 put one
# buffer at the centre of four pins of the staging clock g_ds2[14].g_ds1[0].load_clk, three near (900 to 1022,
# 1246) and one at (645, 1480): the buffer's net ran 118 fF of wire to the far pin, which sign-off read at 272 ps
# against 150 ps. Each group of near pins now gets a buffer of its own.
set eco_sink_reach 50.0
# Hold that a skew cell may take below the guard's floor, which round 3 repairs on the extraction. In r21 the macro
# u_tx_store1 stayed at -0.033 ns on B_MEN because the BIST collar's paths into it had only 0.049 ns of hold, less
# than buf_1's 0.08 ns. A hold buffer beside a macro pin costs little, while sizing on the extraction moved r21's
# slack by up to 0.13 ns once its nets were routed again.
set eco_skew_hold_loan 0.10

# The typical corner in func mode, on the nominal extraction (scene func_typ, which flow/eco.tcl defines in round 2)
array set eco_typ_keys {-scenes func_typ}
set eco_typ_scenes [sta::parse_scenes_or_all eco_typ_keys]
proc eco_typ_slew {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $::eco_typ_scenes max 0 4])}]
        }
    }
    return $worst
}

set eco_clock_log {}

# Worst slack over every scene of the paths that these arguments select, or 1e9 if there are none
proc eco_worst_slack {args} {
    set worst 1e9
    foreach path [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Worst typical-corner slew over some pins
proc eco_pins_typ_slew {pins} {
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [eco_typ_slew [get_pins $pin]])}] }
    return $worst
}

# Setup at the group's endpoints, setup from its instances and hold into them
proc eco_clock_state {insts ends} {
    set setup 1e9
    foreach end $ends { set setup [expr {min($setup, [eco_worst_slack -path_delay max -to [get_pins $end]])}] }
    set out 1e9
    set hold 1e9
    foreach inst $insts {
        set out [expr {min($out, [eco_worst_slack -path_delay max -from [get_cells $inst]])}]
        set hold [expr {min($hold, [eco_worst_slack -path_delay min -to [get_cells $inst]])}]
    }
    return [list $setup $out $hold]
}

# Clock pins of an instance that one net drives
proc eco_clock_pins {inst net} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
        set pin_net [get_nets -quiet -of_objects $pin]
        if {$pin_net ne "" && [get_full_name $pin_net] eq $net} { lappend pins [get_full_name $pin] }
    }
    return $pins
}

# Centre of the given pins, in um
proc eco_pin_centre {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        if {!$found} { error "ECO clock edits: no location for $pin" }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# The cell that drives a net, as an STA instance
proc eco_driver_cell {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
        if {[get_property $other direction] eq "output"} { return [get_cells -of_objects $other] }
    }
    error "ECO clock edits: no driver on the net of $pin"
}

# Undo one inserted buffer: its loads return to the net ahead of it
proc eco_clock_undo {pins} {
    set buffer [eco_driver_cell [lindex $pins 0]]
    set input_pin ""
    foreach pin [get_pins -of_objects $buffer] {
        if {[get_property $pin direction] eq "input"} { set input_pin $pin }
    }
    set input_net [get_nets -of_objects $input_pin]
    set output_net [get_nets -of_objects [lindex $pins 0]]
    foreach pin $pins {
        disconnect_pin $output_net [get_pins $pin]
        connect_pin $input_net [get_pins $pin]
    }
    disconnect_pin $input_net $input_pin
    delete_instance $buffer
    delete_net $output_net
}

# One buffer ahead of the pins of one group, taking cells from the list until the endpoints meet the aim or the
# guard stops it. Returns the cell kept, or "none".
proc eco_clock_group {kind net pins insts ends cells} {
    global eco_clock_log eco_hold_margin eco_skew_aim
    lassign [eco_clock_state $insts $ends] setup_before out_before hold_before
    set slew_before [eco_pins_typ_slew $pins]
    set out_floor [expr {min($out_before, $eco_skew_aim)}]
    set hold_floor [expr {min($hold_before, $eco_hold_margin)}]
    if {$kind eq "skew"} { set hold_floor [expr {$hold_floor - $::eco_skew_hold_loan}] }
    set kept none
    set inserted 0
    set state [list $setup_before $out_before $hold_before]
    foreach cell $cells {
        if {!$inserted} {
            set name eco_clock_[incr ::fixes]
            insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -load_pins [edit_pins $pins] \
                -location [eco_pin_centre $pins] -buffer_name $name -net_name ${name}_net
            set inserted 1
        } else {
            replace_cell [eco_driver_cell [lindex $pins 0]] [lindex [get_lib_cells $cell] 0]
        }
        set trial [eco_clock_state $insts $ends]
        lassign $trial setup out hold
        if {$out < $out_floor || $hold < $hold_floor} break
        set kept $cell
        set state $trial
        if {$kind eq "slew" || $setup >= $eco_skew_aim} break
    }
    if {$kept eq "none"} {
        eco_clock_undo $pins
    } elseif {[get_property [eco_driver_cell [lindex $pins 0]] ref_name] ne $kept} {
        replace_cell [eco_driver_cell [lindex $pins 0]] [lindex [get_lib_cells $kept] 0]
    }
    if {$kept ne "none"} {
        foreach pin $pins { touch_pin $pin }
        lappend ::touched $net
    }
    lassign $state setup out hold
    set ends_text ""
    if {[llength $ends]} { set ends_text [format "setup at ends %.3f -> %.3f, " $setup_before $setup] }
    lappend eco_clock_log [format "%s %s: %s; %d pins (%s); %ssetup from %.3f -> %.3f, hold into %.3f -> %.3f ns, typical clock pin slew %.3f -> %.3f ns" \
        $kind $net $kept [llength $pins] [join $pins " "] $ends_text $out_before $out $hold_before $hold \
        $slew_before [eco_pins_typ_slew $pins]]
    return $kept
}

# Setup misses after sizing, by the clock net of the capturing instance
set skew_groups {}
foreach path [sta::find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [$path pin]]
    set end_pin [get_pins $end]
    if {[get_property $end_pin is_port]} continue
    set inst [get_full_name [get_cells -of_objects $end_pin]]
    set capture [get_full_name [get_property $path endpoint_clock_pin]]
    if {$capture eq ""} continue
    set net [get_full_name [get_nets -of_objects [get_pins $capture]]]
    dict lappend skew_groups $net [list $inst $end]
}

# Register clock pins over the slew aim at the typical corner, by net
set slew_groups {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[eco_typ_slew $pin] <= $eco_sink_slew} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend slew_groups [get_full_name $net] [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]]
}

dict for {net members} $skew_groups {
    set insts [lsort -unique [lmap item $members {lindex $item 0}]]
    set ends [lsort -unique [lmap item $members {lindex $item 1}]]
    set pins {}
    foreach inst $insts { lappend pins {*}[eco_clock_pins $inst $net] }
    if {![llength $pins]} continue
    eco_clock_group skew $net $pins $insts $ends $eco_skew_cells
}
# Groups of pins within eco_sink_reach of the group's first pin, the pins taken in name order
proc eco_near_groups {pins} {
    set located {}
    foreach pin $pins { lappend located [list $pin {*}[eco_pin_centre [list $pin]]] }
    set groups {}
    while {[llength $located]} {
        lassign [lindex $located 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach item $located {
            lassign $item pin x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $::eco_sink_reach} {
                lappend group $pin
            } else {
                lappend rest $item
            }
        }
        lappend groups $group
        set located $rest
    }
    return $groups
}
dict for {net members} $slew_groups {
    set pins [lsort -unique [lmap item $members {lindex $item 1}]]
    foreach group [eco_near_groups $pins] {
        set insts [lsort -unique [lmap pin $group {get_full_name [get_cells -of_objects [get_pins $pin]]}]]
        eco_clock_group slew $net $group $insts {} [list $eco_sink_buffer]
    }
}

set file [open $report_dir/eco_clock.txt w]
puts $file "# ECO clock edits (flow/eco_clock.tcl): kind, net, cell kept, pins; slacks before -> after, read before routing"
foreach line $eco_clock_log { puts $file $line }
close $file
puts "ECO clock edits:\n[join $eco_clock_log \n]"
