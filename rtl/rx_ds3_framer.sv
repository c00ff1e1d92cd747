// DS3 framer and M23 demultiplexer for the three receive DS3s, one DS3 per visit.
// Every visit takes the bits of one hunt word (four F-bit residues of u_rx_hunt3) from the DS3 FIFO, advances the
// hunt of those residues and, once a frame is found, checks the overhead and steers the info bits into the DS2 FIFOs.
// The contexts circulate in a three-stage ring that follows the macro pipeline: stage 0 presents the hunt word
// address, stage 1 plans the visit while the word is read, and stage 2 updates and writes the word back.
module rx_ds3_framer
  import lodicule_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] ds3_slot,

  output logic [NUM_DS3-1:0][VISIT_COUNT_W-1:0] ds3_pop_count,
  input  logic [NUM_DS3-1:0][VISIT_BITS-1:0] ds3_head,
  input  logic [NUM_DS3-1:0][DS3_FIFO_FILL_W-1:0] ds3_fill,

  output logic hunt_rd_en,
  output logic [7:0] hunt_rd_addr,
  input  logic [15:0] hunt_rd_data,
  output logic hunt_wr_en,
  output logic [7:0] hunt_wr_addr,
  output logic [15:0] hunt_wr_data,

  output logic [NUM_DS2-1:0][VISIT_COUNT_W-1:0] ds2_push_count,
  output logic [NUM_DS2-1:0][VISIT_BITS-1:0] ds2_push_bits,
  input  logic [NUM_DS2-1:0][DS2_FIFO_FILL_W-1:0] ds2_fill,

  output logic [NUM_DS3-1:0] febe_req,
  output logic [NUM_DS3-1:0] rdi_req,
  output logic [NUM_DS3-1:0] st_lof,
  output logic [NUM_DS3-1:0] st_ais,
  output logic [NUM_DS3-1:0] st_rdi,
  output logic [NUM_DS3-1:0] st_feac_valid,
  output logic [NUM_DS3-1:0][5:0] st_feac_code,
  output logic [NUM_DS3-1:0] ev_f_err,
  output logic [NUM_DS3-1:0] ev_m_err,
  output logic [NUM_DS3-1:0] ev_p_err,
  output logic [NUM_DS3-1:0] ev_cp_err,
  output logic [NUM_DS3-1:0] ev_febe,
  output logic [NUM_DS3-1:0] ev_oof
);

  localparam int V = VISIT_BITS;
  localparam int WORD_RESIDUES = 4;
  localparam int CHUNK = (V < WORD_RESIDUES) ? V : WORD_RESIDUES;
  localparam int RESIDUES = 170;
  localparam int LAST_WORD = RESIDUES / WORD_RESIDUES;
  localparam int BLOCK_BITS = 85;
  localparam int F_NEEDED = 10;
  localparam int F_AT_PICK = 6;

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] SEARCH = 2'd2;
  localparam logic [1:0] FRAMED = 2'd3;

  typedef struct packed {
    logic [1:0] mode;
    logic [7:0] residue;
    logic [2:0] subframe;
    logic [2:0] block;
    logic [6:0] offset;
    logic [2:0] offset_mod7;
    logic [3:0] f_count;
    logic [1:0] m_shift;
    logic [14:0] f_history;
    logic [2:0] m_history;
    logic m_error;
    logic [1:0] frames;
    logic parity;
    logic p_value;
    logic p1_error;
    logic [1:0] cp_count;
    logic febe_zero;
    logic x1_zero;
    logic c_zero;
    logic [3:0] ais_count;
    logic error_flag;
  } state_t;

  typedef struct packed {
    logic [WORD_RESIDUES-1:0] ais_expect;
    logic is_f;
    logic f_expect;
    logic is_block0;
    logic is_x1;
    logic is_x2;
    logic is_p1;
    logic is_p2;
    logic is_m;
    logic m_expect;
    logic is_m3;
    logic is_c;
    logic is_cp;
    logic is_febe;
    logic is_c_last;
    logic is_feac;
    logic f_two;
    logic m_two;
  } check_t;

  typedef struct packed {
    logic [WORD_RESIDUES-1:0] overhead;
    logic [WORD_RESIDUES-1:0] payload;
    logic [WORD_RESIDUES-1:0] x1;
    logic [WORD_RESIDUES-1:0][2:0] ds2;
    check_t check;
  } plan_t;

  typedef struct packed {
    logic [WORD_RESIDUES-1:0] hunt_bits;
    logic [WORD_RESIDUES-1:0] hunt_enable;
    logic [WORD_RESIDUES-1:0] bits;
    logic [WORD_RESIDUES-1:0] overhead_hot;
    logic [WORD_RESIDUES-1:0] count_mask;
    logic [WORD_RESIDUES-1:0] close_mask;
    logic [WORD_RESIDUES-1:0] info_mask;
    logic [DS2_PER_DS3-1:0][WORD_RESIDUES-1:0] push_select;
    logic [DS2_PER_DS3-1:0] push_any;
    logic [WORD_RESIDUES-1:0][2:0] pick_offset;
    logic [WORD_RESIDUES-1:0] pick_allowed;
    logic [2:0] taken;
    logic [7:0] next_residue;
    logic [2:0] next_subframe;
    logic [2:0] next_block;
    logic [6:0] next_offset;
    logic [2:0] next_offset_mod7;
    logic [7:0] word_addr;
  } visit_t;

  // Slot decode
  logic [1:0] next_slot;
  logic [1:0] prev_slot;
  logic [NUM_DS3-1:0] update_hot;

  assign next_slot = (ds3_slot == 2'd2) ? 2'd0 : ds3_slot + 2'd1;
  assign prev_slot = (ds3_slot == 2'd0) ? 2'd2 : ds3_slot - 2'd1;

  // Stage 2 holds the DS3 visited two cycles ago, which is the next slot
  always_comb begin
    for (int d = 0; d < NUM_DS3; d++) begin
      update_hot[d] = (next_slot == 2'(d));
    end
  end

  // Context ring
  state_t state0;
  state_t state1;
  plan_t plan1;
  state_t state2;
  check_t plan2;
  visit_t visit2;
  logic [15:0] hunt_word;
  state_t state_next;
  plan_t plan_next;
  visit_t visit_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state0 <= '0;
      state1 <= '0;
      plan1 <= '0;
      state2 <= '0;
      plan2 <= '0;
      visit2 <= '0;
      hunt_word <= '0;
    end else begin
      state0 <= state_next;
      state1 <= state0;
      plan1 <= plan_next;
      state2 <= state1;
      plan2 <= plan1.check;
      visit2 <= visit_next;
      hunt_word <= hunt_rd_data;
    end
  end

  // Hunt word read, one every cycle once out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_rd_en <= 1'b0;
    end else begin
      hunt_rd_en <= 1'b1;
    end
  end

  assign hunt_rd_addr = {ds3_slot, state0.residue[7:2]};

  function automatic logic [2:0] add_mod7(input logic [2:0] base, input int step);
    logic [3:0] sum;
    sum = 4'(base) + 4'(step % 7);
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : 3'(sum);
  endfunction

  function automatic logic [2:0] add_mod7_var(input logic [2:0] base, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(base) + 4'(step);
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : 3'(sum);
  endfunction

  // Stage 0 to 1: where the next four bits fall in the frame. Positions are taken relative to the offset so that
  // only constant compares and 3-bit sums are needed, and the offset is also kept modulo 7 for the DS2 index.
  always_comb begin
    logic [2:0] wrap_subframe;
    logic [2:0] wrap_block;
    logic [2:0] head_subframe;
    logic [2:0] head_block;
    logic wrapped;
    logic [2:0] low;
    logic [3:0] small_sum;
    int f_errors;
    int m_errors;

    plan_next = '0;

    if (state0.block == 3'd7) begin
      wrap_block = 3'd0;
      wrap_subframe = (state0.subframe == 3'd6) ? 3'd0 : state0.subframe + 3'd1;
    end else begin
      wrap_block = state0.block + 3'd1;
      wrap_subframe = state0.subframe;
    end

    for (int k = 0; k < WORD_RESIDUES; k++) begin
      wrapped = (state0.offset >= 7'(BLOCK_BITS - k));
      low = state0.offset[2:0] + 3'(k) - 3'(BLOCK_BITS % 8);
      small_sum = 4'(state0.offset[2:0]) + 4'(k);
      if (wrapped) begin
        plan_next.overhead[k] = (low == 3'd0);
        plan_next.payload[k] = (low != 3'd0) && !((wrap_block == 3'd7) && (4'(low) == 4'(wrap_subframe) + 4'd1));
        plan_next.check.ais_expect[k] = low[0];
        plan_next.x1[k] = (low == 3'd0) && (wrap_block == 3'd0) && (wrap_subframe == 3'd0);
        plan_next.ds2[k] = (low == 3'd0) ? 3'd6 : low - 3'd1;
      end else begin
        plan_next.overhead[k] = (k == 0) && (state0.offset == 7'd0);
        plan_next.payload[k] = !plan_next.overhead[k]
                               && !((state0.block == 3'd7) && (state0.offset[6:3] == 4'd0)
                                    && (small_sum == 4'(state0.subframe) + 4'd1));
        plan_next.check.ais_expect[k] = state0.offset[0] ^ 1'(k);
        plan_next.x1[k] = (k == 0) && (state0.offset == 7'd0) && (state0.block == 3'd0) && (state0.subframe == 3'd0);
        plan_next.ds2[k] = add_mod7(state0.offset_mod7, k + 6);
      end
    end

    // The one overhead bit that the word can hold
    if (state0.offset == 7'd0) begin
      head_subframe = state0.subframe;
      head_block = state0.block;
    end else begin
      head_subframe = wrap_subframe;
      head_block = wrap_block;
    end

    plan_next.check.is_f = head_block[0];
    plan_next.check.f_expect = ~(head_block[2] ^ head_block[1]);
    plan_next.check.is_block0 = (head_block == 3'd0);
    plan_next.check.is_x1 = plan_next.check.is_block0 && (head_subframe == 3'd0);
    plan_next.check.is_x2 = plan_next.check.is_block0 && (head_subframe == 3'd1);
    plan_next.check.is_p1 = plan_next.check.is_block0 && (head_subframe == 3'd2);
    plan_next.check.is_p2 = plan_next.check.is_block0 && (head_subframe == 3'd3);
    plan_next.check.is_m = plan_next.check.is_block0 && (head_subframe >= 3'd4);
    plan_next.check.m_expect = (head_subframe == 3'd5);
    plan_next.check.is_m3 = plan_next.check.is_block0 && (head_subframe == 3'd6);
    plan_next.check.is_c = !head_block[0] && (head_block != 3'd0);
    plan_next.check.is_cp = plan_next.check.is_c && (head_subframe == 3'd2);
    plan_next.check.is_febe = plan_next.check.is_c && (head_subframe == 3'd3);
    plan_next.check.is_c_last = (head_block == 3'd6);
    plan_next.check.is_feac = plan_next.check.is_c && (head_subframe == 3'd0) && (head_block == 3'd6);

    // Loss of frame windows, one error short of the limit
    f_errors = 0;
    for (int k = 0; k < 15; k++) begin
      f_errors = f_errors + int'(state0.f_history[k]);
    end
    m_errors = 0;
    for (int k = 0; k < 3; k++) begin
      m_errors = m_errors + int'(state0.m_history[k]);
    end
    plan_next.check.f_two = (f_errors >= 2);
    plan_next.check.m_two = (m_errors >= 2);
  end

  // Stage 1 to 2: bits of the visit from the DS3 FIFO
  always_comb begin
    logic [VISIT_BITS-1:0] head;
    logic [DS3_FIFO_FILL_W-1:0] fill;
    logic full;
    logic [1:0] first;
    logic [2:0] room;
    logic [2:0] taken;
    logic [2:0] last;
    logic [8:0] residue_sum;
    logic [WORD_RESIDUES:0] wrap_at;
    logic [2:0] low;
    logic x1_later;
    logic [WORD_RESIDUES-1:0] enable;

    visit_next = '0;
    head = ds3_head[prev_slot];
    fill = ds3_fill[prev_slot];
    first = state1.residue[1:0];

    // A full DS2 FIFO holds the whole DS3 back rather than lose a bit
    full = 1'b0;
    for (int j = 0; j < DS2_PER_DS3; j++) begin
      full = full | (int'(ds2_fill[7 * prev_slot + j]) >= DS2_FIFO_DEPTH);
    end

    room = (state1.residue[7:2] == 6'(LAST_WORD)) ? 3'd2 - 3'(first) : 3'd4 - 3'(first);
    if (room > 3'(CHUNK)) begin
      room = 3'(CHUNK);
    end
    if (full && state1.mode == FRAMED) begin
      taken = 3'd0;
    end else if (int'(fill) < int'(room)) begin
      taken = 3'(fill);
    end else begin
      taken = room;
    end
    last = 3'(first) + taken;
    visit_next.taken = taken;

    // Hunt bits sit at their residue in the word, frame bits in arrival order
    for (int i = 0; i < WORD_RESIDUES; i++) begin
      visit_next.hunt_enable[i] = (3'(i) >= 3'(first)) && (3'(i) < last);
      for (int k = 0; k < V; k++) begin
        if (i == int'(first) + k) begin
          visit_next.hunt_bits[i] = head[k];
        end
      end
      visit_next.pick_offset[i] = last - 3'(i);
    end

    for (int k = 0; k < WORD_RESIDUES; k++) begin
      visit_next.bits[k] = (k < V) ? head[k] : 1'b0;
      enable[k] = (3'(k) < taken);
    end

    visit_next.overhead_hot = plan1.overhead & enable;

    // Out of the hunt, only residues after the overhead bit may be picked, in case that bit ends the frame or the
    // candidate
    for (int i = 0; i < WORD_RESIDUES; i++) begin
      visit_next.pick_allowed[i] = (state1.mode == HUNT);
      for (int k = 0; k < WORD_RESIDUES; k++) begin
        if (int'(first) + k < i && visit_next.overhead_hot[k]) begin
          visit_next.pick_allowed[i] = 1'b1;
        end
      end
    end
    visit_next.info_mask = ~plan1.overhead & enable;

    // Bits ahead of a taken X1 close the old M-frame
    for (int k = 0; k < WORD_RESIDUES; k++) begin
      x1_later = 1'b0;
      for (int q = k + 1; q < WORD_RESIDUES; q++) begin
        x1_later = x1_later | (plan1.x1[q] & enable[q]);
      end
      visit_next.close_mask[k] = visit_next.info_mask[k] & x1_later;
      visit_next.count_mask[k] = visit_next.info_mask[k] & ~x1_later;
    end

    for (int j = 0; j < DS2_PER_DS3; j++) begin
      for (int k = 0; k < WORD_RESIDUES; k++) begin
        visit_next.push_select[j][k] = (state1.mode == FRAMED) && enable[k] && plan1.payload[k] && (plan1.ds2[k] == 3'(j));
      end
      visit_next.push_any[j] = |visit_next.push_select[j];
    end

    residue_sum = 9'(state1.residue) + 9'(taken);
    visit_next.next_residue = (residue_sum >= 9'(RESIDUES)) ? 8'(residue_sum - 9'(RESIDUES)) : 8'(residue_sum);

    // Position after the taken bits
    for (int k = 0; k <= WORD_RESIDUES; k++) begin
      wrap_at[k] = (state1.offset >= 7'(BLOCK_BITS - k));
    end
    low = state1.offset[2:0] + taken - 3'(BLOCK_BITS % 8);
    if (wrap_at[taken]) begin
      visit_next.next_offset = 7'(low);
      visit_next.next_offset_mod7 = low;
      if (state1.block == 3'd7) begin
        visit_next.next_block = 3'd0;
        visit_next.next_subframe = (state1.subframe == 3'd6) ? 3'd0 : state1.subframe + 3'd1;
      end else begin
        visit_next.next_block = state1.block + 3'd1;
        visit_next.next_subframe = state1.subframe;
      end
    end else begin
      visit_next.next_offset = state1.offset + 7'(taken);
      visit_next.next_offset_mod7 = add_mod7_var(state1.offset_mod7, taken);
      visit_next.next_block = state1.block;
      visit_next.next_subframe = state1.subframe;
    end

    visit_next.word_addr = {prev_slot, state1.residue[7:2]};
  end

  // Hunt state of one residue: {run[1:0], phase[1:0]}. The phase names the next F bit expected (F1..F4 = 1001),
  // and any two bits in a row fix it, so a miss restarts the run at the phase of the last two bits.
  function automatic logic [3:0] hunt_step(input logic [3:0] old_state, input logic value);
    logic [1:0] run;
    logic [1:0] phase;
    logic expect_bit;
    logic previous_bit;
    logic [1:0] restart;
    run = old_state[3:2];
    phase = old_state[1:0];
    expect_bit = (phase == 2'd0) || (phase == 2'd3);
    previous_bit = ~phase[1];
    case ({previous_bit, value})
      2'b10: restart = 2'd2;
      2'b00: restart = 2'd3;
      2'b01: restart = 2'd0;
      default: restart = 2'd1;
    endcase
    if (value == expect_bit) begin
      return {(run == 2'd3) ? 2'd3 : run + 2'd1, phase + 2'd1};
    end
    return {2'd0, restart};
  endfunction

  // Stage 2 update
  logic [15:0] hunt_next_word;
  logic [WORD_RESIDUES-1:0] pick_ok;
  logic picked;
  logic [1:0] pick_phase;
  logic [2:0] pick_offset;
  logic overhead_bit;
  logic overhead_seen;
  logic [WORD_RESIDUES-1:0] ais_miss;
  logic [2:0] miss_count;
  logic [2:0] close_miss_count;
  logic [DS2_PER_DS3-1:0] push_bit;

  logic f_bad;
  logic m_bad;
  logic m_frame_bad;
  logic p_bad;
  logic cp_bad;
  logic febe_bad;
  logic lose_frame;
  logic gain_frame;
  logic frame_end;
  logic x2_seen;
  logic x_both_zero;
  logic feac_seen;

  always_comb begin
    logic [3:0] old_state;
    logic expect_bit;
    hunt_next_word = hunt_word;
    pick_ok = '0;
    for (int i = 0; i < WORD_RESIDUES; i++) begin
      old_state = hunt_word[4 * i +: 4];
      expect_bit = (old_state[1:0] == 2'd0) || (old_state[1:0] == 2'd3);
      if (visit2.hunt_enable[i]) begin
        hunt_next_word[4 * i +: 4] = hunt_step(old_state, visit2.hunt_bits[i]);
      end
      pick_ok[i] = visit2.hunt_enable[i] && visit2.pick_allowed[i] && (old_state[3:2] == 2'd3)
                   && (visit2.hunt_bits[i] == expect_bit);
    end

    // A residue becomes the candidate on its sixth F bit in a row, lowest residue first
    picked = 1'b0;
    pick_phase = '0;
    pick_offset = '0;
    for (int i = WORD_RESIDUES - 1; i >= 0; i--) begin
      if (pick_ok[i]) begin
        picked = 1'b1;
        pick_phase = hunt_word[4 * i +: 2];
        pick_offset = visit2.pick_offset[i];
      end
    end

    overhead_seen = |visit2.overhead_hot;
    overhead_bit = |(visit2.overhead_hot & visit2.bits);

    ais_miss = (visit2.bits ^ plan2.ais_expect) & visit2.info_mask;
    miss_count = '0;
    close_miss_count = '0;
    for (int i = 0; i < WORD_RESIDUES; i++) begin
      miss_count = miss_count + 3'(ais_miss[i] & visit2.count_mask[i]);
      close_miss_count = close_miss_count + 3'(ais_miss[i] & visit2.close_mask[i]);
    end

    for (int j = 0; j < DS2_PER_DS3; j++) begin
      push_bit[j] = |(visit2.push_select[j] & visit2.bits);
    end
  end

  always_comb begin
    logic [4:0] ais_sum;

    state_next = state2;
    state_next.residue = visit2.next_residue;
    state_next.subframe = visit2.next_subframe;
    state_next.block = visit2.next_block;
    state_next.offset = visit2.next_offset;
    state_next.offset_mod7 = visit2.next_offset_mod7;

    f_bad = overhead_seen && plan2.is_f && (overhead_bit != plan2.f_expect);
    m_bad = overhead_seen && plan2.is_m && (overhead_bit != plan2.m_expect);
    m_frame_bad = state2.m_error | m_bad;
    p_bad = 1'b0;
    cp_bad = 1'b0;
    febe_bad = 1'b0;
    lose_frame = 1'b0;
    gain_frame = 1'b0;
    frame_end = 1'b0;
    x2_seen = 1'b0;
    x_both_zero = 1'b0;
    feac_seen = 1'b0;

    case (state2.mode)
      HUNT: begin
        // Pick below the case
      end

      VERIFY, SEARCH: begin
        if (overhead_seen && plan2.is_block0) begin
          state_next.m_shift = {state2.m_shift[0], overhead_bit};
        end
        if (f_bad) begin
          state_next.mode = HUNT;
        end else if (state2.mode == VERIFY) begin
          if (overhead_seen && plan2.is_f) begin
            state_next.f_count = state2.f_count + 4'd1;
            if (state2.f_count == 4'(F_NEEDED - 1)) begin
              state_next.mode = SEARCH;
            end
          end
        end else if (overhead_seen && plan2.is_block0 && {state2.m_shift, overhead_bit} == 3'b010) begin
          // That was M3, so the next subframe starts the M-frame
          gain_frame = 1'b1;
          state_next.mode = FRAMED;
          state_next.subframe = 3'd6;
          state_next.f_history = '0;
          state_next.m_history = '0;
          state_next.m_error = 1'b0;
          state_next.frames = 2'd0;
          state_next.error_flag = 1'b0;
        end
      end

      default: begin
        // Framing bits
        if (overhead_seen && plan2.is_f) begin
          state_next.f_history = {state2.f_history[13:0], f_bad};
          state_next.error_flag = state2.error_flag | f_bad;
          lose_frame = f_bad && plan2.f_two;
        end
        if (overhead_seen && plan2.is_m) begin
          state_next.m_error = m_frame_bad;
          state_next.error_flag = state2.error_flag | m_bad;
          if (plan2.is_m3) begin
            state_next.m_history = {state2.m_history[1:0], m_frame_bad};
            state_next.m_error = 1'b0;
            lose_frame = m_frame_bad && plan2.m_two;
          end
        end

        // X, P and C bits
        if (overhead_seen && plan2.is_x1) begin
          state_next.x1_zero = ~overhead_bit;
        end
        if (overhead_seen && plan2.is_x2) begin
          x2_seen = 1'b1;
          x_both_zero = state2.x1_zero & ~overhead_bit;
        end
        if (overhead_seen && plan2.is_p1) begin
          state_next.p1_error = (overhead_bit != state2.p_value);
        end
        if (overhead_seen && plan2.is_p2) begin
          p_bad = (state2.frames == 2'd2) && (state2.p1_error || overhead_bit != state2.p_value);
        end
        if (overhead_seen && plan2.is_c) begin
          state_next.c_zero = state2.c_zero & ~overhead_bit;
        end
        if (overhead_seen && plan2.is_cp) begin
          state_next.cp_count = state2.cp_count + 2'(overhead_bit != state2.p_value);
          if (plan2.is_c_last) begin
            cp_bad = (state2.frames == 2'd2) && (int'(state2.cp_count) + int'(overhead_bit != state2.p_value) >= 2);
            state_next.error_flag = state2.error_flag | cp_bad;
          end
        end
        if (overhead_seen && plan2.is_febe) begin
          state_next.febe_zero = state2.febe_zero | ~overhead_bit;
          febe_bad = plan2.is_c_last && (state2.febe_zero || !overhead_bit);
        end
        feac_seen = overhead_seen && plan2.is_feac;

        // Parity and AIS count, split at X1
        state_next.parity = state2.parity ^ (^(visit2.bits & visit2.count_mask));
        ais_sum = 5'(state2.ais_count) + 5'(miss_count);
        state_next.ais_count = (ais_sum > 5'd8) ? 4'd8 : 4'(ais_sum);

        if (overhead_seen && plan2.is_x1) begin
          frame_end = (state2.frames != 2'd0);
          state_next.frames = (state2.frames == 2'd2) ? 2'd2 : state2.frames + 2'd1;
          state_next.p_value = state2.parity ^ (^(visit2.bits & visit2.close_mask));
          state_next.parity = ^(visit2.bits & visit2.count_mask);
          state_next.ais_count = 4'(miss_count);
          state_next.c_zero = 1'b1;
          state_next.cp_count = 2'd0;
          state_next.febe_zero = 1'b0;
          state_next.p1_error = 1'b0;
          state_next.error_flag = 1'b0;
        end

        if (lose_frame) begin
          state_next.mode = HUNT;
        end
      end
    endcase

    // A miss or a loss of frame returns to the hunt within the visit, so a residue after it can be picked at once
    if (state_next.mode == HUNT && picked) begin
      state_next.mode = VERIFY;
      state_next.f_count = 4'(F_AT_PICK);
      state_next.m_shift = 2'b11;
      state_next.subframe = 3'd0;
      state_next.block = {pick_phase, 1'b1};
      state_next.offset = 7'(pick_offset);
      state_next.offset_mod7 = pick_offset;
    end
  end

  // Hunt word write-back at the end of stage 2
  assign hunt_wr_en = (visit2.taken != 3'd0);
  assign hunt_wr_addr = visit2.word_addr;
  assign hunt_wr_data = hunt_next_word;

  // Registered requests and events of the updated DS3
  logic [NUM_DS3-1:0] frame_end_strobe;
  logic [NUM_DS3-1:0] x2_strobe;
  logic [NUM_DS3-1:0] feac_strobe;
  logic [NUM_DS3-1:0] lose_strobe;
  logic [NUM_DS3-1:0] gain_strobe;
  logic strobe_bit;
  logic strobe_c_zero;
  logic [3:0] strobe_ais_count;
  logic [2:0] strobe_close_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds3_pop_count <= '0;
      ds2_push_count <= '0;
      ds2_push_bits <= '0;
      febe_req <= '0;
      ev_f_err <= '0;
      ev_m_err <= '0;
      ev_p_err <= '0;
      ev_cp_err <= '0;
      ev_febe <= '0;
      ev_oof <= '0;
      frame_end_strobe <= '0;
      x2_strobe <= '0;
      feac_strobe <= '0;
      lose_strobe <= '0;
      gain_strobe <= '0;
      strobe_bit <= 1'b0;
      strobe_c_zero <= 1'b0;
      strobe_ais_count <= '0;
      strobe_close_count <= '0;
    end else begin
      for (int d = 0; d < NUM_DS3; d++) begin
        ds3_pop_count[d] <= update_hot[d] ? VISIT_COUNT_W'(visit2.taken) : '0;
        for (int j = 0; j < DS2_PER_DS3; j++) begin
          ds2_push_count[7 * d + j] <= (update_hot[d] && visit2.push_any[j]) ? VISIT_COUNT_W'(1) : '0;
          ds2_push_bits[7 * d + j] <= update_hot[d] ? VISIT_BITS'(push_bit[j]) : '0;
        end
        febe_req[d] <= update_hot[d] && frame_end && state2.error_flag;
        ev_f_err[d] <= update_hot[d] && (state2.mode == FRAMED) && f_bad;
        ev_m_err[d] <= update_hot[d] && (state2.mode == FRAMED) && m_bad;
        ev_p_err[d] <= update_hot[d] && p_bad;
        ev_cp_err[d] <= update_hot[d] && cp_bad;
        ev_febe[d] <= update_hot[d] && febe_bad;
        ev_oof[d] <= update_hot[d] && lose_frame;
        frame_end_strobe[d] <= update_hot[d] && frame_end;
        x2_strobe[d] <= update_hot[d] && x2_seen;
        feac_strobe[d] <= update_hot[d] && feac_seen;
        lose_strobe[d] <= update_hot[d] && lose_frame;
        gain_strobe[d] <= update_hot[d] && gain_frame;
      end
      strobe_bit <= x2_seen ? x_both_zero : overhead_bit;
      strobe_c_zero <= state2.c_zero;
      strobe_ais_count <= state2.ais_count;
      strobe_close_count <= close_miss_count;
    end
  end

  // Alarms and FEAC of each DS3, from the strobes
  logic [4:0] ais_total;
  logic ais_frame;

  assign ais_total = 5'(strobe_ais_count) + 5'(strobe_close_count);
  assign ais_frame = strobe_c_zero && (ais_total <= 5'd7);

  for (genvar d = 0; d < NUM_DS3; d++) begin : g_alarm
    logic ais_last;
    logic rdi_last;
    logic [14:0] feac_shift;
    logic [15:0] feac_shift_next;
    logic feac_match;
    logic [5:0] feac_word;
    logic feac_synced;
    logic [3:0] feac_phase;
    logic [5:0] feac_candidate;
    logic [3:0] feac_count;

    assign feac_shift_next = {feac_shift, strobe_bit};
    assign feac_match = !feac_shift_next[15] && !feac_shift_next[8] && (feac_shift_next[7:0] == 8'hff);
    assign feac_word = feac_shift_next[14:9];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        st_lof[d] <= 1'b1;
        st_ais[d] <= 1'b0;
        st_rdi[d] <= 1'b0;
        ais_last <= 1'b0;
        rdi_last <= 1'b0;
      end else if (lose_strobe[d]) begin
        st_lof[d] <= 1'b1;
        st_ais[d] <= 1'b0;
        st_rdi[d] <= 1'b0;
        ais_last <= 1'b0;
        rdi_last <= 1'b0;
      end else begin
        if (gain_strobe[d]) begin
          st_lof[d] <= 1'b0;
        end
        if (frame_end_strobe[d]) begin
          ais_last <= ais_frame;
          if (ais_frame && ais_last) begin
            st_ais[d] <= 1'b1;
          end else if (!ais_frame && !ais_last) begin
            st_ais[d] <= 1'b0;
          end
        end
        if (x2_strobe[d]) begin
          rdi_last <= strobe_bit;
          if (strobe_bit && rdi_last) begin
            st_rdi[d] <= 1'b1;
          end else if (!strobe_bit && !rdi_last) begin
            st_rdi[d] <= 1'b0;
          end
        end
      end
    end

    // FEAC codewords are counted on the 16-bit grid of the last match
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feac_shift <= '1;
        feac_synced <= 1'b0;
        feac_phase <= '0;
        feac_candidate <= '0;
        feac_count <= '0;
        st_feac_valid[d] <= 1'b0;
        st_feac_code[d] <= '0;
      end else if (lose_strobe[d]) begin
        feac_shift <= '1;
        feac_synced <= 1'b0;
        feac_count <= '0;
        st_feac_valid[d] <= 1'b0;
      end else if (feac_strobe[d]) begin
        feac_shift <= feac_shift_next[14:0];
        feac_phase <= feac_phase + 4'd1;
        if (st_feac_valid[d]) begin
          if (feac_phase == 4'd15) begin
            feac_phase <= 4'd0;
            if (feac_match && feac_word == st_feac_code[d]) begin
              feac_count <= 4'd0;
            end else if (feac_count == 4'(F_NEEDED - 1)) begin
              st_feac_valid[d] <= 1'b0;
              feac_synced <= 1'b0;
              feac_count <= 4'd0;
            end else begin
              feac_count <= feac_count + 4'd1;
            end
          end
        end else if (feac_synced && feac_phase == 4'd15) begin
          feac_phase <= 4'd0;
          if (feac_match && feac_word == feac_candidate) begin
            feac_count <= feac_count + 4'd1;
            if (feac_count == 4'(F_NEEDED - 1)) begin
              st_feac_valid[d] <= 1'b1;
              st_feac_code[d] <= feac_candidate;
              feac_count <= 4'd0;
            end
          end else if (feac_match) begin
            feac_candidate <= feac_word;
            feac_count <= 4'd1;
          end else begin
            feac_synced <= 1'b0;
            feac_count <= 4'd0;
          end
        end else if (!feac_synced && feac_match) begin
          feac_synced <= 1'b1;
          feac_phase <= 4'd0;
          feac_candidate <= feac_word;
          feac_count <= 4'd1;
        end
      end
    end

    assign rdi_req[d] = st_lof[d] | st_ais[d];
  end

  // One request per macro port and cycle, and never a read of the word being written
  hunt_port_check : assert property (@(posedge clk) disable iff (!rst_n)
      !(hunt_rd_en && hunt_wr_en && hunt_rd_addr == hunt_wr_addr));

  // Requests stay inside the FIFOs
  for (genvar d = 0; d < NUM_DS3; d++) begin : g_ds3_check
    ds3_pop_check : assert property (@(posedge clk) disable iff (!rst_n)
      int'(ds3_pop_count[d]) <= int'(ds3_fill[d]));
  end

  for (genvar n = 0; n < NUM_DS2; n++) begin : g_ds2_check
    ds2_push_check : assert property (@(posedge clk) disable iff (!rst_n)
      int'(ds2_push_count[n]) + int'(ds2_fill[n]) <= DS2_FIFO_DEPTH);
  end

endmodule
