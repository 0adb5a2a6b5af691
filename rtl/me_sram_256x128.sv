// 256x128 SRAM wrapper with the BIST multiplexer and read comparator
module me_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_error
);

  localparam int WIDTH = 128;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;
  logic [2:0]       check;
  logic [2:0]       expected;

  // Input registers at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else if (bist_en) begin
      macro_ce <= bist_ce;
      macro_we <= bist_we;
    end else begin
      macro_ce <= ce;
      macro_we <= we;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en) begin
      macro_addr <= bist_addr;
      macro_wdata <= {WIDTH{bist_data}};
    end else begin
      macro_addr <= addr;
      macro_wdata <= wdata;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out (macro_rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (macro_ce)
  );

  // Read register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // BIST read check, delayed to meet its read data
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 3'b000;
    end else begin
      check <= {check[1:0], bist_en & bist_ce & ~bist_we};
    end
  end

  always_ff @(posedge clk) begin
    expected <= {expected[1:0], bist_data};
  end

  // Compare with the all-0 or all-1 background
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= check[2] & (rdata != {WIDTH{expected[2]}});
    end
  end

endmodule
