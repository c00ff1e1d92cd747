# Timing repair after the clock tree, both modes at the slow and fast corners (openroad)
source flow/backend_setup.tcl
set_thread_count $threads
read_db $out_dir/cts.odb
load_timing 1
set block [ord::get_db_block]
estimate_parasitics -placement
report_stage_timing tree

# Area and count of the cells that hold repair adds
proc cell_tally {} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isFiller]} continue
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return [list $count $area]
}

# Slew, capacitance and fanout first, then setup, then hold. Both modes hold scan_en and test_mode by case
# analysis, and the resizer leaves a constant net alone, so the two are released for repair_design to buffer them.
set_repair_targets
set held [get_ports {scan_en test_mode}]
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $held
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $repair_max_wire
set_mode func
set_case_analysis 0 $held
set_mode shift
set_case_analysis 1 $held
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_last_gasp
lassign [cell_tally] count_before area_before
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
lassign [cell_tally] count_after area_after

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing repair
set file [open $report_dir/repair_timing.txt a]
puts $file "hold_cells [expr {$count_after - $count_before}]"
puts $file [format "hold_cell_area_um2 %.0f" [expr {$area_after - $area_before}]]
close $file
report_checks -path_delay max -scenes {func_slow} -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/repair_paths.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -digits 3 \
    > $report_dir/repair_hold_paths.txt

write_db $out_dir/repair.odb
