// Unit testbench for me_subpixel_fit against reference vectors
module me_subpixel_fit_tb;

  logic              clk;
  logic              rst;
  logic              start;
  logic [3:0]        peak_valid;
  logic [3:0][15:0]  peak_value;
  logic [3:0][5:0]   peak_x;
  logic [3:0][5:0]   peak_y;
  logic [3:0][15:0]  peak_up;
  logic [3:0][15:0]  peak_down;
  logic [3:0][15:0]  peak_left;
  logic [3:0][15:0]  peak_right;
  logic              done;
  logic [3:0][8:0]   vx;
  logic [3:0][8:0]   vy;

  me_subpixel_fit dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .peak_valid (peak_valid),
    .peak_value (peak_value),
    .peak_x     (peak_x),
    .peak_y     (peak_y),
    .peak_up    (peak_up),
    .peak_down  (peak_down),
    .peak_left  (peak_left),
    .peak_right (peak_right),
    .done       (done),
    .vx         (vx),
    .vy         (vy)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    string       path;
    int          file;
    int          count;
    int          passed;
    int          failed;
    int          cycles;
    int          cycles_max;
    logic [3:0]  e_valid;
    logic [15:0] e_value;
    logic [7:0]  e_x;
    logic [7:0]  e_y;
    logic [15:0] e_up;
    logic [15:0] e_down;
    logic [15:0] e_left;
    logic [15:0] e_right;
    logic [8:0]  expect_v [8];
    logic        mismatch;

    passed = 0;
    failed = 0;
    cycles_max = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    rst = 1'b1;
    start = 1'b0;
    peak_valid = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    while (!$feof(file)) begin
      for (int e = 0; e < 4; e++) begin
        count = $fscanf(file, "%h %h %h %h %h %h %h %h\n", e_valid, e_value, e_x, e_y, e_up, e_down,
                        e_left, e_right);
        peak_valid[e] <= e_valid[0];
        peak_value[e] <= e_value;
        peak_x[e] <= e_x[5:0];
        peak_y[e] <= e_y[5:0];
        peak_up[e] <= e_up;
        peak_down[e] <= e_down;
        peak_left[e] <= e_left;
        peak_right[e] <= e_right;
      end
      count = $fscanf(file, "%h %h %h %h %h %h %h %h\n", expect_v[0], expect_v[1], expect_v[2],
                      expect_v[3], expect_v[4], expect_v[5], expect_v[6], expect_v[7]);
      if (count != 8) begin
        break;
      end

      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 1;
      while (done !== 1'b1 && cycles < 200) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > cycles_max) begin
        cycles_max = cycles;
      end

      mismatch = (done !== 1'b1);
      for (int e = 0; e < 4; e++) begin
        if (vx[e] !== expect_v[2 * e] || vy[e] !== expect_v[2 * e + 1]) begin
          mismatch = 1'b1;
        end
      end
      if (mismatch) begin
        failed++;
        if (failed < 20) begin
          $error("case %0d: got (%0d,%0d) (%0d,%0d) (%0d,%0d) (%0d,%0d), expected (%0d,%0d) (%0d,%0d) (%0d,%0d) (%0d,%0d)",
                 passed + failed, $signed(vx[0]), $signed(vy[0]), $signed(vx[1]), $signed(vy[1]),
                 $signed(vx[2]), $signed(vy[2]), $signed(vx[3]), $signed(vy[3]),
                 $signed(expect_v[0]), $signed(expect_v[1]), $signed(expect_v[2]), $signed(expect_v[3]),
                 $signed(expect_v[4]), $signed(expect_v[5]), $signed(expect_v[6]), $signed(expect_v[7]));
        end
      end else begin
        passed++;
      end

      // done is a single pulse
      @(posedge clk);
      if (done !== 1'b0) begin
        failed++;
        $error("done held longer than one cycle");
      end
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
    $fclose(file);

    if (passed + failed == 0) begin
      failed++;
      $error("no cases were checked");
    end
    $display("me_subpixel_fit: start to done %0d cycles", cycles_max);
    $display("me_subpixel_fit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("me_subpixel_fit test failed");
    end
    $finish;
  end

endmodule
