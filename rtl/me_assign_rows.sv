// Row registers of the assignment: tile A and B rows for the current difference row, and the chunk select.
// Words of the next rows land in staging registers and move up at the end of a step. A B row is stored
// already shifted by the candidate's whole-pixel offset, so that position j holds tile column
// 15 + ix + j. Each word is rotated once and every position takes the same byte of it, only the word
// that writes the position depends on the offset.
module me_assign_rows #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   arrive_a,
  input  logic                   arrive_b,
  input  logic [1:0]             arrive_word,
  input  logic [4:0]             arrive_shift,
  input  logic [127:0]           a_data,
  input  logic [127:0]           b_data,
  input  logic                   promote,
  input  logic [3:0]             chunk,
  output logic [LANES+2:0][7:0]  window_a,
  output logic [LANES+2:0][7:0]  window_upper,
  output logic [LANES+2:0][7:0]  window_lower
);

  localparam int A_WIDTH = 34;
  localparam int B_WIDTH = 35;
  localparam int CHUNKS = 32 / LANES;

  // A staging, tile columns 15 to 48
  logic [A_WIDTH-1:0][7:0] a_stage;

  always_ff @(posedge clk) begin
    if (arrive_a) begin
      case (arrive_word)
        2'd0: a_stage[0] <= a_data[127:120];
        2'd1: a_stage[16:1] <= a_data;
        2'd2: a_stage[32:17] <= a_data;
        default: a_stage[33] <= a_data[7:0];
      endcase
    end
  end

  // B word rotation by the fraction of a word
  logic [3:0]        rotate;
  logic              offset_word;
  logic [15:0][7:0]  b_bytes;
  logic [15:0][7:0]  b_rotated;

  assign rotate = arrive_shift[3:0];
  assign offset_word = arrive_shift[4];
  assign b_bytes = b_data;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      b_rotated[m] = b_bytes[4'(m) + rotate];
    end
  end

  // B staging, position j from the word that holds tile column 15 + ix + j
  logic [B_WIDTH-1:0][7:0] b_stage;
  logic [B_WIDTH-1:0]      b_write;

  always_comb begin
    for (int j = 0; j < B_WIDTH; j++) begin
      logic [2:0] source;
      source = {2'b00, offset_word} + 3'(j / 16) + 3'(({1'b0, 4'(j % 16)} + {1'b0, rotate}) >= 5'd16);
      b_write[j] = arrive_b & (source == {1'b0, arrive_word});
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < B_WIDTH; j++) begin
      if (b_write[j]) begin
        b_stage[j] <= b_rotated[j % 16];
      end
    end
  end

  // Current rows
  logic row_clk;

  me_clock_gate u_row_gate (
    .clk(clk),
    .en(promote | rst),
    .test_en(scan_en),
    .gclk(row_clk)
  );

  logic [A_WIDTH-1:0][7:0] a_row;
  logic [B_WIDTH-1:0][7:0] b_upper;
  logic [B_WIDTH-1:0][7:0] b_lower;

  always_ff @(posedge row_clk) begin
    a_row <= a_stage;
    b_upper <= b_lower;
    b_lower <= b_stage;
  end

  // Chunk select
  always_comb begin
    window_a = '0;
    window_upper = '0;
    window_lower = '0;
    for (int q = 0; q < CHUNKS; q++) begin
      if (chunk == 4'(q)) begin
        for (int i = 0; i < LANES + 3; i++) begin
          if (q * LANES + i < A_WIDTH) begin
            window_a[i] = a_row[q*LANES+i];
          end
          window_upper[i] = b_upper[q*LANES+i];
          window_lower[i] = b_lower[q*LANES+i];
        end
      end
    end
  end

endmodule
