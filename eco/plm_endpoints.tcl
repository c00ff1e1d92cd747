# Setup and hold slack of every timing endpoint of one layout in one mode at one corner (openroad), in a session of
# its own so that each corner's delays stand alone.
#   REPORT_ODB, REPORT_SPEF  the layout and its parasitics at this corner
#   REPORT_CORNER            slow, typ or fast
#   REPORT_MODE              func, shift or capture
#   REPORT_OUT               file for the endpoint table
source flow/backend_setup.tcl
set_thread_count $threads
foreach name {REPORT_ODB REPORT_SPEF REPORT_CORNER REPORT_MODE REPORT_OUT} {
    if {![info exists ::env($name)]} { error "plm_endpoints: $name is not set" }
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
foreach lib $liberty($::env(REPORT_CORNER)) { read_liberty $lib }
read_sdc constraints/$::env(REPORT_MODE).sdc
read_spef $::env(REPORT_SPEF)

set file [open $::env(REPORT_OUT) w]
puts $file "endpoint\tsetup_ns\thold_ns"
set count 0
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $file [format "%s\t%s\t%s" [get_full_name $pin] $setup $hold]
    incr count
}
close $file
if {$count == 0} { error "plm_endpoints: no endpoint" }
puts "plm_endpoints: $count endpoints"
