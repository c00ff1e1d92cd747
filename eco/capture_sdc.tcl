# The capture mode's SDC as the timer reads it on a final layout (openroad), in a session of its own as flow/views.tcl
# writes the other modes' views
#   SDC_ODB  the final database
#   SDC_OUT  the file to write
source flow/settings.tcl
foreach name {SDC_ODB SDC_OUT} {
    if {![info exists ::env($name)]} { error "capture_sdc: $name is not set" }
}
read_db $::env(SDC_ODB)
set ::clock_tree_built 1
foreach lib $liberty(slow) { read_liberty $lib }
read_sdc constraints/capture.sdc
write_sdc -no_timestamp $::env(SDC_OUT)
