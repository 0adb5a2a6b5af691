// Peak picker for the correlation surface
//
// The inverse column pass delivers the surface one column at a time. We keep
// the rows and columns within 15 of zero displacement in the four spectrum
// banks (bank = column mod 4), and once a column and both its neighbours are
// stored we read the three columns in step, one row per cycle, through a
// 3x3 window. Every window centre within 14 of zero is tested as a local
// maximum and offered to a sorted list of the four best rank keys, one sample
// per cycle. Columns 62, 63 and 0 wait for the end of the surface because they
// need column 63 or wrap around to column 0. A local maximum is offered only
// if its sample is at least the signed threshold peak_min.
module me_peak_picker (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic                    in_valid,
  input  logic signed [15:0]      in_value,
  input  logic        [5:0]       in_x,
  input  logic        [5:0]       in_y,
  input  logic                    in_done,
  input  logic signed [15:0]      peak_min,
  output logic        [3:0]       mem_ce,
  output logic        [3:0]       mem_we,
  output logic        [3:0][7:0]  mem_addr,
  output logic        [3:0][127:0] mem_wdata,
  input  logic        [3:0][127:0] mem_rdata,
  output logic                    done,
  output logic        [3:0]       peak_valid,
  output logic        [3:0][15:0] peak_value,
  output logic        [3:0][5:0]  peak_x,
  output logic        [3:0][5:0]  peak_y,
  output logic        [3:0][15:0] peak_up,
  output logic        [3:0][15:0] peak_down,
  output logic        [3:0][15:0] peak_left,
  output logic        [3:0][15:0] peak_right
);

  localparam logic [4:0] LAST_ROW = 5'd30;

  // input registers
  logic               start_q;
  logic               sample_valid;
  logic signed [15:0] sample_value;
  logic [5:0]         sample_x;
  logic [5:0]         sample_y;
  logic               surface_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      sample_valid <= 1'b0;
      surface_done <= 1'b0;
    end else begin
      start_q <= start;
      sample_valid <= in_valid;
      surface_done <= in_done;
    end
  end

  always_ff @(posedge clk) begin
    sample_value <= in_value;
    sample_x <= in_x;
    sample_y <= in_y;
  end

  // band of stored samples, |d| <= 15 in both axes
  logic x_stored;
  logic y_stored;
  logic write_sample;

  assign x_stored = (sample_x <= 6'd15) || (sample_x >= 6'd49);
  assign y_stored = (sample_y <= 6'd15) || (sample_y >= 6'd49);
  assign write_sample = sample_valid && x_stored && y_stored;

  // column tracking
  // The first sample of column c completes column c-1, so column c-2 can be
  // tested while column c is written into a bank that the test does not read.
  logic       column_seen;
  logic [5:0] column_last;
  logic       new_column;
  logic [5:0] column_ready;
  logic       column_tested;

  assign new_column = sample_valid && (!column_seen || (sample_x != column_last));
  assign column_ready = sample_x - 6'd2;
  assign column_tested = ((column_ready >= 6'd1) && (column_ready <= 6'd14)) ||
                         ((column_ready >= 6'd50) && (column_ready <= 6'd61));

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      column_seen <= 1'b0;
      column_last <= 6'd0;
    end else if (sample_valid) begin
      column_seen <= 1'b1;
      column_last <= sample_x;
    end
  end

  // pending column tests
  logic       pending_valid;
  logic [5:0] pending_column;
  logic       final_pending;
  logic [1:0] final_count;
  logic       scan_busy;
  logic [5:0] scan_column;
  logic [4:0] scan_row;
  logic       scan_last;
  logic       scan_start;
  logic       scan_start_final;

  assign scan_start = !scan_busy && pending_valid;
  assign scan_start_final = !scan_busy && !pending_valid && final_pending;

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      pending_valid <= 1'b0;
      pending_column <= 6'd0;
    end else if (new_column && column_tested) begin
      pending_valid <= 1'b1;
      pending_column <= column_ready;
    end else if (scan_start) begin
      pending_valid <= 1'b0;
    end
  end

  // columns 62, 63 and 0 after the last sample
  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      final_pending <= 1'b0;
      final_count <= 2'd0;
    end else if (surface_done) begin
      final_pending <= 1'b1;
      final_count <= 2'd0;
    end else if (scan_start_final) begin
      final_count <= final_count + 2'd1;
      if (final_count == 2'd2) begin
        final_pending <= 1'b0;
      end
    end
  end

  // column scan, rows 49..63 then 0..15
  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      scan_busy <= 1'b0;
      scan_column <= 6'd0;
      scan_row <= 5'd0;
      scan_last <= 1'b0;
    end else if (scan_start) begin
      scan_busy <= 1'b1;
      scan_column <= pending_column;
      scan_row <= 5'd0;
      scan_last <= 1'b0;
    end else if (scan_start_final) begin
      scan_busy <= 1'b1;
      scan_column <= 6'd62 + {4'd0, final_count};
      scan_row <= 5'd0;
      scan_last <= (final_count == 2'd2);
    end else if (scan_busy) begin
      scan_row <= scan_row + 5'd1;
      if (scan_row == LAST_ROW) begin
        scan_busy <= 1'b0;
      end
    end
  end

  // memory requests
  logic [5:0] scan_left;
  logic [5:0] scan_right;
  logic [4:0] scan_slot;
  logic [3:0] read_bank;
  logic [3:0][2:0] read_group;

  assign scan_left = scan_column - 6'd1;
  assign scan_right = scan_column + 6'd1;
  assign scan_slot = scan_row + 5'd17;

  always_comb begin
    read_bank = '0;
    read_group = '0;
    read_bank[scan_left[1:0]] = scan_busy;
    read_group[scan_left[1:0]] = scan_left[4:2];
    read_bank[scan_column[1:0]] = scan_busy;
    read_group[scan_column[1:0]] = scan_column[4:2];
    read_bank[scan_right[1:0]] = scan_busy;
    read_group[scan_right[1:0]] = scan_right[4:2];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        mem_ce[b] <= 1'b0;
        mem_we[b] <= 1'b0;
        mem_addr[b] <= 8'd0;
        mem_wdata[b] <= 128'd0;
      end else if (write_sample && (sample_x[1:0] == 2'(b))) begin
        mem_ce[b] <= 1'b1;
        mem_we[b] <= 1'b1;
        mem_addr[b] <= {sample_x[4:2], sample_y[4:0]};
        mem_wdata[b] <= {112'd0, sample_value};
      end else if (read_bank[b]) begin
        mem_ce[b] <= 1'b1;
        mem_we[b] <= 1'b0;
        mem_addr[b] <= {read_group[b], scan_slot};
        mem_wdata[b] <= 128'd0;
      end else begin
        mem_ce[b] <= 1'b0;
        mem_we[b] <= 1'b0;
        mem_addr[b] <= 8'd0;
        mem_wdata[b] <= 128'd0;
      end
    end
  end

  // read tags, aligned with the read data three cycles later
  logic [3:0]      tag_valid;
  logic [3:0][4:0] tag_row;
  logic [3:0][5:0] tag_column;
  logic [3:0]      tag_last;

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], scan_busy};
    end
  end

  always_ff @(posedge clk) begin
    tag_row <= {tag_row[2:0], scan_row};
    tag_column <= {tag_column[2:0], scan_column};
    tag_last <= {tag_last[2:0], scan_last && (scan_row == LAST_ROW)};
  end

  // 3x3 window, row 0 newest
  logic signed [15:0] read_left;
  logic signed [15:0] read_centre;
  logic signed [15:0] read_right;
  logic [1:0]         data_column;

  assign data_column = tag_column[3][1:0];
  assign read_left = mem_rdata[data_column - 2'd1][15:0];
  assign read_centre = mem_rdata[data_column][15:0];
  assign read_right = mem_rdata[data_column + 2'd1][15:0];

  logic signed [15:0] window_left [3];
  logic signed [15:0] window_centre [3];
  logic signed [15:0] window_right [3];
  logic               test_valid;
  logic [4:0]         test_row;
  logic [5:0]         test_column;
  logic               test_last;

  always_ff @(posedge clk) begin
    window_left[0] <= read_left;
    window_left[1] <= window_left[0];
    window_left[2] <= window_left[1];
    window_centre[0] <= read_centre;
    window_centre[1] <= window_centre[0];
    window_centre[2] <= window_centre[1];
    window_right[0] <= read_right;
    window_right[1] <= window_right[0];
    window_right[2] <= window_right[1];
    test_row <= tag_row[3];
    test_column <= tag_column[3];
    test_last <= tag_last[3];
  end

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= tag_valid[3] && (tag_row[3] >= 5'd2);
    end
  end

  // local maximum test on the window centre
  logic signed [15:0] centre;
  logic               before_ok;
  logic               after_ok;
  logic               height_ok;
  logic [4:0]         offset_y;
  logic [4:0]         offset_x;
  logic [9:0]         row_base;
  logic [9:0]         position;

  assign centre = window_centre[1];
  assign before_ok = (centre >= window_left[2]) && (centre >= window_centre[2]) &&
                     (centre >= window_right[2]) && (centre >= window_left[1]);
  assign after_ok = (centre > window_right[1]) && (centre > window_left[0]) &&
                    (centre > window_centre[0]) && (centre > window_right[0]);
  assign height_ok = (centre >= peak_min);

  // rank position (d(y) + 14) * 29 + (d(x) + 14)
  assign offset_y = test_row - 5'd2;
  assign offset_x = 5'(test_column + 6'd14);
  assign row_base = offset_y * 10'd29;
  assign position = row_base + {5'd0, offset_x};

  logic               found_valid;
  logic signed [15:0] found_value;
  logic [9:0]         found_rank;
  logic [5:0]         found_x;
  logic [5:0]         found_y;
  logic signed [15:0] found_up;
  logic signed [15:0] found_down;
  logic signed [15:0] found_left;
  logic signed [15:0] found_right;
  logic               found_last;

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      found_valid <= 1'b0;
      found_last <= 1'b0;
    end else begin
      found_valid <= test_valid && before_ok && after_ok && height_ok;
      found_last <= test_valid && test_last;
    end
  end

  always_ff @(posedge clk) begin
    found_value <= centre;
    found_rank <= 10'd1023 - position;
    found_x <= test_column;
    found_y <= 6'd48 + {1'b0, test_row};
    found_up <= window_centre[2];
    found_down <= window_centre[0];
    found_left <= window_left[1];
    found_right <= window_right[1];
  end

  // sorted list of the four largest keys {value, rank}
  logic        [3:0]       list_valid;
  logic signed [3:0][15:0] list_value;
  logic        [3:0][9:0]  list_rank;
  logic        [3:0][5:0]  list_x;
  logic        [3:0][5:0]  list_y;
  logic        [3:0][15:0] list_up;
  logic        [3:0][15:0] list_down;
  logic        [3:0][15:0] list_left;
  logic        [3:0][15:0] list_right;
  logic        [3:0]       beats;
  logic signed [25:0]      found_key;

  assign found_key = {found_value, found_rank};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beats[i] = !list_valid[i] || (found_key > $signed({list_value[i], list_rank[i]}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      list_valid <= '0;
    end else if (found_valid) begin
      if (beats[0]) begin
        list_valid[0] <= 1'b1;
      end
      for (int i = 1; i < 4; i++) begin
        if (beats[i]) begin
          list_valid[i] <= list_valid[i - 1] || !beats[i - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid && beats[0]) begin
      list_value[0] <= found_value;
      list_rank[0] <= found_rank;
      list_x[0] <= found_x;
      list_y[0] <= found_y;
      list_up[0] <= found_up;
      list_down[0] <= found_down;
      list_left[0] <= found_left;
      list_right[0] <= found_right;
    end

    // entries below the insertion point move down by one
    if (found_valid) begin
      for (int i = 1; i < 4; i++) begin
        if (beats[i] && !beats[i - 1]) begin
          list_value[i] <= found_value;
          list_rank[i] <= found_rank;
          list_x[i] <= found_x;
          list_y[i] <= found_y;
          list_up[i] <= found_up;
          list_down[i] <= found_down;
          list_left[i] <= found_left;
          list_right[i] <= found_right;
        end else if (beats[i]) begin
          list_value[i] <= list_value[i - 1];
          list_rank[i] <= list_rank[i - 1];
          list_x[i] <= list_x[i - 1];
          list_y[i] <= list_y[i - 1];
          list_up[i] <= list_up[i - 1];
          list_down[i] <= list_down[i - 1];
          list_left[i] <= list_left[i - 1];
          list_right[i] <= list_right[i - 1];
        end
      end
    end
  end

  // the last tested sample has been through the list
  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      done <= 1'b0;
    end else begin
      done <= found_last;
    end
  end

  assign peak_valid = list_valid;
  assign peak_value = list_value;
  assign peak_x = list_x;
  assign peak_y = list_y;
  assign peak_up = list_up;
  assign peak_down = list_down;
  assign peak_left = list_left;
  assign peak_right = list_right;

endmodule
