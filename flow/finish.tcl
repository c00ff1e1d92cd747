# Checks on the routed layout and the routed checkpoint (openroad)
source flow/backend_setup.tcl
set_thread_count $threads
read_db $out_dir/droute.odb
set block [ord::get_db_block]

check_antennas -report_file $report_dir/finish_antennas.txt
drt::check_drc -output_file $report_dir/finish_drc.rpt
set markers 0
set file [open $report_dir/finish_drc.rpt]
foreach line [split [read $file] \n] { if {[string match "violation type:*" $line]} { incr markers } }
close $file

write_db $routed_dir/$top.odb

set file [open $report_dir/finish.txt w]
puts $file "router_violations $markers"
close $file
puts [exec cat $report_dir/finish.txt]
