# Enable groups of lodicule_m13 as yosys clockgate forms them, for lp/enables.py (yosys -c)
yosys -import
source flow/settings.tcl
set enables_dir $::env(ENABLES_OUT)
file mkdir $enables_dir

# Kit cells, pads and macros as black boxes
foreach lib $liberty(slow) { read_liberty -lib $lib }

# RTL
set rtl_files [regexp -all -inline {\S+} $::env(RTL_FILES)]
read_slang --ignore-assertions --keep-hierarchy --top $top {*}$rtl_files
hierarchy -check -top $top

# Release 1.0's synthesis up to flop mapping
synth -run :fine -top $top
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
keep_hierarchy bist_collar* bist_port*
synth -flatten -run coarse:fine -top $top
synth -run fine: -top $top -extra-map +/choices/kogge-stone.v
chformal -remove
delete {t:$print}
yosys rename -wire t:*DFF*
opt -purge
tee -q -o $enables_dir/registers.txt stat

# Every enable net gets its gate, down to a single register, so that lp_gate_width can be judged from the table.
# The new gates get public names, which the netlist, the JSON and the probe lines then share.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 1
yosys rename -enumerate -pattern enable_gate_% t:sg13g2_slgcp_1
opt_clean
tee -q -o $enables_dir/gates.txt stat

# Netlist for the workload, connections for the table
write_verilog -noattr $enables_dir/lodicule_m13_enables.v
write_json $enables_dir/lodicule_m13_enables.json
