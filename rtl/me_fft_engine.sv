// 64-point FFT engine, radix-4 single-path delay feedback
//
// A transform is 64 samples in natural order on consecutive cycles. They are scaled by 64 and pass
// three stages with delays 16, 4 and 1, of which the first two rotate by their twiddles and shift
// right by 16, and leave rounded and saturated to 16 bits in base-4 digit-reversed order. An inverse
// transform conjugates the input and the last butterfly output (stage order and scaling as in the
// FFT chip paper, Sections III and IV.C and the Appendix).
module me_fft_engine (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               in_inverse,
  output logic               start_ok,
  output logic               out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [5:0]         out_index,
  output logic               busy
);

  // input register, three stages and output register; output t leaves LATENCY cycles after input t
  localparam int LATENCY = 1 + (3 * 16 + 4) + (3 * 4 + 4) + (3 * 1 + 1) + 1;

  // clock stops when no sample is inside
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = in_valid || busy || rst;

  me_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // transform start and sample count
  logic       running;
  logic [5:0] input_count;
  logic       start;
  logic       sample_valid;
  logic       inverse_q;
  logic       inverse;

  assign start_ok = !running;
  assign start = in_valid && !running;
  assign sample_valid = start || running;
  assign inverse = start ? in_inverse : inverse_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running <= 1'b0;
      input_count <= '0;
    end else if (sample_valid) begin
      running <= (input_count != 6'd63);
      input_count <= input_count + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) inverse_q <= in_inverse;
  end

  // inverse flag of each transform in flight
  logic [1:0] inverse_fifo;
  logic       write_pointer;
  logic       read_pointer;
  logic       first_next;

  // Two entries suffice because a transform reaches the output before the next but one starts.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (start) write_pointer <= !write_pointer;
      if (first_next) read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) inverse_fifo[write_pointer] <= in_inverse;
  end

  // extension by 64, input conjugate for the inverse
  logic signed [16:0] conjugate_im;
  logic               input_valid;
  logic signed [23:0] input_re;
  logic signed [23:0] input_im;

  assign conjugate_im = inverse ? -17'(in_im) : 17'(in_im);

  always_ff @(posedge gated_clk) begin
    if (rst) input_valid <= 1'b0;
    else input_valid <= sample_valid;
  end

  always_ff @(posedge gated_clk) begin
    input_re <= {{2{in_re[15]}}, in_re, 6'b0};
    input_im <= {conjugate_im[16], conjugate_im, 6'b0};
  end

  // stages
  logic               first_valid;
  logic               first_next_valid;
  logic signed [23:0] first_re;
  logic signed [23:0] first_im;
  logic               first_busy;
  logic               second_valid;
  logic               second_next_valid;
  logic signed [23:0] second_re;
  logic signed [23:0] second_im;
  logic               second_busy;
  logic               third_valid;
  logic               third_next_valid;
  logic signed [25:0] third_re;
  logic signed [25:0] third_im;
  logic               third_busy;

  me_fft_stage #(
    .DELAY     (16),
    .WIDTH     (24),
    .TWIDDLE   (1'b1),
    .OUT_WIDTH (24)
  ) u_stage0 (
    .clk            (gated_clk),
    .rst            (rst),
    .in_valid       (input_valid),
    .in_re          (input_re),
    .in_im          (input_im),
    .out_valid      (first_valid),
    .out_next_valid (first_next_valid),
    .out_re         (first_re),
    .out_im         (first_im),
    .busy           (first_busy)
  );

  me_fft_stage #(
    .DELAY     (4),
    .WIDTH     (24),
    .TWIDDLE   (1'b1),
    .OUT_WIDTH (24)
  ) u_stage1 (
    .clk            (gated_clk),
    .rst            (rst),
    .in_valid       (first_valid),
    .in_re          (first_re),
    .in_im          (first_im),
    .out_valid      (second_valid),
    .out_next_valid (second_next_valid),
    .out_re         (second_re),
    .out_im         (second_im),
    .busy           (second_busy)
  );

  me_fft_stage #(
    .DELAY     (1),
    .WIDTH     (24),
    .TWIDDLE   (1'b0),
    .OUT_WIDTH (26)
  ) u_stage2 (
    .clk            (gated_clk),
    .rst            (rst),
    .in_valid       (second_valid),
    .in_re          (second_re),
    .in_im          (second_im),
    .out_valid      (third_valid),
    .out_next_valid (third_next_valid),
    .out_re         (third_re),
    .out_im         (third_im),
    .busy           (third_busy)
  );

  // position of the last stage output, and its transform's inverse flag
  logic [5:0] position_q;
  logic [5:0] position;
  logic       output_inverse;

  assign position = (third_next_valid && !third_valid) ? '0 : position_q + 1'b1;
  assign first_next = third_next_valid && (position == 6'd0);

  always_ff @(posedge gated_clk) begin
    if (rst) position_q <= '0;
    else position_q <= position;
  end

  always_ff @(posedge gated_clk) begin
    if (first_next) output_inverse <= inverse_fifo[read_pointer];
  end

  // output conjugate, rounding and saturation
  function automatic logic signed [15:0] round_saturate(input logic signed [26:0] value);
    logic signed [26:0] rounded;
    rounded = (value + 27'sd128) >>> 8;
    if (rounded > 27'sd32767) return 16'sh7fff;
    if (rounded < -27'sd32768) return 16'sh8000;
    return rounded[15:0];
  endfunction

  logic signed [26:0] output_re;
  logic signed [26:0] output_im;

  assign output_re = 27'(third_re);
  assign output_im = output_inverse ? -27'(third_im) : 27'(third_im);

  always_ff @(posedge gated_clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= third_valid;
  end

  always_ff @(posedge gated_clk) begin
    out_index <= position_q;
    out_re <= round_saturate(output_re);
    out_im <= round_saturate(output_im);
  end

  assign busy = running || input_valid || first_busy || second_busy || third_busy || out_valid;

endmodule
