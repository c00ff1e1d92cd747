# Scan capture timing of a final layout at one corner (openroad), in a session of its own: the worst setup and hold
# slack of each mode, the failing endpoints of capture mode by source and destination clock tree, and the worst
# capture hold and setup paths with their clock arrivals.
#   REPORT_ODB     the final database
#   REPORT_SPEF    its extracted parasitics at this corner
#   REPORT_CORNER  slow, typ or fast
#   REPORT_OUT     folder for CORNER.txt, CORNER_hold_paths.txt, CORNER_setup_paths.txt, CORNER_tree_hold_paths.txt
#                  and CORNER_endpoints.tsv
#   REPORT_MODES   modes to time (default: func shift capture); capture must be among them
source flow/backend_setup.tcl
set_thread_count $threads
foreach name {REPORT_ODB REPORT_SPEF REPORT_CORNER REPORT_OUT} {
    if {![info exists ::env($name)]} { error "capture_report: $name is not set" }
}
set corner $::env(REPORT_CORNER)
if {$corner ni {slow typ fast}} { error "capture_report: no corner $corner" }
set out $::env(REPORT_OUT)
set modes [expr {[info exists ::env(REPORT_MODES)] ? $::env(REPORT_MODES) : {func shift capture}}]
if {"capture" ni $modes} { error "capture_report: capture is not among the modes $modes" }
file mkdir $out

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach lib $liberty($corner) { read_liberty $lib }
foreach mode $modes { read_sdc -mode $mode constraints/$mode.sdc }
read_spef -name $corner $::env(REPORT_SPEF)
foreach mode $modes { define_scene $mode -mode $mode -liberty $liberty($corner) -spef $corner }

# Clock tree of each register: the telecom bus and SPI trees start at the outputs of their test clock muxes, the
# core tree at the clk_core pad. The walk goes through buffers, inverters, clock gates and the muxes' other inputs,
# and stops at registers and macros.
proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    return NULL
}
set tree_of {}
set roots {}
foreach {tree mux} {tb u_core/u_clk_tb_mux.u_cell spi u_core/u_clk_spi_mux.u_cell} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} { error "capture_report: no clock mux $mux" }
    lappend roots $tree [output_net $inst]
}
set pad [$block findInst u_pad_west_clk_core]
if {$pad eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match *clk_core* [$inst getName]] && [[$inst getMaster] isPad]} { set pad $inst }
    }
}
if {$pad eq "NULL"} { error "capture_report: no clk_core pad" }
lappend roots core [output_net $pad]
set muxes [list u_core/u_clk_tb_mux.u_cell u_core/u_clk_spi_mux.u_cell]
foreach {tree net} $roots {
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            if {$name in $muxes} continue
            set cell [$master getName]
            if {[$master isBlock] || [string match sg13g2_*df* $cell] || [string match sg13g2_dl*rq* $cell]} {
                dict set tree_of $name $tree
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} $cell]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend queue $next }
            }
        }
    }
}
set counts {}
dict for {name tree} $tree_of { dict incr counts $tree }
puts "capture_report: registers and macros by tree: $counts"
foreach tree {core tb spi} {
    if {![dict exists $counts $tree]} { error "capture_report: the $tree tree reaches no register" }
}

proc tree_of_pin {pin} {
    if {[$pin is_top_level_port]} { return port }
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $::tree_of $inst]} { return [dict get $::tree_of $inst] }
    return none
}

