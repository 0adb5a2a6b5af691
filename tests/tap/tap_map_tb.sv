// TAP instruction map against the design. Each row of the map comes in as
// plusargs: the bench selects the opcode, shifts a known pattern through the
// data register to measure its length and read what it captured, reads back a
// written register, and reads the status after a clean memory BIST.
module tap_map_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 0.4705ns;
  localparam int MAX_ROWS = 64;
  localparam int PROBE = 64;
  localparam int LONGEST = 48;
  localparam logic [63:0] PATTERN = 64'hB38F_0E6D_52C9_A417;
  // A BIST run takes 10,246 clk cycles from its start
  localparam int BIST_WAIT = 12000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tile_ready;
  logic         vec_valid;
  logic [63:0]  vec_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;

  mikkeli_me dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_valid(1'b0),
    .tile_ready(tile_ready),
    .tile_data (128'd0),
    .tile_tag  (16'd0),
    .vec_valid (vec_valid),
    .vec_ready (1'b1),
    .vec_data  (vec_data),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n)
  );

  tap_master tap (
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .trst_n(trst_n),
    .tdo   (tdo)
  );

  always #(CLK_HALF) clk = ~clk;

  // Rows of the map
  int          rows;
  logic [3:0]  opcode [MAX_ROWS];
  int          length [MAX_ROWS];
  logic [63:0] reset_value [MAX_ROWS];
  string       kind [MAX_ROWS];
  logic [63:0] capture_value [MAX_ROWS];
  string       name [MAX_ROWS];

  int          measured [MAX_ROWS];
  logic [63:0] captured [MAX_ROWS];
  string       problem [MAX_ROWS];
  int          errors = 0;

  function automatic logic [63:0] low_bits(input logic [63:0] value, input int bits);
    return (bits >= 64) ? value : value & ((64'd1 << bits) - 1);
  endfunction

  task automatic fail_row(input int row, input string text);
    if (problem[row] == "") begin
      problem[row] = text;
    end
    errors++;
  endtask

  // The pattern enters first and comes out after the captured bits, so the
  // length is the one offset at which the output repeats it. The last bits
  // shifted in are the map's reset value, which Update-DR writes back.
  task automatic measure(input int row);
    logic [63:0] data_in;
    logic [63:0] data_out;
    int hits;
    bit same;

    data_in = PATTERN;
    for (int i = 0; i < length[row] && i < PROBE; i++) begin
      data_in[PROBE - length[row] + i] = reset_value[row][i];
    end
    tap.load_ir(opcode[row]);
    tap.shift_dr(PROBE, data_in, data_out);

    hits = 0;
    measured[row] = 0;
    for (int offset = 1; offset <= LONGEST; offset++) begin
      same = 1'b1;
      for (int i = 0; i + offset < PROBE; i++) begin
        if (data_out[i + offset] !== data_in[i]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        hits++;
        if (measured[row] == 0) begin
          measured[row] = offset;
        end
      end
    end

    if (hits != 1) begin
      fail_row(row, $sformatf("pattern found at %0d offsets in %0h", hits, data_out));
      captured[row] = 'x;
      return;
    end
    captured[row] = low_bits(data_out, measured[row]);
    if (measured[row] != length[row]) begin
      fail_row(row, $sformatf("length %0d in the map, %0d measured", length[row], measured[row]));
    end
    if (captured[row] !== low_bits(reset_value[row], measured[row])) begin
      fail_row(row, $sformatf("captured %0h after reset, reset value %0h in the map", captured[row], reset_value[row]));
    end
    if (kind[row] == "constant" && captured[row] !== low_bits(capture_value[row], measured[row])) begin
      fail_row(row, $sformatf("captured %0h, capture value %0h in the map", captured[row], capture_value[row]));
    end
  endtask

  // A register captures its own value: the complement of the reset value is
  // written, read back while the reset value is written again
  task automatic read_back(input int row);
    logic [63:0] written;
    logic [63:0] data_out;

    written = low_bits(~reset_value[row], length[row]);
    tap.load_ir(opcode[row]);
    tap.shift_dr(length[row], written, data_out);
    tap.shift_dr(length[row], reset_value[row], data_out);
    if (low_bits(data_out, length[row]) !== written) begin
      fail_row(row, $sformatf("read back %0h after writing %0h", low_bits(data_out, length[row]), written));
    end
  endtask

  // Status after a clean BIST, started by the MBIST_CONTROL row
  task automatic status_after_bist(input int row, input int control);
    logic [63:0] data_out;

    if (control < 0) begin
      fail_row(row, "the map has no MBIST_CONTROL row to start a BIST with");
      return;
    end
    tap.load_ir(opcode[control]);
    tap.shift_dr(length[control], 64'd1, data_out);
    repeat (BIST_WAIT) @(posedge clk);
    tap.load_ir(opcode[control]);
    tap.shift_dr(length[control], 64'd0, data_out);
    tap.load_ir(opcode[row]);
    tap.shift_dr(length[row], 64'd0, data_out);
    if (low_bits(data_out, length[row]) !== low_bits(capture_value[row], length[row])) begin
      fail_row(row, $sformatf("status %0h after a clean BIST, %0h in the map", low_bits(data_out, length[row]),
                              capture_value[row]));
    end
  endtask

  initial begin
    int control;

    // Map rows
    if (!$value$plusargs("rows=%d", rows) || rows < 1 || rows > MAX_ROWS) begin
      $display("TAP_MAP ERROR: no rows given");
      rows = 0;
      errors++;
    end
    control = -1;
    for (int r = 0; r < rows; r++) begin
      problem[r] = "";
      measured[r] = 0;
      captured[r] = 'x;
      if (!$value$plusargs($sformatf("row%0d_opcode=%%h", r), opcode[r]) ||
          !$value$plusargs($sformatf("row%0d_length=%%d", r), length[r]) ||
          !$value$plusargs($sformatf("row%0d_reset=%%h", r), reset_value[r]) ||
          !$value$plusargs($sformatf("row%0d_kind=%%s", r), kind[r]) ||
          !$value$plusargs($sformatf("row%0d_capture=%%h", r), capture_value[r]) ||
          !$value$plusargs($sformatf("row%0d_name=%%s", r), name[r])) begin
        $display("TAP_MAP ERROR: row %0d incomplete", r);
        errors++;
        rows = r;
        break;
      end
      if (name[r] == "MBIST_CONTROL") begin
        control = r;
      end
    end

    // Both resets with both clocks running
    tap.hold_reset(3);
    rst_n = 1'b1;
    tap.release_reset();
    tap.reset_logic();

    for (int r = 0; r < rows; r++) begin
      measure(r);
    end
    for (int r = 0; r < rows; r++) begin
      if (kind[r] == "register" && measured[r] == length[r]) begin
        read_back(r);
      end
    end
    for (int r = 0; r < rows; r++) begin
      if (kind[r] == "status") begin
        status_after_bist(r, control);
      end
    end

    // Results
    errors += tap.errors;
    for (int r = 0; r < rows; r++) begin
      $display("TAP_MAP 4'h%h %s length %0d measured %0d captured %0h kind %s %s %s", opcode[r], name[r], length[r],
               measured[r], captured[r], kind[r], (problem[r] == "") ? "PASS" : "FAIL", problem[r]);
    end
    $display("TAP_MAP RESULT rows=%0d errors=%0d result=%s", rows, errors, (errors == 0) ? "PASS" : "FAIL");
    if (errors != 0) begin
      $fatal(1, "TAP map check failed");
    end
    $finish;
  end
endmodule
