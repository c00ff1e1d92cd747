# Timing of the final layout on its extracted parasitics, and the SPEF of each corner (openroad)
source flow/backend_setup.tcl
set_thread_count $threads
read_db $final_dir/$top.odb

extract_corners $final_dir
load_extracted_timing $final_dir
report_stage_timing final
report_checks -path_delay max -scenes {func_slow} -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/final_paths.txt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -digits 3 \
    > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
