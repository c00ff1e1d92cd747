# Global routing with repair at both corners and antenna repair (openroad)
source flow/backend_setup.tcl
set_thread_count $threads
read_db $out_dir/decap.odb
load_timing 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The macros' abstracts carry no antenna data, so check_antennas can't see a long net that ends on a macro pin.
# Put a diode beside each macro input and beside each gate that a macro output drives.
set diode [$db findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode antenna_macro_[incr ::diodes]]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin isInputSignal]} {
            set pin_box [$pin getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] ? [$box yMin] - 6 * $dbu : [$box yMax] + 2 * $dbu}]
            add_diode $net $x $y
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "macro antenna diodes $diodes"

# The IO abstract has no antenna data either, and the c2p input of an output pad drives thin-oxide gates in its
# level shifter. Put a diode on the core edge nearest each pad input.
set core [$block getCoreArea]
set inset [expr {2 * $dbu}]
set pad_diodes 0
foreach pad [$block getInsts] {
    if {![[$pad getMaster] isPad]} continue
    foreach pin [$pad getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$pin isInputSignal]} continue
        if {[llength [$net getBTerms]]} continue
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - 2 * $dbu)}]
        set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - 4 * $dbu)}]
        set inst [odb::dbInst_create $block $diode antenna_pad_[incr pad_diodes]]
        [$inst findITerm A] connect $net
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
}
puts "pad antenna diodes $pad_diodes"
if {$pad_diodes != 27} { error "expected a diode at each of the 27 output pad inputs, placed $pad_diodes" }
detailed_placement
global_connect
check_placement -verbose

# Routing layers and the capacity held back on each
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# First route, for the parasitics of repair. Its overflow is kept in its own report and does not stop the stage,
# because every net is routed again on the repaired placement below, and that route must not overflow.
set congestion $report_dir/groute_congestion.rpt
set first_congestion $report_dir/groute_congestion_first.rpt
file delete -force $congestion $first_congestion $report_dir/groute_congestion_incremental.rpt
pin_access
global_route -congestion_iterations $groute_iterations -congestion_report_file $first_congestion -allow_congestion -verbose
if {[file exists $first_congestion] && [file size $first_congestion] > 0} {
    puts "first global route overflows, see $first_congestion"
}

# Repair with global route parasitics, then put moved cells back on the routes
estimate_parasitics -global_routing
report_stage_timing groute_before_repair
set_repair_targets
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $repair_max_wire
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns $groute_tns_percent -skip_last_gasp
report_stage_timing groute_first_repair

# Edits that the resizer does not make (flow/groute_edits.tcl): delay ahead of the clock of a macro whose write
# ports miss setup, larger clock buffers where clock sinks are slow, and buffers after overloaded gates. The
# changed nets are routed, and a second pass of macro clock delay measures its buffers on their routes. Setup is
# then repaired again, and hold repair sees the edits.
source flow/groute_edits.tcl
proc route_edits {} {
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::congestion
    estimate_parasitics -global_routing
}
global_route -start_incremental
set edits [edit_macro_clock_delays 1]
incr edits [edit_clock_slew]
incr edits [edit_buffer_stages]
route_edits
global_route -start_incremental
incr edits [edit_macro_clock_delays 2]
route_edits
write_edit_log
puts "groute edits $edits"
report_stage_timing groute_edits
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns $groute_tns_percent -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

# The incremental route after repair can leave a few gcells over capacity (r09: one, at a macro corner): route
# every net again on the repaired placement, and stop if that overflows. Without -allow_congestion the router
# itself stops on an overflow that its last iterations leave; its report file can still list the congestion of an
# earlier iteration, so the file is kept but not judged.
if {[file exists $congestion] && [file size $congestion] > 0} {
    puts "incremental routing after repair overflows: routing again from the start"
    file rename -force $congestion $report_dir/groute_congestion_incremental.rpt
    if {[catch {global_route -congestion_iterations $groute_iterations -congestion_report_file $congestion -verbose} message]} {
        write_db $out_dir/groute_failed.odb
        error "global routing overflows after repair ($message), see $congestion"
    }
}

# Antennas, then a buffer where the diodes take a net over the fanout limit
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
global_route -start_incremental
set splits [edit_split_fanout groute_fanout]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/groute_congestion_fanout.rpt
write_edit_log
puts "groute fanout buffers $splits, nets over the fanout limit [edit_fanout_over]"
check_placement -verbose
check_antennas -report_file $report_dir/groute_antennas.txt

estimate_parasitics -global_routing
report_stage_timing groute
report_checks -path_delay max -scenes {func_slow} -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/groute_paths.txt
write_guides $out_dir/groute.guide
write_db $out_dir/groute.odb
