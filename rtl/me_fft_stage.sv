// Radix-4 single-path delay feedback stage
//
// Samples arrive in order, 4*DELAY to a period. In the first three quarters they are pushed into a
// feedback line of 3*DELAY words while the line sends out the results y1..y3 of the previous period.
// In the last quarter the butterfly takes the three stored samples and the incoming one, sends y0 at
// once and writes y1..y3 back into the line, so output position u*DELAY + i holds y[u] of group i.
// With TWIDDLE set, that output is rotated by W^(i*u*16/DELAY) and shifted right by 16 on the way out.
module me_fft_stage #(
  parameter int DELAY     = 16,
  parameter int WIDTH     = 24,
  parameter bit TWIDDLE   = 1'b1,
  parameter int OUT_WIDTH = TWIDDLE ? WIDTH : WIDTH + 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic signed [WIDTH-1:0]     in_re,
  input  logic signed [WIDTH-1:0]     in_im,
  output logic                        out_valid,
  output logic                        out_next_valid,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic                        busy
);

  localparam int LINE = 3 * DELAY;
  localparam int SUM_WIDTH = WIDTH + 2;
  localparam int PHASE_BITS = $clog2(4 * DELAY);
  localparam int PIPE = TWIDDLE ? LINE + 4 : LINE + 1;

  // sample valid, bit k is k+1 cycles behind the input
  logic [PIPE-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[PIPE-2:0], in_valid};
  end

  assign out_valid = valid_pipe[PIPE-1];
  assign out_next_valid = valid_pipe[PIPE-2];
  assign busy = |valid_pipe;

  // input phase, restarted by the first sample after a gap
  logic [PHASE_BITS-1:0] phase_q;
  logic [PHASE_BITS-1:0] phase;
  logic                  last_quarter;

  assign phase = (in_valid && !valid_pipe[0]) ? '0 : phase_q + 1'b1;
  assign last_quarter = (phase[PHASE_BITS-1 -: 2] == 2'b11);

  always_ff @(posedge clk) begin
    if (rst) phase_q <= '0;
    else phase_q <= phase;
  end

  // butterfly on the line taps and the incoming sample
  logic signed [SUM_WIDTH-1:0] line_re [LINE];
  logic signed [SUM_WIDTH-1:0] line_im [LINE];
  logic signed [SUM_WIDTH-1:0] y0_re;
  logic signed [SUM_WIDTH-1:0] y0_im;
  logic signed [SUM_WIDTH-1:0] y1_re;
  logic signed [SUM_WIDTH-1:0] y1_im;
  logic signed [SUM_WIDTH-1:0] y2_re;
  logic signed [SUM_WIDTH-1:0] y2_im;
  logic signed [SUM_WIDTH-1:0] y3_re;
  logic signed [SUM_WIDTH-1:0] y3_im;

  me_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly (
    .x0_re (line_re[LINE-1][WIDTH-1:0]),
    .x0_im (line_im[LINE-1][WIDTH-1:0]),
    .x1_re (line_re[2*DELAY-1][WIDTH-1:0]),
    .x1_im (line_im[2*DELAY-1][WIDTH-1:0]),
    .x2_re (line_re[DELAY-1][WIDTH-1:0]),
    .x2_im (line_im[DELAY-1][WIDTH-1:0]),
    .x3_re (in_re),
    .x3_im (in_im),
    .y0_re (y0_re),
    .y0_im (y0_im),
    .y1_re (y1_re),
    .y1_im (y1_im),
    .y2_re (y2_re),
    .y2_im (y2_im),
    .y3_re (y3_re),
    .y3_im (y3_im)
  );

  // feedback line, loaded at 0, DELAY and 2*DELAY in the last quarter
  always_ff @(posedge clk) begin
    line_re[0] <= last_quarter ? y3_re : SUM_WIDTH'(in_re);
    line_im[0] <= last_quarter ? y3_im : SUM_WIDTH'(in_im);
    for (int p = 1; p < LINE; p++) begin
      if (p == DELAY) begin
        line_re[p] <= last_quarter ? y2_re : line_re[p-1];
        line_im[p] <= last_quarter ? y2_im : line_im[p-1];
      end else if (p == 2 * DELAY) begin
        line_re[p] <= last_quarter ? y1_re : line_re[p-1];
        line_im[p] <= last_quarter ? y1_im : line_im[p-1];
      end else begin
        line_re[p] <= line_re[p-1];
        line_im[p] <= line_im[p-1];
      end
    end
  end

  // result register
  logic signed [SUM_WIDTH-1:0] result_re;
  logic signed [SUM_WIDTH-1:0] result_im;

  always_ff @(posedge clk) begin
    result_re <= last_quarter ? y0_re : line_re[LINE-1];
    result_im <= last_quarter ? y0_im : line_im[LINE-1];
  end

  if (TWIDDLE) begin : g_rotate
    localparam int SPLIT = 13;
    localparam int HIGH_BITS = SUM_WIDTH - SPLIT;
    localparam int SUM_BITS = SUM_WIDTH + 17;

    // output position of the sample entering the result register
    logic [PHASE_BITS-1:0] position_q;
    logic [PHASE_BITS-1:0] position;
    logic [1:0]            group;
    logic [PHASE_BITS-3:0] offset;
    logic [5:0]            index;

    assign position = (valid_pipe[LINE-1] && !valid_pipe[LINE]) ? '0 : position_q + 1'b1;
    assign group = position[PHASE_BITS-1 -: 2];
    assign offset = position[PHASE_BITS-3:0];
    assign index = 6'(offset * group * (16 / DELAY));

    always_ff @(posedge clk) begin
      if (rst) position_q <= '0;
      else position_q <= position;
    end

    // table read in step with the result register
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;

    me_twiddle_rom u_twiddle_rom (
      .clk   (clk),
      .index (index),
      .w_re  (twiddle_re),
      .w_im  (twiddle_im)
    );

    // partial products of the upper and lower operand halves
    logic signed [HIGH_BITS-1:0]  high_re;
    logic signed [HIGH_BITS-1:0]  high_im;
    logic signed [SPLIT:0]        low_re;
    logic signed [SPLIT:0]        low_im;

    assign high_re = result_re[SUM_WIDTH-1:SPLIT];
    assign high_im = result_im[SUM_WIDTH-1:SPLIT];
    assign low_re = {1'b0, result_re[SPLIT-1:0]};
    assign low_im = {1'b0, result_im[SPLIT-1:0]};

    // Each product gets a cycle of its own, because a product and a sum together took longer than the period.
    logic signed [HIGH_BITS+15:0] high_re_w_re;
    logic signed [HIGH_BITS+15:0] high_im_w_im;
    logic signed [HIGH_BITS+15:0] high_re_w_im;
    logic signed [HIGH_BITS+15:0] high_im_w_re;
    logic signed [SPLIT+16:0]     low_re_w_re;
    logic signed [SPLIT+16:0]     low_im_w_im;
    logic signed [SPLIT+16:0]     low_re_w_im;
    logic signed [SPLIT+16:0]     low_im_w_re;

    always_ff @(posedge clk) begin
      high_re_w_re <= high_re * twiddle_re;
      high_im_w_im <= high_im * twiddle_im;
      high_re_w_im <= high_re * twiddle_im;
      high_im_w_re <= high_im * twiddle_re;
      low_re_w_re <= low_re * twiddle_re;
      low_im_w_im <= low_im * twiddle_im;
      low_re_w_im <= low_re * twiddle_im;
      low_im_w_re <= low_im * twiddle_re;
    end

    // sums of the partial products
    logic signed [HIGH_BITS+16:0] real_high;
    logic signed [HIGH_BITS+16:0] imag_high;
    logic signed [SPLIT+17:0]     real_low;
    logic signed [SPLIT+17:0]     imag_low;

    always_ff @(posedge clk) begin
      real_high <= (HIGH_BITS+17)'(high_re_w_re) - (HIGH_BITS+17)'(high_im_w_im);
      imag_high <= (HIGH_BITS+17)'(high_re_w_im) + (HIGH_BITS+17)'(high_im_w_re);
      real_low <= (SPLIT+18)'(low_re_w_re) - (SPLIT+18)'(low_im_w_im);
      imag_low <= (SPLIT+18)'(low_re_w_im) + (SPLIT+18)'(low_im_w_re);
    end

    // recombine, shift right by 16
    logic signed [SUM_BITS-1:0] real_sum;
    logic signed [SUM_BITS-1:0] imag_sum;

    assign real_sum = (SUM_BITS'(real_high) <<< SPLIT) + SUM_BITS'(real_low);
    assign imag_sum = (SUM_BITS'(imag_high) <<< SPLIT) + SUM_BITS'(imag_low);

    // The butterfly gains at most 4 in magnitude and |W| is 2^14, so the top bits are sign copies.
    always_ff @(posedge clk) begin
      out_re <= real_sum[16 +: OUT_WIDTH];
      out_im <= imag_sum[16 +: OUT_WIDTH];
    end
  end else begin : g_direct
    assign out_re = result_re;
    assign out_im = result_im;
  end

endmodule
