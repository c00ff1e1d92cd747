// MBIST run through the SPI pads of a lodicule_m13 netlist, with an optional fault in one macro port
`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD_NS = 7.4511;
  localparam real TB_PERIOD_NS = 51.4403;
  localparam real SCLK_PERIOD_NS = 50.0;
  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_SOFT_RESET = 15'h0001;
  localparam logic [14:0] REG_MBIST_CTRL = 15'h0008;
  localparam logic [14:0] REG_MBIST_FAIL = 15'h0009;
  localparam int START = 0;
  localparam int BUSY = 8;
  localparam int DONE = 9;

  logic clk_core = 1'b0;
  logic clk_tb = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;
  wire [7:0] sts_add_data;
  wire sts_add_par;
  wire [7:0] ds1_drop_data;
  wire [6:0] ds1_drop_trib;
  wire ds1_drop_valid;

  lodicule_m13 dut (
    .sts_add_data(sts_add_data),
    .sts_add_par(sts_add_par),
    .sts_add_spe(1'b0),
    .sts_add_c1j1(1'b0),
    .sts_drop_data(8'h00),
    .sts_drop_par(1'b1),
    .sts_drop_spe(1'b0),
    .sts_drop_c1j1(1'b0),
    .ds1_add_data(8'h00),
    .ds1_add_trib(7'h00),
    .ds1_add_valid(1'b0),
    .ds1_drop_data(ds1_drop_data),
    .ds1_drop_trib(ds1_drop_trib),
    .ds1_drop_valid(ds1_drop_valid),
    .clk_core(clk_core),
    .clk_tb(clk_tb),
    .rst_n(rst_n),
    .tb_rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .spi_miso(spi_miso),
    .irq_n(irq_n)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(TB_PERIOD_NS / 2) clk_tb = ~clk_tb;

  // Faults, chosen by the MBIST_FAIL bit that must report them (+fault=N). Bit 18 is a cell of u_cnt_ram held at
  // 1, written back after every clock so that the next read sees it. Bit 17 is data output 4 of u_rx_hunt3 port B
  // held at 0, which port A never sees.
  int fault = -1;
  logic [31:0] id_value = 32'h4D13_0100;
  initial void'($value$plusargs("fault=%d", fault));
  initial void'($value$plusargs("id=%h", id_value));

  always @(negedge clk_core) begin
    if (fault == 18) dut.\u_core/u_cnt_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[37][5] = 1'b1;
  end

  initial begin
    #1;
    if (fault == 17) force dut.\u_core/u_rx_hunt3.u_macro .B_DOUT[4] = 1'b0;
  end

  // SPI host, mode 0: MOSI launched on the falling edge, MISO sampled on the rising edge
  task automatic spi_frame(input logic read, input logic [14:0] address, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic [55:0] shift_out;
    int edges;
    edges = read ? 56 : 48;
    shift_out = {read, address, read ? 40'h0 : {data_in, 8'h00}};
    data_out = '0;
    spi_cs_n = 1'b0;
    spi_mosi = shift_out[55];
    #(SCLK_PERIOD_NS / 2);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (edge_number >= 25) data_out = {data_out[30:0], spi_miso};
      spi_sclk = 1'b1;
      #(SCLK_PERIOD_NS / 2);
      spi_sclk = 1'b0;
      if (edge_number < 56) spi_mosi = shift_out[55 - edge_number];
      #(SCLK_PERIOD_NS / 2);
    end
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    #(SCLK_PERIOD_NS * 2);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'h0, data);
  endtask

  // Watchdog
  initial begin
    #400_000;
    $display("MBIST FAIL: no result after 400 us");
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic [31:0] expected;
    int polls;
    expected = fault >= 0 ? 32'h1 << fault : 32'h0;

    // Reset with both clocks running, released while spi_cs_n is high
    #10;
    rst_n = 1'b0;
    #(TB_PERIOD_NS * 6);
    rst_n = 1'b1;
    #3000;

    spi_read(REG_ID, data);
    if (data !== id_value) begin
      $display("MBIST FAIL: ID reads %h through the SPI pads", data);
      $finish;
    end

    spi_write(REG_SOFT_RESET, 32'h3);
    spi_write(REG_MBIST_CTRL, 32'h1 << START);
    spi_read(REG_MBIST_CTRL, data);
    if (data[BUSY] !== 1'b1) begin
      $display("MBIST FAIL: MBIST_CTRL reads %h after START, BUSY expected", data);
      $finish;
    end

    polls = 0;
    do begin
      #5000;
      spi_read(REG_MBIST_CTRL, data);
      polls++;
    end while (data[DONE] !== 1'b1 && polls < 60);
    if (data[DONE] !== 1'b1 || data[BUSY] !== 1'b0) begin
      $display("MBIST FAIL: MBIST_CTRL reads %h after %0d polls", data, polls);
      $finish;
    end
    $display("MBIST done after %0d polls at %0t", polls, $time);

    spi_read(REG_MBIST_FAIL, data);
    $display("MBIST MBIST_FAIL %h, expected %h", data, expected);
    if (data !== expected) $display("MBIST FAIL: MBIST_FAIL is %h, not %h", data, expected);
    else $display("MBIST PASS");
    $finish;
  end

endmodule
