// M12 multiplexer, one DS2 per visit
//
// The visit of DS2 n = 7 * ds3_slot + ds2_slot runs in three stages. S0 reads the DS2's context word (frame position
// and the stuff flags of the M-frame) when its bit FIFO holds VISIT_BITS bits or fewer, and reads one store word when
// one of its four DS1s has room for a staging byte. S1 captures both read words and selects the staging of the four
// DS1s. S2 builds VISIT_BITS DS2 bits, writes the context back and loads the staging groups through their clock gates.
// The bits reach the DS2 FIFO one cycle later.
module tx_m12
  import lodicule_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] ds3_slot,
  input  logic [2:0] ds2_slot,

  output logic ctx_rd_en,
  output logic [7:0] ctx_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ctx_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic ctx_wr_en,
  output logic [7:0] ctx_wr_addr,
  output logic [31:0] ctx_wr_data,

  output logic [NUM_DS3-1:0] store_rd_en,
  output logic [NUM_DS3-1:0][7:0] store_rd_addr,
  input  logic [NUM_DS3-1:0][31:0] store_rd_data,
  input  logic [NUM_TRIB-1:0][STORE_PTR_W-1:0] wr_ptr,
  output logic [NUM_TRIB-1:0][STORE_PTR_W-1:0] rd_ptr,

  output logic [NUM_DS2-1:0][VISIT_COUNT_W-1:0] fifo_push_count,
  output logic [NUM_DS2-1:0][VISIT_BITS-1:0] fifo_push_bits,
  input  logic [NUM_DS2-1:0][DS2_FIFO_FILL_W-1:0] fifo_fill,

  output logic [NUM_DS3-1:0] ev_slip
);

  localparam int LANES = DS1_PER_DS2;
  localparam int STAGE_BITS = 16;
  localparam int COUNT_W = 5;
  localparam int TAKE_MAX = (VISIT_BITS + LANES - 1) / LANES;
  localparam int TAKE_W = $clog2(TAKE_MAX + 1);
  localparam int BLOCK_BITS = 49;

  // Staging of every DS1, loaded through one clock gate per DS1
  logic [NUM_TRIB-1:0][STAGE_BITS-1:0] stage_bits;
  logic [NUM_TRIB-1:0][COUNT_W-1:0] stage_count;

  // ---------------------------------------------------------------- S0

  logic [4:0] s0_ds2;
  logic [LANES-1:0][COUNT_W-1:0] s0_count;
  logic [LANES-1:0][STORE_PTR_W-1:0] s0_read;
  logic [LANES-1:0][STORE_PTR_W-1:0] s0_write;
  logic [LANES-1:0][STORE_PTR_W-1:0] s0_fill;
  logic [LANES-1:0] s0_need;
  logic [LANES-1:0] s0_empty;
  logic [LANES-1:0] s0_slip;
  logic [LANES-1:0] s0_refill;
  logic [1:0] s0_refill_lane;
  logic s0_push;

  logic [NUM_DS2-1:0] s0_visit;
  logic [DS2_FIFO_FILL_W-1:0] s0_fifo_fill;

  // Local copy of the slot, decoded a cycle ahead
  // The shared slot counter fans out over the whole core, so its decode in S0 was the worst path of the chip.
  // The copy starts empty, which makes the first cycle after reset a visit of no DS2.
  logic [1:0] next_ds3;
  logic [2:0] next_ds2;
  logic [1:0] slot_ds3_q;
  logic [2:0] slot_ds2_q;
  logic visit_valid_q;

  always_comb begin
    next_ds3 = ds3_slot == 2'd2 ? 2'd0 : ds3_slot + 2'd1;
    next_ds2 = ds2_slot;
    if (ds3_slot == 2'd2) begin
      next_ds2 = ds2_slot == 3'd6 ? 3'd0 : ds2_slot + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ds3_q <= '0;
      slot_ds2_q <= '0;
      visit_valid_q <= 1'b0;
      s0_visit <= '0;
    end else begin
      slot_ds3_q <= next_ds3;
      slot_ds2_q <= next_ds2;
      visit_valid_q <= 1'b1;
      for (int n = 0; n < NUM_DS2; n++) begin
        s0_visit[n] <= next_ds3 == 2'(n / DS2_PER_DS3) && next_ds2 == 3'(n % DS2_PER_DS3);
      end
    end
  end

  assign s0_ds2 = 5'(slot_ds3_q) * 5'd7 + 5'(slot_ds2_q);

  // Select the visited DS2 with the decoded slot, so no adder sits ahead of the muxes
  always_comb begin
    s0_count = '0;
    s0_read = '0;
    s0_write = '0;
    s0_fifo_fill = '0;
    for (int n = 0; n < NUM_DS2; n++) begin
      s0_fifo_fill = s0_fifo_fill | (fifo_fill[n] & {DS2_FIFO_FILL_W{s0_visit[n]}});
      for (int i = 0; i < LANES; i++) begin
        s0_count[i] = s0_count[i] | (stage_count[4 * n + i] & {COUNT_W{s0_visit[n]}});
        s0_read[i] = s0_read[i] | (rd_ptr[4 * n + i] & {STORE_PTR_W{s0_visit[n]}});
        s0_write[i] = s0_write[i] | (wr_ptr[4 * n + i] & {STORE_PTR_W{s0_visit[n]}});
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      s0_fill[i] = s0_write[i] - s0_read[i];
      s0_need[i] = visit_valid_q && s0_count[i] <= COUNT_W'(8);
      s0_empty[i] = s0_write[i][4:2] == s0_read[i][4:2] && s0_fill[i] < 5'd4;
      s0_slip[i] = s0_need[i] && s0_empty[i];
    end
  end

  // One refill per visit, lowest DS1 first
  always_comb begin
    s0_refill = '0;
    s0_refill_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (s0_need[i] && !s0_empty[i]) begin
        s0_refill = LANES'(1) << i;
        s0_refill_lane = 2'(i);
      end
    end
  end

  assign s0_push = visit_valid_q && s0_fifo_fill <= DS2_FIFO_FILL_W'(VISIT_BITS);

  // Macro reads
  assign ctx_rd_en = s0_push;
  assign ctx_rd_addr = {3'b000, slot_ds3_q, slot_ds2_q};

  always_comb begin
    for (int d = 0; d < NUM_DS3; d++) begin
      store_rd_en[d] = |s0_refill && slot_ds3_q == 2'(d);
      store_rd_addr[d] = {slot_ds2_q, s0_refill_lane, s0_read[s0_refill_lane][4:2]};
    end
  end

  // ---------------------------------------------------------------- S1

  logic s1_push;
  logic [1:0] s1_ds3;
  logic [2:0] s1_ds2_slot;
  logic [4:0] s1_ds2;
  logic [NUM_DS2-1:0] s1_visit;
  logic [LANES-1:0][COUNT_W-1:0] s1_count;
  logic [LANES-1:0][STORE_PTR_W-1:0] s1_read;
  logic [LANES-1:0][STORE_PTR_W-1:0] s1_fill;
  logic [LANES-1:0] s1_slip;
  logic [LANES-1:0] s1_refill;
  logic [1:0] s1_refill_lane;
  logic [LANES-1:0] s1_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_push <= 1'b0;
      s1_ds3 <= '0;
      s1_ds2_slot <= '0;
      s1_ds2 <= '0;
      s1_visit <= '0;
      s1_count <= '0;
      s1_read <= '0;
      s1_fill <= '0;
      s1_slip <= '0;
      s1_refill <= '0;
      s1_refill_lane <= '0;
      s1_load <= '0;
    end else begin
      s1_push <= s0_push;
      s1_ds3 <= slot_ds3_q;
      s1_ds2_slot <= slot_ds2_q;
      s1_ds2 <= s0_ds2;
      s1_visit <= s0_visit;
      s1_count <= s0_count;
      s1_read <= s0_read;
      s1_fill <= s0_fill;
      s1_slip <= s0_slip;
      s1_refill <= s0_refill;
      s1_refill_lane <= s0_refill_lane;
      s1_load <= {LANES{s0_push}} | s0_refill | s0_slip;
    end
  end

  // Read words straight from the macro pins
  // Each store's word is kept only when the visit reads that store, by a select registered beside its capture
  // flops, so the refill word is the OR of the three and no select has to reach all 96 bits. r16 lost 0.25 ns where
  // one s2_ds3 register and small gates spanned the stores. The capture flops stay on the macro pins (r18 put a gate
  // ahead of them and lost 0.85 ns of read slack to wire buffers).
  logic [14:0] ctx_word;
  logic [NUM_DS3-1:0][31:0] store_word;
  logic [NUM_DS3-1:0] s2_store_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_word <= '0;
      store_word <= '0;
      s2_store_read <= '0;
    end else begin
      ctx_word <= ctx_rd_data[14:0];
      store_word <= store_rd_data;
      for (int d = 0; d < NUM_DS3; d++) begin
        s2_store_read[d] <= s1_ds3 == 2'(d);
      end
    end
  end

  // Stuff requests from the DS1 fill, store and staging together
  logic [LANES-1:0] s1_stuff;
  logic [LANES-1:0][STAGE_BITS-1:0] s1_bits;

  always_comb begin
    s1_bits = '0;
    for (int i = 0; i < LANES; i++) begin
      s1_stuff[i] = {1'b0, s1_fill[i], 3'b000} + 9'(s1_count[i]) < 9'd128;
      for (int n = 0; n < NUM_DS2; n++) begin
        s1_bits[i] = s1_bits[i] | (stage_bits[4 * n + i] & {STAGE_BITS{s1_visit[n]}});
      end
    end
  end

  // ---------------------------------------------------------------- S2

  logic s2_push;
  logic [1:0] s2_ds3;
  logic [2:0] s2_ds2_slot;
  logic [4:0] s2_ds2;
  logic [LANES-1:0][COUNT_W-1:0] s2_count;
  logic [LANES-1:0][STORE_PTR_W-1:0] s2_read;
  logic [LANES-1:0] s2_slip;
  logic [LANES-1:0] s2_refill;
  logic [1:0] s2_refill_lane;
  logic [LANES-1:0] s2_stuff;
  logic [LANES-1:0][STAGE_BITS-1:0] s2_bits;
  logic [NUM_DS2-1:0] s2_visit;
  logic [LANES-1:0] s2_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_push <= 1'b0;
      s2_ds3 <= '0;
      s2_ds2_slot <= '0;
      s2_ds2 <= '0;
      s2_count <= '0;
      s2_read <= '0;
      s2_slip <= '0;
      s2_refill <= '0;
      s2_refill_lane <= '0;
      s2_stuff <= '0;
      s2_bits <= '0;
      s2_visit <= '0;
      s2_load <= '0;
    end else begin
      s2_push <= s1_push;
      s2_ds3 <= s1_ds3;
      s2_ds2_slot <= s1_ds2_slot;
      s2_ds2 <= s1_ds2;
      s2_count <= s1_count;
      s2_read <= s1_read;
      s2_slip <= s1_slip;
      s2_refill <= s1_refill;
      s2_refill_lane <= s1_refill_lane;
      s2_stuff <= s1_stuff;
      s2_bits <= s1_bits;
      s2_visit <= s1_visit;
      s2_load <= s1_load;
    end
  end

  // Context word
  logic [5:0] pos_bit;
  logic [2:0] pos_block;
  logic [1:0] pos_sub;
  logic [LANES-1:0] frame_stuff;

  assign pos_bit = ctx_word[5:0];
  assign pos_block = ctx_word[8:6];
  assign pos_sub = ctx_word[10:9];
  logic frame_start;

  assign frame_start = pos_bit == '0 && pos_block == '0 && pos_sub == '0;
  assign frame_stuff = frame_start ? s2_stuff : ctx_word[14:11];

  // Refill byte, earliest bit first
  logic [31:0] refill_word;
  logic [7:0] refill_byte;
  logic [7:0] refill_stream;

  always_comb begin
    refill_word = '0;
    for (int d = 0; d < NUM_DS3; d++) begin
      refill_word = refill_word | (store_word[d] & {32{s2_store_read[d]}});
    end
  end
  assign refill_byte = refill_word[8 * s2_read[s2_refill_lane][1:0] +: 8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      refill_stream[b] = refill_byte[7 - b];
    end
  end

  // Staging pools
  logic [LANES-1:0][STAGE_BITS-1:0] pool;
  logic [LANES-1:0][COUNT_W-1:0] avail;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (s2_refill[i]) begin
        pool[i] = s2_bits[i] | (STAGE_BITS'(refill_stream) << s2_count[i]);
        avail[i] = s2_count[i] + COUNT_W'(8);
      end else begin
        pool[i] = s2_bits[i];
        avail[i] = s2_count[i];
      end
    end
  end

  // Lane plan: overhead, stuff or DS1 bit for every bit of the visit
  logic [VISIT_BITS-1:0] lane_bit;
  logic [LANES-1:0][TAKE_W-1:0] take;

  always_comb begin
    logic [6:0] raw;
    logic wrap;
    logic [5:0] bit_pos;
    logic [2:0] block;
    logic [1:0] sub;
    logic [1:0] ds1;
    logic stuffed;
    logic [TAKE_W-1:0] order;

    take = '0;
    lane_bit = '0;
    for (int k = 0; k < VISIT_BITS; k++) begin
      raw = 7'(pos_bit) + 7'(k);
      wrap = raw >= 7'(BLOCK_BITS);
      bit_pos = wrap ? 6'(raw - 7'(BLOCK_BITS)) : 6'(raw);
      block = pos_block;
      sub = pos_sub;
      if (wrap) begin
        if (pos_block == 3'd5) begin
          block = 3'd0;
          sub = pos_sub + 2'd1;
        end else begin
          block = pos_block + 3'd1;
        end
      end
      ds1 = 2'(bit_pos - 6'd1);
      stuffed = block == 3'd5 && bit_pos == 6'(sub) + 6'd1 && frame_stuff[sub];
      order = take[ds1];

      if (bit_pos == '0) begin
        case (block)
          3'd0: lane_bit[k] = sub != 2'd0;
          3'd2: lane_bit[k] = 1'b0;
          3'd5: lane_bit[k] = 1'b1;
          default: lane_bit[k] = frame_stuff[sub];
        endcase
      end else if (stuffed) begin
        lane_bit[k] = 1'b1;
      end else begin
        if (COUNT_W'(order) < avail[ds1]) begin
          lane_bit[k] = pool[ds1][4'(order)] ^ ds1[0];
        end else begin
          lane_bit[k] = ~ds1[0];
        end
        take[ds1] = order + TAKE_W'(1);
      end
    end
  end

  // Staging after the visit
  logic [LANES-1:0][TAKE_W-1:0] used;
  logic [LANES-1:0][STAGE_BITS-1:0] next_bits;
  logic [LANES-1:0][COUNT_W-1:0] next_count;
  logic [LANES-1:0][STORE_PTR_W-1:0] next_read;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      used[i] = s2_push ? take[i] : '0;
      if (COUNT_W'(used[i]) > avail[i]) begin
        used[i] = TAKE_W'(avail[i]);
      end
      next_bits[i] = pool[i] >> used[i];
      next_count[i] = avail[i] - COUNT_W'(used[i]);
      if (s2_refill[i]) begin
        next_read[i] = s2_read[i] + 5'd1;
      end else if (s2_slip[i]) begin
        next_read[i] = s2_read[i] + 5'd16;
      end else begin
        next_read[i] = s2_read[i];
      end
    end
  end

  // Context write-back
  logic [6:0] next_raw;
  logic [5:0] next_bit;
  logic [2:0] next_block;
  logic [1:0] next_sub;

  always_comb begin
    next_raw = 7'(pos_bit) + 7'(VISIT_BITS);
    next_bit = 6'(next_raw);
    next_block = pos_block;
    next_sub = pos_sub;
    if (next_raw >= 7'(BLOCK_BITS)) begin
      next_bit = 6'(next_raw - 7'(BLOCK_BITS));
      if (pos_block == 3'd5) begin
        next_block = 3'd0;
        next_sub = pos_sub + 2'd1;
      end else begin
        next_block = pos_block + 3'd1;
      end
    end
  end

  assign ctx_wr_en = s2_push;
  assign ctx_wr_addr = {3'b000, s2_ds3, s2_ds2_slot};
  assign ctx_wr_data = {17'd0, frame_stuff, next_sub, next_block, next_bit};

  // Staging load in S3
  // The 84 staging groups spread over the middle column, and in r05 the S2 result reached them 2.2 ns late. The load
  // takes a cycle of its own, which the next visit of the same DS2, 21 cycles later, never notices.
  logic [NUM_DS2-1:0] s3_visit;
  logic [LANES-1:0] s3_load;
  logic [LANES-1:0][STAGE_BITS-1:0] s3_bits;
  logic [LANES-1:0][COUNT_W-1:0] s3_count;
  logic [LANES-1:0][STORE_PTR_W-1:0] s3_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_visit <= '0;
      s3_load <= '0;
      s3_bits <= '0;
      s3_count <= '0;
      s3_read <= '0;
    end else begin
      s3_visit <= s2_visit;
      s3_load <= s2_load;
      s3_bits <= next_bits;
      s3_count <= next_count;
      s3_read <= next_read;
    end
  end

  // Staging groups
  for (genvar n = 0; n < NUM_DS2; n++) begin : g_ds2
    for (genvar i = 0; i < LANES; i++) begin : g_ds1
      logic load_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (s3_visit[n] && s3_load[i]),
        .test_enable(test_mode),
        .gated_clk  (load_clk)
      );

      logic [STAGE_BITS-1:0] bits_q;
      logic [COUNT_W-1:0] count_q;
      logic [STORE_PTR_W-1:0] read_q;

      always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
          bits_q <= '0;
          count_q <= '0;
          read_q <= '0;
        end else begin
          bits_q <= s3_bits[i];
          count_q <= s3_count[i];
          read_q <= s3_read[i];
        end
      end

      assign stage_bits[4 * n + i] = bits_q;
      assign stage_count[4 * n + i] = count_q;
      assign rd_ptr[4 * n + i] = read_q;
    end
  end

  // DS2 FIFO push, one cycle after S2
  logic push_valid;
  logic [4:0] push_ds2;
  logic [VISIT_BITS-1:0] push_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_ds2 <= '0;
      push_bits <= '0;
    end else begin
      push_valid <= s2_push;
      push_ds2 <= s2_ds2;
      push_bits <= lane_bit;
    end
  end

  always_comb begin
    for (int n = 0; n < NUM_DS2; n++) begin
      fifo_push_count[n] = push_valid && push_ds2 == 5'(n) ? VISIT_COUNT_W'(VISIT_BITS) : '0;
      fifo_push_bits[n] = push_bits;
    end
  end

  // Underflow slips
  // The four DS1s of a DS2 can slip in one visit, and the counters take one event a cycle, so slips wait in a
  // count per DS3 and leave one per visit of that DS3. After a transmit reset all 28 DS1s of a DS3 slip in its
  // first seven visits, which leaves 21 waiting, so the count needs five bits.
  logic [2:0] s2_slip_count;
  logic [NUM_DS3-1:0][4:0] slips_waiting;
  logic [NUM_DS3-1:0][4:0] slips_total;

  always_comb begin
    s2_slip_count = '0;
    for (int i = 0; i < LANES; i++) begin
      s2_slip_count = s2_slip_count + 3'(s2_slip[i]);
    end
  end

  always_comb begin
    for (int d = 0; d < NUM_DS3; d++) begin
      slips_total[d] = slips_waiting[d] + (s2_ds3 == 2'(d) ? 5'(s2_slip_count) : 5'd0);
      ev_slip[d] = s2_ds3 == 2'(d) && slips_total[d] != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slips_waiting <= '0;
    end else begin
      for (int d = 0; d < NUM_DS3; d++) begin
        slips_waiting[d] <= slips_total[d] - 5'(ev_slip[d]);
      end
    end
  end

  // Assertions start once reset has been released
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // Macro access rules
  one_store_read : assert property (@(posedge clk) disable iff (!checks_on) (store_rd_en & (store_rd_en - 1'b1)) == '0);
  ctx_read_write_apart : assert property (@(posedge clk) disable iff (!checks_on)
    !(ctx_rd_en && ctx_wr_en) || ctx_rd_addr != ctx_wr_addr);
  read_off_writer_word : assert property (@(posedge clk) disable iff (!checks_on)
    store_rd_en == '0 || s0_read[s0_refill_lane][4:2] != s0_write[s0_refill_lane][4:2] || s0_fill[s0_refill_lane] >= 5'd4);

endmodule
