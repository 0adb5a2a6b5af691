// Pixel lane of the assignment: one column of a chunk, from the window bytes to the pixel's best entry.
// Lane i interpolates B at its own column, takes the absolute difference with A, adds the two previous
// rows of differences kept for its chunk position, and sums its column with the two to its right.
// The last lanes of a chunk only serve their neighbours: PART = 1 stops after the column sum and
// PART = 2 after the share fx * V that the lane to its left needs.
module me_assign_lane #(
  parameter int PART = 0,
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pipe_en,
  input  logic        shift_en,
  input  logic [7:0]  in_a,
  input  logic [7:0]  in_upper,
  input  logic [7:0]  in_lower,
  input  logic [3:0]  fy,
  input  logic [3:0]  fx,
  input  logic [15:0] q_right,
  output logic [15:0] q_out,
  input  logic [9:0]  c_right1,
  input  logic [9:0]  c_right2,
  output logic [9:0]  c_out,
  input  logic        first,
  input  logic [2:0]  index,
  input  logic [11:0] stored_err,
  input  logic [2:0]  stored_index,
  output logic [11:0] best_err,
  output logic [2:0]  best_index
);

  logic pipe_clk;

  me_clock_gate u_pipe_gate (
    .clk(clk),
    .en(pipe_en | rst),
    .test_en(scan_en),
    .gclk(pipe_clk)
  );

  // Window bytes, fractions kept in every lane to keep their fan-out low
  logic [7:0]        upper1;
  logic signed [8:0] step1;
  logic [3:0]        fy1;
  logic [3:0]        fx1;

  always_ff @(posedge pipe_clk) begin
    upper1 <= in_upper;
    step1 <= $signed({1'b0, in_lower}) - $signed({1'b0, in_upper});
    fy1 <= fy;
    fx1 <= fx;
  end

  // Vertical interpolation, 16 * upper + fy * (lower - upper)
  logic signed [13:0] v_full;
  logic [11:0]        v2;
  logic [3:0]         fx2;

  assign v_full = $signed({2'b00, upper1, 4'b0000}) + step1 * $signed({1'b0, fy1});

  always_ff @(posedge pipe_clk) begin
    v2 <= v_full[11:0];
    fx2 <= fx1;
  end

  // Right-hand share of the horizontal interpolation, fx * V
  logic [15:0] q3;
  logic [11:0] v3;

  always_ff @(posedge pipe_clk) begin
    q3 <= v2 * fx2;
    v3 <= v2;
  end

  assign q_out = q3;

  generate
    if (PART < 2) begin : g_column

      logic [7:0] a1;
      logic [7:0] a2;
      logic [7:0] a3;
      logic [7:0] a4;

      always_ff @(posedge pipe_clk) begin
        a1 <= in_a;
        a2 <= a1;
        a3 <= a2;
        a4 <= a3;
      end

      // Horizontal interpolation with rounding, (16 - fx) * V + fx * V_right = 16 * V - q + q_right
      logic [16:0] h_full;
      logic [7:0]  b4;

      assign h_full = {1'b0, v3, 4'b0000} - {1'b0, q3} + {1'b0, q_right} + 17'd128;

      always_ff @(posedge pipe_clk) begin
        b4 <= h_full[15:8];
      end

      // Absolute difference
      logic [8:0] diff;
      logic [7:0] d;

      assign diff = {1'b0, a4} - {1'b0, b4};
      assign d = diff[8] ? (b4 - a4) : diff[7:0];

      // Differences of the two previous rows, one entry per chunk position
      logic shift_clk;

      me_clock_gate u_shift_gate (
        .clk(clk),
        .en(shift_en | rst),
        .test_en(scan_en),
        .gclk(shift_clk)
      );

      logic [DEPTH-1:0][7:0] older;
      logic [DEPTH-1:0][7:0] newer;

      always_ff @(posedge shift_clk) begin
        for (int k = 0; k < DEPTH - 1; k++) begin
          older[k] <= older[k+1];
          newer[k] <= newer[k+1];
        end
        older[DEPTH-1] <= newer[0];
        newer[DEPTH-1] <= d;
      end

      // Column sum over three rows
      logic [9:0] c5;

      always_ff @(posedge pipe_clk) begin
        c5 <= {2'b00, d} + {2'b00, older[0]} + {2'b00, newer[0]};
      end

      assign c_out = c5;

      if (PART == 0) begin : g_pixel

        // Window sum over three columns
        logic [11:0] e6;
        logic        first6;
        logic [2:0]  index6;

        always_ff @(posedge pipe_clk) begin
          e6 <= {2'b00, c5} + {2'b00, c_right1} + {2'b00, c_right2};
          first6 <= first;
          index6 <= index;
        end

        // Best so far, the first candidate always sets it
        logic take;

        assign take = first6 | (e6 < stored_err);
        assign best_err = take ? e6 : stored_err;
        assign best_index = take ? index6 : stored_index;

      end else begin : g_edge

        assign best_err = 12'd0;
        assign best_index = 3'd0;

      end

    end else begin : g_vertical

      assign c_out = 10'd0;
      assign best_err = 12'd0;
      assign best_index = 3'd0;

    end
  endgenerate

endmodule
