// Parabolic sub-pixel fit of the four peaks, in 1/16 pel
//
// The eight fits (x then y of each entry) run one after another through one
// restoring divider that settles two quotient bits per cycle. A fit takes five
// cycles: operands, dividend and divisor, two division steps and the result.
// A missing entry gives a zero vector, and a zero denominator gives offset 0.
module me_subpixel_fit (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic        [3:0]       peak_valid,
  input  logic        [3:0][15:0] peak_value,
  input  logic        [3:0][5:0]  peak_x,
  input  logic        [3:0][5:0]  peak_y,
  input  logic        [3:0][15:0] peak_up,
  input  logic        [3:0][15:0] peak_down,
  input  logic        [3:0][15:0] peak_left,
  input  logic        [3:0][15:0] peak_right,
  output logic                    done,
  output logic        [3:0][8:0]  vx,
  output logic        [3:0][8:0]  vy
);

  typedef enum logic [2:0] {
    IDLE,
    OPERANDS,
    PREPARE,
    DIVIDE_HIGH,
    DIVIDE_LOW,
    RESULT
  } state_t;

  state_t     state;
  logic [2:0] fit;
  logic [1:0] entry;
  logic       axis_y;

  assign entry = fit[2:1];
  assign axis_y = fit[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fit <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= OPERANDS;
            fit <= 3'd0;
          end
        end
        OPERANDS: state <= PREPARE;
        PREPARE: state <= DIVIDE_HIGH;
        DIVIDE_HIGH: state <= DIVIDE_LOW;
        DIVIDE_LOW: state <= RESULT;
        RESULT: begin
          fit <= fit + 3'd1;
          state <= (fit == 3'd7) ? IDLE : OPERANDS;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // operands, the vertex moves towards the larger neighbour
  logic signed [15:0] centre;
  logic signed [15:0] low_side;
  logic signed [15:0] high_side;
  logic signed [17:0] numerator;
  logic signed [17:0] denominator;

  assign centre = peak_value[entry];
  assign low_side = axis_y ? peak_up[entry] : peak_left[entry];
  assign high_side = axis_y ? peak_down[entry] : peak_right[entry];

  always_ff @(posedge clk) begin
    if (state == OPERANDS) begin
      numerator <= 18'(high_side) - 18'(low_side);
      denominator <= 18'(centre) + 18'(centre) - 18'(low_side) - 18'(high_side);
    end
  end

  // dividend 16 |hi - lo| + den over divisor 2 den
  // A local maximum has |num| <= den, so the quotient is 0..8 and four
  // quotient bits are enough.
  logic [16:0] magnitude;
  logic [21:0] remainder;
  logic [16:0] divisor;
  logic        negative;
  logic        no_offset;
  logic [3:0]  quotient;

  assign magnitude = numerator[17] ? 17'(-numerator) : 17'(numerator);

  // two restoring steps per cycle
  logic [21:0] step_high;
  logic [21:0] step_low;
  logic [21:0] trial_high;
  logic [21:0] trial_low;
  logic        bit_high;
  logic        bit_low;
  logic [1:0]  shift_high;

  assign shift_high = (state == DIVIDE_HIGH) ? 2'd3 : 2'd1;
  assign step_high = {4'd0, divisor, 1'b0} << shift_high;
  assign step_low = {4'd0, divisor, 1'b0} << (shift_high - 2'd1);
  assign bit_high = remainder >= step_high;
  assign trial_high = bit_high ? remainder - step_high : remainder;
  assign bit_low = trial_high >= step_low;
  assign trial_low = bit_low ? trial_high - step_low : trial_high;

  always_ff @(posedge clk) begin
    case (state)
      PREPARE: begin
        remainder <= {magnitude, 4'b0000} + 22'(denominator);
        divisor <= denominator[16:0];
        negative <= numerator[17];
        no_offset <= denominator <= 18'sd0;
      end
      DIVIDE_HIGH: begin
        remainder <= trial_low;
        quotient[3:2] <= {bit_high, bit_low};
      end
      DIVIDE_LOW: begin
        remainder <= trial_low;
        quotient[1:0] <= {bit_high, bit_low};
      end
      default: begin
      end
    endcase
  end

  // v = 16 d + f, with d the peak's displacement
  logic [5:0]        peak_position;
  logic signed [8:0] offset;
  logic signed [8:0] vector;

  assign peak_position = axis_y ? peak_y[entry] : peak_x[entry];
  always_comb begin
    if (no_offset) begin
      offset = 9'sd0;
    end else if (negative) begin
      offset = -9'(quotient);
    end else begin
      offset = 9'(quotient);
    end
  end
  assign vector = {peak_position[4:0], 4'b0000} + offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      vx <= '0;
      vy <= '0;
    end else if (state == RESULT) begin
      if (axis_y) begin
        vy[entry] <= peak_valid[entry] ? vector : 9'd0;
      end else begin
        vx[entry] <= peak_valid[entry] ? vector : 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= (state == RESULT) && (fit == 3'd7);
    end
  end

endmodule
