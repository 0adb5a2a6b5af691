// Core reset synchronizer with scan bypass
module me_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;
  logic rst_q;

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

  // Scan capture takes the reset straight from the pin. This multiplexer is
  // the only logic that rst_n reaches.
  assign rst = test_mode ? ~rst_n : rst_q;

endmodule
