// Register port. A transfer completes on the edge where reg_req and reg_ack
// are both high. reg_ack is registered and stays high for one cycle, so a
// request held high is acknowledged every second cycle. FLOOR, SCRATCH and
// PEAK_MIN keep their values through BIST, and the counter restarts with the
// core.
module me_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        bist_hold,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [31:0] floor,
  output logic [15:0] peak_min,
  input  logic        busy,
  input  logic        bist_running,
  input  logic        fifo_nonempty,
  input  logic        block_sent,
  input  logic [15:0] last_tag
);

  // Register map
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_FLOOR    = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h08;
  localparam logic [7:0] ADDR_BLOCKS   = 8'h0C;
  localparam logic [7:0] ADDR_LAST_TAG = 8'h10;
  localparam logic [7:0] ADDR_SCRATCH  = 8'h14;
  localparam logic [7:0] ADDR_PEAK_MIN = 8'h18;

  localparam logic [31:0] ID_VALUE    = 32'h4D4B4D45;
  localparam logic [31:0] FLOOR_RESET = 32'h00000100;
  localparam logic [15:0] PEAK_MIN_RESET = 16'h8000;

  logic        ack_q;
  logic        transfer;
  logic [31:0] scratch;
  logic [15:0] blocks;
  logic [31:0] read_value;

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= reg_req & ~ack_q;
    end
  end

  assign reg_ack = ack_q & ~hold;
  assign transfer = reg_req & reg_ack;

  // Setup registers
  always_ff @(posedge clk) begin
    if (rst) begin
      floor <= FLOOR_RESET;
      scratch <= 32'd0;
    end else if (transfer && reg_write) begin
      if (reg_addr == ADDR_FLOOR) begin
        floor <= reg_wdata;
      end
      if (reg_addr == ADDR_SCRATCH) begin
        scratch <= reg_wdata;
      end
    end
  end

  // Peak threshold, signed, in bits 15:0
  always_ff @(posedge clk) begin
    if (rst) begin
      peak_min <= PEAK_MIN_RESET;
    end else if (transfer && reg_write && (reg_addr == ADDR_PEAK_MIN)) begin
      peak_min <= reg_wdata[15:0];
    end
  end

  // Block counter
  always_ff @(posedge clk) begin
    if (rst || bist_hold) begin
      blocks <= 16'd0;
    end else if (block_sent) begin
      blocks <= blocks + 16'd1;
    end
  end

  // Read data, sampled the cycle before the acknowledge
  always_comb begin
    case (reg_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_FLOOR:    read_value = floor;
      ADDR_STATUS:   read_value = {29'd0, fifo_nonempty, bist_running, busy};
      ADDR_BLOCKS:   read_value = {16'd0, blocks};
      ADDR_LAST_TAG: read_value = {16'd0, last_tag};
      ADDR_SCRATCH:  read_value = scratch;
      ADDR_PEAK_MIN: read_value = {16'd0, peak_min};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (reg_req && !ack_q && !reg_write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
