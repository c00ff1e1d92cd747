# Back-end settings of lodicule_m13 and the steps that every back-end stage repeats
source flow/settings.tcl

# Clock tree: the kit's fanout limit of 8 holds on clock nets too. Leaves of buf_4 left clock pins at up to
# 307 ps at the typical corner (limit 150), and a buffer distance of 250 um left clk_spi's root with 32 loads.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_sink_buffer sg13g2_buf_8
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 150
# The macros' clocks lead the registers' mean. At 0.5 ns the repair stage of r09 left the macros' read paths 0.59 to
# 1.38 ns of slack and their write paths (B_MEN, DIN) -0.46 to +0.18 ns, so 0.2 ns of the lead moves back.
set macro_clock_lead 0.3
set macro_clock_buffer sg13g2_buf_8
set macro_clock_reach 800.0

# Wire estimates for repair. The platform's layer capacitances put Metal5 at 0.086 fF/um, half of what the
# extraction gives, so long nets, which the router takes up to Metal4 and Metal5, were estimated light and left
# unbuffered. These are a least-squares fit of the nominal extraction of r08 (3,441 nets over 300 um, from the
# routed DEF's lengths by layer), in pF/um; each scene scales them as its corner's extraction does, and vias take
# the cut resistance that extraction uses. Placement estimates take the mean of the fit.
set estimate_layer_capacitance {Metal2 1.472e-4 Metal3 1.665e-4 Metal4 1.736e-4 Metal5 1.615e-4}
set estimate_wire_capacitance 1.65e-4

# Longest net that repair_design leaves unbuffered, in um: r08 routed single gates into 1 to 1.6 mm of wire
set repair_max_wire 700

# Flow-only slew target for repair_design, tighter than the kit's limits. On r15's routed layout 637 nets had over
# 0.6 ns of slew at the slow corner, and the worst paths of r15 and r16 ran through small gates into 70 to 250 fF
# at 0.9 to 3.1 ns (r16 lost 2.7 ns of a 6.3 ns path so), which the ECO cannot mend by sizing. A fanout target of
# 6 was tried as well, to leave room for antenna diodes, but it buffered 4,219 nets (9,101 buffers against 2,513
# in r15) and the first global route of r17 overflowed in the central column. Diodes over the limit of 8 are
# split off after antenna repair instead.
set repair_slew_target 0.6

proc set_repair_targets {} {
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $::repair_slew_target [current_design]
    }
    set_mode func
}

# Timing repair. Global routing's estimate read 1.4 ns better than the extracted layout, so repair there aims
# above zero and the ECO repairs the rest on the extracted parasitics.
set setup_margin 0.05
set groute_setup_margin 0.1
set groute_tns_percent 10
set repair_slew_margin 20
set repair_cap_margin 20
set hold_margin 0.05
set hold_buffer_percent 20

# Setup repair works on the worst 5% of the violating endpoints only. A full repair of a netlist that missed by
# several ns ran for over half an hour, so raise this once the netlist is close.
set repair_tns_percent 5

# Decap: the kit's Liberty gives no capacitance, so each cell counts its gate area from the kit's netlist
# (2.84 um2 for a decap_8) at about 13 fF/um2.
set decap_cells {sg13g2_decap_8 37.0 sg13g2_decap_4 18.5}
set decap_target_pf 330.0

# Spare cells: a cluster on each grid point, the gates dont_touch and every input tied low
set spare_pitch 220.0
set spare_reach 200.0
set spare_share 0.015
set spare_recipe {sg13g2_inv_2 3 sg13g2_nand2_2 3 sg13g2_nor2_2 3 sg13g2_mux2_2 2 sg13g2_dfrbp_1 2}

# Routing
set route_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set groute_iterations 30
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30
set droute_iterations 64

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/IHP_rcx_patterns.rules

# Extraction. The kit's rules hold no via resistance, so the cuts get the values that sign-off uses, and the
# slow and fast corners take the rules' capacitance 12% up and down, as sign-off's max and min RC do.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale {slow 1.12 fast 0.88}

