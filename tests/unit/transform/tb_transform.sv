// Unit bench of the transform controller against the reference model
//
// Tile pairs are placed in the two banks as the loader would, and blocks run
// back to back through the real engine, normalizer, picker and fit. We compare
// every surface sample given to the picker and every candidate list with the
// model, and check the start slots, the engine latency, the memory port rules
// and the cycles between blocks.
module tb_transform;

  localparam int MAX_CASES = 16;
  localparam int HOLD_CASE = 1;
  localparam int HOLD_CYCLES = 30000;
  localparam int BLOCK_LIMIT = 26000;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // device under test
  logic [31:0]       floor;
  logic [1:0]        bank_loaded;
  logic [15:0]       bank_tag0;
  logic [15:0]       bank_tag1;
  logic              xform_start;
  logic              xform_bank;
  logic [3:0]        tile_ce;
  logic [3:0][7:0]   tile_addr;
  logic [3:0][127:0] tile_rdata;
  logic [3:0]        tr_ce;
  logic [3:0]        tr_we;
  logic [3:0][7:0]   tr_addr;
  logic [3:0][127:0] tr_wdata;
  logic [3:0][127:0] tr_rdata;
  logic [3:0]        sp_ce;
  logic [3:0]        sp_we;
  logic [3:0][7:0]   sp_addr;
  logic [3:0][127:0] sp_wdata;
  logic [3:0][127:0] sp_rdata;
  logic              cand_valid;
  logic              cand_ready;
  logic [3:0][8:0]   cand_vx;
  logic [3:0][8:0]   cand_vy;
  logic              cand_bank;
  logic [15:0]       cand_tag;
  logic              busy;

  me_transform_ctrl u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .floor      (floor),
    .bank_loaded(bank_loaded),
    .bank_tag0  (bank_tag0),
    .bank_tag1  (bank_tag1),
    .xform_start(xform_start),
    .xform_bank (xform_bank),
    .tile_ce    (tile_ce),
    .tile_addr  (tile_addr),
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
    .busy       (busy)
  );

  // memories
  for (genvar m = 0; m < 4; m++) begin : g_mem
    tb_sram u_tile (
      .clk  (clk),
      .ce   (tile_ce[m]),
      .we   (1'b0),
      .addr (tile_addr[m]),
      .wdata(128'd0),
      .rdata(tile_rdata[m])
    );

    tb_sram u_transpose (
      .clk  (clk),
      .ce   (tr_ce[m]),
      .we   (tr_we[m]),
      .addr (tr_addr[m]),
      .wdata(tr_wdata[m]),
      .rdata(tr_rdata[m])
    );

    tb_sram u_spectrum (
      .clk  (clk),
      .ce   (sp_ce[m]),
      .we   (sp_we[m]),
      .addr (sp_addr[m]),
      .wdata(sp_wdata[m]),
      .rdata(sp_rdata[m])
    );
  end

  // case data from the model
  logic [7:0]  tiles [MAX_CASES * 8192];
  logic [15:0] surface [MAX_CASES * 4096];
  logic [8:0]  candidates [MAX_CASES * 8];
  logic [31:0] setup [MAX_CASES * 2];
  int          case_count;
  int          errors;

  initial begin
    string directory;
    int    handle;
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "missing +cases=DIR");
    end
    $readmemh({directory, "/tiles.hex"}, tiles);
    $readmemh({directory, "/surface.hex"}, surface);
    $readmemh({directory, "/candidates.hex"}, candidates);
    $readmemh({directory, "/setup.hex"}, setup);
    handle = $fopen({directory, "/count.txt"}, "r");
    if ($fscanf(handle, "%d", case_count) != 1) begin
      $fatal(1, "cannot read the case count");
    end
    $fclose(handle);
  end

  // Bank model
  // A bank is loaded 600 cycles after it empties, as the loader would, and
  // emptied when its candidates are taken.
  localparam int EMPTY = 0;
  localparam int LOADING = 1;
  localparam int LOADED = 2;
  localparam int TRANSFORM = 3;

  int bank_state [2];
  int bank_case [2];
  int bank_timer [2];
  int load_case;
  int load_bank;

  task automatic write_tile_word(input int macro, input int address, input logic [127:0] word);
    case (macro)
      0: g_mem[0].u_tile.mem[address] = word;
      1: g_mem[1].u_tile.mem[address] = word;
      2: g_mem[2].u_tile.mem[address] = word;
      default: g_mem[3].u_tile.mem[address] = word;
    endcase
  endtask

  task automatic load_tiles(input int bank, input int index);
    logic [127:0] word;
    for (int tile = 0; tile < 2; tile++) begin
      for (int address = 0; address < 256; address++) begin
        for (int k = 0; k < 16; k++) begin
          word[8 * k +: 8] = tiles[index * 8192 + tile * 4096 + address * 16 + k];
        end
        write_tile_word(2 * bank + tile, address, word);
      end
    end
  endtask

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_loaded[bank] = bank_state[bank] == LOADED;
    end
    bank_tag0 = setup[2 * bank_case[0] + 1][15:0];
    bank_tag1 = setup[2 * bank_case[1] + 1][15:0];
  end

  // block bookkeeping
  int  started;
  int  picked;
  int  accepted;
  int  surface_samples;
  longint cycle;
  longint last_start;
  longint block_cycles [$];
  int  hold_timer;
  logic floor_scrambled;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_state[bank] <= EMPTY;
        bank_case[bank] <= 0;
        bank_timer[bank] <= 0;
      end
      load_case <= 0;
      load_bank <= 0;
    end else begin
      if ((bank_state[load_bank] == EMPTY) && (load_case < case_count)) begin
        load_tiles(load_bank, load_case);
        bank_state[load_bank] <= LOADING;
        bank_case[load_bank] <= load_case;
        bank_timer[load_bank] <= 600;
        load_case <= load_case + 1;
        load_bank <= 1 - load_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_state[bank] == LOADING) begin
          if (bank_timer[bank] == 0) begin
            bank_state[bank] <= LOADED;
          end else begin
            bank_timer[bank] <= bank_timer[bank] - 1;
          end
        end
      end
      if (xform_start) begin
        if (bank_state[xform_bank] != LOADED) begin
          $error("xform_start on bank %0d, which is not loaded", xform_bank);
          errors++;
        end
        if (bank_case[xform_bank] != started) begin
          $error("block %0d started from bank %0d holding case %0d", started, xform_bank, bank_case[xform_bank]);
          errors++;
        end
        bank_state[xform_bank] <= TRANSFORM;
      end
      if (cand_valid && cand_ready) begin
        bank_state[cand_bank] <= EMPTY;
      end
    end
  end

  // Floor
  // Each block's floor is set at its start and scrambled once its pass 4 has
  // begun, so a late sample of the register gives wrong spectra.
  always @(posedge clk) begin
    if (rst) begin
      floor <= 32'h0000_0100;
      floor_scrambled <= 1'b0;
    end else if (xform_start) begin
      floor <= setup[2 * started];
      floor_scrambled <= 1'b0;
    end else if (u_dut.spectrum_read_run && !floor_scrambled) begin
      floor <= $urandom;
      floor_scrambled <= 1'b1;
    end
  end

  // Block starts and the cycles between them
  always @(posedge clk) begin
    if (!rst && xform_start) begin
      if (started > 0) begin
        block_cycles.push_back(cycle - last_start);
      end
      last_start <= cycle;
      started <= started + 1;
    end
  end

  // Surface samples against the model
  always @(posedge clk) begin
    if (!rst && u_dut.picker_start) begin
      if (cand_valid) begin
        $error("picker started while the previous candidates wait");
        errors++;
      end
      surface_samples <= 0;
    end
    if (!rst && u_dut.picker_in_valid) begin
      logic [15:0] expected;
      int x;
      int y;
      x = u_dut.out_transform_q;
      y = u_dut.picker_in_y;
      expected = surface[picked * 4096 + y * 64 + x];
      if (u_dut.out_re_q !== expected) begin
        if (errors < 20) begin
          $error("block %0d surface[%0d][%0d] = %0d, model %0d", picked, y, x, $signed(u_dut.out_re_q), $signed(expected));
        end
        errors++;
      end
      surface_samples <= surface_samples + 1;
    end
    if (!rst && u_dut.picker_in_done) begin
      if (surface_samples != 4096) begin
        $error("block %0d gave %0d surface samples", picked, surface_samples);
        errors++;
      end
      picked <= picked + 1;
    end
  end

  // Candidate hand-over, with one long stall
  always @(posedge clk) begin
    if (rst) begin
      cand_ready <= 1'b0;
      hold_timer <= 0;
    end else begin
      if (cand_valid && !cand_ready && (accepted == HOLD_CASE) && (hold_timer == 0)) begin
        hold_timer <= HOLD_CYCLES;
      end else if (hold_timer > 1) begin
        hold_timer <= hold_timer - 1;
      end
      cand_ready <= ((accepted != HOLD_CASE) || (hold_timer == 1)) && ($urandom_range(3) != 0);
    end
  end

  always @(posedge clk) begin
    if (!rst && cand_valid && cand_ready) begin
      for (int k = 0; k < 4; k++) begin
        if ((cand_vx[k] !== candidates[accepted * 8 + 2 * k]) || (cand_vy[k] !== candidates[accepted * 8 + 2 * k + 1])) begin
          $error("block %0d candidate %0d = (%0d,%0d), model (%0d,%0d)", accepted, k,
                 $signed(cand_vx[k]), $signed(cand_vy[k]),
                 $signed(candidates[accepted * 8 + 2 * k]), $signed(candidates[accepted * 8 + 2 * k + 1]));
          errors++;
        end
      end
      if (cand_tag !== setup[2 * accepted + 1][15:0]) begin
        $error("block %0d tag %h, expected %h", accepted, cand_tag, setup[2 * accepted + 1][15:0]);
        errors++;
      end
      if (cand_bank !== 1'(accepted % 2)) begin
        $error("block %0d bank %0d", accepted, cand_bank);
        errors++;
      end
      $display("block %0d: candidates (%0d,%0d) (%0d,%0d) (%0d,%0d) (%0d,%0d) tag %h", accepted,
               $signed(cand_vx[0]), $signed(cand_vy[0]), $signed(cand_vx[1]), $signed(cand_vy[1]),
               $signed(cand_vx[2]), $signed(cand_vy[2]), $signed(cand_vx[3]), $signed(cand_vy[3]), cand_tag);
      accepted <= accepted + 1;
    end
  end

  // Engine input: start slots, whole transforms, latency
  // Pass 3 reads nothing that pass 2 writes, so it must follow without a gap.
  int     input_count;
  int     input_transforms;
  longint last_input;
  longint first_input [$];

  always @(posedge clk) begin
    if (rst) begin
      input_count <= 0;
      input_transforms <= 0;
    end else begin
      if (input_count != 0 && !u_dut.engine_in_valid) begin
        $error("transform input broken at sample %0d", input_count);
        errors++;
      end
      if (u_dut.engine_in_valid) begin
        if (input_count == 0) begin
          if (!u_dut.engine_start_ok) begin
            $error("transform started outside a start slot");
            errors++;
          end
          first_input.push_back(cycle);
          if ((input_transforms % 384 == 128) && (cycle - last_input != 1)) begin
            $error("pass 3 starts %0d cycles after pass 2", cycle - last_input);
            errors++;
          end
          input_transforms <= input_transforms + 1;
        end
        input_count <= (input_count + 1) % 64;
        last_input <= cycle;
      end
      if (u_dut.engine_out_valid && (u_dut.engine_out_index == 6'd0)) begin
        if (first_input.size() == 0) begin
          $error("engine output without input");
          errors++;
        end else begin
          longint began;
          began = first_input.pop_front();
          if (cycle - began != u_dut.ENGINE_LATENCY) begin
            $error("engine latency %0d", cycle - began);
            errors++;
          end
        end
      end
    end
  end

  // Memory port rules, and no unknown control output after reset
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({xform_start, xform_bank, busy, cand_valid, tile_ce, tr_ce, tr_we, sp_ce, sp_we})) begin
        $error("unknown control output");
        errors++;
      end
      for (int m = 0; m < 4; m++) begin
        if (!tile_ce[m] && (tile_addr[m] != 8'd0)) begin
          $error("tile %0d address without request", m);
          errors++;
        end
        if ((!tr_ce[m] && (tr_addr[m] != 8'd0)) || (!tr_we[m] && (tr_wdata[m] != 128'd0)) || (tr_we[m] && !tr_ce[m])) begin
          $error("transpose %0d request not clean", m);
          errors++;
        end
        if (!u_dut.picker_owns && ((!sp_ce[m] && (sp_addr[m] != 8'd0)) || (!sp_we[m] && (sp_wdata[m] != 128'd0)))) begin
          $error("spectrum %0d request not clean", m);
          errors++;
        end
      end
      if ((u_dut.issue_transpose && u_dut.tr_write_load)
          || (u_dut.issue_spectrum && (u_dut.sp_write_load || u_dut.spectrum_read_issue))
          || (u_dut.spectrum_read_issue && u_dut.sp_write_load)) begin
        $error("read and write requests meet on one port");
        errors++;
      end
      if (u_dut.picker_owns && ((u_dut.sp_ce_q != 4'd0) || u_dut.sp_write_load)) begin
        $error("spectrum request while the picker owns the memory");
        errors++;
      end
    end
  end

  // Periodic start slots
  // The engine takes a transform whenever it is idle. With +periodic_slots the
  // bench narrows start_ok to one cycle in 64, as an engine with a free-running
  // sample counter would give, so the slot prediction is exercised.
  logic periodic_slots;

  initial begin
    periodic_slots = $test$plusargs("periodic_slots");
  end

  always @(negedge clk) begin
    if (periodic_slots) begin
      if (cycle % 64 == 17) begin
        force u_dut.engine_start_ok = 1'b1;
      end else begin
        force u_dut.engine_start_ok = 1'b0;
      end
    end
  end

  // Run
  initial begin
    errors = 0;
    started = 0;
    picked = 0;
    accepted = 0;
    cycle = 0;
    rst = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    wait (case_count > 0);
    fork
      wait (accepted == case_count);
      begin
        repeat (case_count * 40000 + HOLD_CYCLES) @(posedge clk);
        $error("timeout with %0d of %0d blocks accepted", accepted, case_count);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (busy) begin
      $error("busy after the last block");
      errors++;
    end
    // The stalled hand-over holds back the inverse column pass of the next
    // block, so that block's interval is left out of the limit.
    foreach (block_cycles[i]) begin
      $display("cycles from block %0d to block %0d: %0d", i, i + 1, block_cycles[i]);
      if ((i != HOLD_CASE + 1) && (block_cycles[i] > BLOCK_LIMIT)) begin
        $error("block interval %0d over %0d", block_cycles[i], BLOCK_LIMIT);
        errors++;
      end
    end
    $display("cycles per block, back to back: %0d", block_cycles[0]);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d blocks", accepted);
    $finish;
  end

endmodule
