// Cross-power normalizer, R = P / |P| with P = B x conj(A)
//
// We form P exactly, drop bins whose larger component is under the floor, and
// shift P so that its larger component has 15 significant bits. The reciprocal
// square root of the shifted power comes from a seed table and one Newton step,
// and the shifted P times that root gives R with a magnitude of about 2^14. The
// pipeline takes one sample per cycle and has a fixed latency of LATENCY cycles.
module me_normalizer (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic        [31:0] floor,
  output logic               out_valid,
  output logic signed [15:0] r_re,
  output logic signed [15:0] r_im
);

  localparam int LATENCY = 13;
  localparam logic [27:0] THREE_HALVES = 28'd201326592;

  logic [LATENCY:1] valid;

  // input registers
  // The operands arrive through the pass multiplexers, so the first products
  // start from flops of their own.
  logic signed [15:0] b_re_q;
  logic signed [15:0] b_im_q;
  logic signed [15:0] a_re_q;
  logic signed [15:0] a_im_q;

  always_ff @(posedge clk) begin
    b_re_q <= b_re;
    b_im_q <= b_im;
    a_re_q <= a_re;
    a_im_q <= a_im;
  end

  // partial products
  logic signed [31:0] prod_rr;
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_ir;
  logic signed [31:0] prod_ri;

  always_ff @(posedge clk) begin
    prod_rr <= b_re_q * a_re_q;
    prod_ii <= b_im_q * a_im_q;
    prod_ir <= b_im_q * a_re_q;
    prod_ri <= b_re_q * a_im_q;
  end

  // cross power P
  logic signed [32:0] p2_re;
  logic signed [32:0] p2_im;

  always_ff @(posedge clk) begin
    p2_re <= 33'(prod_rr) + 33'(prod_ii);
    p2_im <= 33'(prod_ir) - 33'(prod_ri);
  end

  // magnitudes
  logic signed [32:0] p3_re;
  logic signed [32:0] p3_im;
  logic        [31:0] mag_re;
  logic        [31:0] mag_im;

  always_ff @(posedge clk) begin
    p3_re <= p2_re;
    p3_im <= p2_im;
    mag_re <= p2_re[32] ? 32'(-p2_re) : 32'(p2_re);
    mag_im <= p2_im[32] ? 32'(-p2_im) : 32'(p2_im);
  end

  // floor test and coarse shift by whole bytes
  // The OR of both magnitudes has the bit length of the larger one, so no
  // comparator is needed to find the shift.
  logic [31:0] mag_or;
  logic [1:0]  zero_bytes;
  logic [32:0] coarse_re_full;
  logic [32:0] coarse_im_full;
  logic [31:0] coarse_or_full;
  logic        zero4;
  logic [22:0] coarse_re;
  logic [22:0] coarse_im;
  logic [7:0]  lead_byte;

  assign mag_or = mag_re | mag_im;

  always_comb begin
    if (mag_or[31:24] != 8'd0) begin
      zero_bytes = 2'd0;
    end else if (mag_or[23:16] != 8'd0) begin
      zero_bytes = 2'd1;
    end else if (mag_or[15:8] != 8'd0) begin
      zero_bytes = 2'd2;
    end else begin
      zero_bytes = 2'd3;
    end
  end

  assign coarse_re_full = p3_re << {zero_bytes, 3'b000};
  assign coarse_im_full = p3_im << {zero_bytes, 3'b000};
  assign coarse_or_full = mag_or << {zero_bytes, 3'b000};

  always_ff @(posedge clk) begin
    zero4 <= (mag_or == 32'd0) || ((mag_re < floor) && (mag_im < floor));
    coarse_re <= coarse_re_full[32:10];
    coarse_im <= coarse_im_full[32:10];
    lead_byte <= coarse_or_full[31:24];
  end

  // fine shift inside the leading byte
  logic [2:0]         zero_bits;
  logic [22:0]        fine_re_full;
  logic [22:0]        fine_im_full;
  logic               zero5;
  logic signed [15:0] pr5;
  logic signed [15:0] pi5;

  always_comb begin
    zero_bits = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (lead_byte[i]) begin
        zero_bits = 3'(7 - i);
      end
    end
  end

  assign fine_re_full = coarse_re << zero_bits;
  assign fine_im_full = coarse_im << zero_bits;

  always_ff @(posedge clk) begin
    zero5 <= zero4;
    pr5 <= fine_re_full[22:7];
    pi5 <= fine_im_full[22:7];
  end

  // power of the shifted sample
  // Both components at -2^15 give a power of exactly 2^31, one past the table.
  logic signed [31:0] square_re;
  logic signed [31:0] square_im;
  logic               zero6;
  logic signed [15:0] pr6;
  logic signed [15:0] pi6;
  logic        [31:0] power;

  assign square_re = pr5 * pr5;
  assign square_im = pi5 * pi5;

  always_ff @(posedge clk) begin
    zero6 <= zero5;
    pr6 <= pr5;
    pi6 <= pi5;
    power <= 32'(square_re) + 32'(square_im);
  end

  // seed lookup
  // A power of 2^31 takes the last table entry, index 31.
  logic [4:0]         seed_index;
  logic [14:0]        seed_rom;
  logic [29:0]        seed_square_rom;
  logic               zero7;
  logic signed [15:0] pr7;
  logic signed [15:0] pi7;
  logic [14:0]        seed7;
  logic [29:0]        seed_square;
  logic [15:0]        power_high;

  assign seed_index = power[31] ? 5'd31 : power[30:26];

  me_rsqrt_rom u_rsqrt_rom (
    .index     (seed_index),
    .y0        (seed_rom),
    .y0_square (seed_square_rom)
  );

  always_ff @(posedge clk) begin
    zero7 <= zero6;
    pr7 <= pr6;
    pi7 <= pi6;
    seed7 <= seed_rom;
    seed_square <= seed_square_rom;
    power_high <= power[31:16];
  end

  // power times seed squared, split in halves
  logic               zero8;
  logic signed [15:0] pr8;
  logic signed [15:0] pi8;
  logic [14:0]        seed8;
  logic [29:0]        t2_low;
  logic [29:0]        t2_high;

  always_ff @(posedge clk) begin
    zero8 <= zero7;
    pr8 <= pr7;
    pi8 <= pi7;
    seed8 <= seed7;
    t2_low <= power_high * seed_square[14:0];
    t2_high <= power_high * seed_square[29:15];
  end

  // t3 = 3 * 2^26 - t2
  // The low part's bits under 2^15 never reach bit 16 of the sum, so only
  // its upper half is added.
  logic               zero9;
  logic signed [15:0] pr9;
  logic signed [15:0] pi9;
  logic [14:0]        seed9;
  logic [30:0]        t2_sum;
  logic [27:0]        t3;

  assign t2_sum = 31'(t2_high) + 31'(t2_low[29:15]);

  always_ff @(posedge clk) begin
    zero9 <= zero8;
    pr9 <= pr8;
    pi9 <= pi8;
    seed9 <= seed8;
    t3 <= THREE_HALVES - t2_sum[28:1];
  end

  // seed times t3, split in halves
  logic               zero10;
  logic signed [15:0] pr10;
  logic signed [15:0] pi10;
  logic [28:0]        y1_low;
  logic [28:0]        y1_high;

  always_ff @(posedge clk) begin
    zero10 <= zero9;
    pr10 <= pr9;
    pi10 <= pi9;
    y1_low <= seed9 * t3[13:0];
    y1_high <= seed9 * t3[27:14];
  end

  // refined root
  logic               zero11;
  logic signed [15:0] pr11;
  logic signed [15:0] pi11;
  logic [29:0]        y1_sum;
  logic [15:0]        y1;

  assign y1_sum = 30'(y1_high) + 30'(y1_low[28:14]);

  always_ff @(posedge clk) begin
    zero11 <= zero10;
    pr11 <= pr10;
    pi11 <= pi10;
    y1 <= y1_sum[28:13];
  end

  // output products
  logic signed [16:0] y1_signed;
  logic signed [32:0] out_re_full;
  logic signed [32:0] out_im_full;

  assign y1_signed = {1'b0, y1};
  assign out_re_full = pr11 * y1_signed;
  assign out_im_full = pi11 * y1_signed;

  always_ff @(posedge clk) begin
    if (zero11) begin
      r_re <= 16'sd0;
      r_im <= 16'sd0;
    end else begin
      r_re <= out_re_full[30:15];
      r_im <= out_im_full[30:15];
    end
  end

  // sample valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LATENCY];

endmodule
