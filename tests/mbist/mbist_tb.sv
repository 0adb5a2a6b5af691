// Memory BIST through the TAP pins, clean or with +sram_fault=<wrapper instance>
module mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 0.4705ns;
  localparam int CYCLE_LIMIT = 50000;
  localparam int MACROS = 14;

  // TAP instructions and MBIST_STATUS fields
  localparam logic [3:0] IR_MBIST_CONTROL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam int STATUS_LENGTH = 16;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_RUNNING = 15;

  // Wrapper instances in fail flag order
  localparam string MACRO_NAMES [MACROS] = '{
    "u_tile0a", "u_tile0b", "u_tile1a", "u_tile1b",
    "u_tr0", "u_tr1", "u_tr2", "u_tr3",
    "u_sp0", "u_sp1", "u_sp2", "u_sp3",
    "u_besterr", "u_cand"
  };

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tile_ready;
  logic         vec_valid;
  logic [63:0]  vec_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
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
    .scan_en   (1'b0),
    .scan_in   (16'd0),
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

  // Core clock and cycle count
  always #(CLK_HALF) clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic string flag_names(input logic [MACROS-1:0] flags);
    string names = "";
    for (int m = 0; m < MACROS; m++) begin
      if (flags[m] === 1'b1) begin
        names = (names == "") ? MACRO_NAMES[m] : {names, ",", MACRO_NAMES[m]};
      end
    end
    return (names == "") ? "none" : names;
  endfunction

  initial begin
    string fault;
    int expected;
    logic [63:0] captured;
    logic [15:0] status;
    logic [MACROS-1:0] flags;
    logic [MACROS-1:0] expected_flags;
    longint start_cycle;
    longint cycles;
    bit running_seen;
    bit done;
    int errors;

    // Expected flag from the fault plusarg
    fault = "none";
    expected = -1;
    errors = 0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      for (int m = 0; m < MACROS; m++) begin
        if (MACRO_NAMES[m] == fault) begin
          expected = m;
        end
      end
      if (expected < 0) begin
        $display("MBIST ERROR: %s is not a macro wrapper instance", fault);
        errors++;
      end
    end
    expected_flags = '0;
    if (expected >= 0) begin
      int word;
      int after;
      expected_flags[expected] = 1'b1;
      if (!$value$plusargs("sram_fault_word=%d", word)) begin
        word = 5;
      end
      if (!$value$plusargs("sram_fault_after=%d", after)) begin
        after = 0;
      end
      $display("MBIST fault in %s, bit 0 of word %0d stuck at 1 after %0d writes to it", fault, word, after);
    end

    // Both resets with both clocks running
    tap.hold_reset(3);
    rst_n = 1'b1;
    tap.release_reset();
    tap.reset_logic();

    // Start level, counted from its Update-DR
    tap.load_ir(IR_MBIST_CONTROL);
    tap.shift_dr(1, 64'd1, captured);
    start_cycle = cycle;

    // Poll MBIST_STATUS until done
    tap.load_ir(IR_MBIST_STATUS);
    running_seen = 1'b0;
    done = 1'b0;
    while (!done) begin
      tap.shift_dr(STATUS_LENGTH, 64'd0, captured);
      status = captured[STATUS_LENGTH-1:0];
      cycles = cycle - start_cycle;
      if (^status === 1'bx) begin
        $display("MBIST ERROR: status %b is unknown after %0d cycles", status, cycles);
        errors++;
        break;
      end
      if (status[STATUS_RUNNING]) begin
        running_seen = 1'b1;
      end
      if (!status[STATUS_DONE] && status[14:1] != '0) begin
        $display("MBIST ERROR: fail flags %b read before done", status[14:1]);
        errors++;
      end
      done = status[STATUS_DONE];
      if (!done && cycles >= CYCLE_LIMIT) begin
        $display("MBIST ERROR: not done after %0d cycles", cycles);
        errors++;
        break;
      end
    end

    flags = status[14:1];
    if (done) begin
      if (cycles >= CYCLE_LIMIT) begin
        $display("MBIST ERROR: done after %0d cycles, limit %0d", cycles, CYCLE_LIMIT);
        errors++;
      end
      if (!running_seen) begin
        $display("MBIST ERROR: running was never read as 1");
        errors++;
      end
      if (status[STATUS_RUNNING]) begin
        $display("MBIST ERROR: running still 1 with done");
        errors++;
      end
      if (flags !== expected_flags) begin
        $display("MBIST ERROR: failing macros %s, expected %s", flag_names(flags), flag_names(expected_flags));
        errors++;
      end
    end
    errors += tap.errors;

    $display("MBIST RESULT fault=%s cycles=%0d flags=%b failing=%s result=%s",
             fault, cycles, flags, flag_names(flags), (errors == 0) ? "PASS" : "FAIL");
    if (errors != 0) begin
      $fatal(1, "memory BIST check failed");
    end
    $finish;
  end
endmodule
