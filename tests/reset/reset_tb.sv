// Four-state reset run: no control output may be unknown once the resets end
module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 0.4705ns;
  localparam int RESET_EDGES = 3;
  localparam int TRST_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;
  localparam int ACK_LIMIT = 16;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D4_5001;

  // Register reads after reset: address and reset value
  localparam int READS = 7;
  localparam logic [7:0] READ_ADDR [READS] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h40};
  localparam logic [31:0] READ_VALUE [READS] = '{32'h4D4B_4D45, 32'h0000_0100, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

  // PEAK_MIN, read first with +peak_min, since releases before 1.1 do not have it
  localparam logic [7:0] PEAK_MIN_ADDR = 8'h18;
  localparam logic [31:0] PEAK_MIN_RESET = 32'h0000_8000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tile_valid = 1'b0;
  logic         tile_ready;
  logic [127:0] tile_data = 'x;
  logic [15:0]  tile_tag = 'x;
  logic         vec_valid;
  logic         vec_ready = 1'b0;
  logic [63:0]  vec_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'bx;
  logic [7:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;

  mikkeli_me dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data (tile_data),
    .tile_tag  (tile_tag),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n)
  );

  tap_master tap (
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .trst_n(trst_n),
    .tdo   (tdo)
  );

  always #(CLK_HALF) clk = ~clk;

  // In a stitched netlist scan_out is the last cell of its chain, which functional operation leaves
  // undefined, so it is checked only where the design ties it low
  bit scan_stitched = 1'b0;
  bit check_peak_min = 1'b0;

  int errors = 0;
  int reported = 0;
  int checked_cycles = 0;
  bit core_checking = 1'b0;
  bit tap_checking = 1'b0;
  int reset_edges = 0;

  task automatic error(input string text);
    errors++;
    if (reported < 20) begin
      $display("RESET ERROR at %0t: %s", $realtime, text);
      reported++;
    end
  endtask

  // Handshake outputs reach 0 within three edges of rst_n low
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges <= reset_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0 && reset_edges >= RESET_EDGES) begin
      if (tile_ready !== 1'b0 || vec_valid !== 1'b0 || reg_ack !== 1'b0) begin
        error($sformatf("in reset after %0d edges: tile_ready %b vec_valid %b reg_ack %b",
                        reset_edges, tile_ready, vec_valid, reg_ack));
      end
    end
  end

  // Control outputs after rst_n is released
  always @(negedge clk) begin
    if (core_checking) begin
      checked_cycles++;
      if ($isunknown({tile_ready, vec_valid, reg_ack})) begin
        error($sformatf("tile_ready is %b, vec_valid is %b, reg_ack is %b", tile_ready, vec_valid, reg_ack));
      end
      if (!scan_stitched && $isunknown(scan_out)) begin
        error($sformatf("scan_out is %b", scan_out));
      end
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0) begin
        error($sformatf("reg_rdata is %h without reg_ack", reg_rdata));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        error($sformatf("reg_rdata is %h with reg_ack", reg_rdata));
      end
    end
  end

  // tdo after trst_n is released, at both tck edges
  always @(tck) begin
    if (tap_checking && $isunknown(tdo)) begin
      error($sformatf("tdo is %b", tdo));
    end
  end

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      error($sformatf("no reg_ack for a read of %h", address));
    end else if (reg_rdata !== expected) begin
      error($sformatf("read of %h gave %h, expected %h", address, reg_rdata, expected));
    end
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
  endtask

  task automatic core_sequence(input int reset_cycles);
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;

    // The first read is offered in the first cycle after the release
    if (check_peak_min) begin
      read_register(PEAK_MIN_ADDR, PEAK_MIN_RESET);
    end
    for (int i = 0; i < READS; i++) begin
      read_register(READ_ADDR[i], READ_VALUE[i]);
    end
    while (checked_cycles < CHECK_CYCLES) begin
      @(negedge clk);
    end
  endtask

  task automatic tap_sequence();
    logic [63:0] captured;
    tap.hold_reset(TRST_CYCLES);
    tap.release_reset();
    tap_checking = 1'b1;

    // From Test-Logic-Reset, IDCODE is the instruction
    tap.wait_cycles(1);
    tap.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      error($sformatf("IDCODE read %h, expected %h", captured[31:0], IDCODE_VALUE));
    end
    tap.wait_cycles(4);
  endtask

  initial begin
    int reset_cycles;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 6;
    end
    scan_stitched = $test$plusargs("scan_stitched");
    check_peak_min = $test$plusargs("peak_min");
    fork
      core_sequence(reset_cycles);
      tap_sequence();
    join
    errors += tap.errors;
    $display("RESET RESULT reset_cycles=%0d checked_cycles=%0d scan_out=%s peak_min=%s errors=%0d result=%s",
             reset_cycles, checked_cycles, scan_stitched ? "unchecked" : "checked",
             check_peak_min ? "checked" : "unchecked", errors, (errors == 0) ? "PASS" : "FAIL");
    if (errors != 0) begin
      $fatal(1, "four-state reset check failed");
    end
    $finish;
  end
endmodule
