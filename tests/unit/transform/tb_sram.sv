// Behavioural 256x128 memory with the wrapper's request-to-data timing, unit bench only
//
// Requests are registered as at the wrapper pins, the array acts one cycle
// later, and the read register gives the data three cycles after the request.
// The read register holds random data after any cycle without a read, so a
// user that takes data outside its one valid cycle fails the compare.
module tb_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] mem [256];
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [127:0] array_out;

  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  always_ff @(posedge clk) begin
    if (ce_q && we_q) begin
      mem[addr_q] <= wdata_q;
      array_out <= {$urandom, $urandom, $urandom, $urandom};
    end else if (ce_q) begin
      array_out <= mem[addr_q];
    end else begin
      array_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always_ff @(posedge clk) begin
    rdata <= array_out;
  end

endmodule
