// Unit testbench for me_peak_picker, with behavioural spectrum banks
module me_peak_picker_tb;

  logic                     clk;
  logic                     rst;
  logic                     start;
  logic                     in_valid;
  logic signed [15:0]       in_value;
  logic        [5:0]        in_x;
  logic        [5:0]        in_y;
  logic                     in_done;
  logic        [3:0]        mem_ce;
  logic        [3:0]        mem_we;
  logic        [3:0][7:0]   mem_addr;
  logic        [3:0][127:0] mem_wdata;
  logic        [3:0][127:0] mem_rdata;
  logic                     done;
  logic        [3:0]        peak_valid;
  logic        [3:0][15:0]  peak_value;
  logic        [3:0][5:0]   peak_x;
  logic        [3:0][5:0]   peak_y;
  logic        [3:0][15:0]  peak_up;
  logic        [3:0][15:0]  peak_down;
  logic        [3:0][15:0]  peak_left;
  logic        [3:0][15:0]  peak_right;

  me_peak_picker dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .in_valid   (in_valid),
    .in_value   (in_value),
    .in_x       (in_x),
    .in_y       (in_y),
    .in_done    (in_done),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata),
    .done       (done),
    .peak_valid (peak_valid),
    .peak_value (peak_value),
    .peak_x     (peak_x),
    .peak_y     (peak_y),
    .peak_up    (peak_up),
    .peak_down  (peak_down),
    .peak_left  (peak_left),
    .peak_right (peak_right)
  );

  // the fit runs on the final list
  logic            fit_done;
  logic [3:0][8:0] vx;
  logic [3:0][8:0] vy;

  me_subpixel_fit u_fit (
    .clk        (clk),
    .rst        (rst),
    .start      (done),
    .peak_valid (peak_valid),
    .peak_value (peak_value),
    .peak_x     (peak_x),
    .peak_y     (peak_y),
    .peak_up    (peak_up),
    .peak_down  (peak_down),
    .peak_left  (peak_left),
    .peak_right (peak_right),
    .done       (fit_done),
    .vx         (vx),
    .vy         (vy)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors;
  int memory_errors;

  // spectrum banks: request registered at the pins, macro acts one cycle
  // later, output registered one cycle after that
  logic [127:0] bank [4][256];
  logic [3:0]        pin_ce;
  logic [3:0]        pin_we;
  logic [3:0][7:0]   pin_addr;
  logic [3:0][127:0] pin_wdata;
  logic [3:0]        macro_valid;
  logic [3:0][127:0] macro_out;
  logic              clear_banks;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!mem_ce[b] && (mem_we[b] || mem_addr[b] != 8'd0 || mem_wdata[b] != 128'd0)) begin
        memory_errors++;
        $error("bank %0d: idle request with nonzero pins", b);
      end
      if (mem_ce[b] && mem_we[b] && mem_wdata[b][127:16] != 112'd0) begin
        memory_errors++;
        $error("bank %0d: write data above bit 15", b);
      end
      if (mem_ce[b] && mem_addr[b][4:0] == 5'd16) begin
        memory_errors++;
        $error("bank %0d: access to unused row slot 16", b);
      end

      if (clear_banks) begin
        for (int a = 0; a < 256; a++) begin
          bank[b][a] = 'x;
        end
      end
      if (pin_ce[b] && pin_we[b]) begin
        bank[b][pin_addr[b]] = pin_wdata[b];
      end
      macro_valid[b] <= pin_ce[b] && !pin_we[b];
      if (pin_ce[b] && !pin_we[b]) begin
        if ($isunknown(bank[b][pin_addr[b]])) begin
          memory_errors++;
          $error("bank %0d: read of address %0d, not written in this block", b, pin_addr[b]);
        end
        macro_out[b] <= bank[b][pin_addr[b]];
      end else begin
        macro_out[b] <= 'x;
      end
      mem_rdata[b] <= macro_valid[b] ? macro_out[b] : 'x;
    end
    pin_ce <= mem_ce;
    pin_we <= mem_we;
    pin_addr <= mem_addr;
    pin_wdata <= mem_wdata;
  end

  // done pulses
  int done_count;
  longint cycle;
  longint done_cycle;

  always @(posedge clk) begin
    if (rst) begin
      cycle = 0;
    end else begin
      cycle = cycle + 1;
    end
    if (done === 1'b1) begin
      done_count++;
      done_cycle = cycle;
    end
  end

  initial begin
    string       path;
    int          file;
    int          blocks;
    int          done_delay;
    int          count;
    int          passed;
    int          failed;
    int          block_errors;
    int          latency_max;
    longint      end_cycle;
    logic [7:0]  v_x;
    logic [7:0]  v_y;
    logic [15:0] v_value;
    logic [3:0]  v_gap;
    logic [3:0]  e_valid;
    logic [15:0] e_value;
    logic [7:0]  e_x;
    logic [7:0]  e_y;
    logic [15:0] e_up;
    logic [15:0] e_down;
    logic [15:0] e_left;
    logic [15:0] e_right;
    logic [8:0]  expect_v [8];

    errors = 0;
    memory_errors = 0;
    passed = 0;
    failed = 0;
    done_count = 0;
    latency_max = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = $fscanf(file, "%d\n", blocks);

    rst = 1'b1;
    start = 1'b0;
    in_valid = 1'b0;
    in_value = '0;
    in_x = '0;
    in_y = '0;
    in_done = 1'b0;
    clear_banks = 1'b0;
    pin_ce = '0;
    pin_we = '0;
    macro_valid = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    for (int k = 0; k < blocks; k++) begin
      count = $fscanf(file, "%d\n", done_delay);
      block_errors = 0;

      // start, then the surface
      clear_banks <= 1'b1;
      start <= 1'b1;
      @(posedge clk);
      clear_banks <= 1'b0;
      start <= 1'b0;
      repeat (k % 3) @(posedge clk);
      done_count = 0;
      for (int n = 0; n < 4096; n++) begin
        count = $fscanf(file, "%h %h %h %h\n", v_x, v_y, v_value, v_gap);
        if (count != 4) begin
          $fatal(1, "vector file ends early");
        end
        if (v_gap != 0) begin
          in_valid <= 1'b0;
          repeat (v_gap) @(posedge clk);
        end
        in_valid <= 1'b1;
        in_x <= v_x[5:0];
        in_y <= v_y[5:0];
        in_value <= v_value;
        @(posedge clk);
      end
      in_valid <= 1'b0;
      repeat (done_delay - 1) @(posedge clk);
      in_done <= 1'b1;
      @(posedge clk);
      in_done <= 1'b0;
      end_cycle = cycle;

      // wait for the list
      for (int t = 0; t < 400 && done_count == 0; t++) begin
        @(posedge clk);
      end
      repeat (3) @(posedge clk);
      if (done_count != 1) begin
        block_errors++;
        $error("block %0d: %0d done pulses", k, done_count);
      end else if (done_cycle - end_cycle > latency_max) begin
        latency_max = done_cycle - end_cycle;
      end

      for (int e = 0; e < 4; e++) begin
        count = $fscanf(file, "%h %h %h %h %h %h %h %h\n", e_valid, e_value, e_x, e_y, e_up, e_down,
                        e_left, e_right);
        if (peak_valid[e] !== e_valid[0]) begin
          block_errors++;
          $error("block %0d entry %0d: valid %b, expected %b", k, e, peak_valid[e], e_valid[0]);
        end else if (e_valid[0] && (peak_value[e] !== e_value || peak_x[e] !== e_x[5:0] ||
                                    peak_y[e] !== e_y[5:0] || peak_up[e] !== e_up ||
                                    peak_down[e] !== e_down || peak_left[e] !== e_left ||
                                    peak_right[e] !== e_right)) begin
          block_errors++;
          $error("block %0d entry %0d: got %0d at (%0d,%0d) nb %0d %0d %0d %0d, expected %0d at (%0d,%0d) nb %0d %0d %0d %0d",
                 k, e, $signed(peak_value[e]), peak_x[e], peak_y[e], $signed(peak_up[e]),
                 $signed(peak_down[e]), $signed(peak_left[e]), $signed(peak_right[e]),
                 $signed(e_value), e_x, e_y, $signed(e_up), $signed(e_down), $signed(e_left),
                 $signed(e_right));
        end
      end
      count = $fscanf(file, "%h %h %h %h %h %h %h %h\n", expect_v[0], expect_v[1], expect_v[2],
                      expect_v[3], expect_v[4], expect_v[5], expect_v[6], expect_v[7]);
      for (int t = 0; t < 100 && fit_done !== 1'b1; t++) begin
        @(posedge clk);
      end
      if (fit_done !== 1'b1) begin
        block_errors++;
        $error("block %0d: no fit result", k);
      end
      for (int e = 0; e < 4; e++) begin
        if (vx[e] !== expect_v[2 * e] || vy[e] !== expect_v[2 * e + 1]) begin
          block_errors++;
          $error("block %0d vector %0d: got (%0d,%0d), expected (%0d,%0d)", k, e, $signed(vx[e]),
                 $signed(vy[e]), $signed(expect_v[2 * e]), $signed(expect_v[2 * e + 1]));
        end
      end

      if (block_errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $fclose(file);

    if (memory_errors != 0) begin
      failed++;
    end
    if (passed + failed == 0) begin
      failed++;
      $error("no surfaces were checked");
    end
    $display("me_peak_picker: in_done to done at most %0d cycles", latency_max);
    $display("me_peak_picker: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("me_peak_picker test failed");
    end
    $finish;
  end

endmodule
