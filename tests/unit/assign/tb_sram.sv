// Single-port memory with the wrappers' timing: read data valid only in the third cycle after the
// request, random in every other cycle. The load port writes at once and stands for a backdoor load.
module tb_sram #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256,
  parameter int ABITS = 8
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [ABITS-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             load,
  input  logic [ABITS-1:0] load_addr,
  input  logic [WIDTH-1:0] load_data,
  output logic             read_now
);

  logic [WIDTH-1:0] mem [DEPTH];
  logic             ce_pin;
  logic             we_pin;
  logic [ABITS-1:0] addr_pin;
  logic [WIDTH-1:0] wdata_pin;
  logic             read_out;
  logic [WIDTH-1:0] q;

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] noise;
    for (int k = 0; k < WIDTH; k += 32) begin
      noise[k +: 32] = $urandom;
    end
    ce_pin <= ce;
    we_pin <= we;
    addr_pin <= addr;
    wdata_pin <= wdata;
    read_out <= ce_pin & ~we_pin;
    if (ce_pin & we_pin) begin
      mem[addr_pin] <= wdata_pin;
    end
    if (ce_pin & ~we_pin) begin
      q <= mem[addr_pin];
    end
    rdata <= read_out ? q : noise;
    if (load) begin
      mem[load_addr] <= load_data;
    end
  end

  assign read_now = ce & ~we;

endmodule
