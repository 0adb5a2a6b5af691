// Unit testbench of the assignment: memories with the wrappers' timing, blocks from files, every
// vector word compared with the reference.
module tb_assign #(
  parameter int LANES = 8
);

  localparam int MAX_BLOCKS = 24;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Stimulus and expected words
  logic [127:0] tiles [MAX_BLOCKS*512];
  logic [95:0]  blocks [MAX_BLOCKS];
  logic [63:0]  expected [MAX_BLOCKS*1024];
  int           block_count;
  int           ready_percent;
  int           seed;
  string        folder;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("blocks=%d", block_count)) begin
      block_count = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/tiles.hex"}, tiles);
    $readmemh({folder, "/blocks.hex"}, blocks);
    $readmemh({folder, "/expect.hex"}, expected);
  end

  // Unit under test
  logic             scan_en = 1'b0;
  logic             cand_valid;
  logic             cand_ready;
  logic [3:0][8:0]  cand_vx;
  logic [3:0][8:0]  cand_vy;
  logic             cand_bank;
  logic [15:0]      cand_tag;
  logic [3:0]       tile_ce;
  logic [3:0][7:0]  tile_addr;
  logic [3:0][127:0] tile_rdata;
  logic             be_ce;
  logic             be_we;
  logic [5:0]       be_addr;
  logic [255:0]     be_wdata;
  logic [255:0]     be_rdata;
  logic             cm_ce;
  logic             cm_we;
  logic [7:0]       cm_addr;
  logic [63:0]      cm_wdata;
  logic [63:0]      cm_rdata;
  logic             release_valid;
  logic             release_bank;
  logic             vec_valid;
  logic             vec_ready;
  logic [63:0]      vec_data;
  logic             block_sent;
  logic             busy;
  logic             fifo_nonempty;

  me_assign #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_vx(cand_vx),
    .cand_vy(cand_vy),
    .cand_bank(cand_bank),
    .cand_tag(cand_tag),
    .tile_ce(tile_ce),
    .tile_addr(tile_addr),
    .tile_rdata(tile_rdata),
    .be_ce(be_ce),
    .be_we(be_we),
    .be_addr(be_addr),
    .be_wdata(be_wdata),
    .be_rdata(be_rdata),
    .cm_ce(cm_ce),
    .cm_we(cm_we),
    .cm_addr(cm_addr),
    .cm_wdata(cm_wdata),
    .cm_rdata(cm_rdata),
    .release_valid(release_valid),
    .release_bank(release_bank),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .block_sent(block_sent),
    .busy(busy),
    .fifo_nonempty(fifo_nonempty)
  );

  // Memories
  logic       load;
  logic [7:0] load_addr;
  logic       load_bank;
  int         load_block;
  logic [3:0] tile_read;
  logic       be_read;
  logic       cm_read;

  for (genvar m = 0; m < 4; m++) begin : g_tile
    tb_sram #(
      .WIDTH(128),
      .DEPTH(256),
      .ABITS(8)
    ) u_tile (
      .clk(clk),
      .ce(tile_ce[m]),
      .we(1'b0),
      .addr(tile_addr[m]),
      .wdata(128'd0),
      .rdata(tile_rdata[m]),
      .load(load & (load_bank == m[1])),
      .load_addr(load_addr),
      .load_data(tiles[load_block*512 + m[0]*256 + int'(load_addr)]),
      .read_now(tile_read[m])
    );
  end

  tb_sram #(
    .WIDTH(256),
    .DEPTH(64),
    .ABITS(6)
  ) u_best (
    .clk(clk),
    .ce(be_ce),
    .we(be_we),
    .addr(be_addr),
    .wdata(be_wdata),
    .rdata(be_rdata),
    .load(1'b0),
    .load_addr(6'd0),
    .load_data(256'd0),
    .read_now(be_read)
  );

  tb_sram #(
    .WIDTH(64),
    .DEPTH(256),
    .ABITS(8)
  ) u_cand (
    .clk(clk),
    .ce(cm_ce),
    .we(cm_we),
    .addr(cm_addr),
    .wdata(cm_wdata),
    .rdata(cm_rdata),
    .load(1'b0),
    .load_addr(8'd0),
    .load_data(64'd0),
    .read_now(cm_read)
  );

  // Bank ownership: loaded by the bench, owned by the unit from acceptance to release
  logic [1:0] bank_owned;
  logic [1:0] bank_loaded;
  int         errors;
  int         cycle;
  int         next_block;
  int         sent_blocks;
  int         received;
  int         accept_cycle [MAX_BLOCKS];
  int         sent_cycle [MAX_BLOCKS];
  int         first_vector_cycle [MAX_BLOCKS];
  int         release_count;
  int         last_transfer_cycle;
  int         load_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  initial begin
    rst = 1'b1;
    errors = 0;
    next_block = 0;
    sent_blocks = 0;
    received = 0;
    release_count = 0;
    last_transfer_cycle = -10;
    bank_owned = 2'b00;
    bank_loaded = 2'b00;
    load = 1'b0;
    load_addr = 8'd0;
    load_bank = 1'b0;
    load_block = 0;
    load_count = 0;
    cand_valid = 1'b0;
    cand_vx = '0;
    cand_vy = '0;
    cand_bank = 1'b0;
    cand_tag = '0;
    vec_ready = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  end

  // Tile loader and block source
  always @(posedge clk) begin
    if (!rst) begin
      if (cand_valid & cand_ready) begin
        bank_owned[cand_bank] <= 1'b1;
        bank_loaded[cand_bank] <= 1'b0;
        accept_cycle[next_block] <= cycle;
        next_block <= next_block + 1;
        cand_valid <= 1'b0;
      end else if (load) begin
        load_addr <= load_addr + 8'd1;
        if (load_addr == 8'd255) begin
          load <= 1'b0;
          bank_loaded[load_bank] <= 1'b1;
        end
      end else if (!cand_valid & (next_block < block_count)) begin
        if (bank_loaded[blocks[next_block][72]] & (load_block == next_block)) begin
          cand_valid <= 1'b1;
          cand_bank <= blocks[next_block][72];
          cand_tag <= blocks[next_block][95:80];
          for (int k = 0; k < 4; k++) begin
            cand_vx[k] <= blocks[next_block][9*k +: 9];
            cand_vy[k] <= blocks[next_block][36 + 9*k +: 9];
          end
        end else if (!bank_owned[blocks[next_block][72]] & !bank_loaded[blocks[next_block][72]]) begin
          load <= 1'b1;
          load_addr <= 8'd0;
          load_bank <= blocks[next_block][72];
          load_block <= next_block;
          load_count <= load_count + 1;
        end
      end
      if (release_valid) begin
        release_count <= release_count + 1;
        if (!bank_owned[release_bank]) begin
          $display("ERROR cycle %0d: release of bank %0d that the unit does not own", cycle, release_bank);
          errors <= errors + 1;
        end
        bank_owned[release_bank] <= 1'b0;
      end
    end
  end

  // Memory port rules
  always @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 4; m++) begin
        if (tile_ce[m] & !bank_owned[m/2]) begin
          $display("ERROR cycle %0d: read of tile macro %0d outside ownership", cycle, m);
          errors <= errors + 1;
        end
        if (!tile_ce[m] & (tile_addr[m] != 8'd0)) begin
          $display("ERROR cycle %0d: tile macro %0d address not zero while idle", cycle, m);
          errors <= errors + 1;
        end
      end
      if (!be_ce & (be_we | (be_addr != 6'd0) | (be_wdata != 256'd0))) begin
        $display("ERROR cycle %0d: best-error port not zero while idle", cycle);
        errors <= errors + 1;
      end
      if (!cm_ce & (cm_we | (cm_addr != 8'd0) | (cm_wdata != 64'd0))) begin
        $display("ERROR cycle %0d: candidate port not zero while idle", cycle);
        errors <= errors + 1;
      end
    end
  end

  // Vector sink
  always @(posedge clk) begin
    if (rst) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= ($urandom % 100) < ready_percent;
      if (vec_valid & vec_ready) begin
        last_transfer_cycle <= cycle;
        if (received % 1024 == 0) begin
          first_vector_cycle[received / 1024] <= cycle;
        end
        if (received >= block_count * 1024) begin
          $display("ERROR cycle %0d: extra vector %016x", cycle, vec_data);
          errors <= errors + 1;
        end else if (vec_data !== expected[received]) begin
          if (errors < 20) begin
            $display("ERROR block %0d pixel %0d: got %016x expected %016x", received / 1024, received % 1024,
                     vec_data, expected[received]);
          end
          errors <= errors + 1;
        end
        received <= received + 1;
      end
      if (block_sent) begin
        if ((last_transfer_cycle != cycle - 1) | (received % 1024 != 0) | (received == 0)) begin
          $display("ERROR cycle %0d: block_sent not right after a block's last vector", cycle);
          errors <= errors + 1;
        end
        sent_cycle[sent_blocks] <= cycle;
        sent_blocks <= sent_blocks + 1;
      end
    end
  end

  // End of run
  initial begin
    int limit;
    limit = 20000 + block_count * 12000 * 100 / ((ready_percent > 0) ? ready_percent : 1);
    wait (!rst);
    while ((sent_blocks < block_count) & (cycle < limit)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (sent_blocks != block_count) begin
      $display("ERROR: %0d of %0d blocks sent, %0d vectors", sent_blocks, block_count, received);
      errors = errors + 1;
    end
    if (release_count != block_count) begin
      $display("ERROR: %0d releases for %0d blocks", release_count, block_count);
      errors = errors + 1;
    end
    if (busy | fifo_nonempty | vec_valid) begin
      $display("ERROR: unit not idle at the end");
      errors = errors + 1;
    end
    for (int n = 0; n < sent_blocks; n++) begin
      $display("block %0d: accepted at %0d, last vector at %0d, %0d cycles, vectors over %0d cycles", n,
               accept_cycle[n], sent_cycle[n], sent_cycle[n] - accept_cycle[n], sent_cycle[n] - first_vector_cycle[n] - 1);
    end
    if (sent_blocks > 1) begin
      $display("cycles per block over the run: %0d", (sent_cycle[sent_blocks-1] - accept_cycle[0]) / sent_blocks);
    end
    $display("LANES %0d, %0d blocks, %0d vectors, %0d errors", LANES, block_count, received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