# Worst slack of each mode, then every failing capture endpoint with its start
set file [open $out/$corner.txt w]
puts $file "# $corner corner, [file tail $::env(REPORT_SPEF)]; slack in ns"
foreach mode $modes {
    puts $file [format "%-8s setup_wns_ns %8.3f  hold_wns_ns %8.3f" $mode \
        [expr {[sta::worst_slack_scene $mode max] * 1e9}] [expr {[sta::worst_slack_scene $mode min] * 1e9}]]
}
# Capture endpoints whose worst path has less than a quarter of the period for setup or 0.2 ns for hold, with the
# tree of that path's start and end. The worst endpoint of each pair of trees is also timed in shift mode, where
# the same clock drives the same trees.
set near {setup 10.0 hold 0.2}
set tsv [open $out/${corner}_endpoints.tsv w]
puts $tsv "check\tslack_ns\tshift_slack_ns\tfrom_tree\tto_tree\tstartpoint\tendpoint"
foreach {check side} {setup max hold min} {
    set limit [dict get $near $check]
    set ends [sta::find_timing_paths -path_delay $side -scenes capture -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $limit]
    set failing {}
    set close {}
    set worst {}
    set tns 0.0
    foreach end $ends {
        set path [$end path]
        set start [$path start_path]
        set key "[tree_of_pin [$start pin]] -> [tree_of_pin [$end pin]]"
        set slack [expr {[$end slack] * 1e9}]
        dict incr close $key
        if {$slack < 0.0} {
            dict incr failing $key
            set tns [expr {$tns + $slack}]
        }
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [sta::get_full_name [$start pin]] [sta::get_full_name [$end pin]]]
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $failing]]
    puts $file [format "capture %s: %d failing endpoints, total negative slack %.3f ns; %d endpoints under %.1f ns" \
        $check $total $tns [llength $ends] $limit]
    puts $file [format "  %-14s %8s %8s %10s %10s" trees failing "< $limit" worst_ns shift_ns]
    foreach key [lsort [dict keys $close]] {
        lassign [dict get $worst $key] slack from to
        set shift_paths [sta::find_timing_paths -path_delay $side -scenes shift -to [get_pins -quiet $to] \
                             -group_path_count 1 -endpoint_path_count 1]
        if {[llength [get_pins -quiet $to]] == 0} {
            set shift_paths [sta::find_timing_paths -path_delay $side -scenes shift -to [get_ports $to] \
                                 -group_path_count 1 -endpoint_path_count 1]
        }
        set shift_slack [expr {[llength $shift_paths] ? [format %.3f [expr {[[lindex $shift_paths 0] slack] * 1e9}]] : "untimed"}]
        puts $file [format "  %-14s %8d %8d %10.3f %10s" $key \
            [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}] [dict get $close $key] $slack $shift_slack]
        puts $tsv [format "%s\t%.4f\t%s\t%s\t%s\t%s\t%s" $check $slack $shift_slack {*}[split [string map {" -> " " "} $key]] \
            $from $to]
    }
}
close $tsv

# Worst capture path from each tree to each tree, whatever the endpoint's own worst path
set members {core {} tb {} spi {}}
foreach inst [get_cells -hierarchical *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[dict exists $tree_of $name]} { dict lappend members [dict get $tree_of $name] $inst }
}
puts $file "capture paths between trees (worst path from the registers of one tree to those of another)"
puts $file [format "  %-14s %10s %10s %8s" trees setup_ns hold_ns hold<0]
foreach from {core tb spi} {
    foreach to {core tb spi} {
        set row {}
        foreach side {max min} {
            set paths [sta::find_timing_paths -path_delay $side -scenes capture -from [dict get $members $from] \
                           -to [dict get $members $to] -group_path_count 1 -endpoint_path_count 1]
            lappend row [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
        }
        set failing [llength [sta::find_timing_paths -path_delay min -scenes capture -from [dict get $members $from] \
                           -to [dict get $members $to] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]]
        puts $file [format "  %-14s %10s %10s %8d" "$from -> $to" {*}$row $failing]
    }
}
close $file

# The worst capture hold path between each pair of different trees, with both clock paths
set paths_file $out/${corner}_tree_hold_paths.txt
file delete $paths_file
foreach from {core tb spi} {
    foreach to {core tb spi} {
        if {$from eq $to} continue
        set channel [open $paths_file a]
        puts $channel "=== $from -> $to"
        close $channel
        if {[llength [sta::find_timing_paths -path_delay min -scenes capture -from [dict get $members $from] \
                          -to [dict get $members $to] -group_path_count 1]] == 0} {
            set channel [open $paths_file a]
            puts $channel "no path"
            close $channel
            continue
        }
        report_checks -path_delay min -scenes capture -from [dict get $members $from] -to [dict get $members $to] \
            -format full_clock_expanded -digits 3 >> $paths_file
    }
}

# Worst paths with the clock paths expanded
report_checks -path_delay min -scenes capture -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $out/${corner}_hold_paths.txt
report_checks -path_delay max -scenes capture -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $out/${corner}_setup_paths.txt
puts [exec cat $out/$corner.txt]
