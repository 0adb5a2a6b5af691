// Transform control for the six 2-D FFT passes of a block
//
// We take one block at a time through forward rows and columns of tile A, the
// same for tile B with the normalizer writing the cross-power over A's
// spectrum, and inverse rows and columns into the peak picker. An issue
// sequencer reads each sample four cycles ahead of the engine input, and a
// collector packs four engine or normalizer outputs into each memory word. A
// pass that reads what the pass before it wrote waits for that pass's last
// write, and every pass starts in a start slot predicted one transform ahead.
module me_transform_ctrl (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [31:0]       floor,
  input  logic [15:0]       peak_min,
  input  logic [1:0]        bank_loaded,
  input  logic [15:0]       bank_tag0,
  input  logic [15:0]       bank_tag1,
  output logic              xform_start,
  output logic              xform_bank,
  output logic [3:0]        tile_ce,
  output logic [3:0][7:0]   tile_addr,
  input  logic [3:0][127:0] tile_rdata,
  output logic [3:0]        tr_ce,
  output logic [3:0]        tr_we,
  output logic [3:0][7:0]   tr_addr,
  output logic [3:0][127:0] tr_wdata,
  input  logic [3:0][127:0] tr_rdata,
  output logic [3:0]        sp_ce,
  output logic [3:0]        sp_we,
  output logic [3:0][7:0]   sp_addr,
  output logic [3:0][127:0] sp_wdata,
  input  logic [3:0][127:0] sp_rdata,
  output logic              cand_valid,
  input  logic              cand_ready,
  output logic [3:0][8:0]   cand_vx,
  output logic [3:0][8:0]   cand_vy,
  output logic              cand_bank,
  output logic [15:0]       cand_tag,
  output logic              busy
);

  // Must equal the engine's LATENCY. The pass-4 spectrum reads are timed from
  // the engine input, so they can arrive together with the engine output.
  localparam int ENGINE_LATENCY = 74;

  localparam logic [2:0] PASS_ROWS_A = 3'd1;
  localparam logic [2:0] PASS_COLUMNS_A = 3'd2;
  localparam logic [2:0] PASS_ROWS_B = 3'd3;
  localparam logic [2:0] PASS_COLUMNS_B = 3'd4;
  localparam logic [2:0] PASS_INVERSE_ROWS = 3'd5;
  localparam logic [2:0] PASS_INVERSE_COLUMNS = 3'd6;

  function automatic logic [2:0] following_pass(input logic [2:0] pass);
    if (pass == PASS_INVERSE_COLUMNS) begin
      following_pass = PASS_ROWS_A;
    end else begin
      following_pass = pass + 3'd1;
    end
  endfunction

  // engine
  logic               engine_in_valid;
  logic signed [15:0] engine_in_re;
  logic signed [15:0] engine_in_im;
  logic               engine_in_inverse;
  logic               engine_start_ok;
  logic               engine_out_valid;
  logic signed [15:0] engine_out_re;
  logic signed [15:0] engine_out_im;
  logic [5:0]         engine_out_index;
  logic               engine_busy;

  me_fft_engine u_engine (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (engine_in_valid),
    .in_re     (engine_in_re),
    .in_im     (engine_in_im),
    .in_inverse(engine_in_inverse),
    .start_ok  (engine_start_ok),
    .out_valid (engine_out_valid),
    .out_re    (engine_out_re),
    .out_im    (engine_out_im),
    .out_index (engine_out_index),
    .busy      (engine_busy)
  );

  // Start slot prediction
  // A pass decided in cycle n gives its first sample in cycle n+6, so we look
  // at start_ok of cycle n-58, one transform period before.
  logic [57:0] start_history;
  logic        start_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[56:0], engine_start_ok};
    end
  end

  assign start_slot = start_history[57];

  // Pass hand-over state
  logic [2:0]  written_pass;
  logic        picker_owns;
  logic        fit_busy;
  logic        bank_pointer;
  logic        block_active;
  logic        block_bank;
  logic [15:0] block_tag;
  logic [31:0] floor_sample;
  logic [15:0] peak_min_sample;
  logic        result_bank;
  logic [15:0] result_tag;

  // Issue sequencer
  logic       issue_valid;
  logic [2:0] issue_pass;
  logic [5:0] issue_transform;
  logic [5:0] issue_sample;
  logic [2:0] pending_pass;
  logic       issue_final;
  logic       issue_last;
  logic [2:0] next_pass;
  logic       pass_ready;
  logic       begin_pass;

  assign issue_last = issue_valid && issue_final;
  assign next_pass = issue_valid ? following_pass(issue_pass) : pending_pass;

  always_comb begin
    case (next_pass)
      PASS_ROWS_A: pass_ready = bank_loaded[bank_pointer];
      PASS_COLUMNS_A: pass_ready = (written_pass == PASS_ROWS_A) && !picker_owns;
      PASS_ROWS_B: pass_ready = 1'b1;
      PASS_COLUMNS_B: pass_ready = written_pass == PASS_ROWS_B;
      PASS_INVERSE_ROWS: pass_ready = written_pass == PASS_COLUMNS_B;
      PASS_INVERSE_COLUMNS: pass_ready = (written_pass == PASS_INVERSE_ROWS) && !picker_owns && !fit_busy && !cand_valid;
      default: pass_ready = 1'b0;
    endcase
  end

  assign begin_pass = (!issue_valid || issue_last) && pass_ready && start_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_final <= 1'b0;
      issue_pass <= PASS_ROWS_A;
      issue_transform <= '0;
      issue_sample <= '0;
      pending_pass <= PASS_ROWS_A;
    end else if (issue_valid && !issue_last) begin
      issue_final <= (issue_transform == 6'd63) && (issue_sample == 6'd62);
      issue_sample <= issue_sample + 6'd1;
      if (issue_sample == 6'd63) begin
        issue_transform <= issue_transform + 6'd1;
      end
    end else if (begin_pass) begin
      issue_valid <= 1'b1;
      issue_final <= 1'b0;
      issue_pass <= next_pass;
      issue_transform <= '0;
      issue_sample <= '0;
    end else begin
      issue_valid <= 1'b0;
      issue_final <= 1'b0;
      pending_pass <= next_pass;
    end
  end

  // Block hand-over
  always_ff @(posedge clk) begin
    if (rst) begin
      xform_start <= 1'b0;
      xform_bank <= 1'b0;
      bank_pointer <= 1'b0;
      block_active <= 1'b0;
      block_bank <= 1'b0;
      block_tag <= '0;
    end else begin
      xform_start <= begin_pass && (next_pass == PASS_ROWS_A);
      if (begin_pass && (next_pass == PASS_ROWS_A)) begin
        xform_bank <= bank_pointer;
        bank_pointer <= !bank_pointer;
        block_active <= 1'b1;
        block_bank <= bank_pointer;
        block_tag <= bank_pointer ? bank_tag1 : bank_tag0;
      end else if (issue_last && (issue_pass == PASS_INVERSE_COLUMNS)) begin
        block_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      floor_sample <= '0;
    end else if (begin_pass && (next_pass == PASS_COLUMNS_B)) begin
      floor_sample <= floor;
    end
  end

  // The peak threshold is sampled with FLOOR, for the block whose tile-B
  // column pass begins
  always_ff @(posedge clk) begin
    if (rst) begin
      peak_min_sample <= '0;
    end else if (begin_pass && (next_pass == PASS_COLUMNS_B)) begin
      peak_min_sample <= peak_min;
    end
  end

  // Read sources of the passes
  logic       issue_tile;
  logic       issue_transpose;
  logic       issue_spectrum;
  logic [1:0] issue_tile_macro;

  assign issue_tile = issue_valid && ((issue_pass == PASS_ROWS_A) || (issue_pass == PASS_ROWS_B));
  assign issue_spectrum = issue_valid && (issue_pass == PASS_INVERSE_ROWS);
  assign issue_transpose = issue_valid && !issue_tile && !issue_spectrum;
  assign issue_tile_macro = {block_bank, issue_pass == PASS_ROWS_B};

  // Address stage
  // Row passes of the tile read one word per 16 samples at y*4 + x/16. Column
  // passes read the transpose word (y, k mod 16) on macro y/16, and the inverse
  // row pass reads the spectrum word (k, ky mod 16) on macro k/16.
  logic [3:0] tile_ce_q;
  logic [7:0] tile_addr_q;
  logic       read_valid_a;
  logic       read_tile_a;
  logic       read_transpose_a;
  logic [1:0] read_macro_a;
  logic [1:0] read_lane_a;
  logic [3:0] read_byte_a;
  logic       read_inverse_a;
  logic [5:0] window_x;
  logic [5:0] window_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ce_q <= '0;
      tile_addr_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        tile_ce_q[m] <= issue_tile && (issue_sample[3:0] == 4'd0) && (issue_tile_macro == m[1:0]);
      end
      tile_addr_q <= {issue_transform, issue_sample[5:4]};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tile_ce[m] = tile_ce_q[m];
      tile_addr[m] = tile_ce_q[m] ? tile_addr_q : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_a <= 1'b0;
      read_tile_a <= 1'b0;
      read_transpose_a <= 1'b0;
      read_macro_a <= '0;
      read_lane_a <= '0;
      read_byte_a <= '0;
      read_inverse_a <= 1'b0;
      window_x <= '0;
      window_y <= '0;
    end else begin
      read_valid_a <= issue_valid;
      read_tile_a <= issue_tile;
      read_transpose_a <= issue_transpose;
      read_macro_a <= issue_tile ? issue_tile_macro : issue_sample[5:4];
      read_lane_a <= issue_transform[5:4];
      read_byte_a <= issue_sample[3:0];
      read_inverse_a <= issue_pass >= PASS_INVERSE_ROWS;
      window_x <= issue_sample;
      window_y <= issue_transform;
    end
  end

  // Read control follows the macro
  logic        read_valid_1;
  logic        read_tile_1;
  logic        read_transpose_1;
  logic [1:0]  read_macro_1;
  logic [1:0]  read_lane_1;
  logic [3:0]  read_byte_1;
  logic        read_inverse_1;
  logic        read_valid_2;
  logic        read_tile_2;
  logic        read_transpose_2;
  logic [1:0]  read_macro_2;
  logic [1:0]  read_lane_2;
  logic [3:0]  read_byte_2;
  logic        read_inverse_2;
  logic        read_valid_3;
  logic        read_tile_3;
  logic        read_inverse_3;
  logic [3:0]  pixel_select_3;
  logic [3:0]  word_select_3;
  logic [15:0] transpose_select_3;
  logic [15:0] spectrum_select_3;
  logic        pixel_first_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= read_valid_a;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_tile_1 <= read_tile_a;
    read_transpose_1 <= read_transpose_a;
    read_macro_1 <= read_macro_a;
    read_lane_1 <= read_lane_a;
    read_byte_1 <= read_byte_a;
    read_inverse_1 <= read_inverse_a;
    read_tile_2 <= read_tile_1;
    read_transpose_2 <= read_transpose_1;
    read_macro_2 <= read_macro_1;
    read_lane_2 <= read_lane_1;
    read_byte_2 <= read_byte_1;
    read_inverse_2 <= read_inverse_1;
    read_tile_3 <= read_tile_2;
    read_inverse_3 <= read_inverse_2;
    pixel_first_3 <= read_byte_2 == 4'd0;
    for (int m = 0; m < 4; m++) begin
      pixel_select_3[m] <= read_macro_2 == m[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_select_3 <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        word_select_3[m] <= read_valid_2 && read_tile_2 && (read_byte_2 == 4'd0) && (read_macro_2 == m[1:0]);
      end
    end
  end

  // One-hot macro and lane selects
  always_ff @(posedge clk) begin
    if (rst) begin
      transpose_select_3 <= '0;
      spectrum_select_3 <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        transpose_select_3[i] <= read_valid_2 && read_transpose_2 && ({read_macro_2, read_lane_2} == i[3:0]);
        spectrum_select_3[i] <= read_valid_2 && !read_transpose_2 && !read_tile_2 && ({read_macro_2, read_lane_2} == i[3:0]);
      end
    end
  end

  // Select stage
  // The tile word is valid only in its arrival cycle, so the 15 upper pixels
  // are held for the rest of the word. Each pixel after the first is picked a
  // cycle early into a register, so the select stage has one 2:1 multiplexer
  // in front of the window multiply. The held word and the first pixel have
  // separate macro selects to keep the fan-out of the latter low.
  logic         tile_first;
  logic         tile_hold_clk;
  logic [127:8] tile_hold;
  logic [127:0] tile_word;
  logic [7:0]   hold_pixel;
  logic [7:0]   pixel_next;
  logic [7:0]   first_pixel;
  logic [7:0]   pixel;
  logic [14:0]  window_sample;
  logic [31:0]  memory_lane;

  assign tile_first = |word_select_3;

  always_comb begin
    tile_word = '0;
    for (int m = 0; m < 4; m++) begin
      tile_word = tile_word | (tile_rdata[m] & {128{word_select_3[m]}});
    end
  end

  me_clock_gate u_tile_hold_gate (
    .clk    (clk),
    .en     (tile_first || rst),
    .test_en(scan_en),
    .gclk   (tile_hold_clk)
  );

  always_ff @(posedge tile_hold_clk) begin
    tile_hold <= tile_word[127:8];
  end

  always_comb begin
    hold_pixel = '0;
    for (int b = 2; b < 16; b++) begin
      if (read_byte_2 == b[3:0]) begin
        hold_pixel = tile_hold[8 * b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_first_3) begin
      pixel_next <= tile_word[15:8];
    end else begin
      pixel_next <= hold_pixel;
    end
  end

  // first pixel of a word
  always_comb begin
    first_pixel = '0;
    for (int m = 0; m < 4; m++) begin
      first_pixel = first_pixel | (tile_rdata[m][7:0] & {8{pixel_select_3[m]}});
    end
  end

  assign pixel = pixel_first_3 ? first_pixel : pixel_next;

  me_window u_window (
    .clk   (clk),
    .rst   (rst),
    .x     (window_x),
    .y     (window_y),
    .pixel (pixel),
    .sample(window_sample)
  );

  // Both selects are zero in the tile passes, which gives the zero imaginary part.
  always_comb begin
    memory_lane = '0;
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < 4; l++) begin
        memory_lane = memory_lane
                      | (tr_rdata[m][32 * l +: 32] & {32{transpose_select_3[4 * m + l]}})
                      | (sp_rdata[m][32 * l +: 32] & {32{spectrum_select_3[4 * m + l]}});
      end
    end
  end

  // Engine input register
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_in_valid <= 1'b0;
      engine_in_inverse <= 1'b0;
    end else begin
      engine_in_valid <= read_valid_3;
      engine_in_inverse <= read_inverse_3;
    end
  end

  always_ff @(posedge clk) begin
    if (read_tile_3) begin
      engine_in_re <= {1'b0, window_sample};
    end else begin
      engine_in_re <= memory_lane[15:0];
    end
    engine_in_im <= memory_lane[31:16];
  end

  // Output stage
  // Passes leave the engine in issue order, 64 transforms each, so a counter
  // at the output tells the pass and transform of every sample.
  logic [2:0]         output_pass;
  logic [5:0]         output_transform;
  logic               out_valid_q;
  logic [2:0]         out_pass_q;
  logic [5:0]         out_transform_q;
  logic [5:0]         out_index_q;
  logic signed [15:0] out_re_q;
  logic signed [15:0] out_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_pass <= PASS_ROWS_A;
      output_transform <= '0;
    end else if (engine_out_valid && (engine_out_index == 6'd63)) begin
      output_transform <= output_transform + 6'd1;
      if (output_transform == 6'd63) begin
        output_pass <= following_pass(output_pass);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_pass_q <= PASS_ROWS_A;
      out_transform_q <= '0;
      out_index_q <= '0;
    end else begin
      out_valid_q <= engine_out_valid;
      out_pass_q <= output_pass;
      out_transform_q <= output_transform;
      out_index_q <= engine_out_index;
    end
  end

  always_ff @(posedge clk) begin
    out_re_q <= engine_out_re;
    out_im_q <= engine_out_im;
  end

  // Spectrum reads of pass 4
  // Word j holds A's bins for outputs 4j..4j+3 of column j/16. It is requested
  // three cycles before the engine gives output 4j, so lane 0 meets that output
  // in the register stage after the engine.
  logic [7:0]          spectrum_delay;
  logic                spectrum_delay_run;
  logic                spectrum_read_run;
  logic [11:0]         spectrum_read_count;
  logic                spectrum_read_issue;
  logic [9:0]          spectrum_read_word;
  logic [1:0]          spectrum_read_macro;
  logic [7:0]          spectrum_read_addr;
  logic [3:0]          spectrum_read_pipe;
  logic [1:0]          spectrum_read_macro_1;
  logic [1:0]          spectrum_read_macro_2;
  logic [1:0]          spectrum_read_macro_3;
  logic [1:0]          spectrum_read_macro_4;
  logic                spectrum_hold_clk;
  logic [127:32]       spectrum_hold;
  logic [127:0]        spectrum_read_data;
  logic [1:0]          a_lane;
  logic [31:0]         hold_lane;
  logic signed [15:0]  a_re_q;
  logic signed [15:0]  a_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_delay <= '0;
      spectrum_delay_run <= 1'b0;
      spectrum_read_run <= 1'b0;
      spectrum_read_count <= '0;
    end else begin
      if (begin_pass && (next_pass == PASS_COLUMNS_B)) begin
        spectrum_delay <= 8'(ENGINE_LATENCY);
        spectrum_delay_run <= 1'b1;
      end else if (spectrum_delay_run) begin
        spectrum_delay <= spectrum_delay - 8'd1;
        if (spectrum_delay == 8'd0) begin
          spectrum_delay_run <= 1'b0;
          spectrum_read_run <= 1'b1;
        end
      end
      if (spectrum_read_run) begin
        spectrum_read_count <= spectrum_read_count + 12'd1;
        if (spectrum_read_count == 12'd4095) begin
          spectrum_read_run <= 1'b0;
        end
      end
    end
  end

  assign spectrum_read_issue = spectrum_read_run && (spectrum_read_count[1:0] == 2'd0);
  assign spectrum_read_word = spectrum_read_count[11:2];
  assign spectrum_read_macro = spectrum_read_word[9:8];
  assign spectrum_read_addr = {spectrum_read_word[7:4], spectrum_read_word[1:0], spectrum_read_word[3:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_read_pipe <= '0;
    end else begin
      spectrum_read_pipe <= {spectrum_read_pipe[2:0], spectrum_read_issue};
    end
  end

  always_ff @(posedge clk) begin
    spectrum_read_macro_1 <= spectrum_read_macro;
    spectrum_read_macro_2 <= spectrum_read_macro_1;
    spectrum_read_macro_3 <= spectrum_read_macro_2;
    spectrum_read_macro_4 <= spectrum_read_macro_3;
  end

  assign spectrum_read_data = sp_rdata[spectrum_read_macro_4];

  me_clock_gate u_spectrum_hold_gate (
    .clk    (clk),
    .en     (spectrum_read_pipe[3] || rst),
    .test_en(scan_en),
    .gclk   (spectrum_hold_clk)
  );

  always_ff @(posedge spectrum_hold_clk) begin
    spectrum_hold <= spectrum_read_data[127:32];
  end

  always_comb begin
    hold_lane = '0;
    for (int lane = 1; lane < 4; lane++) begin
      if (a_lane == lane[1:0]) begin
        hold_lane = spectrum_hold[32 * lane +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_read_pipe[3]) begin
      a_lane <= 2'd1;
      a_re_q <= spectrum_read_data[15:0];
      a_im_q <= spectrum_read_data[31:16];
    end else begin
      a_lane <= a_lane + 2'd1;
      a_re_q <= hold_lane[15:0];
      a_im_q <= hold_lane[31:16];
    end
  end

  // Normalizer on B's column outputs
  logic               norm_out_valid;
  logic signed [15:0] norm_re;
  logic signed [15:0] norm_im;

  me_normalizer u_normalizer (
    .clk      (clk),
    .rst      (rst),
    .in_valid (out_valid_q && (out_pass_q == PASS_COLUMNS_B)),
    .b_re     (out_re_q),
    .b_im     (out_im_q),
    .a_re     (a_re_q),
    .a_im     (a_im_q),
    .floor    (floor_sample),
    .out_valid(norm_out_valid),
    .r_re     (norm_re),
    .r_im     (norm_im)
  );

  // Collector
  // Four outputs t = 4j..4j+3 of transform i carry bins c + 16*lane with
  // c = digrev(4j), and go to word (i, c): macro i/16, address (i mod 16)*16 + c.
  // Passes 1, 3 and 5 write the transpose memory, passes 2 and 4 the spectrum.
  logic              collect_valid;
  logic [31:0]       collect_data;
  logic              collect_spectrum;
  logic [2:0]        collect_pass;
  logic [11:0]       collect_count;
  logic [3:0]        lane_clk;
  logic [31:0]       lane_data_0;
  logic [31:0]       lane_data_1;
  logic [31:0]       lane_data_2;
  logic [31:0]       lane_data_3;
  logic              word_complete;

  assign collect_valid = norm_out_valid || (out_valid_q && (out_pass_q != PASS_COLUMNS_B) && (out_pass_q != PASS_INVERSE_COLUMNS));
  assign collect_data = norm_out_valid ? {norm_im, norm_re} : {out_im_q, out_re_q};
  assign collect_pass = norm_out_valid ? PASS_COLUMNS_B : out_pass_q;
  assign collect_spectrum = norm_out_valid || (out_pass_q == PASS_COLUMNS_A);
  assign word_complete = collect_valid && (collect_count[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_count <= '0;
    end else if (collect_valid) begin
      collect_count <= collect_count + 12'd1;
    end
  end

  // Lanes load in turn, one clock gate each
  logic [3:0] lane_load;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_load[lane] = collect_valid && (collect_count[1:0] == lane[1:0]);
    end
  end

  me_clock_gate u_lane0_gate (
    .clk    (clk),
    .en     (lane_load[0] || rst),
    .test_en(scan_en),
    .gclk   (lane_clk[0])
  );

  me_clock_gate u_lane1_gate (
    .clk    (clk),
    .en     (lane_load[1] || rst),
    .test_en(scan_en),
    .gclk   (lane_clk[1])
  );

  me_clock_gate u_lane2_gate (
    .clk    (clk),
    .en     (lane_load[2] || rst),
    .test_en(scan_en),
    .gclk   (lane_clk[2])
  );

  me_clock_gate u_lane3_gate (
    .clk    (clk),
    .en     (lane_load[3] || rst),
    .test_en(scan_en),
    .gclk   (lane_clk[3])
  );

  always_ff @(posedge lane_clk[0]) begin
    lane_data_0 <= collect_data;
  end

  always_ff @(posedge lane_clk[1]) begin
    lane_data_1 <= collect_data;
  end

  always_ff @(posedge lane_clk[2]) begin
    lane_data_2 <= collect_data;
  end

  always_ff @(posedge lane_clk[3]) begin
    lane_data_3 <= collect_data;
  end

  // Word write
  // A spectrum word that completes in a pass-4 read cycle is written one cycle
  // later from the four lane registers, since reads come every fourth cycle.
  // Whether this happens depends on the normalizer's latency modulo 4.
  logic         write_defer;
  logic         write_late;
  logic         late_last;
  logic [1:0]   late_macro;
  logic [7:0]   late_addr;
  logic         write_now;
  logic         write_spectrum;
  logic [2:0]   write_pass;
  logic         write_last;
  logic [1:0]   write_macro;
  logic [7:0]   write_addr;
  logic [127:0] write_word;

  assign write_defer = word_complete && collect_spectrum && spectrum_read_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_late <= 1'b0;
      late_last <= 1'b0;
      late_macro <= '0;
      late_addr <= '0;
    end else begin
      write_late <= write_defer;
      late_last <= collect_count[11:2] == 10'd1023;
      late_macro <= collect_count[11:10];
      late_addr <= {collect_count[9:6], collect_count[3:2], collect_count[5:4]};
    end
  end

  always_comb begin
    if (write_late) begin
      write_now = 1'b1;
      write_spectrum = 1'b1;
      write_pass = PASS_COLUMNS_B;
      write_last = late_last;
      write_macro = late_macro;
      write_addr = late_addr;
      write_word = {lane_data_3, lane_data_2, lane_data_1, lane_data_0};
    end else begin
      write_now = word_complete && !write_defer;
      write_spectrum = collect_spectrum;
      write_pass = collect_pass;
      write_last = collect_count[11:2] == 10'd1023;
      write_macro = collect_count[11:10];
      write_addr = {collect_count[9:6], collect_count[3:2], collect_count[5:4]};
      write_word = {collect_data, lane_data_2, lane_data_1, lane_data_0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written_pass <= '0;
    end else if (write_now && write_last) begin
      written_pass <= write_pass;
    end
  end

  // Transpose port
  logic         tr_write_load;
  logic [3:0]   tr_ce_q;
  logic [3:0]   tr_we_q;
  logic [7:0]   tr_addr_q;
  logic         tr_wdata_clk;
  logic [127:0] tr_wdata_q;

  assign tr_write_load = write_now && !write_spectrum;

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_ce_q <= '0;
      tr_we_q <= '0;
      tr_addr_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        tr_ce_q[m] <= (issue_transpose && (issue_sample[5:4] == m[1:0])) || (tr_write_load && (write_macro == m[1:0]));
        tr_we_q[m] <= tr_write_load && (write_macro == m[1:0]);
      end
      if (tr_write_load) begin
        tr_addr_q <= write_addr;
      end else begin
        tr_addr_q <= {issue_sample[3:0], issue_transform[3:0]};
      end
    end
  end

  me_clock_gate u_tr_wdata_gate (
    .clk    (clk),
    .en     (tr_write_load || rst),
    .test_en(scan_en),
    .gclk   (tr_wdata_clk)
  );

  always_ff @(posedge tr_wdata_clk) begin
    tr_wdata_q <= write_word;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tr_ce[m] = tr_ce_q[m];
      tr_we[m] = tr_we_q[m];
      tr_addr[m] = tr_ce_q[m] ? tr_addr_q : 8'd0;
      tr_wdata[m] = tr_we_q[m] ? tr_wdata_q : 128'd0;
    end
  end

  // Spectrum port, handed to the picker during pass 6
  logic             sp_write_load;
  logic [3:0]       sp_ce_q;
  logic [3:0]       sp_we_q;
  logic [7:0]       sp_addr_q;
  logic             sp_wdata_clk;
  logic [127:0]     sp_wdata_q;
  logic [3:0]       picker_mem_ce;
  logic [3:0]       picker_mem_we;
  logic [3:0][7:0]  picker_mem_addr;
  logic [3:0][127:0] picker_mem_wdata;

  assign sp_write_load = write_now && write_spectrum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_ce_q <= '0;
      sp_we_q <= '0;
      sp_addr_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        sp_ce_q[m] <= (issue_spectrum && (issue_sample[5:4] == m[1:0]))
                      || (spectrum_read_issue && (spectrum_read_macro == m[1:0]))
                      || (sp_write_load && (write_macro == m[1:0]));
        sp_we_q[m] <= sp_write_load && (write_macro == m[1:0]);
      end
      if (sp_write_load) begin
        sp_addr_q <= write_addr;
      end else if (spectrum_read_issue) begin
        sp_addr_q <= spectrum_read_addr;
      end else begin
        sp_addr_q <= {issue_sample[3:0], issue_transform[3:0]};
      end
    end
  end

  me_clock_gate u_sp_wdata_gate (
    .clk    (clk),
    .en     (sp_write_load || rst),
    .test_en(scan_en),
    .gclk   (sp_wdata_clk)
  );

  always_ff @(posedge sp_wdata_clk) begin
    sp_wdata_q <= write_word;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (picker_owns) begin
        sp_ce[m] = picker_mem_ce[m];
        sp_we[m] = picker_mem_we[m];
        sp_addr[m] = picker_mem_addr[m];
        sp_wdata[m] = picker_mem_wdata[m];
      end else begin
        sp_ce[m] = sp_ce_q[m];
        sp_we[m] = sp_we_q[m];
        sp_addr[m] = sp_ce_q[m] ? sp_addr_q : 8'd0;
        sp_wdata[m] = sp_we_q[m] ? sp_wdata_q : 128'd0;
      end
    end
  end

  // Peak picker on the surface
  logic              picker_start;
  logic              picker_in_valid;
  logic [5:0]        picker_in_y;
  logic              picker_in_done;
  logic              picker_done;
  logic [3:0]        peak_valid;
  logic [3:0][15:0]  peak_value;
  logic [3:0][5:0]   peak_x;
  logic [3:0][5:0]   peak_y;
  logic [3:0][15:0]  peak_up;
  logic [3:0][15:0]  peak_down;
  logic [3:0][15:0]  peak_left;
  logic [3:0][15:0]  peak_right;

  assign picker_in_valid = out_valid_q && (out_pass_q == PASS_INVERSE_COLUMNS);
  assign picker_in_y = {out_index_q[1:0], out_index_q[3:2], out_index_q[5:4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      picker_start <= 1'b0;
      picker_in_done <= 1'b0;
      picker_owns <= 1'b0;
      result_bank <= 1'b0;
      result_tag <= '0;
    end else begin
      picker_start <= begin_pass && (next_pass == PASS_INVERSE_COLUMNS);
      picker_in_done <= picker_in_valid && (out_transform_q == 6'd63) && (out_index_q == 6'd63);
      if (begin_pass && (next_pass == PASS_INVERSE_COLUMNS)) begin
        picker_owns <= 1'b1;
        result_bank <= block_bank;
        result_tag <= block_tag;
      end else if (picker_done) begin
        picker_owns <= 1'b0;
      end
    end
  end

  me_peak_picker u_peak_picker (
    .clk       (clk),
    .rst       (rst),
    .start     (picker_start),
    .in_valid  (picker_in_valid),
    .in_value  (out_re_q),
    .in_x      (out_transform_q),
    .in_y      (picker_in_y),
    .in_done   (picker_in_done),
    .peak_min  (peak_min_sample),
    .mem_ce    (picker_mem_ce),
    .mem_we    (picker_mem_we),
    .mem_addr  (picker_mem_addr),
    .mem_wdata (picker_mem_wdata),
    .mem_rdata (sp_rdata),
    .done      (picker_done),
    .peak_valid(peak_valid),
    .peak_value(peak_value),
    .peak_x    (peak_x),
    .peak_y    (peak_y),
    .peak_up   (peak_up),
    .peak_down (peak_down),
    .peak_left (peak_left),
    .peak_right(peak_right)
  );

  // Sub-pixel fit
  logic            fit_done;
  logic [3:0][8:0] fit_vx;
  logic [3:0][8:0] fit_vy;

  me_subpixel_fit u_subpixel_fit (
    .clk       (clk),
    .rst       (rst),
    .start     (picker_done),
    .peak_valid(peak_valid),
    .peak_value(peak_value),
    .peak_x    (peak_x),
    .peak_y    (peak_y),
    .peak_up   (peak_up),
    .peak_down (peak_down),
    .peak_left (peak_left),
    .peak_right(peak_right),
    .done      (fit_done),
    .vx        (fit_vx),
    .vy        (fit_vy)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_busy <= 1'b0;
    end else if (picker_done) begin
      fit_busy <= 1'b1;
    end else if (fit_done) begin
      fit_busy <= 1'b0;
    end
  end

  // Candidate hand-over
  // The list is held here until the assignment takes it, and the next block's
  // inverse column pass waits for that.
  logic cand_clk;

  me_clock_gate u_cand_gate (
    .clk    (clk),
    .en     (fit_done || rst),
    .test_en(scan_en),
    .gclk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (rst) begin
      cand_vx <= '0;
      cand_vy <= '0;
      cand_bank <= 1'b0;
      cand_tag <= '0;
    end else begin
      cand_vx <= fit_vx;
      cand_vy <= fit_vy;
      cand_bank <= result_bank;
      cand_tag <= result_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (fit_done) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  assign busy = block_active || engine_busy || picker_owns || fit_busy || cand_valid;

endmodule
