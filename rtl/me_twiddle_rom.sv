// Q14 twiddle table, W^m = exp(-j*2*pi*m/64), registered output
module me_twiddle_rom (
  input  logic               clk,
  input  logic        [5:0]  index,
  output logic signed [15:0] w_re,
  output logic signed [15:0] w_im
);

  logic signed [15:0] table_re;
  logic signed [15:0] table_im;

  // round(16384 * cos(2*pi*m/64)), -round(16384 * sin(2*pi*m/64))
  always_comb begin
    case (index)
      6'd0 : {table_re, table_im} = {16'sd16384, 16'sd0};
      6'd1 : {table_re, table_im} = {16'sd16305, -16'sd1606};
      6'd2 : {table_re, table_im} = {16'sd16069, -16'sd3196};
      6'd3 : {table_re, table_im} = {16'sd15679, -16'sd4756};
      6'd4 : {table_re, table_im} = {16'sd15137, -16'sd6270};
      6'd5 : {table_re, table_im} = {16'sd14449, -16'sd7723};
      6'd6 : {table_re, table_im} = {16'sd13623, -16'sd9102};
      6'd7 : {table_re, table_im} = {16'sd12665, -16'sd10394};
      6'd8 : {table_re, table_im} = {16'sd11585, -16'sd11585};
      6'd9 : {table_re, table_im} = {16'sd10394, -16'sd12665};
      6'd10: {table_re, table_im} = {16'sd9102, -16'sd13623};
      6'd11: {table_re, table_im} = {16'sd7723, -16'sd14449};
      6'd12: {table_re, table_im} = {16'sd6270, -16'sd15137};
      6'd13: {table_re, table_im} = {16'sd4756, -16'sd15679};
      6'd14: {table_re, table_im} = {16'sd3196, -16'sd16069};
      6'd15: {table_re, table_im} = {16'sd1606, -16'sd16305};
      6'd16: {table_re, table_im} = {16'sd0, -16'sd16384};
      6'd17: {table_re, table_im} = {-16'sd1606, -16'sd16305};
      6'd18: {table_re, table_im} = {-16'sd3196, -16'sd16069};
      6'd19: {table_re, table_im} = {-16'sd4756, -16'sd15679};
      6'd20: {table_re, table_im} = {-16'sd6270, -16'sd15137};
      6'd21: {table_re, table_im} = {-16'sd7723, -16'sd14449};
      6'd22: {table_re, table_im} = {-16'sd9102, -16'sd13623};
      6'd23: {table_re, table_im} = {-16'sd10394, -16'sd12665};
      6'd24: {table_re, table_im} = {-16'sd11585, -16'sd11585};
      6'd25: {table_re, table_im} = {-16'sd12665, -16'sd10394};
      6'd26: {table_re, table_im} = {-16'sd13623, -16'sd9102};
      6'd27: {table_re, table_im} = {-16'sd14449, -16'sd7723};
      6'd28: {table_re, table_im} = {-16'sd15137, -16'sd6270};
      6'd29: {table_re, table_im} = {-16'sd15679, -16'sd4756};
      6'd30: {table_re, table_im} = {-16'sd16069, -16'sd3196};
      6'd31: {table_re, table_im} = {-16'sd16305, -16'sd1606};
      6'd32: {table_re, table_im} = {-16'sd16384, 16'sd0};
      6'd33: {table_re, table_im} = {-16'sd16305, 16'sd1606};
      6'd34: {table_re, table_im} = {-16'sd16069, 16'sd3196};
      6'd35: {table_re, table_im} = {-16'sd15679, 16'sd4756};
      6'd36: {table_re, table_im} = {-16'sd15137, 16'sd6270};
      6'd37: {table_re, table_im} = {-16'sd14449, 16'sd7723};
      6'd38: {table_re, table_im} = {-16'sd13623, 16'sd9102};
      6'd39: {table_re, table_im} = {-16'sd12665, 16'sd10394};
      6'd40: {table_re, table_im} = {-16'sd11585, 16'sd11585};
      6'd41: {table_re, table_im} = {-16'sd10394, 16'sd12665};
      6'd42: {table_re, table_im} = {-16'sd9102, 16'sd13623};
      6'd43: {table_re, table_im} = {-16'sd7723, 16'sd14449};
      6'd44: {table_re, table_im} = {-16'sd6270, 16'sd15137};
      6'd45: {table_re, table_im} = {-16'sd4756, 16'sd15679};
      6'd46: {table_re, table_im} = {-16'sd3196, 16'sd16069};
      6'd47: {table_re, table_im} = {-16'sd1606, 16'sd16305};
      6'd48: {table_re, table_im} = {16'sd0, 16'sd16384};
      6'd49: {table_re, table_im} = {16'sd1606, 16'sd16305};
      6'd50: {table_re, table_im} = {16'sd3196, 16'sd16069};
      6'd51: {table_re, table_im} = {16'sd4756, 16'sd15679};
      6'd52: {table_re, table_im} = {16'sd6270, 16'sd15137};
      6'd53: {table_re, table_im} = {16'sd7723, 16'sd14449};
      6'd54: {table_re, table_im} = {16'sd9102, 16'sd13623};
      6'd55: {table_re, table_im} = {16'sd10394, 16'sd12665};
      6'd56: {table_re, table_im} = {16'sd11585, 16'sd11585};
      6'd57: {table_re, table_im} = {16'sd12665, 16'sd10394};
      6'd58: {table_re, table_im} = {16'sd13623, 16'sd9102};
      6'd59: {table_re, table_im} = {16'sd14449, 16'sd7723};
      6'd60: {table_re, table_im} = {16'sd15137, 16'sd6270};
      6'd61: {table_re, table_im} = {16'sd15679, 16'sd4756};
      6'd62: {table_re, table_im} = {16'sd16069, 16'sd3196};
      6'd63: {table_re, table_im} = {16'sd16305, 16'sd1606};
    endcase
  end

  always_ff @(posedge clk) begin
    w_re <= table_re;
    w_im <= table_im;
  end

endmodule
