// Tile loader. It writes the 512 beats of a block into the tile bank being
// filled (beats 0 to 255 into tile A, 256 to 511 into tile B) and hands the
// bank over with the block's tag when beat 511 is written. Banks are filled
// 0, 1, 0, 1 from reset. A beat marked as first beat always restarts the
// block, and outside a block (after reset, after BIST or after beat 511) beats
// are dropped until a first beat arrives.
module me_tile_loader (
  input  logic              clk,
  input  logic              rst,
  input  logic              tile_valid,
  input  logic [127:0]      tile_data,
  input  logic [15:0]       tile_tag,
  output logic              tile_ready,
  input  logic [1:0]        bank_empty,
  output logic [3:0]        mem_ce,
  output logic [3:0]        mem_we,
  output logic [3:0][7:0]   mem_addr,
  output logic [3:0][127:0] mem_wdata,
  output logic              load_done,
  output logic              load_bank,
  output logic [15:0]       load_tag,
  output logic [15:0]       last_tag
);

  logic         accept;
  logic         first_beat;
  logic         keep;
  logic         in_block;
  logic [8:0]   beat;
  logic [8:0]   beat_index;
  logic         last_beat;
  logic         fill_bank;
  logic         next_fill_bank;
  logic [15:0]  block_tag;
  logic [15:0]  done_tag;
  logic [3:0]   write_ce;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  // Beat position
  assign accept = tile_valid & tile_ready;
  assign first_beat = tile_tag[13];
  assign keep = accept & (first_beat | in_block);
  assign beat_index = first_beat ? 9'd0 : beat;
  assign last_beat = keep & (beat_index == 9'd511);
  assign next_fill_bank = fill_bank ^ last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_block <= 1'b0;
      beat <= 9'd0;
      fill_bank <= 1'b0;
      block_tag <= 16'd0;
    end else begin
      if (keep) begin
        in_block <= ~last_beat;
        beat <= beat_index + 9'd1;
      end
      if (accept && first_beat) begin
        block_tag <= tile_tag;
      end
      fill_bank <= next_fill_bank;
    end
  end

  // Ready for the bank that the next beat goes to
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= bank_empty[next_fill_bank];
    end
  end

  // Write request
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ce <= 4'd0;
      write_addr <= 8'd0;
    end else begin
      write_ce <= 4'd0;
      if (keep) begin
        write_ce[{fill_bank, beat_index[8]}] <= 1'b1;
      end
      write_addr <= beat_index[7:0];
    end
  end

  // The data register loads every cycle and is qualified by write_ce.
  always_ff @(posedge clk) begin
    write_data <= tile_data;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mem_ce[m] = write_ce[m];
      mem_we[m] = write_ce[m];
      mem_addr[m] = write_ce[m] ? write_addr : 8'd0;
      mem_wdata[m] = write_ce[m] ? write_data : 128'd0;
    end
  end

  // Bank hand-over, with the write of beat 511
  always_ff @(posedge clk) begin
    if (rst) begin
      load_done <= 1'b0;
      load_bank <= 1'b0;
      done_tag <= 16'd0;
    end else begin
      load_done <= last_beat;
      if (last_beat) begin
        load_bank <= fill_bank;
        done_tag <= block_tag;
      end
    end
  end

  assign load_tag = done_tag;
  assign last_tag = done_tag;

endmodule
