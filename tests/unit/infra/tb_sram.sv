// SRAM wrapper testbench: functional timing and the BIST port of all three wrappers
module tb_sram;

  localparam int CLK_HALF = 470;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = 8'd0;
  logic [255:0] wdata = 256'd0;
  logic         bist_en = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = 8'd0;
  logic         bist_data = 1'b0;
  logic [127:0] rdata_wide;
  logic [255:0] rdata_deep;
  logic [63:0]  rdata_narrow;
  logic [2:0]   bist_error;

  `include "check_tasks.svh"

  me_sram_256x128 u_wide (
    .clk       (clk),
    .rst       (rst),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata[127:0]),
    .rdata     (rdata_wide),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[0])
  );

  me_sram_64x256 u_deep (
    .clk       (clk),
    .rst       (rst),
    .ce        (ce),
    .we        (we),
    .addr      (addr[5:0]),
    .wdata     (wdata),
    .rdata     (rdata_deep),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[5:0]),
    .bist_data (bist_data),
    .bist_error(bist_error[1])
  );

  me_sram_256x64 u_narrow (
    .clk       (clk),
    .rst       (rst),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata[63:0]),
    .rdata     (rdata_narrow),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[2])
  );

  always #(CLK_HALF) clk = ~clk;

  // Reference contents
  logic [127:0] ref_wide [256];
  logic [255:0] ref_deep [64];
  logic [63:0]  ref_narrow [256];

  // Read data expected per cycle
  int           cycle = 0;
  logic [127:0] want_wide [int];
  logic [255:0] want_deep [int];
  logic [63:0]  want_narrow [int];
  int           error_due [int];
  int           reads_checked = 0;

  always @(posedge clk) begin
    cycle++;
    #(1);
    if (want_wide.exists(cycle)) begin
      check(rdata_wide === want_wide[cycle], $sformatf("256x128 read data in cycle %0d", cycle));
      check(rdata_deep === want_deep[cycle], $sformatf("64x256 read data in cycle %0d", cycle));
      check(rdata_narrow === want_narrow[cycle], $sformatf("256x64 read data in cycle %0d", cycle));
      reads_checked++;
    end
    if (bist_en || error_due.exists(cycle)) begin
      if (error_due.exists(cycle)) begin
        check(bist_error === 3'b111, $sformatf("BIST mismatch reported in cycle %0d", cycle));
      end else begin
        check(bist_error === 3'b000, $sformatf("no BIST mismatch in cycle %0d", cycle));
      end
    end
  end

  // One request per cycle, given just after the rising edge. The read data
  // of a request in cycle n is checked in cycle n + 3.
  task automatic request(input bit enable, input bit write, input bit [7:0] address,
                         input bit [255:0] data);
    @(posedge clk);
    #(100);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    if (enable && write) begin
      ref_wide[address] = data[127:0];
      ref_deep[address[5:0]] = data;
      ref_narrow[address] = data[63:0];
    end
    if (enable && !write) begin
      want_wide[cycle + 3] = ref_wide[address];
      want_deep[cycle + 3] = ref_deep[address[5:0]];
      want_narrow[cycle + 3] = ref_narrow[address];
    end
  endtask

  task automatic bist_request(input bit write, input bit [7:0] address, input bit data,
                              input bit mismatch);
    @(posedge clk);
    #(100);
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = address;
    bist_data = data;
    if (write) begin
      ref_wide[address] = {128{data}};
      ref_deep[address[5:0]] = {256{data}};
      ref_narrow[address] = {64{data}};
    end
    if (mismatch) begin
      error_due[cycle + 4] = 1;
    end
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    #(100);
    rst = 1'b0;

    // Fill the 64 words that every wrapper holds, then read them back
    for (int a = 0; a < 64; a++) begin
      request(1'b1, 1'b1, 8'(a), random_word());
    end
    for (int a = 0; a < 64; a++) begin
      request(1'b1, 1'b0, 8'(a), 256'd0);
    end

    // Random traffic with read after write in the next cycle and idle gaps
    for (int i = 0; i < 4000; i++) begin
      int          kind;
      logic [7:0]  address;
      address = 8'($urandom_range(63));
      kind = $urandom_range(9);
      if (kind < 3) begin
        request(1'b1, 1'b1, address, random_word());
        request(1'b1, 1'b0, address, 256'd0);
      end else if (kind < 7) begin
        request(1'b1, 1'b0, address, 256'd0);
      end else begin
        request(1'b0, 1'b0, 8'd0, 256'd0);
      end
    end
    request(1'b0, 1'b0, 8'd0, 256'd0);

    // Read data holds while no read follows
    request(1'b1, 1'b0, 8'd7, 256'd0);
    for (int i = 1; i < 6; i++) begin
      request(1'b0, 1'b0, 8'd0, 256'd0);
      want_wide[cycle + 3] = ref_wide[7];
      want_deep[cycle + 3] = ref_deep[7];
      want_narrow[cycle + 3] = ref_narrow[7];
    end

    // BIST owns the port while bist_en is high; functional requests are ignored
    @(posedge clk);
    #(100);
    bist_en = 1'b1;
    for (int a = 0; a < 8; a++) begin
      bist_request(1'b1, 8'(a), a[0], 1'b0);
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(a);
      wdata = random_word();
    end
    ce = 1'b0;
    we = 1'b0;
    for (int a = 0; a < 8; a++) begin
      bist_request(1'b0, 8'(a), a[0], 1'b0);
    end
    for (int a = 0; a < 8; a++) begin
      bist_request(1'b0, 8'(a), ~a[0], 1'b1);
    end
    bist_request(1'b1, 8'd3, 1'b0, 1'b0);
    bist_request(1'b0, 8'd3, 1'b0, 1'b0);
    bist_request(1'b0, 8'd3, 1'b1, 1'b1);
    @(posedge clk);
    #(100);
    bist_ce = 1'b0;
    bist_we = 1'b0;
    repeat (6) @(posedge clk);
    #(100);
    bist_en = 1'b0;

    // The functional port sees the BIST backgrounds
    for (int a = 0; a < 8; a++) begin
      request(1'b1, 1'b0, 8'(a), 256'd0);
    end
    request(1'b0, 1'b0, 8'd0, 256'd0);
    repeat (5) @(posedge clk);

    check(reads_checked > 2500, $sformatf("%0d reads checked", reads_checked));
    finish_test("tb_sram");
  end

endmodule
