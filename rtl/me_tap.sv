// IEEE 1149.1 test access port with a 4-bit instruction register. Besides
// BYPASS and IDCODE it holds the scan configuration (test_mode) and the memory
// BIST start level, and reads the BIST status from the clk domain. The TAP runs
// on tck alone and is reset by trst_n or the Test-Logic-Reset state.
module me_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [13:0] bist_fail,
  output logic        test_mode,
  output logic        bist_start
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  // Instructions
  localparam logic [3:0] IDCODE        = 4'h1;
  localparam logic [3:0] SCAN_CONFIG   = 4'h2;
  localparam logic [3:0] MBIST_CONTROL = 4'h3;
  localparam logic [3:0] MBIST_STATUS  = 4'h4;

  localparam logic [31:0] IDCODE_VALUE = 32'h14D45001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [3:0]  scan_config;
  logic        bist_control;
  logic        done_sync;
  logic        running_sync;
  logic [15:0] status;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update registers load on the rising edge that leaves the Update state,
  // half a cycle after the falling edge named by the standard. Nothing samples
  // them in between.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST status from the clk domain
  me_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .d  ({bist_running, bist_done}),
    .q  ({running_sync, done_sync})
  );

  // The fail flags are stable once done is seen, so they are sampled only then.
  assign status = {running_sync, done_sync ? bist_fail : 14'd0, done_sync};

  // Data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:        dr_shift <= IDCODE_VALUE;
        SCAN_CONFIG:   dr_shift <= {28'd0, scan_config};
        MBIST_CONTROL: dr_shift <= {31'd0, bist_control};
        MBIST_STATUS:  dr_shift <= {16'd0, status};
        default:       dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:        dr_shift <= {tdi, dr_shift[31:1]};
        SCAN_CONFIG:   dr_shift[3:0] <= {tdi, dr_shift[3:1]};
        MBIST_STATUS:  dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:       dr_shift[0] <= tdi;
      endcase
    end
  end

  // Test-Logic-Reset returns the block to functional operation.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_config <= 4'd0;
      bist_control <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_config <= 4'd0;
      bist_control <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == SCAN_CONFIG) begin
        scan_config <= dr_shift[3:0];
      end
      if (instruction == MBIST_CONTROL) begin
        bist_control <= dr_shift[0];
      end
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  assign test_mode = scan_config[0];
  assign bist_start = bist_control;

endmodule
