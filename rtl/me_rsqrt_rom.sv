// Seed table for the reciprocal square root, with the seed squared for the Newton step
module me_rsqrt_rom (
  input  logic [4:0]  index,
  output logic [14:0] y0,
  output logic [29:0] y0_square
);

  // Y0[i] = round(8192 / sqrt((i + 0.5) / 64)), i = 4..31
  always_comb begin
    case (index)
      5'd4: begin
        y0 = 15'd30894;
        y0_square = 30'd954439236;
      end
      5'd5: begin
        y0 = 15'd27945;
        y0_square = 30'd780923025;
      end
      5'd6: begin
        y0 = 15'd25705;
        y0_square = 30'd660747025;
      end
      5'd7: begin
        y0 = 15'd23930;
        y0_square = 30'd572644900;
      end
      5'd8: begin
        y0 = 15'd22479;
        y0_square = 30'd505305441;
      end
      5'd9: begin
        y0 = 15'd21263;
        y0_square = 30'd452115169;
      end
      5'd10: begin
        y0 = 15'd20225;
        y0_square = 30'd409050625;
      end
      5'd11: begin
        y0 = 15'd19326;
        y0_square = 30'd373494276;
      end
      5'd12: begin
        y0 = 15'd18536;
        y0_square = 30'd343583296;
      end
      5'd13: begin
        y0 = 15'd17837;
        y0_square = 30'd318158569;
      end
      5'd14: begin
        y0 = 15'd17211;
        y0_square = 30'd296218521;
      end
      5'd15: begin
        y0 = 15'd16646;
        y0_square = 30'd277089316;
      end
      5'd16: begin
        y0 = 15'd16134;
        y0_square = 30'd260305956;
      end
      5'd17: begin
        y0 = 15'd15666;
        y0_square = 30'd245423556;
      end
      5'd18: begin
        y0 = 15'd15237;
        y0_square = 30'd232166169;
      end
      5'd19: begin
        y0 = 15'd14841;
        y0_square = 30'd220255281;
      end
      5'd20: begin
        y0 = 15'd14474;
        y0_square = 30'd209496676;
      end
      5'd21: begin
        y0 = 15'd14134;
        y0_square = 30'd199769956;
      end
      5'd22: begin
        y0 = 15'd13816;
        y0_square = 30'd190881856;
      end
      5'd23: begin
        y0 = 15'd13519;
        y0_square = 30'd182763361;
      end
      5'd24: begin
        y0 = 15'd13240;
        y0_square = 30'd175297600;
      end
      5'd25: begin
        y0 = 15'd12978;
        y0_square = 30'd168428484;
      end
      5'd26: begin
        y0 = 15'd12731;
        y0_square = 30'd162078361;
      end
      5'd27: begin
        y0 = 15'd12497;
        y0_square = 30'd156175009;
      end
      5'd28: begin
        y0 = 15'd12276;
        y0_square = 30'd150700176;
      end
      5'd29: begin
        y0 = 15'd12066;
        y0_square = 30'd145588356;
      end
      5'd30: begin
        y0 = 15'd11867;
        y0_square = 30'd140825689;
      end
      5'd31: begin
        y0 = 15'd11677;
        y0_square = 30'd136352329;
      end
      default: begin
        y0 = 15'd0;
        y0_square = 30'd0;
      end
    endcase
  end

endmodule
