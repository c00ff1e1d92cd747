# Register bits of rx_m12 in the RTL, named as synthesis names its flip-flops (yosys -c, run by merges.py)
yosys -import
source flow/settings.tcl
set out $::env(MERGE_OUT)

read_liberty -lib [lindex $liberty(slow) 0]
set rtl_files [regexp -all -inline {\S+} $::env(RTL_FILES)]
read_slang --ignore-assertions --top rx_m12 {*}$rtl_files
hierarchy -check -top rx_m12
yosys proc
flatten

# One cell per bit, named after its output as flow/synth.tcl names them
simplemap t:*ff*
yosys rename -wire t:*FF*
tee -q -o $out/registers.txt select -list t:*FF*

# Bits that still reach an output once the logic is in gates and constants are folded. No merging pass runs
# here, so that equal registers both stay.
techmap
opt_expr
opt_clean
tee -q -o $out/registers_read.txt select -list t:*FF*
