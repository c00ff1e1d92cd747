# Scan capture mode of lodicule_m13

# Capture clock, which reaches every flop through the test clock muxes. The core, telecom bus and SPI trees hang
# below the clk_core pad in this mode, so every path between them is a path of this one clock, timed for setup and
# hold like any other.
create_clock -name clk_capture -period 40.0 [get_ports clk_core]

# Test mode with the scan enable released: each flop takes its functional input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

set capture [list -clock clk_capture]

# Bus and SPI pins, driven and strobed by the tester as in shift. The DS1 drop data pads carry the chains' last
# flops in test mode.
set tester_inputs [get_ports {ds1_add_data[*] sts_add_spe sts_add_c1j1 sts_drop_* ds1_add_trib[*] ds1_add_valid
    spi_mosi spi_cs_n}]
set tester_outputs [get_ports {ds1_drop_data[*] sts_add_data[*] sts_add_par ds1_drop_trib[*] ds1_drop_valid spi_miso}]
set_input_delay {*}$capture -max 20.0 $tester_inputs
set_input_delay {*}$capture -min 2.0 $tester_inputs
set_output_delay {*}$capture -max 20.0 $tester_outputs
set_output_delay {*}$capture -min 0.0 $tester_outputs

# Interrupt
# irq_n is a level that the host reads without a clock, so its path gets a bound instead of an output delay.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports irq_n]
# A level output to an unclocked reader has no hold requirement.
set_false_path -hold -to [get_ports irq_n]

# Asynchronous resets
# In test mode rst_n reaches every flop's reset through the bypass muxes. The tester holds both resets inactive
# from the load of a pattern through its capture and unload, as in shift.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n tb_rst_n}]
# The resets are quiet around every capture edge, so their edges need no hold check.
set_false_path -hold -from [get_ports {rst_n tb_rst_n}]
