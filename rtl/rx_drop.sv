// Drop scheduler for the receive stores
//
// A scan pointer walks the 84 tributaries in turn and stops at one whose receive store holds 16 bytes or more. We read
// that byte's word on port B, pick the byte out of the captured word and push {tributary, byte} into the drop FIFO.
// Only one byte is in flight at a time, and the scan resumes after its push, so every DS1 leaves at its own rate.
module rx_drop
  import lodicule_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic [NUM_DS3-1:0] store_rd_en,
  output logic [NUM_DS3-1:0][7:0] store_rd_addr,
  input  logic [NUM_DS3-1:0][31:0] store_rd_data,
  input  logic [NUM_TRIB-1:0][STORE_PTR_W-1:0] wr_ptr,
  output logic [NUM_TRIB-1:0][STORE_PTR_W-1:0] rd_ptr,

  output logic push,
  output logic [DROP_WORD_W-1:0] push_data,
  input  logic ready
);

  // Scan
  logic [6:0] scan_trib;
  logic [1:0] scan_ds3;
  logic [4:0] scan_region;
  logic [STORE_PTR_W-1:0] scan_read;
  logic [STORE_PTR_W-1:0] scan_fill;
  logic busy;
  logic issue;

  assign scan_read = rd_ptr[scan_trib];
  assign scan_fill = wr_ptr[scan_trib] - scan_read;

  // Candidate
  // The fill of the scanned tributary is judged a cycle later from registers, because the 84-way select, the
  // compare and the pointer enables did not fit in one cycle (r15 routed at -0.53 ns into rd_ptr). The scan stops
  // on an issue, and the candidate behind it is dropped while the byte is in flight and read again after it, so no
  // tributary is skipped and no stale pointer is used.
  logic cand_valid;
  logic cand_full;
  logic [6:0] cand_trib;
  logic [1:0] cand_ds3;
  logic [4:0] cand_region;
  logic [STORE_PTR_W-1:0] cand_read;

  assign issue = !busy && cand_valid && cand_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_full <= 1'b0;
      cand_trib <= '0;
      cand_ds3 <= '0;
      cand_region <= '0;
      cand_read <= '0;
    end else begin
      cand_valid <= !busy && !issue;
      cand_full <= scan_fill >= 5'd16;
      cand_trib <= scan_trib;
      cand_ds3 <= scan_ds3;
      cand_region <= scan_region;
      cand_read <= scan_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_trib <= '0;
      scan_ds3 <= '0;
      scan_region <= '0;
    end else if (!busy && !issue) begin
      if (scan_trib == 7'(NUM_TRIB - 1)) begin
        scan_trib <= '0;
        scan_ds3 <= '0;
        scan_region <= '0;
      end else begin
        scan_trib <= scan_trib + 7'd1;
        if (scan_region == 5'(DS1_PER_DS3 - 1)) begin
          scan_ds3 <= scan_ds3 + 2'd1;
          scan_region <= '0;
        end else begin
          scan_region <= scan_region + 5'd1;
        end
      end
    end
  end

  // Port B read
  always_comb begin
    for (int d = 0; d < NUM_DS3; d++) begin
      store_rd_en[d] = issue && cand_ds3 == 2'(d);
      store_rd_addr[d] = {cand_region, cand_read[4:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else if (issue) begin
      rd_ptr[cand_trib] <= cand_read + 5'd1;
    end
  end

  // Byte in flight
  logic read_valid;
  logic capture_valid;
  logic [6:0] read_trib;
  logic [6:0] capture_trib;
  logic [1:0] read_ds3;
  logic [1:0] capture_ds3;
  logic [1:0] read_lane;
  logic [1:0] capture_lane;
  logic [NUM_DS3-1:0][31:0] store_word;
  logic out_valid;
  logic [DROP_WORD_W-1:0] out_data;
  logic [31:0] captured;

  assign captured = store_word[capture_ds3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      read_trib <= '0;
      capture_trib <= '0;
      read_ds3 <= '0;
      capture_ds3 <= '0;
      read_lane <= '0;
      capture_lane <= '0;
      store_word <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      read_valid <= issue;
      read_trib <= cand_trib;
      read_ds3 <= cand_ds3;
      read_lane <= cand_read[1:0];
      store_word <= store_rd_data;
      capture_valid <= read_valid;
      capture_trib <= read_trib;
      capture_ds3 <= read_ds3;
      capture_lane <= read_lane;
      if (capture_valid) begin
        out_valid <= 1'b1;
        out_data <= {capture_trib, captured[8 * capture_lane +: 8]};
      end else if (push) begin
        out_valid <= 1'b0;
      end
    end
  end

  // The scan waits from the read until the byte has been pushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (issue) begin
      busy <= 1'b1;
    end else if (push) begin
      busy <= 1'b0;
    end
  end

  assign push = out_valid && ready;
  assign push_data = out_data;

  // Assertions start once reset has been released
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  one_store_read : assert property (@(posedge clk) disable iff (!checks_on) (store_rd_en & (store_rd_en - 1'b1)) == '0);
  one_byte_in_flight : assert property (@(posedge clk) disable iff (!checks_on)
    32'(read_valid) + 32'(capture_valid) + 32'(out_valid) <= 1);

endmodule
