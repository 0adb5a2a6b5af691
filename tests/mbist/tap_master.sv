// IEEE 1149.1 master for the test benches, 25 MHz
module tap_master #(
  parameter longint HALF_PS = 20000,
  parameter longint PHASE_PS = 13370
) (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  int errors = 0;

  // The phase offset keeps tck edges away from clk edges for a long stretch
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    #(PHASE_PS * 1ps);
    forever begin
      tck = 1'b1;
      #(HALF_PS * 1ps);
      tck = 1'b0;
      #(HALF_PS * 1ps);
    end
  end

  // tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic wait_cycles(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tick(1'b0, 1'b0, unused);
    end
  endtask

  task automatic hold_reset(input int cycles);
    trst_n = 1'b0;
    repeat (cycles) @(posedge tck);
  endtask

  task automatic release_reset();
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Test-Logic-Reset by five cycles with tms high, then Run-Test/Idle
  task automatic reset_logic();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tick(1'b1, 1'b0, unused);
    end
    tick(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic load_ir(input logic [3:0] instruction);
    logic unused;
    logic [3:0] captured;
    tick(1'b1, 1'b0, unused);
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, instruction[i], captured[i]);
    end
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    if (captured !== IR_CAPTURE) begin
      $display("TAP ERROR: instruction register captured %b, expected %b", captured, IR_CAPTURE);
      errors++;
    end
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-DR; Update-DR is the
  // second last cycle
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], data_out[i]);
    end
    tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
  endtask
endmodule
