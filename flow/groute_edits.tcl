# Timing edits of the global-route stage that the resizer does not make (sourced by flow/groute.tcl, openroad).
# Each step decides on the global-route estimates after the first setup repair, writes every edit to
# reports/groute_edits.txt and returns its count. flow/groute.tcl then legalises, routes the changed nets
# incrementally, estimates again, and repairs setup and hold once more, so that hold repair sees the edits.
#
# The same edits on r09's routed layout, as an ECO (trial r10, runs/r11_release_run.rst), took the extracted setup
# from -1.069 to -0.519 ns but left hold at -0.356 ns, since an ECO's new nets can't be timed before they are
# routed. Here they are routed globally before either repair runs on them.

# Macro clock delay: useful skew for a macro whose write ports miss setup while its read ports have slack. r09
# clocked the SRAMs 0.2 to 1.5 ns ahead of the registers that launch their write ports (rx_store0: 2.13 ns
# against 3.60 ns at the slow corner) while their read paths had 0.4 to 1.5 ns to spare; the tree stage aims the
# macros at the registers' mean, not at the registers that write them. Buffers go ahead of the macro's own clock
# buffer, one at a time, while the read paths keep edit_macro_read_margin and the write pins that cannot take a
# hold buffer (setup below edit_macro_tight_setup after the shift) keep edit_macro_hold_margin of hold.
set edit_macro_delay_cell sg13g2_buf_4
set edit_macro_read_margin 0.30
set edit_macro_hold_margin 0.06
set edit_macro_tight_setup 0.60
set edit_macro_aim 0.10
set edit_macro_max_delays 10

# Clock sink slew: the specification holds clock pins to 150 ps at the typical corner, and a clock pin's slew at
# the typical corner was 0.82 of its slew at the slow corner in r09 (clkbuf_split_52/A, 0.670 and 0.820 ns). A
# tree buffer whose register, gate or macro clock pins see more than this at the slow corner takes the next size,
# and where the largest size is not enough a buffer beside the late sinks takes them.
set edit_clock_sink_slew 0.165
set edit_clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set edit_clock_split_buffer sg13g2_buf_8

# Overloaded gates on late paths: a cell on a path with less than edit_stage_slack at the slow corner whose own
# delay exceeds edit_stage_delay with an output slew over edit_stage_slew drives more wire than its size can. r09's
# routed layout had 74 such stages, the worst a nor3_2 into 181 fF (1.36 ns) and a nand4_1 into 62 fF (1.03 ns),
# which sizing cannot mend (the kit has no larger nand4, nand3, nor4 or a22oi). A buffer beside the gate takes its
# loads.
set edit_stage_slack 0.05
set edit_stage_delay 0.45
set edit_stage_slew 0.40
set edit_stage_buffer sg13g2_buf_8
set edit_stage_paths 5000
set edit_stage_paths_per_end 10

set ::edit_log {}
proc edit_log {line} {
    lappend ::edit_log $line
    puts "groute edit: $line"
}

proc edit_dbu {} { return [[ord::get_db_block] getDbUnitsPerMicron] }

# Pins by their full names, one lookup a name. get_pins on a list of names finds none whose name holds an escaped
# bracket (u_core/u_rx_m12/s1_visit\[18\]$_DFF_PN0_/D), so r35's fanout split moved one of two gates a pass and
# found the same net at 9 loads again, three passes a round, in every round.
proc edit_pins {names} {
    set pins {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} { error "edit: no pin named $name" }
        lappend pins $pin
    }
    return $pins
}

# Input loads of a net, as the fanout limit counts them: input pins and output ports
proc edit_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
    return $loads
}

# Centre of an instance, in microns
proc edit_centre {inst} {
    set box [$inst getBBox]
    set dbu [edit_dbu]
    return [list [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}] [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}]]
}

