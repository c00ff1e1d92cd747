# Pad plan of flow/settings.tcl with clk_core and clk_tb swapped on the west edge; the pad list check must fail

# Pads by edge, in placement order (west to east, south to north); power pads by name
set pads(north) {
    sts_add_data[0] sts_add_data[1] sts_add_data[2] sts_add_data[3] sts_add_data[4] sts_add_data[5]
    sts_add_data[6] sts_add_data[7] sts_add_par sts_add_spe sts_add_c1j1
    @vdd @vss
    sts_drop_c1j1 sts_drop_spe sts_drop_par sts_drop_data[0] sts_drop_data[1] sts_drop_data[2]
    sts_drop_data[3] sts_drop_data[4] sts_drop_data[5] sts_drop_data[6] sts_drop_data[7]
}
set pads(south) {
    @iovss @iovdd
    ds1_add_data[0] ds1_add_data[1] ds1_add_data[2] ds1_add_data[3] ds1_add_data[4] ds1_add_data[5]
    ds1_add_data[6] ds1_add_data[7]
    @vdd @vss
    ds1_add_valid ds1_add_trib[0] ds1_add_trib[1] ds1_add_trib[2] ds1_add_trib[3] ds1_add_trib[4]
    ds1_add_trib[5] ds1_add_trib[6]
}
set pads(east) {
    @iovss @iovdd
    ds1_drop_data[0] ds1_drop_data[1] ds1_drop_data[2] ds1_drop_data[3] ds1_drop_data[4] ds1_drop_data[5]
    ds1_drop_data[6] ds1_drop_data[7]
    @vdd @vss
    ds1_drop_valid ds1_drop_trib[0] ds1_drop_trib[1] ds1_drop_trib[2] ds1_drop_trib[3] ds1_drop_trib[4]
    ds1_drop_trib[5] ds1_drop_trib[6]
}
set pads(west) {
    @iovss @iovdd
    test_mode scan_en irq_n tb_rst_n rst_n
    @vdd @vss
    clk_tb clk_core spi_miso spi_mosi spi_cs_n spi_sclk
}
