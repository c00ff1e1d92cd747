# Proof that each merged register bit of rx_m12 equals its partner from reset (yosys -c, run by merges.py)
yosys -import
source flow/settings.tcl
set out $::env(MERGE_OUT)

# The clock gate cell stays a black box
read_liberty -lib [lindex $liberty(slow) 0]

set rtl_files [regexp -all -inline {\S+} $::env(RTL_FILES)]
read_slang --ignore-assertions --top rx_m12 {*}$rtl_files
hierarchy -check -top rx_m12
yosys proc
flatten

# The gated clocks are left free, which covers every enable of the context and assembly registers. Every clock
# becomes a signal sampled once a step, so the gated registers keep their own edges.
delete t:sg13g2_slgcp_1
setundef -undriven -anyseq
opt_clean
clk2fflogic
opt_clean

# One induction over all pairs together, since a pair may hold only while an earlier one does (s2_addr[0] copies
# s1_addr[0]). The base case starts in reset.
set proves {}
foreach {register partner} $::env(MERGE_PAIRS) { lappend proves -prove $register $partner }
tee -q -o $out/proof.txt sat -tempinduct {*}$proves -set-at 1 rst_n 0 -maxsteps $::env(MERGE_STEPS) -show-inputs
