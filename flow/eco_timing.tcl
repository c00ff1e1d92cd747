# Timing edits of the ECO on the routed layout (sourced by flow/eco.tcl, openroad). Each step decides on the
# extracted parasitics of the routed layout, writes every edit to reports/eco_edits.txt and returns its count.
#
# Cells that the steps add are placed beside the pin that they serve; flow/eco.tcl legalises them with every old
# cell locked, and routes again each net whose pins changed. A net that an edit creates has no parasitics until the
# final layout is extracted, so each step takes its decisions before its own edits, and the final timing
# (flow/final_timing.tcl) judges the result.

# Macro clock delay: useful skew for a macro whose write ports miss setup while its read ports have slack. r09
# clocked the SRAMs 0.2 to 1.5 ns ahead of the registers that launch their write ports (rx_store0: 2.13 ns
# against 3.60 ns at the slow corner) while their read paths had 0.4 to 1.5 ns to spare. Buffers go ahead of the
# macro's own clock buffer, one at a time, while the read paths keep eco_macro_read_margin and the write pins that
# cannot take a hold buffer (setup below eco_macro_tight_setup) keep eco_macro_hold_margin of hold.
set eco_macro_delay_cell sg13g2_buf_4
set eco_macro_read_margin 0.30
set eco_macro_hold_margin 0.06
set eco_macro_tight_setup 0.60
# Switched off (0) from r11. The trial ECO of r10 put 30 buffers ahead of six macro clocks; its hold repair timed
# their nets unrouted (0.10 ns a buffer against 0.195 ns extracted) and the final layout missed hold by 0.356 ns on
# the macros' inputs. A second ECO round on the extraction of the first, to repair hold with the chains wired, read
# back wires that the router rejects (DRT-1010, non-orthogonal) and timing 6 ns off, so the chains wait for a
# placement of their buffers that the ECO can time.
set eco_macro_max_delays 0
# Routed delay of one buffer of the chain, slow and fast corner (trial ECO of r10: 8 buffers moved tx_store1's clock
# by 1.56 ns at the slow corner; the kit's Liberty alone gives 0.12 and 0.06 ns)
set eco_macro_step_slow 0.19
set eco_macro_step_fast 0.10

# Clock sink slew: the specification holds clock pins to 150 ps at the typical corner, and a clock pin's slew at
# the typical corner was 0.82 of its slew at the slow corner in r09 (clkbuf_split_52/A, 0.670 and 0.820 ns). A
# tree buffer whose register, gate or macro clock pins see more than this at the slow corner takes the next size.
set eco_clock_sink_slew 0.165
set eco_clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_clock_split_buffer sg13g2_buf_8

# Overloaded gates on late paths: a cell on a path with less than eco_stage_slack at the slow corner whose own delay
# exceeds eco_stage_delay with an output slew over eco_stage_slew drives more wire than its size can. r09 had 74
# such stages, the worst a nor3_2 into 181 fF (1.36 ns) and a nand4_1 into 62 fF (1.03 ns), which sizing cannot
# mend (the kit has no larger nand4, nand3, nor4 or a22oi). A buffer beside the gate takes its loads.
set eco_stage_slack 0.05
set eco_stage_delay 0.45
set eco_stage_slew 0.40
set eco_stage_buffer sg13g2_buf_8
set eco_stage_paths 5000
set eco_stage_paths_per_end 10

set ::eco_edit_log {}
proc eco_log {line} {
    lappend ::eco_edit_log $line
    puts "ECO edit: $line"
}

# The database terminal of a pin named by timing (INSTANCE/TERMINAL)
proc eco_iterm {pin_name} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [sta::find_pin $pin_name]]]]
    if {$inst eq "NULL"} { error "ECO: no instance for $pin_name" }
    set iterm [$inst findITerm [lindex [split $pin_name /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: no connected terminal for $pin_name" }
    return $iterm
}

proc eco_dbu {} { return [[ord::get_db_block] getDbUnitsPerMicron] }

# Centre of an instance, in microns
proc eco_centre {inst} {
    set box [$inst getBBox]
    set dbu [eco_dbu]
    return [list [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}] [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}]]
}

proc eco_slack {pin kind} {
    set value [get_property [get_pins $pin] $kind]
    if {$value eq "" || $value > 1e20} { return 1e9 }
    return $value
}

# Worst setup slack into a macro's data pins, out of its read pins, and the least hold slack of the write pins
# whose setup slack (after a further delay of SHIFT) stays under eco_macro_tight_setup
proc eco_macro_slacks {inst shift} {
    set name [$inst getName]
    set into 1e9
    set out 1e9
    set tight_hold 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
        set pin $name/[$mterm getName]
        set setup [eco_slack $pin slack_max]
        if {[$mterm getIoType] eq "INPUT"} {
            set into [expr {min($into, $setup)}]
            if {$setup + $shift < $::eco_macro_tight_setup} {
                set tight_hold [expr {min($tight_hold, [eco_slack $pin slack_min])}]
            }
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set out [expr {min($out, $setup)}]
        }
    }
    return [list $into $out $tight_hold]
}

