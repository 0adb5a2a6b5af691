// Mikkeli-ME phase-correlation motion estimator.
// The loader fills one of two tile banks while the transform runs the six
// passes of the block in the other, and the assignment of the previous block
// reads its own bank. Each bank moves from empty to loaded to transform and
// back to empty when the assignment releases it. All fourteen SRAM wrappers
// sit here so that the BIST controller reaches them directly.
module mikkeli_me (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [127:0] tile_data,
  input  logic [15:0]  tile_tag,
  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [63:0]  vec_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n
);

  localparam int LANES = 4;

  localparam logic [1:0] BANK_EMPTY = 2'd0;
  localparam logic [1:0] BANK_LOADED = 2'd1;
  localparam logic [1:0] BANK_TRANSFORM = 2'd2;

  logic        rst;
  logic        reset_hold;
  logic        port_hold;
  logic        bist_hold;
  logic        core_rst;
  logic        test_mode;
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic [13:0] bist_fail;

  // Scan chains are stitched in the layout
  assign scan_out = 16'h0000;

  // Reset and test control
  me_reset_sync u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .hold     (reset_hold)
  );

  assign core_rst = rst | bist_hold;
  assign port_hold = reset_hold | bist_hold;

  // Bank state
  logic [1:0]       bank_state [2];
  logic [15:0]      bank_tag [2];
  logic [1:0]       bank_empty;
  logic [1:0]       bank_loaded;
  logic             load_done;
  logic             load_bank;
  logic [15:0]      load_tag;
  logic             xform_start;
  logic             xform_bank;
  logic             release_valid;
  logic             release_bank;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (core_rst) begin
        bank_state[bank] <= BANK_EMPTY;
      end else if (load_done && load_bank == bank[0]) begin
        bank_state[bank] <= BANK_LOADED;
      end else if (xform_start && xform_bank == bank[0]) begin
        bank_state[bank] <= BANK_TRANSFORM;
      end else if (release_valid && release_bank == bank[0]) begin
        bank_state[bank] <= BANK_EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (load_done && load_bank == bank[0]) begin
        bank_tag[bank] <= load_tag;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_empty[bank] = bank_state[bank] == BANK_EMPTY;
      bank_loaded[bank] = bank_state[bank] == BANK_LOADED;
    end
  end

  // Tile memory requests of the three users; each drives zeros where idle
  logic [3:0]          load_ce;
  logic [3:0]          load_we;
  logic [3:0][7:0]     load_addr;
  logic [3:0][127:0]   load_wdata;
  logic [3:0]          xform_tile_ce;
  logic [3:0][7:0]     xform_tile_addr;
  logic [3:0]          assign_tile_ce;
  logic [3:0][7:0]     assign_tile_addr;
  logic [3:0][127:0]   tile_rdata;
  logic [3:0]          tile_ce;
  logic [3:0]          tile_we;
  logic [3:0][7:0]     tile_addr;
  logic [3:0][127:0]   tile_wdata;

  assign tile_ce = load_ce | xform_tile_ce | assign_tile_ce;
  assign tile_we = load_we;
  assign tile_addr = load_addr | xform_tile_addr | assign_tile_addr;
  assign tile_wdata = load_wdata;

  // Tile loader
  logic        loader_ready;
  logic [15:0] last_tag;

  me_tile_loader u_loader (
    .clk       (clk),
    .rst       (core_rst),
    .tile_valid(tile_valid),
    .tile_data (tile_data),
    .tile_tag  (tile_tag),
    .tile_ready(loader_ready),
    .bank_empty(bank_empty),
    .mem_ce    (load_ce),
    .mem_we    (load_we),
    .mem_addr  (load_addr),
    .mem_wdata (load_wdata),
    .load_done (load_done),
    .load_bank (load_bank),
    .load_tag  (load_tag),
    .last_tag  (last_tag)
  );

  assign tile_ready = loader_ready & ~port_hold;

  // Transform, normalizer, peak picker and fit
  logic [31:0]        floor_value;
  logic [15:0]        peak_min_value;
  logic [3:0]         tr_ce;
  logic [3:0]         tr_we;
  logic [3:0][7:0]    tr_addr;
  logic [3:0][127:0]  tr_wdata;
  logic [3:0][127:0]  tr_rdata;
  logic [3:0]         sp_ce;
  logic [3:0]         sp_we;
  logic [3:0][7:0]    sp_addr;
  logic [3:0][127:0]  sp_wdata;
  logic [3:0][127:0]  sp_rdata;
  logic               cand_valid;
  logic               cand_ready;
  logic [3:0][8:0]    cand_vx;
  logic [3:0][8:0]    cand_vy;
  logic               cand_bank;
  logic [15:0]        cand_tag;
  logic               xform_busy;

  me_transform_ctrl u_xform (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .floor      (floor_value),
    .peak_min   (peak_min_value),
    .bank_loaded(bank_loaded),
    .bank_tag0  (bank_tag[0]),
    .bank_tag1  (bank_tag[1]),
    .xform_start(xform_start),
    .xform_bank (xform_bank),
    .tile_ce    (xform_tile_ce),
    .tile_addr  (xform_tile_addr),
    .tile_rdata (tile_rdata),
    .tr_ce      (tr_ce),
    .tr_we      (tr_we),
    .tr_addr    (tr_addr),
    .tr_wdata   (tr_wdata),
    .tr_rdata   (tr_rdata),
    .sp_ce      (sp_ce),
    .sp_we      (sp_we),
    .sp_addr    (sp_addr),
    .sp_wdata   (sp_wdata),
    .sp_rdata   (sp_rdata),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_vx    (cand_vx),
    .cand_vy    (cand_vy),
    .cand_bank  (cand_bank),
    .cand_tag   (cand_tag),
    .busy       (xform_busy)
  );

  // Candidate store, assignment lanes and vector output
  logic         be_ce;
  logic         be_we;
  logic [5:0]   be_addr;
  logic [255:0] be_wdata;
  logic [255:0] be_rdata;
  logic         cm_ce;
  logic         cm_we;
  logic [7:0]   cm_addr;
  logic [63:0]  cm_wdata;
  logic [63:0]  cm_rdata;
  logic         assign_vec_valid;
  logic         block_sent;
  logic         assign_busy;
  logic         fifo_nonempty;

  me_assign #(
    .LANES(LANES)
  ) u_assign (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_vx      (cand_vx),
    .cand_vy      (cand_vy),
    .cand_bank    (cand_bank),
    .cand_tag     (cand_tag),
    .tile_ce      (assign_tile_ce),
    .tile_addr    (assign_tile_addr),
    .tile_rdata   (tile_rdata),
    .be_ce        (be_ce),
    .be_we        (be_we),
    .be_addr      (be_addr),
    .be_wdata     (be_wdata),
    .be_rdata     (be_rdata),
    .cm_ce        (cm_ce),
    .cm_we        (cm_we),
    .cm_addr      (cm_addr),
    .cm_wdata     (cm_wdata),
    .cm_rdata     (cm_rdata),
    .release_valid(release_valid),
    .release_bank (release_bank),
    .vec_valid    (assign_vec_valid),
    .vec_ready    (vec_ready),
    .vec_data     (vec_data),
    .block_sent   (block_sent),
    .busy         (assign_busy),
    .fifo_nonempty(fifo_nonempty)
  );

  assign vec_valid = assign_vec_valid & ~port_hold;

  // Register port
  me_reg_port u_regs (
    .clk          (clk),
    .rst          (rst),
    .hold         (reset_hold),
    .bist_hold    (bist_hold),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .floor        (floor_value),
    .peak_min     (peak_min_value),
    .busy         (xform_busy | assign_busy),
    .bist_running (bist_running),
    .fifo_nonempty(fifo_nonempty),
    .block_sent   (block_sent),
    .last_tag     (last_tag)
  );

  // TAP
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

  // Memory BIST
  logic [13:0] bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [13:0] bist_error;

  me_mbist u_mbist (
    .clk       (clk),
    .rst       (rst),
    .bist_start(bist_start),
    .mem_error (bist_error),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_data  (bist_data),
    .bist_hold (bist_hold),
    .running   (bist_running),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // Tile buffer: bank 0 A and B, bank 1 A and B

  me_sram_256x128 u_tile0a (
    .clk       (clk),
    .rst       (rst),
    .ce        (tile_ce[0]),
    .we        (tile_we[0]),
    .addr      (tile_addr[0]),
    .wdata     (tile_wdata[0]),
    .rdata     (tile_rdata[0]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[0]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[0])
  );

  me_sram_256x128 u_tile0b (
    .clk       (clk),
    .rst       (rst),
    .ce        (tile_ce[1]),
    .we        (tile_we[1]),
    .addr      (tile_addr[1]),
    .wdata     (tile_wdata[1]),
    .rdata     (tile_rdata[1]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[1]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[1])
  );

  me_sram_256x128 u_tile1a (
    .clk       (clk),
    .rst       (rst),
    .ce        (tile_ce[2]),
    .we        (tile_we[2]),
    .addr      (tile_addr[2]),
    .wdata     (tile_wdata[2]),
    .rdata     (tile_rdata[2]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[2]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[2])
  );

  me_sram_256x128 u_tile1b (
    .clk       (clk),
    .rst       (rst),
    .ce        (tile_ce[3]),
    .we        (tile_we[3]),
    .addr      (tile_addr[3]),
    .wdata     (tile_wdata[3]),
    .rdata     (tile_rdata[3]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[3]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[3])
  );


  // Transpose memory

  me_sram_256x128 u_tr0 (
    .clk       (clk),
    .rst       (rst),
    .ce        (tr_ce[0]),
    .we        (tr_we[0]),
    .addr      (tr_addr[0]),
    .wdata     (tr_wdata[0]),
    .rdata     (tr_rdata[0]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[4]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[4])
  );

  me_sram_256x128 u_tr1 (
    .clk       (clk),
    .rst       (rst),
    .ce        (tr_ce[1]),
    .we        (tr_we[1]),
    .addr      (tr_addr[1]),
    .wdata     (tr_wdata[1]),
    .rdata     (tr_rdata[1]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[5]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[5])
  );

  me_sram_256x128 u_tr2 (
    .clk       (clk),
    .rst       (rst),
    .ce        (tr_ce[2]),
    .we        (tr_we[2]),
    .addr      (tr_addr[2]),
    .wdata     (tr_wdata[2]),
    .rdata     (tr_rdata[2]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[6]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[6])
  );

  me_sram_256x128 u_tr3 (
    .clk       (clk),
    .rst       (rst),
    .ce        (tr_ce[3]),
    .we        (tr_we[3]),
    .addr      (tr_addr[3]),
    .wdata     (tr_wdata[3]),
    .rdata     (tr_rdata[3]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[7]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[7])
  );


  // Spectrum and cross-power memory

  me_sram_256x128 u_sp0 (
    .clk       (clk),
    .rst       (rst),
    .ce        (sp_ce[0]),
    .we        (sp_we[0]),
    .addr      (sp_addr[0]),
    .wdata     (sp_wdata[0]),
    .rdata     (sp_rdata[0]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[8]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[8])
  );

  me_sram_256x128 u_sp1 (
    .clk       (clk),
    .rst       (rst),
    .ce        (sp_ce[1]),
    .we        (sp_we[1]),
    .addr      (sp_addr[1]),
    .wdata     (sp_wdata[1]),
    .rdata     (sp_rdata[1]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[9]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[9])
  );

  me_sram_256x128 u_sp2 (
    .clk       (clk),
    .rst       (rst),
    .ce        (sp_ce[2]),
    .we        (sp_we[2]),
    .addr      (sp_addr[2]),
    .wdata     (sp_wdata[2]),
    .rdata     (sp_rdata[2]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[10]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[10])
  );

  me_sram_256x128 u_sp3 (
    .clk       (clk),
    .rst       (rst),
    .ce        (sp_ce[3]),
    .we        (sp_we[3]),
    .addr      (sp_addr[3]),
    .wdata     (sp_wdata[3]),
    .rdata     (sp_rdata[3]),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[11]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[11])
  );


  // Best errors and candidates

  me_sram_64x256 u_besterr (
    .clk       (clk),
    .rst       (rst),
    .ce        (be_ce),
    .we        (be_we),
    .addr      (be_addr),
    .wdata     (be_wdata),
    .rdata     (be_rdata),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[12]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[5:0]),
    .bist_data (bist_data),
    .bist_error(bist_error[12])
  );

  me_sram_256x64 u_cand (
    .clk       (clk),
    .rst       (rst),
    .ce        (cm_ce),
    .we        (cm_we),
    .addr      (cm_addr),
    .wdata     (cm_wdata),
    .rdata     (cm_rdata),
    .bist_en   (bist_running),
    .bist_ce   (bist_ce[13]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_error(bist_error[13])
  );
endmodule
