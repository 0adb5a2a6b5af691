// Hand-made scan netlist: a lockup latch on chain 1, an inverted output on chain 2, a buffer on chain 4
module mikkeli_me (
  clk, rst_n, tile_valid, tile_ready, tile_data, tile_tag, vec_valid, vec_ready, vec_data,
  reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata,
  scan_en, scan_in, scan_out, tck, tms, tdi, tdo, trst_n
);
  input clk;
  input rst_n;
  input tile_valid;
  output tile_ready;
  input [127:0] tile_data;
  input [15:0] tile_tag;
  output vec_valid;
  input vec_ready;
  output [63:0] vec_data;
  input reg_req;
  output reg_ack;
  input reg_write;
  input [7:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input trst_n;

  wire test_mode;
  wire bist_start;
  wire gated_clk;
  wire lockup_1;
  wire buffered_4;
  wire tie_low;

  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain2_q0;
  wire chain2_q1;
  wire chain3_q0;
  wire chain4_q0;
  wire chain4_q1;
  wire chain5_q0;
  wire chain5_q1;
  wire chain6_q0;
  wire chain6_q1;
  wire chain7_q0;
  wire chain7_q1;
  wire chain8_q0;
  wire chain8_q1;
  wire chain9_q0;
  wire chain9_q1;
  wire chain10_q0;
  wire chain10_q1;
  wire chain11_q0;
  wire chain11_q1;
  wire chain12_q0;
  wire chain12_q1;
  wire chain13_q0;
  wire chain13_q1;
  wire chain14_q0;
  wire chain14_q1;
  wire chain15_q0;
  wire chain15_q1;
  wire chain15_q2;
  wire chain15_q3;

  ICGx1_ASAP7_75t_R u_gate (.ENA(tie_low), .SE(scan_en), .CLK(clk), .GCLK(gated_clk));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));

  me_tap u_tap (.tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo), .bist_done(tie_low),
    .bist_running(tie_low), .bist_fail(14'd0), .test_mode(test_mode), .bist_start(bist_start));

  SDFHx1_ASAP7_75t_R \u_regs/ack_q_reg (.D(tile_data[0]), .SE(scan_en), .SI(scan_in[0]), .CLK(clk), .QN(chain0_q0));
  SDFHx2_ASAP7_75t_R \u_regs/blocks_reg_0_ (.D(tile_data[1]), .SE(scan_en), .SI(chain0_q0), .CLK(clk), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L \u_regs/blocks_reg_1_ (.D(tile_data[2]), .SE(scan_en), .SI(chain0_q1), .CLK(clk), .QN(chain0_q2));
  assign scan_out[0] = chain0_q2;
  SDFHx1_ASAP7_75t_R \u_loader/beat_reg_0_ (.D(tile_data[3]), .SE(scan_en), .SI(scan_in[1]), .CLK(clk), .QN(chain1_q0));
  DLLx1_ASAP7_75t_R scan_lockup_1_0 (.D(chain1_q0), .CLK(clk), .Q(lockup_1));
  SDFHx1_ASAP7_75t_R \u_vector/slot_reg_0_ (.D(tile_data[4]), .SE(scan_en), .SI(lockup_1), .CLK(gated_clk), .QN(chain1_q1));
  SDFHx3_ASAP7_75t_R \u_vector/slot_reg_1_ (.D(tile_data[5]), .SE(scan_en), .SI(chain1_q1), .CLK(gated_clk), .QN(chain1_q2));
  assign scan_out[1] = chain1_q2;
  SDFHx1_ASAP7_75t_R \u_loader/beat_reg_1_ (.D(tile_data[6]), .SE(scan_en), .SI(scan_in[2]), .CLK(clk), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_R \u_loader/beat_reg_2_ (.D(tile_data[7]), .SE(scan_en), .SI(chain2_q0), .CLK(clk), .QN(chain2_q1));
  INVx1_ASAP7_75t_R scan_out_inverter_2 (.A(chain2_q1), .Y(scan_out[2]));
  SDFHx4_ASAP7_75t_R \u_mbist/index_reg_0_ (.D(tile_data[8]), .SE(scan_en), .SI(scan_in[3]), .CLK(clk), .QN(chain3_q0));
  assign scan_out[3] = chain3_q0;
  SDFHx1_ASAP7_75t_R \u_mbist/index_reg_1_ (.D(tile_data[9]), .SE(scan_en), .SI(scan_in[4]), .CLK(clk), .QN(chain4_q0));
  BUFx2_ASAP7_75t_R scan_buffer_4 (.A(chain4_q0), .Y(buffered_4));
  SDFHx1_ASAP7_75t_R \u_mbist/index_reg_2_ (.D(tile_data[10]), .SE(scan_en), .SI(buffered_4), .CLK(clk), .QN(chain4_q1));
  assign scan_out[4] = chain4_q1;
  SDFHx1_ASAP7_75t_L \u_xform/stage5_reg_0_ (.D(tile_data[11]), .SE(scan_en), .SI(scan_in[5]), .CLK(clk), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L \u_xform/stage5_reg_1_ (.D(tile_data[12]), .SE(scan_en), .SI(chain5_q0), .CLK(clk), .QN(chain5_q1));
  assign scan_out[5] = chain5_q1;
  SDFHx1_ASAP7_75t_R \u_xform/stage6_reg_0_ (.D(tile_data[13]), .SE(scan_en), .SI(scan_in[6]), .CLK(clk), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_R \u_xform/stage6_reg_1_ (.D(tile_data[14]), .SE(scan_en), .SI(chain6_q0), .CLK(clk), .QN(chain6_q1));
  assign scan_out[6] = chain6_q1;
  SDFHx1_ASAP7_75t_L \u_xform/stage7_reg_0_ (.D(tile_data[15]), .SE(scan_en), .SI(scan_in[7]), .CLK(clk), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L \u_xform/stage7_reg_1_ (.D(tile_data[16]), .SE(scan_en), .SI(chain7_q0), .CLK(clk), .QN(chain7_q1));
  assign scan_out[7] = chain7_q1;
  SDFHx1_ASAP7_75t_R \u_xform/stage8_reg_0_ (.D(tile_data[17]), .SE(scan_en), .SI(scan_in[8]), .CLK(clk), .QN(chain8_q0));
  SDFHx1_ASAP7_75t_R \u_xform/stage8_reg_1_ (.D(tile_data[18]), .SE(scan_en), .SI(chain8_q0), .CLK(clk), .QN(chain8_q1));
  assign scan_out[8] = chain8_q1;
  SDFHx1_ASAP7_75t_L \u_xform/stage9_reg_0_ (.D(tile_data[19]), .SE(scan_en), .SI(scan_in[9]), .CLK(clk), .QN(chain9_q0));
  SDFHx1_ASAP7_75t_L \u_xform/stage9_reg_1_ (.D(tile_data[20]), .SE(scan_en), .SI(chain9_q0), .CLK(clk), .QN(chain9_q1));
  assign scan_out[9] = chain9_q1;
  SDFHx1_ASAP7_75t_R \u_xform/stage10_reg_0_ (.D(tile_data[21]), .SE(scan_en), .SI(scan_in[10]), .CLK(clk), .QN(chain10_q0));
  SDFHx1_ASAP7_75t_R \u_xform/stage10_reg_1_ (.D(tile_data[22]), .SE(scan_en), .SI(chain10_q0), .CLK(clk), .QN(chain10_q1));
  assign scan_out[10] = chain10_q1;
  SDFHx1_ASAP7_75t_L \u_xform/stage11_reg_0_ (.D(tile_data[23]), .SE(scan_en), .SI(scan_in[11]), .CLK(clk), .QN(chain11_q0));
  SDFHx1_ASAP7_75t_L \u_xform/stage11_reg_1_ (.D(tile_data[24]), .SE(scan_en), .SI(chain11_q0), .CLK(clk), .QN(chain11_q1));
  assign scan_out[11] = chain11_q1;
  SDFHx1_ASAP7_75t_R \u_xform/stage12_reg_0_ (.D(tile_data[25]), .SE(scan_en), .SI(scan_in[12]), .CLK(clk), .QN(chain12_q0));
  SDFHx1_ASAP7_75t_R \u_xform/stage12_reg_1_ (.D(tile_data[26]), .SE(scan_en), .SI(chain12_q0), .CLK(clk), .QN(chain12_q1));
  assign scan_out[12] = chain12_q1;
  SDFHx1_ASAP7_75t_L \u_xform/stage13_reg_0_ (.D(tile_data[27]), .SE(scan_en), .SI(scan_in[13]), .CLK(clk), .QN(chain13_q0));
  SDFHx1_ASAP7_75t_L \u_xform/stage13_reg_1_ (.D(tile_data[28]), .SE(scan_en), .SI(chain13_q0), .CLK(clk), .QN(chain13_q1));
  assign scan_out[13] = chain13_q1;
  SDFHx1_ASAP7_75t_R \u_xform/stage14_reg_0_ (.D(tile_data[29]), .SE(scan_en), .SI(scan_in[14]), .CLK(clk), .QN(chain14_q0));
  SDFHx1_ASAP7_75t_R \u_xform/stage14_reg_1_ (.D(tile_data[30]), .SE(scan_en), .SI(chain14_q0), .CLK(clk), .QN(chain14_q1));
  assign scan_out[14] = chain14_q1;
  SDFHx2_ASAP7_75t_R \u_assign/lane_reg_0_ (.D(tile_data[31]), .SE(scan_en), .SI(scan_in[15]), .CLK(clk), .QN(chain15_q0));
  SDFHx2_ASAP7_75t_R \u_assign/lane_reg_1_ (.D(tile_data[32]), .SE(scan_en), .SI(chain15_q0), .CLK(clk), .QN(chain15_q1));
  SDFHx2_ASAP7_75t_R \u_assign/lane_reg_2_ (.D(tile_data[33]), .SE(scan_en), .SI(chain15_q1), .CLK(clk), .QN(chain15_q2));
  SDFHx2_ASAP7_75t_R \u_assign/lane_reg_3_ (.D(tile_data[34]), .SE(scan_en), .SI(chain15_q2), .CLK(clk), .QN(chain15_q3));
  assign scan_out[15] = chain15_q3;

  assign tile_ready = 1'b0;
  assign vec_valid = 1'b0;
  assign vec_data = 64'd0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'd0;
endmodule
