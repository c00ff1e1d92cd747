# Hand-off views of the final layout (openroad). With VIEW_CORNER set, the timing view and SPEF of that corner
# alone, because a session with several corners loaded writes the slow clock-to-output into the fast view.
source flow/backend_setup.tcl
set_thread_count $threads
read_db $final_dir/$top.odb
set ::clock_tree_built 1

if {![info exists ::env(VIEW_CORNER)]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $view_dir/$top.v
    foreach lib $liberty(slow) { read_liberty $lib }
    foreach mode {func shift} { read_sdc -mode $mode constraints/$mode.sdc }
    foreach mode {func shift} {
        set_mode $mode
        write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
    }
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
