// Reset synchronizer testbench
module tb_reset;

  localparam int CLK_HALF = 470;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst;
  logic hold;

  `include "check_tasks.svh"

  me_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .hold     (hold)
  );

  always #(CLK_HALF) clk = ~clk;

  // In functional mode the reset only changes on rising clock edges
  int edges = 0;
  int off_edge_changes = 0;
  time last_rise = 0;

  always @(posedge clk) begin
    edges++;
    last_rise = $time;
  end

  always @(rst or hold) begin
    if (!test_mode && $time > 0 && $time != last_rise) begin
      off_edge_changes++;
    end
  end

  // The port hold follows the core reset exactly in functional mode
  int hold_mismatches = 0;

  always @(negedge clk) begin
    if (!test_mode && $time > 4 * CLK_HALF && hold !== rst) begin
      hold_mismatches++;
    end
  end

  // Number of rising edges until rst reaches the value
  task automatic edges_until(input logic value, output int count);
    int start;
    start = edges;
    while (rst !== value) begin
      @(posedge clk);
      #(1);
    end
    count = edges - start;
  endtask

  initial begin
    int count;

    repeat (4) @(posedge clk);
    #(1);
    check(rst === 1'b1, "reset asserted while rst_n is low");

    // Release and assertion at different points of the cycle
    for (int phase = 50; phase < 2 * CLK_HALF; phase += 200) begin
      @(posedge clk);
      #(phase);
      rst_n = 1'b1;
      edges_until(1'b0, count);
      check(count == 3, $sformatf("release after %0d edges, phase %0d", count, phase));
      repeat (3) @(posedge clk);
      #(phase);
      rst_n = 1'b0;
      edges_until(1'b1, count);
      check(count == 3, $sformatf("assertion after %0d edges, phase %0d", count, phase));
      repeat (3) @(posedge clk);
    end
    check(off_edge_changes == 0, $sformatf("%0d reset changes between clock edges", off_edge_changes));
    check(hold_mismatches == 0, $sformatf("port hold differs from the core reset in %0d cycles", hold_mismatches));

    // No bypass: with test_mode set the reset still waits for the synchronizer
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(1);
    check(rst === 1'b0, "released before test mode");
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    #(1);
    check(rst === 1'b0, "test mode passes rst_n straight to the core reset");
    edges_until(1'b1, count);
    check(count == 3, $sformatf("assertion in test mode after %0d edges", count));
    rst_n = 1'b1;
    edges_until(1'b0, count);
    check(count == 3, $sformatf("release in test mode after %0d edges", count));
    test_mode = 1'b0;

    finish_test("tb_reset");
  end

endmodule
