// Scan shift through every chain at 100 MHz, test_mode set through the TAP
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 5ns;
  localparam int CHAINS = 16;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'h2;
  localparam logic [3:0] TEST_MODE = 4'b0001;
  localparam logic [3:0] PATTERN = 4'b1100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tile_ready;
  logic         vec_valid;
  logic [63:0]  vec_data;
  logic         reg_ack;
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
    .tile_valid(1'b0),
    .tile_ready(tile_ready),
    .tile_data (128'd0),
    .tile_tag  (16'd0),
    .vec_valid (vec_valid),
    .vec_ready (1'b1),
    .vec_data  (vec_data),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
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

  // Chain lengths and inversions from the chain definition
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;

  // Every value driven so far, and the results a chain
  logic [CHAINS-1:0] driven [$];
  int checks [CHAINS];
  int mismatches [CHAINS];
  string first_mismatch [CHAINS];
  int errors = 0;

  // One shift: the value that left scan_out is compared with the one that
  // entered its chain exactly length cycles before, inverted when the chain
  // has an odd number of inverting stages
  task automatic shift(input logic [CHAINS-1:0] value);
    int now;
    logic expected;
    @(negedge clk);
    now = driven.size();
    for (int i = 0; i < CHAINS; i++) begin
      if (now >= length[i]) begin
        expected = driven[now - length[i]][i] ^ inversions[i][0];
        checks[i]++;
        if (scan_out[i] !== expected) begin
          if (mismatches[i] == 0) begin
            first_mismatch[i] = $sformatf("shift %0d: scan_out %b, expected %b", now, scan_out[i], expected);
          end
          mismatches[i]++;
        end
      end
    end
    scan_in = value;
    driven.push_back(value);
  endtask

  task automatic shift_pattern(input int cycles);
    logic [CHAINS-1:0] value;
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) begin
        value[i] = PATTERN[(n + i) % 4];
      end
      shift(value);
    end
  endtask

  task automatic shift_zeros(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      shift('0);
    end
  endtask

  task automatic walk_one(input int chain);
    shift(CHAINS'(1) << chain);
    shift_zeros(longest);
  endtask

  initial begin
    logic [63:0] captured;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      checks[i] = 0;
      mismatches[i] = 0;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("chain%0d_inversions=%%d", i), inversions[i])) begin
        $display("SCAN ERROR: chain %0d has no length or inversions", i);
        errors++;
        length[i] = 1;
        inversions[i] = 0;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end

    // test_mode through SCAN_CONFIG, read back
    tap.hold_reset(2);
    tap.release_reset();
    tap.reset_logic();
    tap.load_ir(IR_SCAN_CONFIG);
    tap.shift_dr(4, 64'(TEST_MODE), captured);
    tap.shift_dr(4, 64'(TEST_MODE), captured);
    if (captured[3:0] !== TEST_MODE) begin
      $display("SCAN ERROR: SCAN_CONFIG reads %b after writing %b", captured[3:0], TEST_MODE);
      errors++;
    end

    // Flush, 0011 in every chain, flush, then a one through each chain alone
    @(negedge clk);
    scan_en = 1'b1;
    shift_zeros(longest + 2);
    shift_pattern(longest + 8);
    shift_zeros(longest);
    for (int c = 0; c < CHAINS; c++) begin
      walk_one(c);
    end

    // Results
    errors += tap.errors;
    $display("SCAN chain length inversions checks mismatches result");
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN %5d %6d %10d %6d %10d %s %s", i, length[i], inversions[i], checks[i], mismatches[i],
               (mismatches[i] == 0 && checks[i] > 0) ? "PASS" : "FAIL", first_mismatch[i]);
      if (mismatches[i] != 0 || checks[i] == 0) begin
        errors++;
      end
    end
    $display("SCAN RESULT chains=%0d shifts=%0d errors=%0d result=%s", CHAINS, driven.size(), errors,
             (errors == 0) ? "PASS" : "FAIL");
    if (errors != 0) begin
      $fatal(1, "scan shift check failed");
    end
    $finish;
  end
endmodule
