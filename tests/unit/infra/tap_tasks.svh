// TAP access tasks, included inside a testbench module that declares
// tck, tms, tdi, tdo and TCK_HALF

task automatic tck_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  #(TCK_HALF);
  tdo_value = tdo;
  tck = 1'b1;
  #(TCK_HALF);
  tck = 1'b0;
endtask

task automatic tck_idle(input int cycles);
  bit unused;
  for (int i = 0; i < cycles; i++) begin
    tck_cycle(1'b0, 1'b0, unused);
  end
endtask

// Five cycles with TMS high reach Test-Logic-Reset from any state
task automatic tap_tms_reset();
  bit unused;
  for (int i = 0; i < 5; i++) begin
    tck_cycle(1'b1, 1'b0, unused);
  end
  tck_cycle(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle through Shift-IR and back to Run-Test/Idle
task automatic shift_ir(input bit [3:0] value, output bit [3:0] captured);
  bit unused;
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
  for (int i = 0; i < 4; i++) begin
    tck_cycle(i == 3, value[i], captured[i]);
  end
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle through Shift-DR (length bits) and back to Run-Test/Idle
task automatic shift_dr(input int length, input bit [31:0] value, output bit [31:0] captured);
  bit unused;
  captured = 32'd0;
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
  for (int i = 0; i < length; i++) begin
    tck_cycle(i == length - 1, value[i], captured[i]);
  end
  tck_cycle(1'b1, 1'b0, unused);
  tck_cycle(1'b0, 1'b0, unused);
endtask
