# Synthesis of lodicule_m13 for release 1.3: release 1.0's script with clock gates inferred ahead of flop mapping (yosys -c)
yosys -import
source flow/settings.tcl
source lp/settings.tcl
file mkdir $out_dir/synth $report_dir

set cells_lib [lindex $liberty(slow) 0]
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Kit cells, pads and macros as black boxes
foreach lib $liberty(slow) { read_liberty -lib $lib }

# RTL
set rtl_files [regexp -all -inline {\S+} $::env(RTL_FILES)]
read_slang --ignore-assertions --keep-hierarchy --top $top {*}$rtl_files
hierarchy -check -top $top

# Coarse synthesis, then keep only the modules big enough to map on their own
synth -run :fine -top $top
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost

# Each BIST collar registers the broadcast command and compares beside its own macro. Kept whole, so that equal
# registers of different collars are not merged into one that crosses the die (-2.65 ns in run r05).
keep_hierarchy bist_collar* bist_port*
synth -flatten -run coarse:fine -top $top

# Adders map to Kogge-Stone trees, because ripple carry left the 64-bit counter sum 8 ns short at the slow corner
synth -run fine: -top $top -extra-map +/choices/kogge-stone.v
chformal -remove
delete {t:$print}

# Registers keep their RTL names
yosys rename -wire t:*DFF*
opt -purge

# Clock gates for every group of registers that loads through one enable. On the workload, release 1.2's
# function gives 3,371 such registers a mean enable duty of 0.030 (make lp-enables). A gate costs about as much as
# one register's clock pin, so groups narrower than lp_gate_width stay on hold muxes, as do the units of
# lp_ungated.
foreach unit $lp_ungated { dffunmap -ce-only c:*$unit.* }
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $lp_gate_width
tee -o $report_dir/synth_clock_gates.txt stat

# The new gates' test enable goes on test_mode, the RTL gates' own, so that shift, capture and MBIST see open clocks
write_json $out_dir/synth/clock_gates.json
exec python3 lp/gate_test_enable.py $out_dir/synth/clock_gates.json >@ stdout
design -reset
read_json $out_dir/synth/clock_gates.json
hierarchy -check -top $top

# Flops and latches
techmap -map $platform/cells_latch.v
dfflibmap -liberty $cells_lib {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay against the core clock
set constraints $out_dir/synth/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script flow/abc_delay.script -liberty $cells_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Checks and counts
tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat -top $top -liberty $cells_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth/$top.v

# Flat counts for the cell figure
flatten
tee -q -o $report_dir/synth_stat.json stat -json -liberty $cells_lib
