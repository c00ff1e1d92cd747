# Release 1.3's own settings, read after flow/settings.tcl

# Synthesis
set lp_gate_width 4
# The DS1 drop interface's output registers load on 52% of the workload's cycles, and in r31 their gate put them
# 1.17 ns behind the other telecom bus registers, past the port skew limit of the shift clock
set lp_ungated {u_ds1_drop_if}

# Clock tree. Release 1.0's leaves of sg13g2_buf_8, one for each 50 um group of up to 8 sinks, took 19.9 of its
# 39.75 mW of clock power, and the 434 tree buffers above them another 11.7 mW. A leaf of 8 register clock pins
# and up to 60 um of wire is about 35 fF, which sg13g2_buf_2 drives at about 75 ps at the typical corner (limit
# 150 ps), for a quarter of buf_8's internal energy and a third of its input capacitance. Buffers every 300 um
# instead of 150 on the trunk, and no dummy loads (1,339 cells and 2.6 mW in release 1.0).
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_sink_buffer sg13g2_buf_2
set cts_cluster_diameter 60
set cts_buffer_distance 300
set cts_extra_args {-dont_use_dummy_load}

# Trees below clock gates: sg13g2_slgcp_1 drives four register clock pins and 10 um of wire at about 100 ps
# typical, and a leaf buffer's part of up to 8 pins lies within a few tens of um
set gate_direct_loads 4
set gate_tree_buffer sg13g2_buf_4
# Late gates move to earlier taps of their tree within this reach (um); wire delay in ns/um as release 1.0's
# macro taps measured it
set gate_retap_passes 3
set gate_tap_reach 200.0
set gate_tap_wire_delay 0.0008
# sg13g2_slgcp_1 into three or more buffers spread over a unit left registers up to 1.0 ns late at the slow corner,
# and in r31 one into two buffers 0.71 ns
set gate_root_loads 1
set gate_root_buffer sg13g2_buf_8