# A slack property of a pin in ns; an unconstrained pin reads as 1e9
proc edit_slack {pin kind} {
    set value [get_property [get_pins $pin] $kind]
    if {$value eq "" || $value > 1e20} { return 1e9 }
    return $value
}

# The instance that insert_buffer made (it may add a number to the name asked for)
proc edit_made {made what} {
    set inst [[ord::get_db_block] findInst [get_full_name $made]]
    if {$inst eq "NULL"} { error "groute edit: insert_buffer made no $what" }
    return $inst
}

# Worst setup slack into a macro's data pins, out of its read pins, and the least hold slack of the write pins
# whose setup slack (after a further delay of SHIFT) stays under edit_macro_tight_setup
proc edit_macro_slacks {inst shift} {
    set name [$inst getName]
    set into 1e9
    set out 1e9
    set tight_hold 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
        set pin $name/[$mterm getName]
        set setup [edit_slack $pin slack_max]
        if {[$mterm getIoType] eq "INPUT"} {
            set into [expr {min($into, $setup)}]
            if {$setup + $shift < $::edit_macro_tight_setup} {
                set tight_hold [expr {min($tight_hold, [edit_slack $pin slack_min])}]
            }
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set out [expr {min($out, $setup)}]
        }
    }
    return [list $into $out $tight_hold]
}

# The buffer that drives a macro's clock pins
proc edit_macro_clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { return [$other getInst] }
        }
    }
    return NULL
}

# Delay buffers ahead of each macro clock, as long as the write ports gain and the read ports and tight write
# pins can give. The step of one buffer is an a-priori 0.15 ns (slow) and 0.08 ns (fast). In pass 1 it stays so:
# a new net has no global route yet, and a trial of this stage read one buf_4 there as 0.47 ns of setup and 0.27 ns
# of hold. Pass 2 runs on the routed first buffers and takes each later step from what the last buffer measured.
proc edit_macro_clock_delays {pass} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        lassign [edit_macro_slacks $inst 0.0] into out hold
        if {$into >= $::edit_macro_aim} continue
        set driver [edit_macro_clock_driver $inst]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "groute edit: the clock of $name is not driven by a buffer"
        }
        set pin [$driver getName]/A
        set step_slow 0.15
        set step_fast 0.08
        set count 0
        set start [list $into $out $hold]
        set stop "write setup met"
        while {1} {
            if {$count >= $::edit_macro_max_delays} { set stop "at the most buffers"; break }
            lassign [edit_macro_slacks $inst $step_slow] into out hold
            if {$into >= $::edit_macro_aim} { set stop "write setup met"; break }
            if {$out - $step_slow < $::edit_macro_read_margin} { set stop "read margin"; break }
            if {$hold - $step_fast < $::edit_macro_hold_margin} { set stop "hold of a tight write pin"; break }
            set buffer groute_mclk_[string map {/ _ . _} $name]_${pass}_$count
            set new_inst [edit_made [insert_buffer -buffer_cell $::edit_macro_delay_cell -load_pins [get_pins $pin] \
                -location [edit_centre $driver] -buffer_name $buffer -net_name ${buffer}_net] $buffer]
            foreach iterm [$new_inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    [$iterm getNet] setSigType CLOCK
                }
            }
            incr count
            incr added
            if {$pass > 1} {
                lassign [edit_macro_slacks $inst $step_slow] into2 out2 hold2
                if {$into2 > $into} { set step_slow [expr {max($into2 - $into, 0.05)}] }
                if {$hold2 < $hold} { set step_fast [expr {max($hold - $hold2, 0.02)}] }
            }
        }
        lassign [edit_macro_slacks $inst 0.0] into out hold
        edit_log [format "pass %s, macro clock %s: %d %s ahead of %s (%s); write setup %.3f -> %.3f ns, read setup %.3f -> %.3f ns, tight write hold %.3f -> %.3f ns" \
            $pass $name $count $::edit_macro_delay_cell $pin $stop \
            {*}[list [lindex $start 0] $into [lindex $start 1] $out [lindex $start 2] $hold]]
    }
    return $added
}

