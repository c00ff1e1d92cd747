# Timing of the hand-off netlist in one mode at one corner (sta, from the project's root)
source flow/settings.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)/views
set out $::env(HANDOFF_DIR)/timing/${mode}_$corner
set netlist $views/$top.v
set sdc $views/${top}_$mode.sdc
set spef $views/${top}_$corner.spef
file mkdir $out

# Kit views of this corner alone
foreach lib $liberty($corner) { read_liberty $lib }
read_verilog $netlist
link_design $top
read_sdc $sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Summary
set file [open $out/summary.txt w]
puts $file "mode $mode, corner $corner"
puts $file "netlist $netlist\nsdc $sdc\nspef $spef"
puts $file "liberty [join $liberty($corner) "\nliberty "]\n"
foreach side {max min} {
    set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0]
    puts $file [format "%s endpoints at or below zero slack: %d" [dict get {max setup min hold} $side] [llength $failing]]
}
close $file
report_worst_slack -max -digits 3 >> $out/summary.txt
report_worst_slack -min -digits 3 >> $out/summary.txt
report_tns -max -digits 3 >> $out/summary.txt
report_tns -min -digits 3 >> $out/summary.txt
set file [open $out/summary.txt a]
puts $file "\nThe output pads drive the specification's 10 pF board load, beyond the cap and slew limits of their Liberty,\
    so their pad pins are listed here. The sign-off holds that load to the range of the pads' delay tables instead."
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $out/summary.txt
report_clock_properties >> $out/summary.txt
report_clock_skew -setup -digits 3 >> $out/summary.txt
report_clock_skew -hold -digits 3 >> $out/summary.txt
report_parasitic_annotation >> $out/summary.txt

# Worst paths. Each clock and each path group gets its own list, so the 20 worst of the whole design are the first
# 20 of the lists merged by slack.
proc report_worst {side count file} {
    report_checks -path_delay $side -group_path_count $count -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set starts [regexp -all -indices -inline -line {^Startpoint:} $text]
    if {[llength $starts] > $count} {
        set channel [open $file w]
        puts -nonewline $channel [string range $text 0 [expr {[lindex $starts $count 0] - 1}]]
        close $channel
    }
}
report_worst max 20 $out/setup.rpt
report_worst min 20 $out/hold.rpt

# Port budgets from the SDC
set budgets {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(\S+)\}\]$} $line \
            -> way value clock flags port]} {
        set flags [regsub -all {\s*-(rise|fall|add_delay)\M} $flags {}]
        set entry "[string trim [string map {-clock_fall fall -max max -min min} $flags]] [expr {$value + 0}]"
        if {![dict exists $budgets $port]} { dict set budgets $port [list $clock] }
        if {$entry ni [dict get $budgets $port]} { dict lappend budgets $port $entry }
    }
}
close $channel

# Worst setup and hold path through each port that is not a clock source
set sources {}
foreach clock [all_clocks] { lappend sources {*}[get_full_name [get_property $clock sources]] }
set file [open $out/ports.rpt w]
puts $file [format "%-18s %-6s %-38s %10s %10s" port dir budget_ns setup_ns hold_ns]
set ports {}
foreach name [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$name in $sources} continue
    set port [get_ports $name]
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
        set ends [find_timing_paths $way $port -path_delay $side]
        lappend slacks [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "-"}]
    }
    set budget -
    if {[dict exists $budgets $name]} {
        set budget "[lindex [dict get $budgets $name] 0] [join [lrange [dict get $budgets $name] 1 end] {, }]"
    }
    puts $file [format "%-18s %-6s %-38s %10s %10s" $name [get_property $port direction] $budget {*}$slacks]
    lappend ports [list $name $way]
}
close $file
foreach entry $ports {
    lassign $entry name way
    foreach side {max min} {
        report_checks $way [get_ports $name] -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
            -digits 3 >> $out/ports.rpt
    }
}