# The buffer that drives a macro's clock pins
proc eco_macro_clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { return [$other getInst] }
        }
    }
    return NULL
}

proc eco_macro_clock_delays {} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        lassign [eco_macro_slacks $inst 0.0] into out hold
        if {$into >= 0.0} continue
        set driver [eco_macro_clock_driver $inst]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "ECO: the clock of $name is not driven by a buffer"
        }
        set pin [$driver getName]/A
        # The count comes from the extracted slacks before the edit and the routed delay of one buffer: new nets
        # are timed unrouted until round 2, which read 0.10 ns a buffer where the trial ECO's extraction gave 0.195
        set start [list $into $out $hold]
        set count 0
        while {$count < $::eco_macro_max_delays} {
            set shift [expr {($count + 1) * $::eco_macro_step_slow}]
            lassign [eco_macro_slacks $inst $shift] into out hold
            if {$into + $count * $::eco_macro_step_slow >= 0.05} break
            if {$out - $shift < $::eco_macro_read_margin} break
            if {$hold - ($count + 1) * $::eco_macro_step_fast < $::eco_macro_hold_margin} break
            incr count
        }
        for {set index 0} {$index < $count} {incr index} {
            set buffer eco_mclk_[string map {/ _ . _} $name]_$index
            set new_inst [$block findInst [get_full_name [insert_buffer -buffer_cell $::eco_macro_delay_cell \
                -load_pins [get_pins $pin] -location [eco_centre $driver] -buffer_name $buffer -net_name ${buffer}_net]]]
            if {$new_inst eq "NULL"} { error "ECO: insert_buffer made no $buffer" }
            foreach iterm [$new_inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    [$iterm getNet] setSigType CLOCK
                }
                if {[$iterm getNet] ne "NULL"} { lappend ::touched [[$iterm getNet] getName] }
            }
            incr added
        }
        lassign [eco_macro_slacks $inst 0.0] into out hold
        eco_log [format "macro clock %s: %d %s ahead of %s; before: write setup %.3f, read setup %.3f, tight write hold %.3f ns; timed unrouted after: %.3f, %.3f, %.3f ns" \
            $name $count $::eco_macro_delay_cell $pin {*}$start $into $out $hold]
    }
    return $added
}

# Slew at the register, gate and macro clock pins of each clock net, at the slow corner
proc eco_clock_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} { error "ECO: timing has no pin for [[$iterm getInst] getName]" }
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Register, gate and macro clock pins of a clock net whose slew at the slow corner is over the aim
proc eco_clock_slow_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::eco_clock_sink_slew} {
            lappend found $iterm
        }
    }
    return $found
}