# ECO repair on the extracted layout
set eco_setup_margin 0.10
set eco_hold_margin 0.03
set eco_slew_margin 10
set eco_cap_margin 10

# Checkpoints
set routed_dir $out_dir/routed
set final_dir $out_dir/final
set view_dir $out_dir/views
file mkdir $report_dir $routed_dir $final_dir $view_dir

# Modes and corners. Every stage after the tree reads both modes at the slow and the fast corner, so
# that repair sees scan shift hold as well as functional timing.
proc load_timing {{tree_built 1}} {
    global liberty platform dont_use
    set ::clock_tree_built $tree_built
    foreach corner {slow fast} {
        foreach lib $liberty($corner) { read_liberty $lib }
    }
    foreach mode {func shift} { read_sdc -mode $mode constraints/$mode.sdc }
    foreach mode {func shift} {
        foreach corner {slow fast} { define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner) }
    }
    source $platform/setRC.tcl
    set_estimate_rc
    set_dont_use [get_lib_cells $dont_use]
}

# Layer and via RC of the wire estimates, each scene at its corner's scale of the extraction. Layer resistances
# stay those of the platform's setRC.tcl, read from it. A scene whose name names no corner (the single scene of the
# tree stage, with the slow Liberty) takes the scale of CORNER.
proc set_estimate_rc {{corner ""}} {
    global estimate_layer_capacitance estimate_wire_capacitance capacitance_scale cut_resistance platform
    set resistance {}
    set file [open $platform/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer res]} { dict set resistance $layer $res }
        if {[regexp {^set_wire_rc -signal -resistance (\S+)} $line -> res]} { set wire_resistance $res }
    }
    close $file
    foreach scene [sta::scenes] {
        set name $scene
        set scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : 1.0}]
        dict for {scaled factor} $capacitance_scale { if {[string match *_$scaled $name]} { set scale $factor } }
        dict for {layer cap} $estimate_layer_capacitance {
            set_layer_rc -layer $layer -resistance [dict get $resistance $layer] -capacitance [expr {$cap * $scale}] \
                -corner $name
        }
        dict for {via ohms} $cut_resistance {
            if {$via eq "Cont"} continue
            set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}] -corner $name
        }
        set_wire_rc -signal -resistance $wire_resistance -capacitance [expr {$estimate_wire_capacitance * $scale}] \
            -corner $name
    }
}

# Parasitics of the routed layout, one SPEF for each corner in FOLDER
proc extract_corners {folder} {
    global cut_resistance rcx_rules capacitance_scale
    dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $folder/nominal.spef
    set file [open $folder/nominal.spef]
    set text [read $file]
    close $file
    dict for {corner scale} $capacitance_scale {
        set file [open $folder/$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
    }
}

# Both modes at the slow and fast corners, each scene with its corner's extracted parasitics
proc load_extracted_timing {folder} {
    global liberty platform dont_use
    set ::clock_tree_built 1
    foreach corner {slow fast} {
        foreach lib $liberty($corner) { read_liberty $lib }
    }
    foreach mode {func shift} { read_sdc -mode $mode constraints/$mode.sdc }
    foreach corner {slow fast} { read_spef -name $corner $folder/$corner.spef }
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner) -spef $corner
        }
    }
    source $platform/setRC.tcl
    set_dont_use [get_lib_cells $dont_use]
}

# Worst setup and hold slack of each scene, and TNS, into reports/STAGE_timing.txt
proc report_stage_timing {stage} {
    set file [open $::report_dir/${stage}_timing.txt w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        puts $file [format "%-11s setup_wns_ns %8.3f  hold_wns_ns %8.3f" $scene $setup $hold]
    }
    puts $file [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    puts $file [format "hold_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    puts $file [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
    close $file
    puts [exec cat $::report_dir/${stage}_timing.txt]
}

# Instances of a master whose name matches a pattern
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
