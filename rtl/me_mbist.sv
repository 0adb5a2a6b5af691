// March C- controller for the fourteen SRAMs. The macros are tested in four
// groups one after another (tile, transpose, spectrum, then best errors with
// candidates), the macros of a group in parallel, and every group sweeps 256
// addresses with the 64-word macro enabled below address 64 only. Each wrapper
// compares its own read data, and a mismatch sets that macro's sticky fail flag.
// A run starts on a rising edge of the TAP's start level and holds the
// functional core in reset until done.
module me_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_start,
  input  logic [13:0] mem_error,
  output logic [13:0] mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic        mem_data,
  output logic        bist_hold,
  output logic        running,
  output logic        done,
  output logic [13:0] fail
);

  localparam int DRAIN_CYCLES = 6;

  logic       start_sync;
  logic       start_prev;
  logic       start;
  logic       sequencing;
  logic [1:0] group;
  logic [2:0] element;
  logic [7:0] index;
  logic       second;
  logic [2:0] drain;
  logic       two_ops;
  logic       descending;
  logic       write_op;
  logic       data_op;
  logic [7:0] address;
  logic [13:0] group_ce;
  logic       last_op;

  // Start edge
  me_sync #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(clk),
    .d  (bist_start),
    .q  (start_sync)
  );

  // The previous value follows the synchronized level during reset as well,
  // so a level that stays high through a core reset gives no edge afterwards.
  always_ff @(posedge clk) begin
    start_prev <= start_sync;
  end

  assign start = start_sync & ~start_prev & ~running;

  // March element decode
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_op = (element == 3'd0) || second;

  always_comb begin
    case (element)
      3'd1: data_op = second;
      3'd2: data_op = ~second;
      3'd3: data_op = second;
      3'd4: data_op = ~second;
      default: data_op = 1'b0;
    endcase
  end

  assign address = descending ? ~index : index;

  always_comb begin
    group_ce = 14'd0;
    case (group)
      2'd0: group_ce[3:0] = 4'hF;
      2'd1: group_ce[7:4] = 4'hF;
      2'd2: group_ce[11:8] = 4'hF;
      default: begin
        group_ce[12] = (address[7:6] == 2'd0);
        group_ce[13] = 1'b1;
      end
    endcase
  end

  assign last_op = (group == 2'd3) && (element == 3'd5) && (index == 8'd255);

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      sequencing <= 1'b0;
      done <= 1'b0;
      group <= 2'd0;
      element <= 3'd0;
      index <= 8'd0;
      second <= 1'b0;
      drain <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      sequencing <= 1'b1;
      done <= 1'b0;
      group <= 2'd0;
      element <= 3'd0;
      index <= 8'd0;
      second <= 1'b0;
      drain <= 3'd0;
    end else if (sequencing) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        index <= index + 8'd1;
        if (index == 8'd255) begin
          if (element == 3'd5) begin
            element <= 3'd0;
            group <= group + 2'd1;
          end else begin
            element <= element + 3'd1;
          end
        end
        if (last_op) begin
          sequencing <= 1'b0;
        end
      end
    end else if (running) begin
      // Wait for the last read to reach the fail flags
      drain <= drain + 3'd1;
      if (drain == 3'(DRAIN_CYCLES - 1)) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Macro port
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 14'd0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
      mem_data <= 1'b0;
    end else begin
      mem_ce <= sequencing ? group_ce : 14'd0;
      mem_we <= sequencing & write_op;
      mem_addr <= address;
      mem_data <= data_op;
    end
  end

  // Sticky fail flags
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 14'd0;
    end else if (start) begin
      fail <= 14'd0;
    end else if (running) begin
      fail <= fail | mem_error;
    end
  end

  assign bist_hold = running;

endmodule
