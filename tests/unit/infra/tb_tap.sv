// TAP controller testbench
module tb_tap;

  localparam int TCK_HALF = 20000;

  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        bist_done = 1'b0;
  logic        bist_running = 1'b0;
  logic [13:0] bist_fail = 14'd0;
  logic        test_mode;
  logic        bist_start;

  `include "check_tasks.svh"
  `include "tap_tasks.svh"

  me_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_done   (bist_done),
    .bist_running(bist_running),
    .bist_fail   (bist_fail),
    .test_mode   (test_mode),
    .bist_start  (bist_start)
  );

  // TDO may only change on a falling edge of tck
  int tdo_edge_errors = 0;
  always @(tdo) begin
    if (trst_n === 1'b1 && tck !== 1'b0) begin
      tdo_edge_errors++;
    end
  end

  bit [3:0]  ir_out;
  bit [31:0] dr_out;

  initial begin
    // Reset by trst_n
    #(TCK_HALF);
    trst_n = 1'b0;
    #(4 * TCK_HALF);
    check(tdo === 1'b0, "tdo low in reset");
    check(test_mode === 1'b0 && bist_start === 1'b0, "controls low in reset");
    trst_n = 1'b1;
    tck_idle(2);

    // IDCODE selected after reset
    shift_dr(32, 32'h0, dr_out);
    check(dr_out == 32'h14D45001, $sformatf("IDCODE after trst_n: %08x", dr_out));

    // IR capture
    shift_ir(4'h1, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR capture %b", ir_out));
    shift_ir(4'hF, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR capture again %b", ir_out));

    // BYPASS delays TDI by one bit
    shift_dr(8, 32'h000000B5, dr_out);
    check(dr_out[7:0] == 8'h6A, $sformatf("BYPASS 0xF: %02x", dr_out[7:0]));
    shift_ir(4'h0, ir_out);
    shift_dr(8, 32'h000000C3, dr_out);
    check(dr_out[7:0] == 8'h86, $sformatf("BYPASS 0x0: %02x", dr_out[7:0]));
    shift_ir(4'h9, ir_out);
    shift_dr(8, 32'h00000001, dr_out);
    check(dr_out[7:0] == 8'h02, $sformatf("BYPASS 0x9: %02x", dr_out[7:0]));

    // SCAN_CONFIG write and read back
    shift_ir(4'h2, ir_out);
    shift_dr(4, 32'hB, dr_out);
    check(dr_out[3:0] == 4'h0, $sformatf("SCAN_CONFIG reset value %x", dr_out[3:0]));
    check(test_mode === 1'b1, "test_mode set");
    shift_dr(4, 32'h6, dr_out);
    check(dr_out[3:0] == 4'hB, $sformatf("SCAN_CONFIG read back %x", dr_out[3:0]));
    check(test_mode === 1'b0, "test_mode cleared");
    shift_dr(4, 32'h1, dr_out);
    check(dr_out[3:0] == 4'h6, $sformatf("SCAN_CONFIG spare bits %x", dr_out[3:0]));
    check(test_mode === 1'b1, "test_mode set again");

    // IDCODE register survives a pause in Shift-DR
    shift_ir(4'h1, ir_out);
    begin
      bit unused;
      bit [31:0] word;
      tck_cycle(1'b1, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      for (int i = 0; i < 12; i++) begin
        tck_cycle(i == 11, 1'b0, word[i]);
      end
      tck_cycle(1'b0, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      tck_cycle(1'b1, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      for (int i = 12; i < 32; i++) begin
        tck_cycle(i == 31, 1'b0, word[i]);
      end
      tck_cycle(1'b1, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      check(word == 32'h14D45001, $sformatf("IDCODE through Pause-DR: %08x", word));
    end
    check(test_mode === 1'b1, "IDCODE scan leaves test_mode");

    // MBIST_CONTROL
    shift_ir(4'h3, ir_out);
    shift_dr(1, 32'h1, dr_out);
    check(dr_out[0] == 1'b0, "MBIST_CONTROL reset value");
    check(bist_start === 1'b1, "bist_start set");
    shift_dr(1, 32'h1, dr_out);
    check(dr_out[0] == 1'b1, "MBIST_CONTROL read back");
    check(bist_start === 1'b1, "bist_start held");

    // MBIST_STATUS masks the fail flags until done
    bist_running = 1'b1;
    bist_fail = 14'h2AAA;
    shift_ir(4'h4, ir_out);
    shift_dr(16, 32'hFFFF, dr_out);
    check(dr_out[15:0] == 16'h8000, $sformatf("status while running %04x", dr_out[15:0]));
    bist_running = 1'b0;
    bist_done = 1'b1;
    shift_dr(16, 32'hFFFF, dr_out);
    check(dr_out[15:0] == 16'h5555, $sformatf("status when done %04x", dr_out[15:0]));
    bist_fail = 14'h0001;
    shift_dr(16, 32'h0, dr_out);
    check(dr_out[15:0] == 16'h0003, $sformatf("status macro 0 failing %04x", dr_out[15:0]));
    bist_fail = 14'h2000;
    shift_dr(16, 32'h0, dr_out);
    check(dr_out[15:0] == 16'h4001, $sformatf("status macro 13 failing %04x", dr_out[15:0]));

    // Status writes are ignored
    check(test_mode === 1'b1 && bist_start === 1'b1, "status scan leaves controls");

    // Test-Logic-Reset by TMS selects IDCODE and clears the controls
    tap_tms_reset();
    check(test_mode === 1'b0 && bist_start === 1'b0, "TMS reset clears controls");
    shift_dr(32, 32'h0, dr_out);
    check(dr_out == 32'h14D45001, $sformatf("IDCODE after TMS reset: %08x", dr_out));

    // trst_n alone clears the controls
    shift_ir(4'h2, ir_out);
    shift_dr(4, 32'h1, dr_out);
    shift_ir(4'h3, ir_out);
    shift_dr(1, 32'h1, dr_out);
    check(test_mode === 1'b1 && bist_start === 1'b1, "controls set before trst_n");
    #(TCK_HALF / 3);
    trst_n = 1'b0;
    #(TCK_HALF / 3);
    check(test_mode === 1'b0 && bist_start === 1'b0, "trst_n clears controls at once");
    #(TCK_HALF);
    trst_n = 1'b1;
    tck_idle(1);
    shift_dr(32, 32'h0, dr_out);
    check(dr_out == 32'h14D45001, $sformatf("IDCODE after second trst_n: %08x", dr_out));

    check(tdo_edge_errors == 0, $sformatf("tdo changed outside falling edges %0d times", tdo_edge_errors));
    finish_test("tb_tap");
  end

endmodule
