// Unit bench: transmit underflow slips of several DS1s at once, each counted once
module tb_tx_slips;
  import lodicule_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] ds3_slot;
  logic [2:0] ds2_slot;

  always #3.7255 clk = ~clk;

  // Slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds3_slot <= '0;
      ds2_slot <= '0;
    end else if (ds3_slot == 2'd2) begin
      ds3_slot <= '0;
      ds2_slot <= ds2_slot == 3'd6 ? 3'd0 : ds2_slot + 3'd1;
    end else begin
      ds3_slot <= ds3_slot + 2'd1;
    end
  end

  // Stores and context
  logic [NUM_DS3-1:0] store_rd_en;
  logic [NUM_DS3-1:0][7:0] store_rd_addr;
  logic [NUM_DS3-1:0][31:0] store_rd_data;
  logic [NUM_TRIB-1:0][STORE_PTR_W-1:0] rd_ptr;

  for (genvar d = 0; d < NUM_DS3; d++) begin : g_store
    bench_sram u_store (
      .clk    (clk),
      .a_en   (1'b0),
      .a_addr (8'h00),
      .a_wdata(32'h0),
      .a_bytes(4'h0),
      .b_en   (store_rd_en[d]),
      .b_addr (store_rd_addr[d]),
      .b_rdata(store_rd_data[d])
    );
  end

  logic ctx_rd_en;
  logic [7:0] ctx_rd_addr;
  logic [31:0] ctx_rd_data;
  logic ctx_wr_en;
  logic [7:0] ctx_wr_addr;
  logic [31:0] ctx_wr_data;

  bench_sram #(.RANDOM_INIT(1'b0)) u_ctx (
    .clk    (clk),
    .a_en   (ctx_wr_en),
    .a_addr (ctx_wr_addr),
    .a_wdata(ctx_wr_data),
    .a_bytes(4'hf),
    .b_en   (ctx_rd_en),
    .b_addr (ctx_rd_addr),
    .b_rdata(ctx_rd_data)
  );

  // No add bytes ever arrive, and the DS2 FIFOs take bits on every visit until the bench holds them full
  logic hold = 1'b0;
  logic [NUM_DS2-1:0][DS2_FIFO_FILL_W-1:0] fifo_fill;
  logic [NUM_DS3-1:0] ev_slip;

  always_comb begin
    for (int n = 0; n < NUM_DS2; n++) begin
      fifo_fill[n] = hold ? DS2_FIFO_FILL_W'(DS2_FIFO_DEPTH) : '0;
    end
  end

  tx_m12 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .ds3_slot       (ds3_slot),
    .ds2_slot       (ds2_slot),
    .ctx_rd_en      (ctx_rd_en),
    .ctx_rd_addr    (ctx_rd_addr),
    .ctx_rd_data    (ctx_rd_data),
    .ctx_wr_en      (ctx_wr_en),
    .ctx_wr_addr    (ctx_wr_addr),
    .ctx_wr_data    (ctx_wr_data),
    .store_rd_en    (store_rd_en),
    .store_rd_addr  (store_rd_addr),
    .store_rd_data  (store_rd_data),
    .wr_ptr         ('0),
    .rd_ptr         (rd_ptr),
    .fifo_push_count(),
    .fifo_push_bits (),
    .fifo_fill      (fifo_fill),
    .ev_slip        (ev_slip)
  );

  // Slip events, and the slips themselves as read pointer steps of 16 bytes
  int events [NUM_DS3];
  int slips [NUM_DS3];
  int first_events [NUM_DS3];
  int first_slips [NUM_DS3];
  int last_slip_cycle = 0;
  int cycle = 0;
  logic [NUM_TRIB-1:0][STORE_PTR_W-1:0] rd_ptr_q;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rd_ptr_q <= rd_ptr;
    if (rst_n) begin
      for (int d = 0; d < NUM_DS3; d++) begin
        if (ev_slip[d]) begin
          events[d]++;
        end
      end
      for (int t = 0; t < NUM_TRIB; t++) begin
        if (rd_ptr[t] - rd_ptr_q[t] == STORE_PTR_W'(16)) begin
          slips[t / DS1_PER_DS3]++;
          last_slip_cycle <= cycle;
        end
      end
    end
  end

  int errors = 0;

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want) begin
      $display("ERROR %s: %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // First round: every DS1 slips in the first rotation and the queue drains in 28 visits of its DS3
    repeat (400) @(negedge clk);
    for (int d = 0; d < NUM_DS3; d++) begin
      first_events[d] = events[d];
      first_slips[d] = slips[d];
      expect_count($sformatf("slips of DS3 %0d after reset", d), slips[d], DS1_PER_DS3);
      expect_count($sformatf("slip events of DS3 %0d after reset", d), events[d], DS1_PER_DS3);
    end

    // Later rounds, one per 16 stale bytes, then full FIFOs stop the reads so the queue can drain
    repeat (20000) @(negedge clk);
    hold = 1'b1;
    repeat (3000) @(negedge clk);
    if (cycle - last_slip_cycle < 1000) begin
      $display("ERROR slips still running at the end of the hold");
      errors++;
    end
    for (int d = 0; d < NUM_DS3; d++) begin
      if (slips[d] < 3 * DS1_PER_DS3) begin
        $display("ERROR DS3 %0d: only %0d slips, the run needs three rounds", d, slips[d]);
        errors++;
      end
      expect_count($sformatf("slip events of DS3 %0d after %0d slips", d, slips[d]), events[d], slips[d]);
    end

    if (errors == 0) begin
      $display("PASS tx_slips: %0d, %0d and %0d slip events for as many slips", events[0], events[1], events[2]);
      $finish;
    end else begin
      $display("FAIL tx_slips: events/slips %0d/%0d %0d/%0d %0d/%0d after reset, %0d/%0d %0d/%0d %0d/%0d in all",
               first_events[0], first_slips[0], first_events[1], first_slips[1], first_events[2], first_slips[2],
               events[0], slips[0], events[1], slips[1], events[2], slips[2]);
      $fatal(1);
    end
  end

endmodule
