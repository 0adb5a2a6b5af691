// Unit bench of the FFT engine against vectors from the reference model

module tb_fft_engine;

  logic               clk;
  logic               rst;
  logic               in_valid;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               in_inverse;
  logic               start_ok;
  logic               out_valid;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic [5:0]         out_index;
  logic               busy;

  me_fft_engine u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_re      (in_re),
    .in_im      (in_im),
    .in_inverse (in_inverse),
    .start_ok   (start_ok),
    .out_valid  (out_valid),
    .out_re     (out_re),
    .out_im     (out_im),
    .out_index  (out_index),
    .busy       (busy)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Inputs are driven and outputs sampled on the falling edge, away from the gated clock's edge.
  int cycle;
  int gated_edges;
  int clock_edges;

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial gated_edges = 0;
  initial clock_edges = 0;
  always @(posedge clk) if (!rst) clock_edges <= clock_edges + 1;
  always @(posedge u_dut.gated_clk) if (!rst) gated_edges <= gated_edges + 1;

  // vectors
  int transform_count;
  int gap [];
  bit inverse_flag [];
  int stim_re [];
  int stim_im [];
  int expect_re [];
  int expect_im [];

  task automatic read_vectors();
    string stimulus_file;
    string expected_file;
    int fd;
    int fe;
    int code;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) stimulus_file = "stimulus.txt";
    if (!$value$plusargs("expected=%s", expected_file)) expected_file = "expected.txt";
    fd = $fopen(stimulus_file, "r");
    fe = $fopen(expected_file, "r");
    if (fd == 0 || fe == 0) $fatal(1, "cannot open %s or %s", stimulus_file, expected_file);
    code = $fscanf(fd, "%d", transform_count);
    gap = new[transform_count];
    inverse_flag = new[transform_count];
    stim_re = new[transform_count * 64];
    stim_im = new[transform_count * 64];
    expect_re = new[transform_count * 64];
    expect_im = new[transform_count * 64];
    for (int n = 0; n < transform_count; n++) begin
      int inverse_value;
      code = $fscanf(fd, "%d %d", gap[n], inverse_value);
      inverse_flag[n] = (inverse_value != 0);
      for (int t = 0; t < 64; t++) begin
        code = $fscanf(fd, "%d %d", stim_re[n*64 + t], stim_im[n*64 + t]);
        code = $fscanf(fe, "%d %d", expect_re[n*64 + t], expect_im[n*64 + t]);
        if (code != 2) $fatal(1, "expected file ends early at transform %0d", n);
      end
    end
    $fclose(fd);
    $fclose(fe);
  endtask

  // outputs that are due
  typedef struct {
    int due;
    int transform;
    int index;
  } event_t;

  event_t pending [$];
  int     compared;
  int     mismatches;
  int     errors;
  int     transforms_done;
  int     driving;

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // stimulus
  initial begin
    compared = 0;
    mismatches = 0;
    errors = 0;
    transforms_done = 0;
    driving = 1;
    read_vectors();
    rst = 1'b1;
    in_valid = 1'b0;
    in_re = '0;
    in_im = '0;
    in_inverse = 1'b0;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < transform_count; n++) begin
      int wait_cycles;
      for (int g = 0; g < gap[n]; g++) begin
        in_valid = 1'b0;
        in_re = 16'($urandom);
        in_im = 16'($urandom);
        in_inverse = 1'($urandom);
        @(negedge clk);
      end
      wait_cycles = 0;
      while (!start_ok) begin
        in_valid = 1'b0;
        wait_cycles++;
        if (wait_cycles > 200) $fatal(1, "start_ok stays low");
        @(negedge clk);
      end
      if (wait_cycles != 0) report_error($sformatf("start_ok low after the previous input, transform %0d", n));
      for (int t = 0; t < 64; t++) begin
        if (t != 0 && start_ok) report_error($sformatf("start_ok high inside transform %0d at sample %0d", n, t));
        in_valid = 1'b1;
        in_re = 16'(stim_re[n*64 + t]);
        in_im = 16'(stim_im[n*64 + t]);
        // the flag counts only with the first sample
        in_inverse = (t == 0) ? inverse_flag[n] : 1'($urandom);
        pending.push_back('{due: cycle + u_dut.LATENCY, transform: n, index: t});
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    driving = 0;

    // drain, then the engine must be idle
    while (pending.size() != 0) @(negedge clk);
    repeat (4) @(negedge clk);
    if (busy) report_error("busy after the last output");

    $display("transforms %0d, samples compared %0d, mismatches %0d, errors %0d", transforms_done, compared, mismatches,
             errors);
    $display("latency %0d cycles, clock stopped in %0d of %0d cycles", u_dut.LATENCY, clock_edges - gated_edges,
             clock_edges);
    if (errors != 0 || compared != transform_count * 64) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // output check
  always @(negedge clk) begin
    if (!rst) begin
      if (out_valid) begin
        if (pending.size() == 0) begin
          report_error("output without input");
        end else begin
          event_t expected;
          int slot;
          expected = pending.pop_front();
          slot = expected.transform * 64 + expected.index;
          if (cycle != expected.due)
            report_error($sformatf("transform %0d sample %0d due at %0d", expected.transform, expected.index,
                                   expected.due));
          if (out_index != 6'(expected.index))
            report_error($sformatf("out_index %0d, expected %0d", out_index, expected.index));
          if (out_re !== 16'(expect_re[slot]) || out_im !== 16'(expect_im[slot])) begin
            mismatches++;
            report_error($sformatf("transform %0d t %0d: got (%0d, %0d), expected (%0d, %0d)", expected.transform,
                                   expected.index, out_re, out_im, expect_re[slot], expect_im[slot]));
          end
          compared++;
          if (expected.index == 63) transforms_done++;
        end
      end else if (pending.size() != 0 && pending[0].due <= cycle) begin
        report_error($sformatf("transform %0d sample %0d missing", pending[0].transform, pending[0].index));
        void'(pending.pop_front());
      end
      if (pending.size() != 0 && pending[0].due - u_dut.LATENCY < cycle && !busy)
        report_error("busy low with samples inside");
    end
  end

endmodule
