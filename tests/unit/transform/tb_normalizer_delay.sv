// Normalizer with extra output delay, unit bench only
//
// It wraps the normalizer of the design, renamed me_normalizer_core by the run
// script, and adds +norm_extra=N cycles (0 to 3) at its output, so the bench
// can meet every phase of the pass-4 writes against the spectrum reads.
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

  logic               core_valid;
  logic signed [15:0] core_re;
  logic signed [15:0] core_im;
  logic [3:0]         valid_line;
  logic [3:0][15:0]   re_line;
  logic [3:0][15:0]   im_line;
  int                 extra;

  initial begin
    if (!$value$plusargs("norm_extra=%d", extra)) begin
      extra = 0;
    end
  end

  me_normalizer_core u_core (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .b_re     (b_re),
    .b_im     (b_im),
    .a_re     (a_re),
    .a_im     (a_im),
    .floor    (floor),
    .out_valid(core_valid),
    .r_re     (core_re),
    .r_im     (core_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[2:0], core_valid};
    end
    re_line <= {re_line[2:0], core_re};
    im_line <= {im_line[2:0], core_im};
  end

  always_comb begin
    if (extra == 0) begin
      out_valid = core_valid;
      r_re = core_re;
      r_im = core_im;
    end else begin
      out_valid = valid_line[extra - 1];
      r_re = re_line[extra - 1];
      r_im = im_line[extra - 1];
    end
  end

endmodule
