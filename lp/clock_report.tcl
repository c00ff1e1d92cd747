# Clock tree figures of one corner in functional mode (openroad)
source flow/settings.tcl
set odb $::env(CLOCK_REPORT_ODB)
set corner $::env(CLOCK_REPORT_CORNER)
set spef $::env(CLOCK_REPORT_SPEF)
set sdc $::env(CLOCK_REPORT_SDC)
set report $::env(CLOCK_REPORT_OUT)

read_db $odb
foreach lib $liberty($corner) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_cmd_units -time ns -capacitance pF
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets that the extraction missed would time as ideal wires
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { set unannotated 0 }

# Cells that pass a clock, by the pin it enters on
proc tree_kind {master term} {
    switch -glob -- $master {
        sg13g2_buf_* { if {$term eq "A"} { return buffer } }
        sg13g2_inv_* { if {$term eq "A"} { return inverter } }
        sg13g2_dlygate* { if {$term eq "A"} { return delay } }
        sg13g2_*lgcp* { if {$term eq "CLK"} { return gate } }
        sg13g2_mux2* { if {$term in {A0 A1}} { return mux } }
    }
    return ""
}

proc sink_kind {inst term} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return [expr {[string match *CLK $term] ? "macro" : ""}] }
    switch -glob -- [$master getName] {
        sg13g2_*df* { if {$term eq "CLK"} { return register } }
        sg13g2_dl* { if {$term in {GATE GATE_N}} { return register } }
    }
    return ""
}

# Case analysis (the test clock muxes) or a stopped gate can hold the clock off a pin
proc reaches {clock_name pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $pin_name" }
    return [expr {$clock_name in [lmap item [get_property $pin clocks] {get_name $item}]}]
}

set lines [list "corner $corner" "spef $spef" "unannotated_drivers $unannotated"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend lines "clock $name period [get_property $clock period]"
    set pending {}
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL"} { error "clock $name has a source [get_full_name $source] that is not a port" }
        lappend pending [list [$port getNet] 0]
    }

    # Walk from the port: pads and tree cells pass the clock, sinks end a branch
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net level
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        # The port's own net runs from the bond pad to the pad cell, outside the tree. A tree net that drives
        # nothing has no wire to extract and is listed apart.
        set loads [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
        if {![llength [$net getBTerms]]} { lappend lines "[expr {$loads ? "net" : "idle"}] $name [$net getName]" }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set term [[$pin getMTerm] getName]
            set master [$inst getMaster]
            set full "[$inst getName]/$term"
            if {[string match sg13g2_IOPad* [$master getName]] && $term eq "pad"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] $level]
                    }
                }
                continue
            }
            if {![reaches $name $full]} continue
            set sink [sink_kind $inst $term]
            set kind [tree_kind [$master getName] $term]
            if {$sink ne ""} {
                set arrival [get_property [sta::find_pin $full] arrival_max_rise]
                if {![string is double -strict $arrival] || abs($arrival) > 1e3} { set arrival none }
                lappend lines "sink $name $sink $level $arrival $full"
            } elseif {$kind eq "mux" && ![reaches $name "[$inst getName]/X"]} {
                continue
            } elseif {$kind ne ""} {
                set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                lappend lines [format "cell %s %s %s %d %.4f %s" $name $kind [$master getName] [expr {$level + 1}] \
                                   $area [$inst getName]]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$level + 1}]]
                    }
                }
            }
        }
    }

    # Worst skew between launching and capturing registers of the clock's timing paths. report_clock_skew -clocks
    # reads an unset variable in this OpenROAD, so the command under it is called for the one clock.
    foreach check {setup hold} {
        sta::redirect_string_begin
        sta::report_clk_skew [list $clock] [sta::scenes] $check 0 4
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[string trim $line] ne ""} { lappend lines "skew_text $name $check $line" }
        }
    }
}
set file [open $report w]
puts $file [join $lines \n]
close $file
