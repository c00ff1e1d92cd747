// STS-1 demapper for the three STS-1s of the drop bus, one STS-1 per visit.
// The drop FIFO is emptied into a two-byte queue per STS-1. A visit takes the head byte of its STS-1, one part
// at a time where it holds DS3 bits (2, 4 or 8 bits, the widest that VISIT_BITS covers), follows the SPE position from the J1 markers with a 783-byte
// flywheel, checks the path overhead, and pushes the DS3 bits into that STS-1's DS3 FIFO. The S bit carries
// data when at most two of the row's five C bits are set. The three contexts circulate in a ring of three
// flop stages.
module rx_demapper
  import lodicule_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] ds3_slot,

  output logic fifo_pop,
  input  logic [STS_DROP_WORD_W-1:0] fifo_data,
  input  logic fifo_valid,

  output logic [NUM_DS3-1:0][VISIT_COUNT_W-1:0] ds3_push_count,
  output logic [NUM_DS3-1:0][VISIT_BITS-1:0] ds3_push_bits,
  input  logic [NUM_DS3-1:0][DS3_FIFO_FILL_W-1:0] ds3_fill,

  output logic [NUM_DS3-1:0] rei_req,
  output logic [NUM_DS3-1:0] rdi_req,
  output logic [NUM_DS3-1:0] st_rdi,
  output logic [NUM_DS3-1:0] st_plm,
  output logic [NUM_DS3-1:0] st_lom,
  output logic [NUM_DS3-1:0] ev_b3_err,
  output logic [NUM_DS3-1:0] ev_par_err,
  output logic [NUM_DS3-1:0] ev_rei,
  output logic [NUM_DS3-1:0] ev_j1_move
);

  typedef enum logic [2:0] {
    KIND_POH,
    KIND_FIXED,
    KIND_C1,
    KIND_C2,
    KIND_C3,
    KIND_INFO
  } byte_kind_t;

  // Byte parts
  localparam int CHUNK = (VISIT_BITS >= 8) ? 8 : ((VISIT_BITS >= 4) ? 4 : 2);
  localparam int PARTS = 8 / CHUNK;
  localparam int PART_W = (PARTS > 1) ? $clog2(PARTS) : 1;

  typedef struct packed {
    logic locked;
    logic [3:0] row;
    logic [6:0] col;
    byte_kind_t kind;
    logic [PART_W-1:0] part;
    logic [10:0] count;
    logic [7:0] bip;
    logic [7:0] b3;
    logic b3_valid;
    logic [1:0] c_ones;
    logic [2:0] plm_run;
    logic [2:0] rdi_run;
    logic plm;
    logic rdi;
    logic lom;
    logic [3:0] rei_left;
  } context_t;

  localparam logic [6:0] LAST_COL = 7'd86;
  localparam logic [3:0] LAST_ROW = 4'd8;
  localparam logic [10:0] SPE_BYTES = 11'd783;
  localparam logic [10:0] LOM_BYTES = 11'd1566;
  localparam logic [2:0] ALARM_SPES = 3'd5;
  localparam int ROOM_LIMIT = DS3_FIFO_DEPTH - VISIT_BITS;

  function automatic byte_kind_t column_kind(input logic [6:0] col);
    byte_kind_t kind;
    case (col)
      7'd0: kind = KIND_POH;
      7'd1, 7'd2, 7'd29, 7'd30, 7'd58, 7'd59: kind = KIND_FIXED;
      7'd3: kind = KIND_C1;
      7'd31: kind = KIND_C2;
      7'd60: kind = KIND_C3;
      default: kind = KIND_INFO;
    endcase
    return kind;
  endfunction

  // C1 is r r c i i i i i, so its DS3 bits start at bit 3 of the byte in time order
  function automatic int c1_start(input int part);
    return (part * CHUNK > 3) ? part * CHUNK : 3;
  endfunction

  function automatic int c1_count(input int part);
    return (part * CHUNK + CHUNK > 3) ? part * CHUNK + CHUNK - c1_start(part) : 0;
  endfunction

  // Drop FIFO into the byte queues
  logic [1:0] in_sts;
  logic [8:0] in_word;
  logic in_par_err;
  logic [NUM_DS3-1:0] accept;
  logic [NUM_DS3-1:0] enqueue;
  logic [NUM_DS3-1:0] dequeue;
  logic [NUM_DS3-1:0][1:0] queue_valid;
  logic [NUM_DS3-1:0][1:0][8:0] queue_word;

  assign in_sts = fifo_data[11:10];
  assign in_word = {fifo_data[9], fifo_data[7:0]};
  assign in_par_err = fifo_data[8];

  always_comb begin
    for (int d = 0; d < NUM_DS3; d++) begin
      accept[d] = (in_sts == 2'(d)) & ~queue_valid[d][1];
      enqueue[d] = fifo_valid & accept[d];
    end
  end

  // A word with STS-1 number 3 can't come from the bus side, and is dropped
  assign fifo_pop = fifo_valid & ((in_sts == 2'd3) | (|accept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_word <= '0;
    end else begin
      for (int d = 0; d < NUM_DS3; d++) begin
        if (dequeue[d] && enqueue[d]) begin
          if (queue_valid[d][1]) begin
            queue_word[d][0] <= queue_word[d][1];
            queue_word[d][1] <= in_word;
          end else begin
            queue_word[d][0] <= in_word;
          end
        end else if (dequeue[d]) begin
          queue_word[d][0] <= queue_word[d][1];
          queue_valid[d] <= {1'b0, queue_valid[d][1]};
        end else if (enqueue[d]) begin
          if (queue_valid[d][0]) begin
            queue_word[d][1] <= in_word;
            queue_valid[d][1] <= 1'b1;
          end else begin
            queue_word[d][0] <= in_word;
            queue_valid[d][0] <= 1'b1;
          end
        end
      end
    end
  end

  // Inputs of the visited STS-1, selected one cycle ahead. A queue head can only appear in that cycle,
  // never leave, and the DS3 FIFO can only drain, so both early values are safe.
  logic [1:0] next_slot;
  logic [NUM_DS3-1:0] hot_q;
  logic head_valid;
  logic head_j1;
  logic [7:0] head_byte;
  logic [DS3_FIFO_FILL_W-1:0] fill;

  assign next_slot = (ds3_slot == 2'd2) ? 2'd0 : ds3_slot + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hot_q <= '0;
      head_valid <= 1'b0;
      head_j1 <= 1'b0;
      head_byte <= 8'h00;
      fill <= '0;
    end else begin
      for (int d = 0; d < NUM_DS3; d++) begin
        hot_q[d] <= next_slot == 2'(d);
      end
      case (next_slot)
        2'd1: begin
          head_valid <= queue_valid[1][0];
          {head_j1, head_byte} <= queue_word[1][0];
          fill <= ds3_fill[1];
        end
        2'd2: begin
          head_valid <= queue_valid[2][0];
          {head_j1, head_byte} <= queue_word[2][0];
          fill <= ds3_fill[2];
        end
        default: begin
          head_valid <= queue_valid[0][0];
          {head_j1, head_byte} <= queue_word[0][0];
          fill <= ds3_fill[0];
        end
      endcase
    end
  end

  // Context ring
  context_t ring [3];
  context_t ctx;
  context_t next;

  assign ctx = ring[0];

  // Position of the head byte, reset by a J1 marker
  logic j1_here;
  logic [3:0] row;
  logic [6:0] col;
  byte_kind_t kind;
  logic active;
  logic go;
  logic completes;
  logic spe_first;
  logic last_byte;
  logic last_part;

  assign last_part = int'(ctx.part) == PARTS - 1;
  assign j1_here = head_j1 & (ctx.part == '0);
  assign row = j1_here ? 4'd0 : ctx.row;
  assign col = j1_here ? 7'd0 : ctx.col;
  assign kind = j1_here ? KIND_POH : ctx.kind;
  assign active = ctx.locked | j1_here;
  assign go = (|hot_q) && head_valid && (int'(fill) <= ROOM_LIMIT);
  assign completes = ~active | last_part | ((kind != KIND_C1) & (kind != KIND_INFO));
  assign spe_first = (row == 4'd0) && (col == 7'd0);
  assign last_byte = (row == LAST_ROW) && (col == LAST_COL);

  // DS3 bits and the stuff vote
  logic [7:0] stream;
  logic [CHUNK-1:0] info_bits;
  logic [CHUNK-1:0] c1_bits;
  logic [VISIT_COUNT_W-1:0] c1_bit_count;
  logic [1:0] c_pair;
  logic [2:0] c_total;
  logic s_data;
  logic [VISIT_COUNT_W-1:0] bit_count;
  logic [VISIT_BITS-1:0] bits;

  // Bits of the byte in time order, then the part in hand with its earliest bit in bit 0
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stream[k] = head_byte[7 - k];
    end
    info_bits = '0;
    c1_bits = '0;
    c1_bit_count = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (int'(ctx.part) == p) begin
        info_bits = stream[p * CHUNK +: CHUNK];
        c1_bit_count = VISIT_COUNT_W'(c1_count(p));
        c1_bits = CHUNK'(stream >> c1_start(p)) & CHUNK'((1 << c1_count(p)) - 1);
      end
    end
  end
  assign c_pair = {1'b0, head_byte[7]} + {1'b0, head_byte[6]};
  assign c_total = {1'b0, ctx.c_ones} + {1'b0, c_pair};
  assign s_data = c_total < 3'd3;

  always_comb begin
    bit_count = '0;
    bits = '0;
    if (active) begin
      case (kind)
        KIND_C1: begin
          bit_count = c1_bit_count;
          bits[CHUNK-1:0] = c1_bits;
        end
        KIND_C3: begin
          bit_count = VISIT_COUNT_W'(s_data);
          bits[0] = head_byte[0];
        end
        KIND_INFO: begin
          bit_count = VISIT_COUNT_W'(CHUNK);
          bits[CHUNK-1:0] = info_bits;
        end
        default: begin
          bit_count = '0;
        end
      endcase
    end
  end

  // Path overhead
  logic [7:0] b3_diff;
  logic [3:0] b3_errors;
  logic b3_event;
  logic rei_event;
  logic move_event;
  logic [10:0] count_up;
  logic plm_seen;

  assign b3_diff = head_byte ^ ctx.b3;
  assign plm_seen = head_byte != 8'h04;
  assign count_up = (ctx.count == LOM_BYTES) ? LOM_BYTES : ctx.count + 11'd1;

  always_comb begin
    b3_errors = '0;
    for (int k = 0; k < 8; k++) begin
      b3_errors = b3_errors + {3'b000, b3_diff[k]};
    end
  end

  always_comb begin
    next = ctx;
    b3_event = 1'b0;
    rei_event = 1'b0;
    move_event = 1'b0;

    if (ctx.rei_left != 4'd0) begin
      next.rei_left = ctx.rei_left - 4'd1;
    end

    // The C1 byte stays at the queue head through all its parts, so any of them can take its C bit
    if (go && active && kind == KIND_C1) begin
      next.c_ones = {1'b0, head_byte[5]};
    end

    if (go && !completes) begin
      next.part = ctx.part + PART_W'(1);
    end

    if (go && completes) begin
      next.part = '0;
      next.count = count_up;
      if (count_up == LOM_BYTES) begin
        next.lom = 1'b1;
      end

      // J1 marker
      // The count restarts at 0 on the marker, so it counts bytes without one. A move is a marker away from the
      // flywheel's J1, since markers that are only missing leave the count past 783 with J1 still in place.
      if (j1_here) begin
        next.locked = 1'b1;
        next.lom = 1'b0;
        next.count = 11'd0;
        move_event = ctx.locked && (ctx.row != 4'd0 || ctx.col != 7'd0);
        if (ctx.count < SPE_BYTES - 11'd1) begin
          next.b3_valid = 1'b0;
        end
      end

      if (active) begin
        // Write the row back on every byte, or an early J1 keeps its old row
        if (col == LAST_COL) begin
          next.col = 7'd0;
          next.row = (row == LAST_ROW) ? 4'd0 : row + 4'd1;
        end else begin
          next.col = col + 7'd1;
          next.row = row;
        end
        next.kind = column_kind(next.col);

        // BIP-8 of the SPE, compared with the next SPE's B3
        next.bip = (spe_first ? 8'h00 : ctx.bip) ^ head_byte;
        if (last_byte) begin
          next.b3 = ctx.bip ^ head_byte;
          next.b3_valid = 1'b1;
        end

        if (kind == KIND_C2) begin
          next.c_ones = ctx.c_ones + c_pair;
        end

        if (kind == KIND_POH) begin
          case (row)
            4'd1: begin
              if (ctx.b3_valid) begin
                b3_event = b3_diff != 8'h00;
                next.rei_left = b3_errors;
              end
            end
            4'd2: begin
              if (plm_seen == ctx.plm) begin
                next.plm_run = '0;
              end else if (ctx.plm_run == ALARM_SPES - 3'd1) begin
                next.plm = plm_seen;
                next.plm_run = '0;
              end else begin
                next.plm_run = ctx.plm_run + 3'd1;
              end
            end
            4'd3: begin
              // REI-P of 9 to 15 is no error (GR-253-CORE, G.707)
              rei_event = head_byte[7:4] != 4'd0 && head_byte[7:4] <= 4'd8;
              if (head_byte[3] == ctx.rdi) begin
                next.rdi_run = '0;
              end else if (ctx.rdi_run == ALARM_SPES - 3'd1) begin
                next.rdi = head_byte[3];
                next.rdi_run = '0;
              end else begin
                next.rdi_run = ctx.rdi_run + 3'd1;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < NUM_DS3; d++) begin
      dequeue[d] = hot_q[d] & go & completes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring[0] <= '0;
      ring[1] <= '0;
      ring[2] <= '0;
    end else begin
      ring[0] <= ring[1];
      ring[1] <= ring[2];
      ring[2] <= next;
    end
  end

  // Registered pushes, events and alarms of the visited STS-1
  logic [VISIT_BITS-1:0] bits_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds3_push_count <= '0;
      bits_q <= '0;
      rei_req <= '0;
      rdi_req <= '0;
      st_rdi <= '0;
      st_plm <= '0;
      st_lom <= '0;
      ev_b3_err <= '0;
      ev_par_err <= '0;
      ev_rei <= '0;
      ev_j1_move <= '0;
    end else begin
      bits_q <= bits;
      for (int d = 0; d < NUM_DS3; d++) begin
        if (hot_q[d]) begin
          ds3_push_count[d] <= go ? bit_count : '0;
          rei_req[d] <= ctx.rei_left != 4'd0;
          rdi_req[d] <= next.lom | next.plm;
          st_rdi[d] <= next.rdi;
          st_plm[d] <= next.plm;
          st_lom[d] <= next.lom;
          ev_b3_err[d] <= b3_event;
          ev_rei[d] <= rei_event;
          ev_j1_move[d] <= move_event;
        end else begin
          ds3_push_count[d] <= '0;
          rei_req[d] <= 1'b0;
          ev_b3_err[d] <= 1'b0;
          ev_rei[d] <= 1'b0;
          ev_j1_move[d] <= 1'b0;
        end
        ev_par_err[d] <= enqueue[d] & in_par_err;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < NUM_DS3; d++) begin
      ds3_push_bits[d] = bits_q;
    end
  end

  // FIFO bounds
  drop_pop_check : assert property (@(posedge clk) disable iff (!rst_n) fifo_pop |-> fifo_valid);

  for (genvar d = 0; d < NUM_DS3; d++) begin : g_fifo_check
    ds3_push_check : assert property (@(posedge clk) disable iff (!rst_n) int'(ds3_push_count[d]) + int'(ds3_fill[d]) <= DS3_FIFO_DEPTH);
  end

endmodule
