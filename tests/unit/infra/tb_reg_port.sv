// Register port testbench
module tb_reg_port;

  localparam int CLK_HALF = 470;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        bist_hold = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] floor;
  logic        busy = 1'b0;
  logic        bist_running = 1'b0;
  logic        fifo_nonempty = 1'b0;
  logic        block_sent = 1'b0;
  logic [15:0] last_tag = 16'd0;

  `include "check_tasks.svh"

  me_reg_port u_reg_port (
    .clk          (clk),
    .rst          (rst),
    .hold         (rst),
    .bist_hold    (bist_hold),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .floor        (floor),
    .busy         (busy),
    .bist_running (bist_running),
    .fifo_nonempty(fifo_nonempty),
    .block_sent   (block_sent),
    .last_tag     (last_tag)
  );

  always #(CLK_HALF) clk = ~clk;

  // Inputs change a little after the rising edge
  task automatic step();
    @(posedge clk);
    #(100);
  endtask

  // One transfer. The acknowledge must come in the cycle after the request
  // is first seen and must stay high for that cycle only.
  task automatic access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    check(reg_ack === 1'b0, $sformatf("ack low when request rises (addr %02x)", addr));
    step();
    check(reg_ack === 1'b1, $sformatf("ack one cycle after request (addr %02x)", addr));
    rdata = reg_rdata;
    step();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'hEE;
    reg_wdata = 32'hDEADBEEF;
    check(reg_ack === 1'b0, "ack lasts one cycle");
  endtask

  task automatic expect_read(input bit [7:0] addr, input bit [31:0] value);
    bit [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    check(rdata === value, $sformatf("read %02x = %08x, expected %08x", addr, rdata, value));
  endtask

  task automatic write(input bit [7:0] addr, input bit [31:0] value);
    bit [31:0] rdata;
    access(1'b1, addr, value, rdata);
  endtask

  initial begin
    bit [31:0] rdata;
    int        ack_count;

    // No acknowledge in reset
    reg_req = 1'b1;
    repeat (4) begin
      step();
      check(reg_ack === 1'b0, "no ack in reset");
    end
    reg_req = 1'b0;
    rst = 1'b0;

    // Access in the first cycle after reset
    expect_read(8'h00, 32'h4D4B4D45);

    // Reset values
    expect_read(8'h04, 32'h00000100);
    check(floor === 32'h00000100, "floor output reset value");
    expect_read(8'h08, 32'h0);
    expect_read(8'h0C, 32'h0);
    expect_read(8'h10, 32'h0);
    expect_read(8'h14, 32'h0);

    // Read and write registers
    write(8'h04, 32'h12345678);
    expect_read(8'h04, 32'h12345678);
    check(floor === 32'h12345678, "floor output follows FLOOR");
    write(8'h14, 32'hA5A55A5A);
    expect_read(8'h14, 32'hA5A55A5A);
    expect_read(8'h04, 32'h12345678);

    // Read-only registers ignore writes
    write(8'h00, 32'hFFFFFFFF);
    expect_read(8'h00, 32'h4D4B4D45);
    write(8'h08, 32'hFFFFFFFF);
    expect_read(8'h08, 32'h0);
    write(8'h0C, 32'hFFFFFFFF);
    expect_read(8'h0C, 32'h0);
    write(8'h10, 32'hFFFFFFFF);
    expect_read(8'h10, 32'h0);

    // Unknown and unaligned addresses read 0 and ignore writes
    for (int a = 8'h18; a < 256; a += 4) begin
      write(8'(a), 32'hFFFFFFFF);
      expect_read(8'(a), 32'h0);
    end
    expect_read(8'h05, 32'h0);
    expect_read(8'h16, 32'h0);
    write(8'h05, 32'h0);
    write(8'h15, 32'h0);
    expect_read(8'h04, 32'h12345678);
    expect_read(8'h14, 32'hA5A55A5A);

    // STATUS bits
    busy = 1'b1;
    expect_read(8'h08, 32'h1);
    busy = 1'b0;
    bist_running = 1'b1;
    expect_read(8'h08, 32'h2);
    bist_running = 1'b0;
    fifo_nonempty = 1'b1;
    expect_read(8'h08, 32'h4);
    busy = 1'b1;
    bist_running = 1'b1;
    expect_read(8'h08, 32'h7);
    busy = 1'b0;
    bist_running = 1'b0;
    fifo_nonempty = 1'b0;

    // LAST_TAG
    last_tag = 16'hBEEF;
    expect_read(8'h10, 32'h0000BEEF);

    // BLOCKS counts block_sent pulses and wraps
    block_sent = 1'b1;
    repeat (5) step();
    block_sent = 1'b0;
    expect_read(8'h0C, 32'd5);
    block_sent = 1'b1;
    repeat (65529) step();
    block_sent = 1'b0;
    expect_read(8'h0C, 32'hFFFE);
    block_sent = 1'b1;
    repeat (2) step();
    block_sent = 1'b0;
    expect_read(8'h0C, 32'd0);
    block_sent = 1'b1;
    repeat (3) step();
    block_sent = 1'b0;
    expect_read(8'h0C, 32'd3);

    // BIST hold clears the counter and keeps FLOOR and SCRATCH
    bist_hold = 1'b1;
    bist_running = 1'b1;
    step();
    expect_read(8'h0C, 32'd0);
    expect_read(8'h04, 32'h12345678);
    expect_read(8'h14, 32'hA5A55A5A);
    block_sent = 1'b1;
    step();
    block_sent = 1'b0;
    bist_hold = 1'b0;
    bist_running = 1'b0;
    expect_read(8'h0C, 32'd0);

    // A request held high is acknowledged every second cycle
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    ack_count = 0;
    for (int i = 0; i < 10; i++) begin
      step();
      check(reg_ack === (i % 2 == 0), $sformatf("held request, cycle %0d ack %b", i, reg_ack));
      if (reg_ack === 1'b1) begin
        ack_count++;
        check(reg_rdata === 32'h4D4B4D45, "held request read data");
      end else begin
        check(reg_rdata === 32'h0, "read data is 0 without ack");
      end
    end
    check(ack_count == 5, "five acks in ten cycles");
    reg_req = 1'b0;
    step();

    // Back-to-back writes with the request held: each transfer writes once
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 8'h14;
    reg_wdata = 32'h00000001;
    step();
    check(reg_ack === 1'b1, "first write acknowledged");
    step();
    reg_wdata = 32'h00000002;
    check(reg_ack === 1'b0, "gap cycle");
    step();
    check(reg_ack === 1'b1, "second write acknowledged");
    step();
    reg_req = 1'b0;
    reg_write = 1'b0;
    expect_read(8'h14, 32'h00000002);

    // Reset while a write is being acknowledged: no transfer, setup registers reset
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 8'h14;
    reg_wdata = 32'h77777777;
    step();
    check(reg_ack === 1'b1, "ack before reset");
    rst = 1'b1;
    #(1);
    check(reg_ack === 1'b0, "reset removes ack at once");
    step();
    check(reg_ack === 1'b0, "no ack in reset");
    reg_req = 1'b0;
    reg_write = 1'b0;
    step();
    rst = 1'b0;
    expect_read(8'h14, 32'h0);
    expect_read(8'h04, 32'h00000100);

    finish_test("tb_reg_port");
  end

endmodule
