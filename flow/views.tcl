# Hand-off views of the final layout (openroad): abstract and netlist; with VIEW_MODE set, that mode's SDC; with
# VIEW_CORNER set, the timing view and SPEF of that corner. Each mode and each corner has a session of its own,
# because a session with several corners loaded writes the slow clock-to-output into the fast view.
source flow/backend_setup.tcl
set_thread_count $threads
read_db $final_dir/$top.odb
set ::clock_tree_built 1

# With VIEW_MODE set, that mode's SDC alone: with both modes read into one session, write_sdc wrote the last one
# read (shift) under both names.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    foreach lib $liberty(slow) { read_liberty $lib }
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
    exit
}

if {![info exists ::env(VIEW_CORNER)]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $view_dir/$top.v
    exit
}

# One corner, on the parasitics that flow/final_timing.tcl extracted for it
set corner $::env(VIEW_CORNER)
set spef [dict get {slow slow typ nominal fast fast} $corner]
foreach lib $liberty($corner) { read_liberty $lib }
read_sdc constraints/func.sdc
read_spef $final_dir/$spef.spef
file copy -force $final_dir/$spef.spef $view_dir/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
