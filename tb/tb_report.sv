// ==========================================================================
// tb_report.sv   Error reporting for the testbench
// ==========================================================================

`timescale 1ns/1ps

package tb_report;

  int errors      = 0;
  int error_limit = 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

endpackage
