# ECO on the routed database, in rounds (openroad). Round N reads the database of round N-1 (round 1 the routed
# one) and writes its own into its folder (eco, eco2, eco3, eco4), beside the extraction that it read, so that make
# starts again from the round whose inputs changed. ECO_ROUND=1 (the default): repair on the extracted layout, the
# listed fixes, incremental routing, antenna repair and fill. ECO_ROUND=2: the clock edits of flow/eco_clock.tcl on
# round 1's result, read on its own extraction, since round 1's repair read 0.104 ns of setup slack in its session
# where the rerouted layout gave -0.106 ns (r12). ECO_ROUND=3: hold repair on the extraction of round 2's result,
# whose guard reads new nets without parasitics and lends skew cells some hold. ECO_ROUND=4, which only release 1.3
# runs: setup sizing and delay cells ahead of the hold endpoints that round 3 left (flow/eco_hold.tcl).
source flow/backend_setup.tcl
set_thread_count $threads
source flow/groute_edits.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round ni {1 2 3 4}} { error "ECO: no round $eco_round" }
set round_suffix [expr {$eco_round == 1 ? "" : $eco_round}]
proc eco_round_dir {round} { return $::out_dir/eco[expr {$round == 1 ? "" : $round}] }
read_db [expr {$eco_round == 1 ? "$routed_dir/$top.odb" : "[eco_round_dir [expr {$eco_round - 1}]]/$top.odb"}]
set block [ord::get_db_block]
set eco_dir [eco_round_dir $eco_round]
file mkdir $eco_dir

# Timing of the layout on the parasitics that flow/extract.tcl wrote. Round 2 also reads the typical corner in func
# mode, where the specification limits clock pin slew: the scenes of load_extracted_timing and func_typ, every
# Liberty and SPEF read before the first scene, as the timer asks.
if {$eco_round != 2} {
    load_extracted_timing $eco_dir
} else {
    set ::clock_tree_built 1
    foreach corner {slow fast typ} {
        foreach lib $liberty($corner) { read_liberty $lib }
    }
    foreach mode {func shift} { read_sdc -mode $mode constraints/$mode.sdc }
    foreach corner {slow fast} { read_spef -name $corner $eco_dir/$corner.spef }
    read_spef -name typ $eco_dir/nominal.spef
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner) -spef $corner
        }
    }
    define_scene func_typ -mode func -liberty $liberty(typ) -spef typ
    source $platform/setRC.tcl
    set_dont_use [get_lib_cells $dont_use]
}
if {$eco_round == 1} {
    report_stage_timing routed
    report_checks -path_delay max -scenes {func_slow} -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $report_dir/routed_paths.txt
} else {
    report_stage_timing eco_round[expr {$eco_round - 1}]
}

# Cells and connections before the edits
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
}
set before_insts {}
foreach inst [$block getInsts] { dict set before_insts [$inst getName] [instance_state $inst] }
set before_nets {}
foreach net [$block getNets] { dict set before_nets [$net getName] [net_pins $net] }

# Nets that the listed fixes touch
set touched {}
set fixes 0

# Nets under a marker of the router's check on this database are routed again with the edited nets. The detailed
# router of r21 ended with no violations, and the check on its result then found a Metal2 min-width marker on
# u_core/net7714. The markers come from the check that the previous stage ran on this database: drt::check_drc in
# this session leaves the router's own copy of the design behind, and r22's first detailed_route then lost the
# pins of the new hold buffers (DRT-0206).
set marker_report $report_dir/[dict get {1 finish_drc.rpt 2 eco_drc_final.rpt 3 eco2_drc_final.rpt 4 eco3_drc_final.rpt} $eco_round]
if {![file exists $marker_report]} { error "ECO: no router check report $marker_report" }
set marker_nets {}
set file [open $marker_report]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} { lappend marker_nets $name }
    }
}
close $file
set marker_nets [lsort -unique $marker_nets]
lappend touched {*}$marker_nets
puts "ECO: [llength $marker_nets] nets under router markers: $marker_nets"

proc touch_pin {pin} {
    set net [[sta::find_pin $pin] net]
    if {$net ne "NULL"} { lappend ::touched [sta::get_full_name $net] }
}

# A delay cell or buffer ahead of the listed load pins of one net
proc hold_buffer {cell pins} {
    set name eco_[incr ::fixes]
    foreach pin $pins { touch_pin $pin }
    insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -load_pins [edit_pins $pins] -buffer_name $name -net_name ${name}_net
    lappend ::touched ${name}_net
}

# Another size of the same function
proc resize {instance cell} {
    incr ::fixes
    foreach pin [get_pins -of_objects [get_cells $instance]] { touch_pin [get_full_name $pin] }
    replace_cell [get_cells $instance] [lindex [get_lib_cells $cell] 0]
}

