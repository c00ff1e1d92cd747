# Release 1.2 final layout from the rerouted database (openroad), with FLOW_OUT naming the ECO's folder: antenna and
# DRC checks of the whole layout, then the database, DEF and netlists that the sign-off, the GDS and the views read.
#   ECO_OUT  folder of routed.odb
source flow/backend_setup.tcl
set_thread_count $threads
read_db $::env(ECO_OUT)/routed.odb
file mkdir $final_dir $report_dir

check_antennas -report_file $report_dir/eco_antennas.txt
drt::check_drc -output_file $report_dir/eco_drc.rpt
set markers 0
set file [open $report_dir/eco_drc.rpt]
foreach line [split [read $file] \n] { if {[string match "violation type:*" $line]} { incr markers } }
close $file
if {$markers} { error "plm_finish: $markers DRC markers in $report_dir/eco_drc.rpt" }

write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $final_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final_dir/${top}_pg.v
