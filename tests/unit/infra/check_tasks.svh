// Check counting, included inside a testbench module

int checks = 0;
int errors = 0;

task automatic check(input bit condition, input string what);
  checks++;
  if (!condition) begin
    errors++;
    $display("FAIL %0t: %s", $time, what);
  end
endtask

task automatic finish_test(input string name);
  if (checks == 0) begin
    $display("FAIL %s: no checks ran", name);
    $fatal(1, "%s failed", name);
  end else if (errors != 0) begin
    $display("FAIL %s: %0d of %0d checks failed", name, errors, checks);
    $fatal(1, "%s failed", name);
  end else begin
    $display("PASS %s: %0d checks", name, checks);
    $finish;
  end
endtask
