// Assignment unit: tests every center pixel of a block against each candidate of its list and sends
// the winning vectors. Each candidate takes one pass over the tile in steps, each step reading the
// next A and B rows while the lanes work on the current difference row in chunks of LANES pixels.
// The best error and index of every pixel live in the best-error memory between passes, and the
// last pass sends them through the vector FIFO, one row at a time as FIFO space allows.
module me_assign #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    cand_valid,
  output logic                    cand_ready,
  input  logic [3:0][8:0]         cand_vx,
  input  logic [3:0][8:0]         cand_vy,
  input  logic                    cand_bank,
  input  logic [15:0]             cand_tag,
  output logic [3:0]              tile_ce,
  output logic [3:0][7:0]         tile_addr,
  input  logic [3:0][127:0]       tile_rdata,
  output logic                    be_ce,
  output logic                    be_we,
  output logic [5:0]              be_addr,
  output logic [255:0]            be_wdata,
  input  logic [255:0]            be_rdata,
  output logic                    cm_ce,
  output logic                    cm_we,
  output logic [7:0]              cm_addr,
  output logic [63:0]             cm_wdata,
  input  logic [63:0]             cm_rdata,
  output logic                    release_valid,
  output logic                    release_bank,
  output logic                    vec_valid,
  input  logic                    vec_ready,
  output logic [63:0]             vec_data,
  output logic                    block_sent,
  output logic                    busy,
  output logic                    fifo_nonempty
);

  localparam int CHUNKS = 32 / LANES;
  localparam int STEP = (CHUNKS > 4) ? CHUNKS : 4;
  localparam int LAG = (STEP > 4) ? 1 : 2;
  localparam int GAP = (LANES == 16) ? 2 : 1;
  localparam int PER_WORD = 16 / LANES;
  localparam int WRITE_DELAY = (LANES == 16) ? 2 : 1;
  localparam int LAST_STEP = 34;
  localparam int FIRST_OUT_ROW = 17;

  typedef struct packed {
    logic       valid;
    logic       prime;
    logic [5:0] row;
    logic [5:0] b_row;
    logic [4:0] shift;
    logic [3:0] fx;
    logic [3:0] fy;
    logic [2:0] index;
    logic       first;
    logic       last;
    logic       final_fetch;
  } step_t;

  typedef struct packed {
    logic       valid;
    logic       out;
    logic [4:0] py;
    logic [3:0] chunk;
    logic [2:0] index;
    logic       first;
    logic       last;
  } token_t;

  // Candidate store
  logic            list_start;
  logic [7:0]      list_present;
  logic [7:0][8:0] list_vx;
  logic [7:0][8:0] list_vy;
  logic            block_bank;
  logic [15:0]     block_tag;
  logic            pop_valid;
  logic [2:0]      pop_index;

  me_candidate_store u_store (
    .clk(clk),
    .rst(rst),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_vx(cand_vx),
    .cand_vy(cand_vy),
    .cand_bank(cand_bank),
    .cand_tag(cand_tag),
    .cm_ce(cm_ce),
    .cm_we(cm_we),
    .cm_addr(cm_addr),
    .cm_wdata(cm_wdata),
    .cm_rdata(cm_rdata),
    .list_start(list_start),
    .list_present(list_present),
    .list_vx(list_vx),
    .list_vy(list_vy),
    .block_bank(block_bank),
    .block_tag(block_tag),
    .win_valid(pop_valid),
    .win_index(pop_index),
    .block_sent(block_sent),
    .busy(busy)
  );

  // Pass order over the present candidates
  logic       fetch_active;
  logic [2:0] pass_index;
  logic [5:0] fetch_step;
  logic       pass_first;
  logic       has_next;
  logic [2:0] next_index;

  always_comb begin
    has_next = 1'b0;
    next_index = pass_index;
    for (int k = 7; k >= 0; k--) begin
      if ((3'(k) > pass_index) & list_present[k]) begin
        has_next = 1'b1;
        next_index = 3'(k);
      end
    end
  end

  // Fetch descriptor of the coming step
  logic [8:0] pass_vx;
  logic [8:0] pass_vy;
  step_t      fetch_next;

  assign pass_vx = list_vx[pass_index];
  assign pass_vy = list_vy[pass_index];

  always_comb begin
    fetch_next.valid = fetch_active;
    fetch_next.prime = fetch_step == 6'd0;
    fetch_next.row = 6'd14 + fetch_step;
    fetch_next.b_row = 6'd15 + {pass_vy[8], pass_vy[8:4]} + fetch_step;
    fetch_next.shift = 5'd15 + pass_vx[8:4];
    fetch_next.fx = pass_vx[3:0];
    fetch_next.fy = pass_vy[3:0];
    fetch_next.index = pass_index;
    fetch_next.first = pass_first;
    fetch_next.last = ~has_next;
    fetch_next.final_fetch = ~has_next & (fetch_step == 6'(LAST_STEP));
  end

  // Steps, line[0] fetches and line[LAG] computes
  step_t [LAG:0] line;
  logic          step_active;
  logic [2:0]    step_cycle;
  logic          step_end;
  logic          step_start;
  logic          more_work;
  logic          need_room;
  logic          room;

  assign step_end = step_active & (step_cycle == 3'(STEP - 1));
  assign need_room = line[LAG-1].valid & ~line[LAG-1].prime & line[LAG-1].last & (line[LAG-1].row >= 6'(FIRST_OUT_ROW));

  always_comb begin
    more_work = fetch_active;
    for (int k = 0; k < LAG; k++) begin
      more_work = more_work | line[k].valid;
    end
  end

  assign step_start = (~step_active | step_end) & more_work & (~need_room | room);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active <= 1'b0;
      step_cycle <= '0;
      line <= '0;
    end else begin
      if (step_start) begin
        step_active <= 1'b1;
        step_cycle <= '0;
        line[0] <= fetch_next;
        for (int k = 1; k <= LAG; k++) begin
          line[k] <= line[k-1];
        end
      end else if (step_end) begin
        step_active <= 1'b0;
      end else if (step_active) begin
        step_cycle <= step_cycle + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      pass_index <= '0;
      fetch_step <= '0;
      pass_first <= 1'b0;
    end else if (list_start) begin
      fetch_active <= 1'b1;
      pass_index <= '0;
      fetch_step <= '0;
      pass_first <= 1'b1;
    end else if (step_start & fetch_active) begin
      if (fetch_step == 6'(LAST_STEP)) begin
        fetch_step <= '0;
        pass_first <= 1'b0;
        pass_index <= next_index;
        fetch_active <= has_next;
      end else begin
        fetch_step <= fetch_step + 1'b1;
      end
    end
  end

  // Tile reads, four words of each row in the first cycles of a step
  logic read_b;
  logic read_a;

  assign read_b = step_active & line[0].valid & (step_cycle < 3'd4);
  assign read_a = read_b & ~line[0].prime;

  always_comb begin
    tile_ce = '0;
    tile_addr = '0;
    tile_ce[{block_bank, 1'b0}] = read_a;
    tile_ce[{block_bank, 1'b1}] = read_b;
    if (read_a) begin
      tile_addr[{block_bank, 1'b0}] = {line[0].row, step_cycle[1:0]};
    end
    if (read_b) begin
      tile_addr[{block_bank, 1'b1}] = {line[0].b_row, step_cycle[1:0]};
    end
  end

  // Read data three cycles after the request
  logic [2:0]      arrive_a;
  logic [2:0]      arrive_b;
  logic [2:0][1:0] arrive_word;
  logic [2:0][4:0] arrive_shift;
  logic [2:0]      arrive_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_a <= '0;
      arrive_b <= '0;
      arrive_final <= '0;
    end else begin
      arrive_a <= {arrive_a[1:0], read_a};
      arrive_b <= {arrive_b[1:0], read_b};
      arrive_final <= {arrive_final[1:0], read_b & line[0].final_fetch & (step_cycle == 3'd3)};
    end
  end

  always_ff @(posedge clk) begin
    arrive_word <= {arrive_word[1:0], step_cycle[1:0]};
    arrive_shift <= {arrive_shift[1:0], line[0].shift};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= arrive_final[2];
    end
  end

  assign release_bank = block_bank;

  // Row registers and chunk select
  logic                  promote;
  logic [3:0]            issue_chunk;
  logic [LANES+2:0][7:0] window_a;
  logic [LANES+2:0][7:0] window_upper;
  logic [LANES+2:0][7:0] window_lower;

  assign promote = step_end & line[LAG-1].valid;
  assign issue_chunk = 4'(step_cycle / 3'(GAP));

  me_assign_rows #(
    .LANES(LANES)
  ) u_rows (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .arrive_a(arrive_a[2]),
    .arrive_b(arrive_b[2]),
    .arrive_word(arrive_word[2]),
    .arrive_shift(arrive_shift[2]),
    .a_data(tile_rdata[{block_bank, 1'b0}]),
    .b_data(tile_rdata[{block_bank, 1'b1}]),
    .promote(promote),
    .chunk(issue_chunk),
    .window_a(window_a),
    .window_upper(window_upper),
    .window_lower(window_lower)
  );

  // Chunk tokens through the lane pipeline
  token_t [6:0] token;
  logic         issue;

  assign issue = step_active & line[LAG].valid & ~line[LAG].prime & (step_cycle % 3'(GAP) == 3'd0) & (issue_chunk < 4'(CHUNKS));

  always_comb begin
    token[0].valid = issue;
    token[0].out = line[LAG].row >= 6'(FIRST_OUT_ROW);
    token[0].py = 5'(line[LAG].row - 6'(FIRST_OUT_ROW));
    token[0].chunk = issue_chunk;
    token[0].index = line[LAG].index;
    token[0].first = line[LAG].first;
    token[0].last = line[LAG].last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token[6:1] <= '0;
    end else begin
      token[6:1] <= token[5:0];
    end
  end

  // Best-error reads for the first chunk of a word, three cycles ahead of the compare
  logic       be_read;
  logic [5:0] be_read_addr;
  logic [3:0] word_part3;
  logic [3:0] word_part6;

  assign word_part3 = token[3].chunk % 4'(PER_WORD);
  assign word_part6 = token[6].chunk % 4'(PER_WORD);
  assign be_read = token[3].valid & token[3].out & ~token[3].first & (word_part3 == 4'd0);
  assign be_read_addr = {token[3].py, 1'(token[3].chunk / 4'(PER_WORD))};

  // Chunk position in its word, decoded a cycle ahead for the compare
  logic [PER_WORD-1:0] part_select;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PER_WORD; p++) begin
      part_select[p] <= (token[5].chunk % 4'(PER_WORD)) == 4'(p);
    end
  end

  logic [15:0][15:0] stored;

  generate
    if (PER_WORD > 1) begin : g_hold
      logic hold_clk;
      logic [15:0][15:0] be_hold;

      me_clock_gate u_hold_gate (
        .clk(clk),
        .en((token[6].valid & token[6].out & ~token[6].first & (word_part6 == 4'd0)) | rst),
        .test_en(scan_en),
        .gclk(hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        be_hold <= be_rdata;
      end

      always_comb begin
        stored = be_hold;
        for (int i = 0; i < LANES; i++) begin
          if (part_select[0]) begin
            stored[i] = be_rdata[16*i +: 16];
          end
        end
      end
    end else begin : g_direct
      assign stored = be_rdata;
    end
  endgenerate

  // Pixel lanes and the window edge columns
  logic                    pipe_en;
  logic [LANES+2:0][15:0]  q_column;
  logic [LANES+2:0][9:0]   c_column;
  logic [LANES-1:0][11:0]  best_err;
  logic [LANES-1:0][2:0]   best_index;

  assign pipe_en = issue | token[1].valid | token[2].valid | token[3].valid | token[4].valid | token[5].valid;

  for (genvar i = 0; i < LANES + 3; i++) begin : g_lane
    localparam int PART = (i < LANES) ? 0 : ((i < LANES + 2) ? 1 : 2);
    logic [15:0]  lane_stored;
    logic [15:0]  lane_q_right;
    logic [9:0]   lane_c_right1;
    logic [9:0]   lane_c_right2;
    logic [11:0]  lane_err;
    logic [2:0]   lane_index;

    if (i < LANES) begin : g_stored
      always_comb begin
        lane_stored = '0;
        for (int p = 0; p < PER_WORD; p++) begin
          if (part_select[p]) begin
            lane_stored = stored[p*LANES+i];
          end
        end
      end
    end else begin : g_unused
      assign lane_stored = '0;
    end

    if (i < LANES + 2) begin : g_right
      assign lane_q_right = q_column[i+1];
    end else begin : g_end
      assign lane_q_right = '0;
    end

    if (i < LANES) begin : g_sum
      assign lane_c_right1 = c_column[i+1];
      assign lane_c_right2 = c_column[i+2];
    end else begin : g_no_sum
      assign lane_c_right1 = '0;
      assign lane_c_right2 = '0;
    end

    me_assign_lane #(
      .PART(PART),
      .DEPTH(CHUNKS)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .pipe_en(pipe_en),
      .shift_en(token[4].valid),
      .in_a(window_a[i]),
      .in_upper(window_upper[i]),
      .in_lower(window_lower[i]),
      .fy(line[LAG].fy),
      .fx(line[LAG].fx),
      .q_right(lane_q_right),
      .q_out(q_column[i]),
      .c_right1(lane_c_right1),
      .c_right2(lane_c_right2),
      .c_out(c_column[i]),
      .first(token[5].first),
      .index(token[5].index),
      .stored_err(lane_stored[11:0]),
      .stored_index(lane_stored[14:12]),
      .best_err(lane_err),
      .best_index(lane_index)
    );

    if (i < LANES) begin : g_best
      assign best_err[i] = lane_err;
      assign best_index[i] = lane_index;
    end
  end

  // Best-error words collected over the chunks of a word
  logic [15:0][15:0] be_word;

  for (genvar p = 0; p < PER_WORD; p++) begin : g_part
    logic                   part_clk;
    logic [LANES-1:0][15:0] part_word;

    me_clock_gate u_part_gate (
      .clk(clk),
      .en((token[6].valid & token[6].out & (word_part6 == 4'(p))) | rst),
      .test_en(scan_en),
      .gclk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      for (int i = 0; i < LANES; i++) begin
        part_word[i] <= {1'b0, best_index[i], best_err[i]};
      end
    end

    assign be_word[p*LANES +: LANES] = part_word;
  end

  // Write-back after the last chunk of a word, timed to miss the read slots
  logic [WRITE_DELAY-1:0]      write_pending;
  logic [WRITE_DELAY-1:0][5:0] write_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= '0;
    end else begin
      write_pending[0] <= token[6].valid & token[6].out & ~token[6].last & (word_part6 == 4'(PER_WORD - 1));
      for (int k = 1; k < WRITE_DELAY; k++) begin
        write_pending[k] <= write_pending[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr[0] <= {token[6].py, 1'(token[6].chunk / 4'(PER_WORD))};
    for (int k = 1; k < WRITE_DELAY; k++) begin
      write_addr[k] <= write_addr[k-1];
    end
  end

  logic be_write;

  assign be_write = write_pending[WRITE_DELAY-1];

  always_comb begin
    be_ce = be_read | be_write;
    be_we = be_write;
    be_addr = '0;
    be_wdata = '0;
    if (be_read) begin
      be_addr = be_read_addr;
    end
    if (be_write) begin
      be_addr = write_addr[WRITE_DELAY-1];
      be_wdata = be_word;
    end
  end

  // Vector output
  me_vector_out #(
    .LANES(LANES)
  ) u_vector_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(token[6].valid & token[6].out & token[6].last),
    .push_err(best_err),
    .push_index(best_index),
    .reserve(step_start & need_room),
    .room(room),
    .tag(block_tag),
    .list_vx(list_vx),
    .list_vy(list_vy),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .pop_valid(pop_valid),
    .pop_index(pop_index),
    .block_sent(block_sent),
    .nonempty(fifo_nonempty)
  );

endmodule
