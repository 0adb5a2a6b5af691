// Unit testbench for me_normalizer against reference vectors
module me_normalizer_tb #(
  parameter int LATENCY = 13
);

  logic               clk;
  logic               rst;
  logic               in_valid;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic        [31:0] floor;
  logic               out_valid;
  logic signed [15:0] r_re;
  logic signed [15:0] r_im;

  me_normalizer dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .b_re      (b_re),
    .b_im      (b_im),
    .a_re      (a_re),
    .a_im      (a_im),
    .floor     (floor),
    .out_valid (out_valid),
    .r_re      (r_re),
    .r_im      (r_im)
  );


  initial clk = 1'b0;
  always #5 clk = ~clk;

  // expected results with the cycle they are due
  logic [15:0] expect_re [$];
  logic [15:0] expect_im [$];
  longint      expect_cycle [$];
  longint      cycle;
  int          passed;
  int          failed;
  int          stimulus_done;

  // output checker, input samples are timed at the edge that takes them
  always @(posedge clk) begin
    if (rst) begin
      cycle = 0;
    end else begin
      if (out_valid) begin
        if (expect_cycle.size() == 0 || expect_re.size() == 0) begin
          failed++;
          $error("unexpected output at cycle %0d", cycle);
        end else begin
          if (expect_cycle[0] != cycle) begin
            failed++;
            $error("output at cycle %0d, due at %0d", cycle, expect_cycle[0]);
          end else if (r_re !== expect_re[0] || r_im !== expect_im[0]) begin
            failed++;
            if (failed < 20) begin
              $error("cycle %0d: got (%0d, %0d), expected (%0d, %0d)", cycle, r_re, r_im,
                     $signed(expect_re[0]), $signed(expect_im[0]));
            end
          end else begin
            passed++;
          end
          void'(expect_re.pop_front());
          void'(expect_im.pop_front());
          void'(expect_cycle.pop_front());
        end
      end else if (expect_cycle.size() != 0 && expect_cycle[0] <= cycle) begin
        failed++;
        $error("missing output due at cycle %0d", expect_cycle[0]);
        void'(expect_re.pop_front());
        void'(expect_im.pop_front());
        void'(expect_cycle.pop_front());
      end
      if (in_valid) begin
        expect_cycle.push_back(cycle + LATENCY);
      end
      cycle = cycle + 1;
    end
  end

  // stimulus from the vector file
  initial begin
    string       path;
    int          file;
    int          count;
    int          seed;
    logic [15:0] v_br;
    logic [15:0] v_bi;
    logic [15:0] v_ar;
    logic [15:0] v_ai;
    logic [31:0] v_floor;
    logic [15:0] v_rr;
    logic [15:0] v_ri;

    passed = 0;
    failed = 0;
    stimulus_done = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    rst = 1'b1;
    in_valid = 1'b0;
    b_re = '0;
    b_im = '0;
    a_re = '0;
    a_im = '0;
    floor = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h\n", v_br, v_bi, v_ar, v_ai, v_floor, v_rr, v_ri);
      if (count != 7) begin
        break;
      end

      // a new floor is applied only while the pipeline is empty
      if (v_floor != floor) begin
        in_valid <= 1'b0;
        repeat (LATENCY + 2) @(posedge clk);
        floor <= v_floor;
      end

      // random bubbles
      while ($urandom_range(0, 7) == 0) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end

      in_valid <= 1'b1;
      b_re <= v_br;
      b_im <= v_bi;
      a_re <= v_ar;
      a_im <= v_ai;
      expect_re.push_back(v_rr);
      expect_im.push_back(v_ri);
      @(posedge clk);
    end
    $fclose(file);
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    if (expect_re.size() != 0) begin
      failed += expect_re.size();
      $error("%0d outputs never came", expect_re.size());
    end
    if (passed == 0) begin
      failed++;
      $error("no vectors were checked");
    end
    $display("me_normalizer latency %0d", LATENCY);
    $display("me_normalizer: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("me_normalizer test failed");
    end
    $finish;
  end

endmodule
