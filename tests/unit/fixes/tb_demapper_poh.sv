// Unit bench: demapper J1 markers left out and G1 REI-P values, one STS-1 fed byte by byte (+case=markers or rei)
module tb_demapper_poh;
  import lodicule_pkg::*;

  localparam int STS = 1;
  localparam int SPE_BYTES = 783;
  localparam int COLUMNS = 87;
  localparam int LOM_BYTES = 2 * SPE_BYTES;

  // Each byte gets nine visits of its STS-1, enough for the four parts of an I byte at two bits a visit, so a byte
  // has left the demapper's queue before the next one is offered and the alarms can be read per byte.
  localparam int BYTE_CYCLES = 27;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] ds3_slot;

  always #3.7255 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds3_slot <= '0;
    end else begin
      ds3_slot <= ds3_slot == 2'd2 ? 2'd0 : ds3_slot + 2'd1;
    end
  end

  logic fifo_valid = 1'b0;
  logic [STS_DROP_WORD_W-1:0] fifo_data = '0;
  logic fifo_pop;
  logic [NUM_DS3-1:0] st_lom;
  logic [NUM_DS3-1:0] ev_rei;
  logic [NUM_DS3-1:0] ev_j1_move;

  // The DS3 FIFOs are kept empty, so every visit with a byte goes ahead
  rx_demapper dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ds3_slot      (ds3_slot),
    .fifo_pop      (fifo_pop),
    .fifo_data     (fifo_data),
    .fifo_valid    (fifo_valid),
    .ds3_push_count(),
    .ds3_push_bits (),
    .ds3_fill      ('0),
    .rei_req       (),
    .rdi_req       (),
    .st_rdi        (),
    .st_plm        (),
    .st_lom        (st_lom),
    .ev_b3_err     (),
    .ev_par_err    (),
    .ev_rei        (ev_rei),
    .ev_j1_move    (ev_j1_move)
  );

  // Events of every STS-1
  int moves [NUM_DS3];
  int reis [NUM_DS3];
  int pops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < NUM_DS3; d++) begin
        moves[d] += int'(ev_j1_move[d]);
        reis[d] += int'(ev_rei[d]);
      end
      pops += int'(fifo_valid && fifo_pop);
    end
  end

  int errors = 0;
  int sent = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      if (errors < 20) begin
        $display("ERROR byte %0d: %s", sent, what);
      end
      errors++;
    end
  endtask

  // Byte source
  int unmarked = 0;
  logic [7:0] bip = 8'h00;
  logic [7:0] last_bip = 8'h00;
  logic [3:0] rei_field = 4'd0;

  task automatic send(input logic j1, input logic [7:0] value);
    int pops_before;

    pops_before = pops;
    fifo_valid = 1'b1;
    fifo_data = {2'(STS), j1, 1'b0, value};
    @(negedge clk);
    fifo_valid = 1'b0;
    repeat (BYTE_CYCLES - 1) @(negedge clk);
    check(pops == pops_before + 1, "not taken from the drop FIFO");

    sent++;
    unmarked = j1 ? 0 : unmarked + 1;
    check(st_lom[STS] == (unmarked >= LOM_BYTES),
          $sformatf("LOM %0d after %0d bytes without a J1 marker", st_lom[STS], unmarked));
  endtask

  function automatic logic [7:0] spe_byte(int index);
    int row;

    row = index / COLUMNS;
    if (index % COLUMNS != 0) begin
      return 8'($urandom);
    end
    case (row)
      0: return 8'h4c;
      1: return last_bip;
      2: return 8'h04;
      3: return {rei_field, 4'h0};
      default: return 8'h00;
    endcase
  endfunction

  // One SPE, or its first length bytes, with or without the J1 marker
  task automatic send_spe(input logic marked, input int length = SPE_BYTES);
    logic [7:0] value;

    for (int k = 0; k < length; k++) begin
      value = spe_byte(k);
      bip = (k == 0 ? 8'h00 : bip) ^ value;
      send(marked && k == 0, value);
    end
    last_bip = bip;
  endtask

  // J1 markers left out, one to three in a row, then one that really moves
  task automatic run_markers();
    int moves_before;

    send_spe(1'b1);
    send_spe(1'b1);
    for (int missing = 1; missing <= 3; missing++) begin
      moves_before = moves[STS];
      for (int k = 0; k < missing; k++) begin
        send_spe(1'b0);
      end
      send_spe(1'b1);
      send_spe(1'b1);
      if (moves[STS] != moves_before) begin
        $display("ERROR %0d missing J1 marker(s) gave %0d J1 moves, expected 0", missing, moves[STS] - moves_before);
        errors++;
      end
    end

    moves_before = moves[STS];
    send_spe(1'b1, SPE_BYTES - 83);
    send_spe(1'b1);
    send_spe(1'b1);
    send(1'b1, 8'h4c);
    if (moves[STS] != moves_before + 1) begin
      $display("ERROR %0d J1 moves for a short SPE, expected 1", moves[STS] - moves_before);
      errors++;
    end
  endtask

  // REI-P of 1 to 8 counts, 0 and 9 to 15 count nothing
  task automatic run_rei();
    int reis_before;
    int counted;

    send_spe(1'b1);

    // 0, then 1 to 8 alternating with 9 to 15, then 0
    for (int k = 0; k < 17; k++) begin
      rei_field = k % 2 == 1 ? 4'(k / 2 + 1) : (k == 0 || k == 16 ? 4'd0 : 4'(k / 2 + 8));
      reis_before = reis[STS];
      send_spe(1'b1);
      counted = rei_field >= 4'd1 && rei_field <= 4'd8;
      if (reis[STS] - reis_before != counted) begin
        $display("ERROR %0d REI-P events for a G1 REI-P field of %0d, expected %0d", reis[STS] - reis_before,
                 rei_field, counted);
        errors++;
      end
    end
    send(1'b1, 8'h4c);
  endtask

  initial begin
    string name;
    int want_moves;
    int want_reis;

    if (!$value$plusargs("case=%s", name)) begin
      name = "markers";
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    case (name)
      "markers": run_markers();
      "rei": run_rei();
      default: begin
        $display("ERROR unknown case %s", name);
        errors++;
      end
    endcase
    repeat (30) @(negedge clk);

    for (int d = 0; d < NUM_DS3; d++) begin
      if (d != STS && moves[d] + reis[d] != 0) begin
        $display("ERROR events on STS-1 #%0d, which carries no bytes", d + 1);
        errors++;
      end
    end

    // Totals: the one short SPE moves J1, and eight G1 bytes carry 1 to 8
    want_moves = name == "markers" ? 1 : 0;
    want_reis = name == "rei" ? 8 : 0;
    if (moves[STS] != want_moves || reis[STS] != want_reis) begin
      errors++;
    end

    if (errors == 0) begin
      $display("PASS demapper %s: %0d bytes, %0d J1 moves, %0d REI-P events", name, sent, moves[STS], reis[STS]);
      $finish;
    end else begin
      $display("FAIL demapper %s: %0d J1 moves, expected %0d, %0d REI-P events, expected %0d", name, moves[STS],
               want_moves, reis[STS], want_reis);
      $fatal(1);
    end
  end

endmodule
