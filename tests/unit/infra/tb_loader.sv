// Tile loader testbench
module tb_loader;

  localparam int CLK_HALF = 470;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              tile_valid = 1'b0;
  logic [127:0]      tile_data = 128'd0;
  logic [15:0]       tile_tag = 16'd0;
  logic              tile_ready;
  logic              port_ready;
  logic [1:0]        bank_empty;
  logic [3:0]        mem_ce;
  logic [3:0]        mem_we;
  logic [3:0][7:0]   mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic              load_done;
  logic              load_bank;
  logic [15:0]       load_tag;
  logic [15:0]       last_tag;

  `include "check_tasks.svh"

  me_tile_loader u_loader (
    .clk       (clk),
    .rst       (rst),
    .tile_valid(tile_valid),
    .tile_data (tile_data),
    .tile_tag  (tile_tag),
    .tile_ready(tile_ready),
    .bank_empty(bank_empty),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .load_done (load_done),
    .load_bank (load_bank),
    .load_tag  (load_tag),
    .last_tag  (last_tag)
  );

  always #(CLK_HALF) clk = ~clk;

  // The top gates tile_ready with the core reset
  assign port_ready = tile_ready & ~rst;

  function automatic logic [127:0] beat_data(input int block, input int beat);
    logic [31:0] a;
    a = 32'(block) * 32'h9E3779B1 ^ 32'(beat) * 32'h85EBCA6B;
    return {a ^ 32'h01234567, ~a, {a[15:0], a[31:16]}, a};
  endfunction

  // Sender
  typedef struct {
    logic [127:0] data;
    logic [15:0]  tag;
  } beat_t;

  beat_t queue[$];
  int    accepted = 0;
  int    valid_percent = 100;

  always @(posedge clk) begin
    if (tile_valid && port_ready) begin
      void'(queue.pop_front());
      accepted++;
    end
    #(100);
    if (queue.size() > 0 && $urandom_range(99) < valid_percent) begin
      tile_valid <= 1'b1;
      tile_data <= queue[0].data;
      tile_tag <= queue[0].tag;
    end else begin
      tile_valid <= 1'b0;
      tile_data <= 128'bx;
      tile_tag <= 16'bx;
    end
  end

  // Beats of a block; count < 512 gives a partial block, first = 0 a block
  // with no first beat
  task automatic send_block(input int block, input logic [15:0] tag, input int count,
                            input bit first = 1'b1, input int start = 0);
    beat_t b;
    for (int i = start; i < start + count; i++) begin
      b.data = beat_data(block, i);
      b.tag = tag & ~16'h2000;
      if (i == 0 && first) begin
        b.tag = tag | 16'h2000;
      end
      queue.push_back(b);
    end
  endtask

  task automatic wait_sent();
    while (queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // Bank state of the top and tile memories
  logic [1:0]   loaded = 2'b00;
  logic [127:0] memory [4][256];
  int           auto_release = 0;
  int           release_timer [2];

  assign bank_empty = ~loaded;

  typedef struct {
    int          block;
    logic [15:0] tag;
  } load_t;

  load_t expected[$];
  int    loads = 0;
  bit    next_bank = 1'b0;
  int    writes = 0;

  always @(posedge clk) begin
    int ce_count;
    ce_count = 0;
    for (int m = 0; m < 4; m++) begin
      if (mem_ce[m] === 1'b1) begin
        ce_count++;
        check(mem_we[m] === 1'b1, "loader writes only");
        check(bank_empty[m / 2] === 1'b1, $sformatf("write to macro %0d of a loaded bank", m));
        memory[m][mem_addr[m]] = mem_wdata[m];
        writes++;
      end else if (!rst) begin
        check(mem_ce[m] === 1'b0 && mem_we[m] === 1'b0 && mem_addr[m] === 8'd0
              && mem_wdata[m] === 128'd0, $sformatf("idle macro %0d port not zero", m));
      end
    end
    check(ce_count <= 1, "one macro written at a time");

    if (load_done === 1'b1 && !rst) begin
      load_t e;
      bit    good;
      check(expected.size() > 0, "unexpected load_done");
      if (expected.size() > 0) begin
        e = expected.pop_front();
        check(load_bank === next_bank, $sformatf("load %0d into bank %0d", loads, load_bank));
        check(load_tag === (e.tag | 16'h2000), $sformatf("load_tag %04x, expected %04x", load_tag, e.tag | 16'h2000));
        good = 1'b1;
        for (int i = 0; i < 512; i++) begin
          if (memory[2 * load_bank + i / 256][i % 256] !== beat_data(e.block, i)) begin
            good = 1'b0;
          end
        end
        check(good, $sformatf("contents of block %0d in bank %0d", e.block, load_bank));
        // mark the bank contents as stale so a later block must rewrite them
        for (int i = 0; i < 512; i++) begin
          memory[2 * load_bank + i / 256][i % 256] = 128'bx;
        end
      end
      check(loaded[load_bank] === 1'b0, "load into a bank that is not empty");
      loaded[load_bank] = 1'b1;
      release_timer[load_bank] = $urandom_range(2000, 100);
      next_bank = ~next_bank;
      loads++;
    end
    #(1);
    check(last_tag === load_tag, "last_tag follows load_tag");

    if (auto_release) begin
      for (int b = 0; b < 2; b++) begin
        if (loaded[b] && release_timer[b] > 0) begin
          release_timer[b]--;
        end else if (loaded[b]) begin
          loaded[b] = 1'b0;
        end
      end
    end
  end

  task automatic expect_load(input int block, input logic [15:0] tag);
    load_t e;
    e.block = block;
    e.tag = tag;
    expected.push_back(e);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(100);
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #(100);
    loaded = 2'b00;
    next_bank = 1'b0;
    rst = 1'b0;
  endtask

  initial begin
    int writes_before;

    // Beats offered during reset are not taken
    send_block(900, 16'h0000, 8, 1'b0);
    // tile_ready itself is unknown until the first edge of a four-state run
    repeat (6) begin
      @(posedge clk);
      check(port_ready === 1'b0, "port not ready in reset");
      #(1);
      check(tile_ready === 1'b0, "loader not ready in reset");
    end
    check(accepted == 0, "nothing accepted in reset");
    #(100);
    rst = 1'b0;

    // Beats before the first beat are dropped
    wait_sent();
    check(accepted == 8, "beats before a first beat are consumed");
    check(writes == 0, "beats before a first beat are dropped");

    // Two blocks fill banks 0 and 1
    send_block(1, 16'h0041, 512);
    expect_load(1, 16'h0041);
    send_block(2, 16'hC842, 512);
    expect_load(2, 16'hC842);
    wait_sent();
    check(loads == 2, "two loads");
    check(loaded == 2'b11, "both banks loaded");

    // Backpressure with both banks loaded
    send_block(3, 16'h1843, 512);
    expect_load(3, 16'h1843);
    repeat (50) @(posedge clk);
    check(tile_ready === 1'b0, "not ready with both banks loaded");
    check(queue.size() == 512, "no beat taken with both banks loaded");
    loaded[1] = 1'b0;
    repeat (50) @(posedge clk);
    check(queue.size() == 512, "bank 1 free but bank 0 is next");
    loaded[0] = 1'b0;
    repeat (3) @(posedge clk);
    check(queue.size() < 512, "bank 0 free resumes the stream");
    wait_sent();
    check(loads == 3, "third load into bank 0");

    // A first beat restarts a partly loaded block
    loaded = 2'b00;
    send_block(4, 16'h0044, 300);
    send_block(5, 16'h0045, 512);
    expect_load(5, 16'h0045);
    send_block(6, 16'h0046, 100);
    send_block(7, 16'h0047, 512);
    expect_load(7, 16'h0047);
    wait_sent();
    check(loads == 5, "partial blocks give no load");

    // Beats after beat 511 without a first beat are dropped
    loaded = 2'b00;
    writes_before = writes;
    send_block(8, 16'h0048, 20, 1'b0, 0);
    wait_sent();
    check(writes == writes_before, "beats after a block wait for a first beat");

    // Core reset in mid-block, then the rest of that block is dropped
    send_block(9, 16'h0049, 512);
    while (accepted < 8 + 512 * 5 + 300 + 100 + 20 + 200) begin
      @(posedge clk);
    end
    core_reset(5);
    check(expected.size() == 0, "no load pending");
    writes_before = writes;
    wait_sent();
    check(writes == writes_before, "rest of the block dropped after reset");
    send_block(10, 16'h004A, 512);
    expect_load(10, 16'h004A);
    wait_sent();
    check(loads == 6, "block after reset loads");

    // Random traffic, random release
    auto_release = 1;
    valid_percent = 70;
    for (int k = 0; k < 8; k++) begin
      send_block(11 + k, 16'(k * 64 + 3), 512);
      expect_load(11 + k, 16'(k * 64 + 3));
    end
    wait_sent();
    repeat (20) @(posedge clk);
    check(loads == 14, $sformatf("random traffic loads %0d", loads));
    check(expected.size() == 0, "every expected block loaded");

    finish_test("tb_loader");
  end

endmodule
