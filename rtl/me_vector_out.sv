// Vector output: FIFO of best entries from the last candidate pass, and the registered vector port.
// A chunk of LANES entries is written at once and entries leave one a cycle in raster order, so the
// pixel position comes from a counter and the vector from the block's candidate list. The issuing
// side reserves a row of 32 entries before it starts one, which keeps the FIFO from overflowing
// without stalling the lane pipeline.
module me_vector_out #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [LANES-1:0][11:0]  push_err,
  input  logic [LANES-1:0][2:0]   push_index,
  input  logic                    reserve,
  output logic                    room,
  input  logic [15:0]             tag,
  input  logic [7:0][8:0]         list_vx,
  input  logic [7:0][8:0]         list_vy,
  output logic                    vec_valid,
  input  logic                    vec_ready,
  output logic [63:0]             vec_data,
  output logic                    pop_valid,
  output logic [2:0]              pop_index,
  output logic                    block_sent,
  output logic                    nonempty
);

  localparam int DEPTH = (LANES == 16) ? 48 : 40;
  localparam int SLOTS = DEPTH / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Slot pointers
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [LANE_BITS-1:0] read_lane;
  logic [SLOT_BITS:0]   filled;
  logic                 pop;
  logic                 slot_done;

  assign slot_done = pop & (read_lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      read_lane <= '0;
      filled <= '0;
    end else begin
      if (push) begin
        if (write_slot == SLOT_BITS'(SLOTS - 1)) begin
          write_slot <= '0;
        end else begin
          write_slot <= write_slot + 1'b1;
        end
      end
      if (pop) begin
        read_lane <= read_lane + 1'b1;
      end
      if (slot_done) begin
        if (read_slot == SLOT_BITS'(SLOTS - 1)) begin
          read_slot <= '0;
        end else begin
          read_slot <= read_slot + 1'b1;
        end
      end
      filled <= filled + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(slot_done);
    end
  end

  // Slot storage, one clock gate a slot
  logic [SLOTS-1:0][LANES-1:0][14:0] slot_entry;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                   slot_clk;
    logic [LANES-1:0][14:0] entry;

    me_clock_gate u_slot_gate (
      .clk(clk),
      .en((push & (write_slot == SLOT_BITS'(s))) | rst),
      .test_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int i = 0; i < LANES; i++) begin
        entry[i] <= {push_index[i], push_err[i]};
      end
    end

    assign slot_entry[s] = entry;
  end

  // Credits for entries not yet reserved
  logic [6:0] credits;

  assign room = credits >= 7'd32;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 7'(DEPTH);
    end else begin
      credits <= credits - (reserve ? 7'd32 : 7'd0) + 7'(pop);
    end
  end

  // Head entry
  logic [14:0] head;
  logic [2:0]  head_index;
  logic [11:0] head_err;

  always_comb begin
    head = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_slot == SLOT_BITS'(s)) begin
        head = slot_entry[s][read_lane];
      end
    end
  end

  assign head_index = head[14:12];
  assign head_err = head[11:0];

  assign pop = (filled != '0) & (~vec_valid | vec_ready);
  assign pop_valid = pop;
  assign pop_index = head_index;

  // Pixel position
  logic [9:0] pixel;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel <= '0;
    end else if (pop) begin
      pixel <= pixel + 1'b1;
    end
  end

  // Vector word
  logic [63:0] word;

  always_comb begin
    word = '0;
    word[8:0] = list_vx[head_index];
    word[17:9] = list_vy[head_index];
    word[20:18] = head_index;
    word[32:21] = head_err;
    word[37:33] = pixel[4:0];
    word[42:38] = pixel[9:5];
    word[48:43] = tag[5:0];
    word[53:49] = tag[10:6];
    word[54] = tag[11];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_valid <= 1'b0;
    end else if (pop) begin
      vec_valid <= 1'b1;
    end else if (vec_ready) begin
      vec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      vec_data <= word;
    end
  end

  // Last vector of the block
  always_ff @(posedge clk) begin
    if (rst) begin
      block_sent <= 1'b0;
    end else begin
      block_sent <= vec_valid & vec_ready & (vec_data[42:33] == 10'h3ff);
    end
  end

  assign nonempty = (filled != '0) | vec_valid;

endmodule
