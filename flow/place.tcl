# Placement of lodicule_m13 with scan stitching and placed timing at the slow corner (openroad)
source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads
read_db $out_dir/pdn.odb
foreach lib $liberty(slow) { read_liberty $lib }
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells $dont_use]

# Global placement, wirelength driven: the scan flow on this kit is known to run only with timing-driven mode off.
# One site of padding beside every cell keeps the receive column routable. Without it r18 and r20 lost 1 to 1.5 ns
# at the end of global route to detours there (r20: -1.721 ns); with it trial r21 ended that stage at -0.229 ns.
set_placement_padding -global -left 1 -right 1
global_placement -density $place_density -skip_io

# Ties next to their loads, then the chains along the placement
repair_tie_fanout -separation 5.0 [join $tie_low /]
repair_tie_fanout -separation 5.0 [join $tie_high /]
scan_stitch

# Electrical repair of long and heavy nets, then legal rows. The smallest buffer is kept out of the fanout trees,
# where chains of it cost about 1 ns a stage.
estimate_parasitics -placement
set_dont_use [get_lib_cells $repair_dont_use]
repair_design
detailed_placement

# Timing before the clock tree, with ideal clocks: as placed, then after setup repair on the placement's wire
# estimates, the step the stock flow takes after placement
estimate_parasitics -placement
set placed_wns [sta::worst_slack -max]
set placed_tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/place_paths_unrepaired.txt

# Repair strings chains of rebuffer cells along side paths and then fails on them. The chains come out, a second
# pass repairs again, and the chains that it leaves come out too. An empty list would strip every buffer.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set loads [lmap pin [[[$inst findITerm X] getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            dict set chained [$inst getName] 1
            dict set chained [[[lindex $loads 0] getInst] getName] 1
        }
    }
    if {[dict size $chained]} {
        remove_buffers {*}[dict keys $chained]
        estimate_parasitics -placement
    }
    return [dict size $chained]
}

repair_timing -setup -repair_tns $place_repair_tns
if {[remove_rebuffer_chains]} {
    repair_timing -setup -repair_tns $place_repair_tns
    remove_rebuffer_chains
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set file [open $report_dir/place_timing.txt w]
puts $file "placed_wns_ns [format %.3f $placed_wns]"
puts $file "placed_tns_ns [format %.3f $placed_tns]"
puts $file "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $file "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $file "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/place_hold_paths.txt
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.txt
puts [exec cat $report_dir/place_timing.txt]

write_db $out_dir/place.odb