proc eco_clock_slew {} {
    set block [ord::get_db_block]
    set resized 0
    set left {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set slew [eco_clock_sink_slew $net]
        if {$slew <= $::eco_clock_sink_slew} continue
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} {
            lappend left [format "%s %.3f (driven by a port)" [$net getName] $slew]
            continue
        }
        set master [[$driver getMaster] getName]
        set index [lsearch -exact $::eco_clock_sizes $master]
        set before $slew
        while {$index >= 0 && $index + 1 < [llength $::eco_clock_sizes] && $slew > $::eco_clock_sink_slew} {
            incr index
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells [lindex $::eco_clock_sizes $index]] 0]
            set slew [eco_clock_sink_slew $net]
        }
        if {[[$driver getMaster] getName] ne $master} {
            incr resized
            lappend ::touched [$net getName]
            foreach iterm [$driver getITerms] { if {[$iterm getNet] ne "NULL"} { lappend ::touched [[$iterm getNet] getName] } }
            eco_log [format "clock net %s: %s %s -> %s, sink slew %.3f -> %.3f ns (slow)" \
                [$net getName] [$driver getName] $master [[$driver getMaster] getName] $before $slew]
        }
        # Still over at the largest size: a buffer beside the late sinks takes them
        set sinks [eco_clock_slow_sinks $net]
        if {$slew > $::eco_clock_sink_slew && [llength $sinks] > 0 && [$driver getMaster] ne "NULL"
                && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set x 0.0
            set y 0.0
            foreach iterm $sinks {
                lassign [eco_centre [$iterm getInst]] sx sy
                set x [expr {$x + $sx / [llength $sinks]}]
                set y [expr {$y + $sy / [llength $sinks]}]
            }
            set pins [lmap iterm $sinks {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            set made [insert_buffer -buffer_cell $::eco_clock_split_buffer -load_pins $pins -location [list $x $y] \
                -buffer_name eco_clksplit -net_name eco_clksplit_net]
            set new_inst [$block findInst [get_full_name $made]]
            if {$new_inst eq "NULL"} { error "ECO: insert_buffer made no clock split buffer on [$net getName]" }
            foreach iterm [$new_inst getITerms] {
                if {[$iterm getNet] eq "NULL"} continue
                if {[[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setSigType CLOCK }
                lappend ::touched [[$iterm getNet] getName]
            }
            incr resized
            set out_net [[$new_inst findITerm X] getNet]
            eco_log [format "clock net %s: %s %s beside %d late sinks, their slew %.3f -> %.3f ns, the net's %.3f ns (slow)" \
                [$net getName] $::eco_clock_split_buffer [$new_inst getName] [llength $sinks] $slew \
                [eco_clock_sink_slew $out_net] [eco_clock_sink_slew $net]]
            set slew [expr {max([eco_clock_sink_slew $out_net], [eco_clock_sink_slew $net])}]
        }
        if {$slew > $::eco_clock_sink_slew} { lappend left [format "%s %.3f" [$net getName] $slew] }
    }
    foreach item $left { eco_log "clock net left over the sink slew aim: $item" }
    return $resized
}

# Overloaded gates on the late paths of the slow corner, and drivers of pins over their slew limit
proc eco_overloaded_stages {} {
    set block [ord::get_db_block]
    set found {}
    set paths [find_timing_paths -path_delay max -scenes {func_slow} -group_path_count $::eco_stage_paths \
        -endpoint_path_count $::eco_stage_paths_per_end -slack_max $::eco_stage_slack]
    foreach path $paths {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set delay [expr {$arrival - $previous}]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {$delay > $::eco_stage_delay && $slew > $::eco_stage_slew && ![string match sg13g2_IOPad* $master]} {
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

proc eco_buffer_stages {} {
    set block [ord::get_db_block]
    set stages [eco_overloaded_stages]
    set added 0
    dict for {pin_name info} $stages {
        lassign $info master delay slew slack
        set iterm [eco_iterm $pin_name]
        set db_net [$iterm getNet]
        set db_inst [$iterm getInst]
        if {[$db_net getSigType] eq "CLOCK"} { error "ECO: $pin_name drives a clock net" }
        set net [get_nets -of_objects [sta::find_pin $pin_name]]
        set buffer eco_stage_[incr added]
        lappend ::touched [$db_net getName]
        set new_inst [$block findInst [get_full_name [insert_buffer -buffer_cell $::eco_stage_buffer -net $net \
            -location [eco_centre $db_inst] -buffer_name $buffer -net_name ${buffer}_net]]]
        if {$new_inst eq "NULL"} { error "ECO: insert_buffer made no $buffer" }
        foreach iterm [$new_inst getITerms] { if {[$iterm getNet] ne "NULL"} { lappend ::touched [[$iterm getNet] getName] } }
        set buffer [$new_inst getName]
        eco_log [format "stage %s (%s): %.3f ns at %.3f ns slew on a path of %.3f ns slack; %s %s after it" \
            $pin_name $master $delay $slew $slack $::eco_stage_buffer $buffer]
    }
    return $added
}

# Pins over their slew limit at any scene: a buffer beside the overloaded driver, or beside the pin where the
# driver is strong and the wire long
proc eco_slew_violators {} {
    set block [ord::get_db_block]
    set file_name $::report_dir/eco_slew_before.txt
    report_check_types -max_slew -violators > $file_name
    set file [open $file_name]
    set text [read $file]
    close $file
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        set name [lindex $line 0]
        if {[string match u_pad_* $name]} continue
        if {$name ni $pins} { lappend pins $name }
    }
    set added 0
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "ECO: slew report names $name, which is no pin" }
        set net [get_nets -of_objects $pin]
        set db_net [[eco_iterm $name] getNet]
        set driver NULL
        foreach iterm [$db_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { error "ECO: no driver on [get_full_name $net]" }
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set driver_slew [expr {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}]
        set buffer eco_slew_[incr added]
        lappend ::touched [$db_net getName]
        if {$driver_slew > $::eco_stage_slew} {
            set made [insert_buffer -buffer_cell $::eco_stage_buffer -net $net \
                -location [eco_centre [$driver getInst]] -buffer_name $buffer -net_name ${buffer}_net]
            set where "after the driver [[$driver getInst] getName]"
        } else {
            set iterm [eco_iterm $name]
            set load [$iterm getInst]
            set avg [$iterm getAvgXY]
            if {[lindex $avg 0]} {
                set location [list [expr {double([lindex $avg 1]) / [eco_dbu]}] [expr {double([lindex $avg 2]) / [eco_dbu]}]]
            } else {
                set location [eco_centre $load]
            }
            set made [insert_buffer -buffer_cell $::eco_stage_buffer -load_pins $pin -location $location \
                -buffer_name $buffer -net_name ${buffer}_net]
            set where "before the pin"
        }
        set new_inst [$block findInst [get_full_name $made]]
        if {$new_inst eq "NULL"} { error "ECO: insert_buffer made no $buffer" }
        foreach iterm [$new_inst getITerms] { if {[$iterm getNet] ne "NULL"} { lappend ::touched [[$iterm getNet] getName] } }
        set buffer [$new_inst getName]
        eco_log [format "slew %s (driver slew %.3f ns): %s %s %s" $name $driver_slew $::eco_stage_buffer $buffer $where]
    }
    return $added
}

proc write_eco_edits {} {
    set file [open $::report_dir/eco_edits.txt w]
    foreach line $::eco_edit_log { puts $file $line }
    close $file
}
