// Clock edges and gated clock edges of every sg13g2_slgcp_1, printed when the run ends
module enable_probe (
  input logic CLK,
  input logic GCLK
);

  longint unsigned edges = 0;
  longint unsigned open = 0;

  // The time-zero edge that --x-initial-edge adds to every clock is left out
  always @(posedge CLK) if ($realtime > 0) edges <= edges + 1;

  always @(posedge GCLK) if ($realtime > 0) open <= open + 1;

  final $display("ENABLE_PROBE %m %0d %0d", edges, open);

endmodule

bind sg13g2_slgcp_1 enable_probe u_enable_probe (
  .CLK (CLK),
  .GCLK(GCLK)
);
