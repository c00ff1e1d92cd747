# Release 1.1 of lodicule_m13: release 1.0's layout signed off in the functional, shift and capture modes. Apart
# from the capture mode and its port budgets, this file repeats signoff/lodicule_m13.toml, which stays release 1.0's
# configuration.
#
# The capture ECO of eco/ found release 1.0 meeting capture timing at every corner (run r26) and changed nothing, so
# the files below are release 1.0's own. There is therefore no [frozen] table: with its start at release 1.0's final
# database, the sign-off command stops with "frozen.start is the final layout itself" once the two are equal (r26).
# An ECO that changes the layout writes build/capture/final; this configuration then names those files, with a
# [frozen] table that starts at $flow/final/lodicule_m13.odb and keeps logic, pins, pin_order, outline, clock_tree
# and placement.
name = "lodicule_m13-capture"
include = "signoff/lodicule_m13.limits.toml"
design = "design.json"
patience = 4

# The flow's output folder; a run of another folder passes -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/lodicule_m13.v"
odb = "$flow/final/lodicule_m13.odb"
gds = "$flow/final/lodicule_m13.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Pad Liberty for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are swapped in and stitched by the placement flow; functional mode holds scan_en and test_mode low"

# Drivers and loads of the pins that the specification's port entries leave out
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "irq_n"
load_ff = 10000

# Shift mode: the bus and SPI pins keep the functional budgets against clk_shift
[[timing.port]]
name = "ds1_*"
modes = ["shift"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "sts_*"
modes = ["shift"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Capture mode: the bus and SPI pins keep the tester budgets of shift, against clk_capture
[[timing.port]]
name = "ds1_*"
modes = ["capture"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "sts_*"
modes = ["capture"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "spi_*"
modes = ["capture"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; transparent only in shift"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n"]
to = ["u_core.u_reset_ctrl.u_core_sync.*", "u_core.u_reset_ctrl.u_tb_sync.*"]
reason = "the chip resets assert asynchronously and are released through the reset synchronizers of each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_sts_add_fifo[*].u_fifo.r_gray_q", "u_core.g_sts_add_fifo[*].u_fifo.w_gray_q", "u_core.u_add_fifo.r_gray_q", "u_core.u_add_fifo.w_gray_q", "u_core.u_drop_fifo.r_gray_q", "u_core.u_drop_fifo.w_gray_q", "u_core.u_sts_drop_fifo.r_gray_q", "u_core.u_sts_drop_fifo.w_gray_q"]
reason = "Gray-coded pointers of the asynchronous FIFOs, one bit changing per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.spi_ack_toggle", "u_core.u_spi_slave.done_toggle", "u_core.u_spi_slave.req_toggle"]
reason = "SPI request, acknowledge and last-bit toggles, each held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.tb_config_q"]
reason = "quasi-static configuration bits for the telecom bus domain, written only while that traffic may be disturbed"

[[crossing]]
scheme = "reset"
from = ["u_core.g_sts_add_fifo[*].u_fifo.w_up_q", "u_core.u_drop_fifo.r_up_q", "u_core.u_drop_fifo.w_up_q"]
reason = "each FIFO side's out-of-reset flag, synchronized into the other side, which closes its port and clears its pointer synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_add_fifo.storage", "u_core.u_sts_drop_fifo.storage", "u_core.u_drop_fifo.storage", "u_core.g_sts_add_fifo[*].u_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.spi_rdata"]
reason = "read data held in the core from the acknowledge toggle until the next request, loaded into the shift register during the dummy cycles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata", "u_core.u_spi_slave.req_write"]
reason = "address, write data and direction held in the SPI domain from the request toggle until the next frame"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the SPI domain has no free-running clock, so rst_n resets its request toggle and acknowledge synchronizer directly; the specification requires rst_n to rise only while spi_cs_n is high"

# Output pads drive the specification's 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_east_ds1_drop_*/pad", "u_pad_north_sts_add_data*/pad", "u_pad_north_sts_add_par/pad", "u_pad_west_irq_n/pad", "u_pad_west_spi_miso/pad"]
reason = "the pads' Liberty caps their pad pin at 2.1 pF and 1.2 ns of slew, below any board load, while their delay tables reach 15 pF; the 10 pF load of the specification is held to the tables' range"

# A register bit that synthesis merges into an equal partner (scripts/checks/merges.toml lists four, and the targets
# of scripts/checks/merges.mk prove each pair equal from reset on the RTL and hold a synthesized netlist to the list).
# The rtl check pairs s2_lane_slot[3], s1_addr[0] and s2_addr[0] with their partners itself and proves what they
# feed, with no entry here. Only s2_take needs one.
[[retimed]]
registers = ["u_core.u_rx_m12.s2_take"]
reason = "synthesis merges s2_take[1] into s2_lane_valid[1], whose next state 1 < s1_take is s1_take[1] for the 2-bit take, and scripts/checks/merge_proof.tcl proves the two equal from reset; named alone, s2_take[1] matched no register of release 1.3's netlist and the rtl check proved bits 7 to 9 of the 27 rx_m12 contexts without the merge and reported all 81 as differing, so the whole 2-bit register is named and what it feeds rests on the random runs"
