// Candidate store: forms a block's candidate list and keeps the previous block row's candidates.
// On a new block it reads the upper and upper-right slots of the candidate memory and adds the left
// and upper-left registers, skipping neighbours outside the frame or not written since the frame
// started. When the block's last vector has left, the own candidates are ranked by their win counts
// and written to the block's slot, and the left and upper-left registers move on.
module me_candidate_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             cand_valid,
  output logic             cand_ready,
  input  logic [3:0][8:0]  cand_vx,
  input  logic [3:0][8:0]  cand_vy,
  input  logic             cand_bank,
  input  logic [15:0]      cand_tag,
  output logic             cm_ce,
  output logic             cm_we,
  output logic [7:0]       cm_addr,
  output logic [63:0]      cm_wdata,
  input  logic [63:0]      cm_rdata,
  output logic             list_start,
  output logic [7:0]       list_present,
  output logic [7:0][8:0]  list_vx,
  output logic [7:0][8:0]  list_vy,
  output logic             block_bank,
  output logic [15:0]      block_tag,
  input  logic             win_valid,
  input  logic [2:0]       win_index,
  input  logic             block_sent,
  output logic             busy
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    RUN,
    RANK,
    WRITE
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       accept;
  logic [5:0] column;
  logic       frame_start;
  logic       last_column;

  assign cand_ready = (state == IDLE) & ~rst;
  assign accept = cand_valid & cand_ready;
  assign column = block_tag[5:0];
  assign frame_start = block_tag[11];
  assign last_column = block_tag[12];

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          count <= '0;
          if (accept) begin
            state <= READ;
          end
        end
        READ: begin
          count <= count + 1'b1;
          if (count == 3'd5) begin
            state <= RUN;
          end
        end
        RUN: begin
          count <= '0;
          if (block_sent) begin
            state <= RANK;
          end
        end
        RANK: begin
          state <= WRITE;
        end
        default: begin
          count <= count + 1'b1;
          if (count == 3'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign list_start = (state == READ) & (count == 3'd5);
  assign busy = state != IDLE;

  // Own candidates and block tag
  logic [3:0][8:0] own_vx;
  logic [3:0][8:0] own_vy;

  always_ff @(posedge clk) begin
    if (accept) begin
      own_vx <= cand_vx;
      own_vy <= cand_vy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_bank <= 1'b0;
      block_tag <= '0;
    end else if (accept) begin
      block_bank <= cand_bank;
      block_tag <= cand_tag;
    end
  end

  // Slot valid bits
  logic [63:0] slot_valid;
  logic        upper_right_inside;

  assign upper_right_inside = ~last_column & (column != 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (accept & cand_tag[11]) begin
      slot_valid <= '0;
    end else if (state == RANK) begin
      slot_valid[column] <= 1'b1;
    end
  end

  // Neighbour reads, data three cycles after the request
  logic        read_upper;
  logic        read_upper_right;
  logic [63:0] write_word;
  logic        write_slot;
  logic [1:0]  write_rank;

  assign read_upper = (state == READ) & (count == 3'd0);
  assign read_upper_right = (state == READ) & (count == 3'd1) & upper_right_inside;
  assign write_slot = state == WRITE;

  always_comb begin
    cm_ce = read_upper | read_upper_right | write_slot;
    cm_we = write_slot;
    cm_addr = '0;
    cm_wdata = '0;
    if (read_upper) begin
      cm_addr = {column, 2'b00};
    end
    if (read_upper_right) begin
      cm_addr = {column + 6'd1, 2'b00};
    end
    if (write_slot) begin
      cm_addr = {column, write_rank};
      cm_wdata = write_word;
    end
  end

  logic [8:0] upper_vx;
  logic [8:0] upper_vy;
  logic       upper_present;
  logic [8:0] upper_right_vx;
  logic [8:0] upper_right_vy;
  logic       upper_right_present;

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_present <= 1'b0;
      upper_right_present <= 1'b0;
    end else if (read_upper) begin
      upper_present <= slot_valid[column];
      upper_right_present <= upper_right_inside & slot_valid[column+6'd1];
    end
  end

  always_ff @(posedge clk) begin
    if ((state == READ) & (count == 3'd3)) begin
      upper_vx <= cm_rdata[8:0];
      upper_vy <= cm_rdata[17:9];
    end
    if ((state == READ) & (count == 3'd4)) begin
      upper_right_vx <= cm_rdata[8:0];
      upper_right_vy <= cm_rdata[17:9];
    end
  end

  // Left and upper-left registers
  logic [8:0] left_vx;
  logic [8:0] left_vy;
  logic       left_valid;
  logic [8:0] upper_left_vx;
  logic [8:0] upper_left_vy;
  logic       upper_left_valid;
  logic [3:0] rank_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      left_valid <= 1'b0;
      upper_left_valid <= 1'b0;
    end else if (state == RANK) begin
      left_valid <= 1'b1;
      upper_left_valid <= upper_present;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RANK) begin
      upper_left_vx <= upper_vx;
      upper_left_vy <= upper_vy;
      for (int k = 0; k < 4; k++) begin
        if (rank_zero[k]) begin
          left_vx <= own_vx[k];
          left_vy <= own_vy[k];
        end
      end
    end
  end

  // Candidate list
  logic inside_left;

  assign inside_left = (column != 6'd0) & ~frame_start;

  always_comb begin
    list_vx[3:0] = own_vx;
    list_vy[3:0] = own_vy;
    list_vx[4] = left_vx;
    list_vy[4] = left_vy;
    list_vx[5] = upper_left_vx;
    list_vy[5] = upper_left_vy;
    list_vx[6] = upper_vx;
    list_vy[6] = upper_vy;
    list_vx[7] = upper_right_vx;
    list_vy[7] = upper_right_vy;
    list_present[3:0] = 4'b1111;
    list_present[4] = inside_left & left_valid;
    list_present[5] = inside_left & upper_left_valid;
    list_present[6] = upper_present;
    list_present[7] = upper_right_present;
  end

  // Win counts of the own candidates
  logic [3:0][10:0] wins;

  always_ff @(posedge clk) begin
    if (state == READ) begin
      wins <= '0;
    end else if (win_valid & ~win_index[2]) begin
      wins[win_index[1:0]] <= wins[win_index[1:0]] + 1'b1;
    end
  end

  // Rank, more wins first and ties to the lower index
  logic [3:0][1:0] rank_now;
  logic [3:0][1:0] rank;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] ahead;
      ahead = '0;
      for (int j = 0; j < 4; j++) begin
        if ((j < k) & (wins[j] >= wins[k])) begin
          ahead = ahead + 1'b1;
        end
        if ((j > k) & (wins[j] > wins[k])) begin
          ahead = ahead + 1'b1;
        end
      end
      rank_now[k] = ahead;
      rank_zero[k] = ahead == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RANK) begin
      rank <= rank_now;
    end
  end

  // Slot words, candidate count[1:0] at its rank
  assign write_rank = rank[count[1:0]];
  assign write_word = {46'd0, own_vy[count[1:0]], own_vx[count[1:0]]};

endmodule