# Setup, then hold, on the extracted parasitics. (r09 tried estimating the changed nets from placement and letting
# repair buffer again: on the routed layout, with the incremental global route open, repair_timing stopped with
# GRT-0703, a pin that no routed segment reaches, so the ECO sizes and swaps pins only, as in r08.) A net that the resizer makes has no parasitics until the next
# extraction and is timed by a wire load model: on r07 the fanout and long-wire buffers of repair_design then
# routed at up to 4 ns of slew and cost 0.65 ns of setup. Setup is therefore repaired by sizing and pin swaps,
# which keep the extracted wires, and only hold repair adds buffers, on short nets beside their loads. Only the
# plain fill comes out first: remove_fillers also takes the decap cells, which left the release run with none.
foreach inst [instances_of sg13g2_fill_*] { odb::dbInst_destroy $inst }
global_route -start_incremental
if {$eco_round == 1} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp -skip_buffering \
        -skip_buffer_removal -skip_gate_cloning

    # Buffers beside overloaded gates on paths that still miss after sizing, as at global route, now read on the
    # extracted wires. r16 ended at -0.25 ns behind an a22oi_1, a nand3_1 and a nand2_2 into 72 to 125 fF, which
    # have no larger size. Unlike repair_timing's buffering, which stopped on r09's routed layout with GRT-0703, a
    # buffer put in by insert_buffer is only placed here, and its nets are routed below with the other changes.
    set edit_stage_slack 0.0
    set stage_buffers [edit_buffer_stages eco_stage]
    write_edit_log $report_dir/eco_edits.txt
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

    # Pins over their slew limit on the extracted layout: the net's driver takes larger sizes of its own function until
    # the pin's slew is below eco_slew_aim of its limit. r09 left u_rx_store1's A_ADDR[4] at 0.639 ns against the
    # macro's 0.595 ns, behind an inv_1 on a path with 3.7 ns of slack that setup repair had no reason to touch. The
    # resizing keeps the net's wires; the resized cell's nets are routed again below.
    set eco_slew_aim 0.9
    proc dont_use_name {name} {
        foreach pattern $::dont_use { if {[string match $pattern $name]} { return 1 } }
        return 0
    }
    proc larger_sizes {master} {
        if {![regexp {^(.+)_([0-9]+)$} $master -> function size]} { return {} }
        set sizes {}
        foreach cell [get_lib_cells ${function}_*] {
            set name [get_name $cell]
            if {[regexp "^[string map {. \\.} $function]_(\[0-9\]+)\$" $name -> other] && $other > $size
                    && ![dont_use_name $name]} {
                lappend sizes [list $other $name]
            }
        }
        return [lmap item [lsort -integer -index 0 -unique $sizes] {lindex $item 1}]
    }
    proc pin_slew {pin} {
        return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set slew_report $report_dir/eco_slew_before.txt
    report_check_types -max_slew -violators -digits 3 > $slew_report
    set file [open $slew_report]
    set slew_lines [split [read $file] \n]
    close $file
    set slew_pins {}
    foreach line $slew_lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit slew slack]} {
            error "ECO: unparsed slew report line: $line"
        }
        if {![dict exists $slew_pins $name] || $limit < [dict get $slew_pins $name]} { dict set slew_pins $name $limit }
    }
    set slew_log {}
    dict for {name limit} $slew_pins {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} { error "ECO: the slew report names $name, which is no pin" }
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} { set driver $other }
        }
        if {$driver eq ""} {
            lappend slew_log [format "%s: %.3f ns against %.3f, no driving cell" $name [pin_slew $pin] $limit]
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set before [pin_slew $pin]
        foreach size [larger_sizes $master] {
            if {[pin_slew $pin] <= $eco_slew_aim * $limit} break
            foreach other [get_pins -of_objects $cell] { touch_pin [get_full_name $other] }
            replace_cell $cell [lindex [get_lib_cells $size] 0]
            incr fixes
        }
        lappend slew_log [format "%s: %.3f -> %.3f ns against %.3f, driver %s %s -> %s" $name $before [pin_slew $pin] \
            $limit [get_full_name $cell] $master [get_property $cell ref_name]]
    }
    set file [open $report_dir/eco_slew.txt w]
    foreach line $slew_log { puts $file $line }
    close $file
    puts "ECO slew repair:\n[join $slew_log \n]"

    # Pins over their capacitance limit: the driver takes larger sizes of its own function until the pin is off the
    # report. r18 left three rx_m12 buffers at 326 fF against 300 fF, which the slew repair does not see.
    proc cap_violators {} {
        set report $::report_dir/eco_cap_check.txt
        report_check_types -max_capacitance -violators -digits 3 > $report
        set file [open $report]
        set lines [split [read $file] \n]
        close $file
        set found {}
        foreach line $lines {
            if {![string match *VIOLATED* $line]} continue
            if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit cap slack]} {
                error "ECO: unparsed capacitance report line: $line"
            }
            dict set found $name [list $limit $cap]
        }
        return $found
    }
    set cap_log {}
    dict for {name values} [cap_violators] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} { error "ECO: the capacitance report names $name, which is no pin" }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        foreach size [larger_sizes $master] {
            if {![dict exists [cap_violators] $name]} break
            foreach other [get_pins -of_objects $cell] { touch_pin [get_full_name $other] }
            replace_cell $cell [lindex [get_lib_cells $size] 0]
            incr fixes
        }
        set left [expr {[dict exists [cap_violators] $name] ? "still over" : "within"}]
        lappend cap_log [format "%s: %s pF against %s, driver %s %s -> %s, %s" $name [lindex $values 1] \
            [lindex $values 0] [get_full_name $cell] $master [get_property $cell ref_name] $left]
    }
    set file [open $report_dir/eco_cap.txt w]
    foreach line $cap_log { puts $file $line }
    close $file
    puts "ECO capacitance repair:\n[join $cap_log \n]"
    source flow/eco_fixes.tcl
} elseif {$eco_round == 2} {
    source flow/eco_clock.tcl
} elseif {$eco_round == 3} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
} else {
    source flow/eco_hold.tcl
}

