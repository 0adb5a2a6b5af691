// Radix-4 butterfly, y[u] = sum over n of x[n] * (-j)^(n*u)
module me_fft_butterfly #(
  parameter int WIDTH = 24
) (
  input  logic signed [WIDTH-1:0]   x0_re,
  input  logic signed [WIDTH-1:0]   x0_im,
  input  logic signed [WIDTH-1:0]   x1_re,
  input  logic signed [WIDTH-1:0]   x1_im,
  input  logic signed [WIDTH-1:0]   x2_re,
  input  logic signed [WIDTH-1:0]   x2_im,
  input  logic signed [WIDTH-1:0]   x3_re,
  input  logic signed [WIDTH-1:0]   x3_im,
  output logic signed [WIDTH+1:0]   y0_re,
  output logic signed [WIDTH+1:0]   y0_im,
  output logic signed [WIDTH+1:0]   y1_re,
  output logic signed [WIDTH+1:0]   y1_im,
  output logic signed [WIDTH+1:0]   y2_re,
  output logic signed [WIDTH+1:0]   y2_im,
  output logic signed [WIDTH+1:0]   y3_re,
  output logic signed [WIDTH+1:0]   y3_im
);

  logic signed [WIDTH:0] even_sum_re;
  logic signed [WIDTH:0] even_sum_im;
  logic signed [WIDTH:0] even_diff_re;
  logic signed [WIDTH:0] even_diff_im;
  logic signed [WIDTH:0] odd_sum_re;
  logic signed [WIDTH:0] odd_sum_im;
  logic signed [WIDTH:0] odd_diff_re;
  logic signed [WIDTH:0] odd_diff_im;

  // first radix-2 level
  assign even_sum_re = (WIDTH+1)'(x0_re) + (WIDTH+1)'(x2_re);
  assign even_sum_im = (WIDTH+1)'(x0_im) + (WIDTH+1)'(x2_im);
  assign even_diff_re = (WIDTH+1)'(x0_re) - (WIDTH+1)'(x2_re);
  assign even_diff_im = (WIDTH+1)'(x0_im) - (WIDTH+1)'(x2_im);
  assign odd_sum_re = (WIDTH+1)'(x1_re) + (WIDTH+1)'(x3_re);
  assign odd_sum_im = (WIDTH+1)'(x1_im) + (WIDTH+1)'(x3_im);
  assign odd_diff_re = (WIDTH+1)'(x1_re) - (WIDTH+1)'(x3_re);
  assign odd_diff_im = (WIDTH+1)'(x1_im) - (WIDTH+1)'(x3_im);

  // second level, odd difference rotated by -j
  assign y0_re = (WIDTH+2)'(even_sum_re) + (WIDTH+2)'(odd_sum_re);
  assign y0_im = (WIDTH+2)'(even_sum_im) + (WIDTH+2)'(odd_sum_im);
  assign y1_re = (WIDTH+2)'(even_diff_re) + (WIDTH+2)'(odd_diff_im);
  assign y1_im = (WIDTH+2)'(even_diff_im) - (WIDTH+2)'(odd_diff_re);
  assign y2_re = (WIDTH+2)'(even_sum_re) - (WIDTH+2)'(odd_sum_re);
  assign y2_im = (WIDTH+2)'(even_sum_im) - (WIDTH+2)'(odd_sum_im);
  assign y3_re = (WIDTH+2)'(even_diff_re) - (WIDTH+2)'(odd_diff_im);
  assign y3_im = (WIDTH+2)'(even_diff_im) + (WIDTH+2)'(odd_diff_re);

endmodule
