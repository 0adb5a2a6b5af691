// Memory BIST testbench: TAP, reset synchronizer, BIST controller and the
// fourteen wrappers with their macro models. With +sram_fault=NAME the macro
// of that instance has a stuck bit, and exactly its fail flag must be set.
module tb_mbist;

  localparam int CLK_HALF = 470;
  localparam int TCK_HALF = 20000;
  localparam int MAX_CYCLES = 10500;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        rst;
  logic        test_mode;
  logic        bist_start;
  logic [13:0] mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic        mem_data;
  logic [13:0] mem_error;
  logic        bist_hold;
  logic        bist_running;
  logic        bist_done;
  logic [13:0] bist_fail;

  `include "check_tasks.svh"
  `include "tap_tasks.svh"

  me_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .hold     ()
  );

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

  me_mbist u_mbist (
    .clk       (clk),
    .rst       (rst),
    .bist_start(bist_start),
    .mem_error (mem_error),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_data  (mem_data),
    .bist_hold (bist_hold),
    .running   (bist_running),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  me_sram_256x128 u_tile0 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[0]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[0])
  );

  me_sram_256x128 u_tile1 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[1]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[1])
  );

  me_sram_256x128 u_tile2 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[2]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[2])
  );

  me_sram_256x128 u_tile3 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[3]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[3])
  );

  me_sram_256x128 u_transpose0 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[4]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[4])
  );

  me_sram_256x128 u_transpose1 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[5]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[5])
  );

  me_sram_256x128 u_transpose2 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[6]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[6])
  );

  me_sram_256x128 u_transpose3 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[7]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[7])
  );

  me_sram_256x128 u_spectrum0 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[8]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[8])
  );

  me_sram_256x128 u_spectrum1 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[9]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[9])
  );

  me_sram_256x128 u_spectrum2 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[10]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[10])
  );

  me_sram_256x128 u_spectrum3 (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[11]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[11])
  );

  me_sram_64x256 u_best_errors (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (6'd0),
    .wdata     (256'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[12]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr[5:0]),
    .bist_data (mem_data),
    .bist_error(mem_error[12])
  );

  me_sram_256x64 u_candidates (
    .clk       (clk),
    .rst       (rst),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (64'd0),
    .rdata     (),
    .bist_en   (bist_running),
    .bist_ce   (mem_ce[13]),
    .bist_we   (mem_we),
    .bist_addr (mem_addr),
    .bist_data (mem_data),
    .bist_error(mem_error[13])
  );

  always #(CLK_HALF) clk = ~clk;

  // Run monitor
  int clk_cycles = 0;
  int starts = 0;
  int run_cycles = 0;
  int last_run_cycles = 0;
  int hold_errors = 0;
  logic running_before = 1'b0;

  always @(posedge clk) begin
    clk_cycles++;
    #(1);
    if (bist_running === 1'b1 && running_before !== 1'b1) begin
      starts++;
      run_cycles = 0;
    end
    if (bist_running === 1'b1) begin
      run_cycles++;
    end
    if (bist_running !== 1'b1 && running_before === 1'b1) begin
      last_run_cycles = run_cycles;
    end
    if (bist_hold !== bist_running) begin
      hold_errors++;
    end
    running_before = bist_running;
  end

  // Expected fail flags from the fault plusarg
  string names [14] = '{
    "u_tile0",
    "u_tile1",
    "u_tile2",
    "u_tile3",
    "u_transpose0",
    "u_transpose1",
    "u_transpose2",
    "u_transpose3",
    "u_spectrum0",
    "u_spectrum1",
    "u_spectrum2",
    "u_spectrum3",
    "u_best_errors",
    "u_candidates"
  };
  string fault_name;
  logic [13:0] expected_fail = 14'd0;

  task automatic read_status(output bit [15:0] status);
    bit [3:0]  ir_out;
    bit [31:0] dr_out;
    shift_ir(4'h4, ir_out);
    shift_dr(16, 32'h0, dr_out);
    status = dr_out[15:0];
  endtask

  task automatic write_control(input bit value);
    bit [3:0]  ir_out;
    bit [31:0] dr_out;
    shift_ir(4'h3, ir_out);
    shift_dr(1, {31'd0, value}, dr_out);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Poll until done is seen through the TAP
  task automatic wait_done(output bit [15:0] status);
    int polls;
    polls = 0;
    do begin
      tck_idle(20);
      read_status(status);
      polls++;
    end while (status[0] == 1'b0 && polls < 100);
  endtask

  task automatic full_run(input string label);
    bit [15:0] status;
    int        starts_before;
    int        start_cycle;
    starts_before = starts;
    write_control(1'b0);
    start_cycle = clk_cycles;
    write_control(1'b1);
    wait_clk(8);
    check(starts == starts_before + 1, {label, ": BIST started"});
    read_status(status);
    check(status == 16'h8000, $sformatf("%s: status while running %04x", label, status));
    wait_done(status);
    check(status == {1'b0, expected_fail, 1'b1},
          $sformatf("%s: status %04x, expected %04x", label, status, {1'b0, expected_fail, 1'b1}));
    check(bist_fail === expected_fail, $sformatf("%s: fail flags %04x", label, bist_fail));
    check(last_run_cycles > 10000 && last_run_cycles <= MAX_CYCLES,
          $sformatf("%s: BIST ran %0d cycles", label, last_run_cycles));
    $display("%s: BIST ran %0d clk cycles", label, last_run_cycles);
  endtask

  initial begin
    bit [15:0] status;
    int        starts_before;
    int        cycle_mark;

    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      for (int k = 0; k < 14; k++) begin
        if (names[k] == fault_name) begin
          expected_fail[k] = 1'b1;
        end
      end
      check(expected_fail != 14'd0, {"unknown fault instance ", fault_name});
    end

    // Power-up: both resets
    #(TCK_HALF);
    trst_n = 1'b0;
    wait_clk(10);
    trst_n = 1'b1;
    rst_n = 1'b1;
    tck_idle(3);
    check(starts == 0, "no BIST after power-up");
    read_status(status);
    check(status == 16'h0000, $sformatf("status after reset %04x", status));

    // A full run
    full_run("first run");

    // A core reset during BIST aborts it and never restarts it
    write_control(1'b0);
    write_control(1'b1);
    wait_clk(3000);
    check(bist_running === 1'b1, "second run in progress");
    starts_before = starts;
    @(posedge clk);
    #(200);
    rst_n = 1'b0;
    cycle_mark = clk_cycles;
    while (bist_running === 1'b1) begin
      @(posedge clk);
      #(1);
    end
    check(clk_cycles - cycle_mark <= 4, $sformatf("abort took %0d cycles", clk_cycles - cycle_mark));
    wait_clk(20);
    rst_n = 1'b1;
    wait_clk(12000);
    check(bist_start === 1'b1, "start level still high");
    check(starts == starts_before, "no restart after core reset");
    check(bist_done === 1'b0, "aborted run is not done");
    read_status(status);
    check(status == 16'h0000, $sformatf("status after abort %04x", status));

    // Start again with a new rising edge
    full_run("run after abort");

    // A core reset after a run does not restart it either
    starts_before = starts;
    rst_n = 1'b0;
    wait_clk(10);
    rst_n = 1'b1;
    wait_clk(200);
    check(starts == starts_before, "no restart after a core reset with the level high");

    // trst_n after a run clears the level and does not start BIST
    full_run("run before trst_n");
    starts_before = starts;
    #(TCK_HALF / 2);
    trst_n = 1'b0;
    #(TCK_HALF);
    trst_n = 1'b1;
    tck_idle(1);
    check(bist_start === 1'b0, "trst_n clears the start level");
    wait_clk(200);
    check(starts == starts_before, "no start after trst_n");
    read_status(status);
    check(status == {1'b0, expected_fail, 1'b1}, $sformatf("results kept over trst_n: %04x", status));

    // Test-Logic-Reset by TMS does not start BIST either
    write_control(1'b1);
    wait_clk(8);
    check(starts == starts_before + 1, "start after trst_n needs a new level");
    wait_clk(10400);
    starts_before = starts;
    tap_tms_reset();
    check(bist_start === 1'b0, "TMS reset clears the start level");
    wait_clk(200);
    check(starts == starts_before, "no start after TMS reset");
    read_status(status);
    check(status == {1'b0, expected_fail, 1'b1}, $sformatf("results after TMS reset: %04x", status));

    check(hold_errors == 0, "bist_hold follows running");
    if (fault_name.len() > 0) begin
      finish_test({"tb_mbist +sram_fault=", fault_name});
    end else begin
      finish_test("tb_mbist");
    end
  end

endmodule
