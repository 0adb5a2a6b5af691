// Core reset synchronizer
module me_reset_sync (
  input  logic clk,
  input  logic rst_n,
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

  // The core reset has no scan bypass. Every core flop resets synchronously, and
  // in scan capture the reset register is on a chain like any other, so the pin
  // reaches nothing but the synchronizer in any mode.
  always_ff @(posedge clk) begin
    rst_q <= ~rst_n_sync;
  end

  // A copy of the reset register for the handshake outputs alone, so that the
  // port paths start at a flop with a light load.
  always_ff @(posedge clk) begin
    hold_q <= ~rst_n_sync;
  end

  assign rst = rst_q;
  assign hold = hold_q;

endmodule
