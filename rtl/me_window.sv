// Two-dimensional Hann window for the forward row passes
//
// The weight ww = (w10[x] * w10[y]) >> 10 is built over three register stages
// from the tile coordinates given with the read address, so only the pixel
// multiply is left for the cycle in which the read data arrives. Note that
// w10[16] and w10[48] differ by one, so the table is not folded.
module me_window (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  x,
  input  logic [5:0]  y,
  input  logic [7:0]  pixel,
  output logic [14:0] sample
);

  logic [9:0]  weight_x;
  logic [9:0]  weight_y;
  logic [19:0] weight_product;
  logic [9:0]  weight_xy;
  logic [9:0]  weight_select;
  logic [17:0] sample_full;

  // Hann table, round(1023 * sin(pi * i / 64)^2)
  function automatic logic [9:0] w10(input logic [5:0] index);
    case (index)
      6'd0:  w10 = 10'd0;
      6'd1:  w10 = 10'd2;
      6'd2:  w10 = 10'd10;
      6'd3:  w10 = 10'd22;
      6'd4:  w10 = 10'd39;
      6'd5:  w10 = 10'd60;
      6'd6:  w10 = 10'd86;
      6'd7:  w10 = 10'd116;
      6'd8:  w10 = 10'd150;
      6'd9:  w10 = 10'd187;
      6'd10: w10 = 10'd227;
      6'd11: w10 = 10'd270;
      6'd12: w10 = 10'd316;
      6'd13: w10 = 10'd363;
      6'd14: w10 = 10'd412;
      6'd15: w10 = 10'd461;
      6'd16: w10 = 10'd511;
      6'd17: w10 = 10'd562;
      6'd18: w10 = 10'd611;
      6'd19: w10 = 10'd660;
      6'd20: w10 = 10'd707;
      6'd21: w10 = 10'd753;
      6'd22: w10 = 10'd796;
      6'd23: w10 = 10'd836;
      6'd24: w10 = 10'd873;
      6'd25: w10 = 10'd907;
      6'd26: w10 = 10'd937;
      6'd27: w10 = 10'd963;
      6'd28: w10 = 10'd984;
      6'd29: w10 = 10'd1001;
      6'd30: w10 = 10'd1013;
      6'd31: w10 = 10'd1021;
      6'd32: w10 = 10'd1023;
      6'd33: w10 = 10'd1021;
      6'd34: w10 = 10'd1013;
      6'd35: w10 = 10'd1001;
      6'd36: w10 = 10'd984;
      6'd37: w10 = 10'd963;
      6'd38: w10 = 10'd937;
      6'd39: w10 = 10'd907;
      6'd40: w10 = 10'd873;
      6'd41: w10 = 10'd836;
      6'd42: w10 = 10'd796;
      6'd43: w10 = 10'd753;
      6'd44: w10 = 10'd707;
      6'd45: w10 = 10'd660;
      6'd46: w10 = 10'd611;
      6'd47: w10 = 10'd562;
      6'd48: w10 = 10'd512;
      6'd49: w10 = 10'd461;
      6'd50: w10 = 10'd412;
      6'd51: w10 = 10'd363;
      6'd52: w10 = 10'd316;
      6'd53: w10 = 10'd270;
      6'd54: w10 = 10'd227;
      6'd55: w10 = 10'd187;
      6'd56: w10 = 10'd150;
      6'd57: w10 = 10'd116;
      6'd58: w10 = 10'd86;
      6'd59: w10 = 10'd60;
      6'd60: w10 = 10'd39;
      6'd61: w10 = 10'd22;
      6'd62: w10 = 10'd10;
      6'd63: w10 = 10'd2;
    endcase
  endfunction

  // stage 1: table lookups
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_x <= 10'd0;
      weight_y <= 10'd0;
    end else begin
      weight_x <= w10(x);
      weight_y <= w10(y);
    end
  end

  // stage 2: separable product
  assign weight_product = weight_x * weight_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_xy <= '0;
    end else begin
      weight_xy <= weight_product[19:10];
    end
  end

  // stage 3: align with the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_select <= '0;
    end else begin
      weight_select <= weight_xy;
    end
  end

  // pixel weighting in the select cycle
  assign sample_full = pixel * weight_select;
  assign sample = sample_full[17:3];

endmodule