# Only new and resized cells may move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
            && [dict get $before_insts $name] eq [instance_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets with a new pin, a lost pin or a moved or resized cell lose their wires and are routed again
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [instance_state $inst]} continue
    incr changed_insts
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} { lappend touched [[$pin getNet] getName] }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} { lappend touched $name }
}

# The spares' tie nets are routed again in round 1, since the first routing of r07 left three of them with an open
# pin. Later rounds leave them, because rerouting their 2,106 nets disturbs the wires around them: in r21 sizing on
# the extraction read +0.044 ns in round 1's session and -0.084 ns after the reroute.
if {$eco_round == 1} {
    foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} { lappend touched [$net getName] }
    }
}
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "ECO: $changed_insts cells new, moved or resized, $rerouted nets rerouted"
global_route -end_incremental -allow_congestion
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]

# Antennas on the new wires: diodes where the ratio is broken, then the router again. Where the diodes take a net
# over the fanout limit, a buffer takes its farthest gates, and its nets are routed in the same way.
#
# Guides over capacity carry a congested mark, and detailed_route stops on the first one (DRT-0352), as it stopped
# round 1 of r20 and r21 after the incremental global route inside repair_antennas. We write the marked guides again
# unmarked, with the same boxes, so that the detailed router works out the small overflow. Its markers and the
# sign-off DRC judge the result.
set congested_guides 0
set congested_nets 0
proc release_congested_guides {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::report_dir/eco${::round_suffix}_congested_guides.txt a]
    set count 0
    set nets 0
    foreach net [$block getNets] {
        set guides {}
        set marked 0
        foreach guide [$net getGuides] {
            set congested [$guide isCongested]
            if {$congested} { incr marked }
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
                [$guide isConnectedToTerm] $congested]
        }
        if {!$marked} continue
        incr nets
        incr count $marked
        $net clearGuides
        foreach item $guides {
            lassign $item layer via_layer box jumper term congested
            set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
            if {$congested} {
                puts $file [format "%s %s %s (%.2f %.2f) (%.2f %.2f)" $stage [$net getName] [$layer getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    close $file
    incr ::congested_guides $count
    incr ::congested_nets $nets
    puts "ECO: $count congested guides on $nets nets released after $stage"
    return $count
}
close [open $report_dir/eco${round_suffix}_congested_guides.txt w]
proc route_changes {stage} {
    release_congested_guides $stage
    detailed_route -output_drc $::report_dir/eco${::round_suffix}_drc.rpt -droute_end_iter $::droute_iterations -verbose 1
}
proc split_fanout {} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    global_route -start_incremental
    set splits [edit_split_fanout eco${::round_suffix}_fanout]
    if {$splits == 0} {
        global_route -end_incremental -allow_congestion
        return 0
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental -allow_congestion
    route_changes "the fanout split"
    return $splits
}
route_changes "the reroute of the edited nets"
set rounds 0
set fanout_buffers 0
while {$rounds < 3} {
    set antennas [check_antennas]
    if {$antennas} {
        repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
        route_changes "antenna repair [expr {$rounds + 1}]"
    }
    set splits [split_fanout]
    incr fanout_buffers $splits
    if {!$antennas && !$splits} break
    incr rounds
}
check_antennas -report_file $report_dir/eco${round_suffix}_antennas.txt
set fanout_over [edit_fanout_over]
write_edit_log $report_dir/eco${round_suffix}_edits.txt

# Plain fill only: decap cells as fill break M1.b next to routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $report_dir/eco${round_suffix}_drc_final.rpt
set markers 0
set file [open $report_dir/eco${round_suffix}_drc_final.rpt]
foreach line [split [read $file] \n] { if {[string match "violation type:*" $line]} { incr markers } }
close $file

write_def $eco_dir/$top.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $eco_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $eco_dir/${top}_pg.v
write_db $eco_dir/$top.odb

set file [open $report_dir/eco$round_suffix.txt w]
puts $file "fixes_listed $fixes"
puts $file "cells_changed $changed_insts"
puts $file "nets_rerouted $rerouted"
puts $file "antenna_rounds $rounds"
puts $file "marker_nets_rerouted [llength $marker_nets]"
puts $file "fanout_buffers $fanout_buffers"
puts $file "congested_guides_released $congested_guides"
puts $file "congested_nets_released $congested_nets"
puts $file "nets_over_fanout_limit $fanout_over"
puts $file "router_violations $markers"
puts $file [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $file
puts [exec cat $report_dir/eco$round_suffix.txt]
