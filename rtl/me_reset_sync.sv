// Core reset synchronizer with scan bypass
module me_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic hold
);

  logic rst_n_sync;
  logic rst_q;
  logic hold_q;

  // Both edges of rst_n are synchronized, so the handshake outputs that the
  // reset gates only change on clk edges.
  me_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n_sync;
  end

  // A copy of the reset register for the handshake outputs alone, so that the
  // port paths start at a flop with a light load and never at the pin.
  always_ff @(posedge clk) begin
    hold_q <= ~rst_n_sync;
  end

  assign hold = hold_q;

  // Scan capture takes the reset straight from the pin. This multiplexer is
  // the only logic that rst_n reaches.
  assign rst = test_mode ? ~rst_n : rst_q;

endmodule