# Register, gate and macro clock pins of a clock net, with their slew at the slow corner
proc edit_clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} { error "groute edit: timing has no pin for [[$iterm getInst] getName]" }
        lappend sinks [list $iterm [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
    return $sinks
}

proc edit_clock_sink_slew {net} {
    set worst 0.0
    foreach sink [edit_clock_sinks $net] { set worst [expr {max($worst, [lindex $sink 1])}] }
    return $worst
}

proc edit_clock_slew {} {
    set block [ord::get_db_block]
    set edits 0
    set left {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set slew [edit_clock_sink_slew $net]
        if {$slew <= $::edit_clock_sink_slew} continue
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} {
            lappend left [format "%s %.3f (driven by a port)" [$net getName] $slew]
            continue
        }
        set master [[$driver getMaster] getName]
        set index [lsearch -exact $::edit_clock_sizes $master]
        set before $slew
        while {$index >= 0 && $index + 1 < [llength $::edit_clock_sizes] && $slew > $::edit_clock_sink_slew} {
            incr index
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells [lindex $::edit_clock_sizes $index]] 0]
            set slew [edit_clock_sink_slew $net]
        }
        if {[[$driver getMaster] getName] ne $master} {
            incr edits
            edit_log [format "clock net %s: %s %s -> %s, sink slew %.3f -> %.3f ns (slow)" \
                [$net getName] [$driver getName] $master [[$driver getMaster] getName] $before $slew]
        }
        # Still over at the largest size: a buffer beside the late sinks takes them
        set late {}
        foreach sink [edit_clock_sinks $net] {
            if {[lindex $sink 1] > $::edit_clock_sink_slew} { lappend late [lindex $sink 0] }
        }
        if {$slew > $::edit_clock_sink_slew && [llength $late] > 0
                && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set x 0.0
            set y 0.0
            foreach iterm $late {
                lassign [edit_centre [$iterm getInst]] sx sy
                set x [expr {$x + $sx / [llength $late]}]
                set y [expr {$y + $sy / [llength $late]}]
            }
            set pins [lmap iterm $late {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            set new_inst [edit_made [insert_buffer -buffer_cell $::edit_clock_split_buffer -load_pins $pins \
                -location [list $x $y] -buffer_name groute_clksplit -net_name groute_clksplit_net] "clock split buffer"]
            foreach iterm [$new_inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    [$iterm getNet] setSigType CLOCK
                }
            }
            incr edits
            set out_net [[$new_inst findITerm X] getNet]
            edit_log [format "clock net %s: %s %s beside %d late sinks, their slew %.3f -> %.3f ns, the net's %.3f ns (slow, before routing)" \
                [$net getName] $::edit_clock_split_buffer [$new_inst getName] [llength $late] $slew \
                [edit_clock_sink_slew $out_net] [edit_clock_sink_slew $net]]
            set slew [expr {max([edit_clock_sink_slew $out_net], [edit_clock_sink_slew $net])}]
        }
        if {$slew > $::edit_clock_sink_slew} { lappend left [format "%s %.3f" [$net getName] $slew] }
    }
    foreach item $left { edit_log "clock net left over the sink slew aim: $item" }
    return $edits
}

# Overloaded gates on the late paths of the slow corner
proc edit_overloaded_stages {} {
    set found {}
    set paths [find_timing_paths -path_delay max -scenes {func_slow} -group_path_count $::edit_stage_paths \
        -endpoint_path_count $::edit_stage_paths_per_end -slack_max $::edit_stage_slack]
    foreach path $paths {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set delay [expr {$arrival - $previous}]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {$delay > $::edit_stage_delay && $slew > $::edit_stage_slew && ![string match sg13g2_IOPad* $master]
                        && ![string match sg13g2_buf_* $master]} {
                    set name [get_full_name $pin]
                    if {![dict exists $found $name]} {
                        dict set found $name [list $master $delay $slew [get_property $path slack]]
                    }
                }
            }
            set previous $arrival
        }
    }
    return $found
}

