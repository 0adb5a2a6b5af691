// Simulation model of the fakeram_256x128 macro
//
// A write replaces the addressed word and rd_out returns the word as it was
// before the edge. With ce_in low, rd_out keeps its value.
//
// Fault injection for memory BIST runs: the plusarg +sram_fault=TEXT makes
// bit 0 of word 5 stuck at 1 in every instance whose hierarchical name (%m)
// contains TEXT, for example +sram_fault=u_spectrum_2.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  reg        stuck;
  string     fault_name;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      stuck = contains($sformatf("%m"), fault_name);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {127'd0, stuck && (addr_in == 8'd5)};
    end
  end

endmodule