proc edit_buffer_stages {{prefix groute_stage}} {
    set block [ord::get_db_block]
    set added 0
    dict for {pin_name info} [edit_overloaded_stages] {
        lassign $info master delay slew slack
        set pin [sta::find_pin $pin_name]
        set net [get_nets -of_objects $pin]
        set db_inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$db_inst eq "NULL"} { error "groute edit: no instance for $pin_name" }
        set iterm [$db_inst findITerm [lindex [split $pin_name /] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "groute edit: no connected terminal for $pin_name" }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { error "groute edit: $pin_name drives a clock net" }
        set buffer ${prefix}_[incr added]
        set new_inst [edit_made [insert_buffer -buffer_cell $::edit_stage_buffer -net $net \
            -location [edit_centre $db_inst] -buffer_name $buffer -net_name ${buffer}_net] $buffer]
        edit_log [format "stage %s (%s): %.3f ns at %.3f ns slew on a path of %.3f ns slack; %s %s after it" \
            $pin_name $master $delay $slew $slack $::edit_stage_buffer [$new_inst getName]]
    }
    return $added
}

# Fanout over the kit's limit of 8. Antenna repair puts a diode beside each gate input where a long net breaks the
# rule, and r15's final layout had 21 nets over the limit, among them one buffer with 8 gates and 7 diodes. The
# gates farthest from the driver move to a buffer placed among them, and the diodes stay on the long net. Clock
# nets belong to the tree and are left alone.
set edit_fanout_limit 8
set edit_fanout_buffer sg13g2_buf_4

proc edit_split_fanout {prefix} {
    set block [ord::get_db_block]
    set dbu [edit_dbu]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        set driver ""
        set gates {}
        set loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[string match *CLK [[$iterm getMTerm] getName]]} { set clock 1 }
            if {[[[$iterm getInst] getMaster] getName] ne $::antenna_cell} { lappend gates $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
        }
        if {$loads <= $::edit_fanout_limit || $driver eq "" || $clock} continue

        set moved [expr {$loads - $::edit_fanout_limit + 1}]
        if {$moved > [llength $gates]} {
            edit_log [format "fanout %s: %d loads, only %d gates to move" [$net getName] $loads [llength $gates]]
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distances {}
        foreach gate $gates {
            lassign [[$gate getInst] getLocation] x y
            lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $gate]
        }
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach item [lrange [lsort -integer -decreasing -index 0 $distances] 0 [expr {$moved - 1}]] {
            set gate [lindex $item 1]
            lappend pins "[[$gate getInst] getName]/[[$gate getMTerm] getName]"
            lassign [edit_centre [$gate getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / $moved}] [expr {$sum_y / $moved}]]
        set buffer ${prefix}_[incr added]
        set new_inst [edit_made [insert_buffer -buffer_cell [lindex [get_lib_cells $::edit_fanout_buffer] 0] \
            -load_pins [edit_pins $pins] -location $location -buffer_name $buffer -net_name ${buffer}_net] $buffer]
        set left [edit_net_loads $net]
        edit_log [format "fanout %s: %d loads; %d gates to %s %s, %d loads left" [$net getName] $loads $moved \
            $::edit_fanout_buffer [$new_inst getName] $left]
        if {$left != $loads - $moved + 1} {
            error "fanout split: [$net getName] has $left loads after moving $moved of $loads to [$new_inst getName]"
        }
    }
    return $added
}

# Signal nets over the fanout limit, diodes counted
proc edit_fanout_over {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        if {[edit_net_loads $net] > $::edit_fanout_limit} { incr count }
    }
    return $count
}

proc write_edit_log {{path ""}} {
    if {$path eq ""} { set path $::report_dir/groute_edits.txt }
    set file [open $path w]
    foreach line $::edit_log { puts $file $line }
    close $file
}
