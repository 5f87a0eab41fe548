`timescale 1ns/1ps

// Bench of the test port check alone. scan_en changes inside clk periods of
// 40 ns, 36 ns (the bound) and 7.2 ns. The check must pass the first two and
// fail the third, and judge all three.
module bdu_test_port_check_tb;

  realtime period    = 40.0;
  logic    clk       = 1'b0;
  logic    test_mode = 1'b1;
  logic    scan_en   = 1'b0;

  initial
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end

  bdu_test_port_check u_check (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // Sets the period right after a rising edge, then lets one mixed period pass.
  task automatic set_period(realtime ns);
    @(posedge clk);
    #(0.1);
    period = ns;
    repeat (2) @(posedge clk);
  endtask

  task automatic toggle_after_edge(realtime delay_ns, int expected_failures);
    @(posedge clk);
    #(delay_ns);
    scan_en = !scan_en;
    @(posedge clk);
    #(0.1);
    $display("INFO scan_en changed inside a %0.1f ns period: %0d failures counted, %0d expected",
             period, u_check.failures, expected_failures);
  endtask

  int errors = 0;

  initial begin
    repeat (3) @(posedge clk);
    toggle_after_edge(10.0, 0);
    if (u_check.failures != 0) errors++;
    set_period(36.0);
    toggle_after_edge(10.0, 0);
    if (u_check.failures != 0) errors++;
    set_period(7.2);
    toggle_after_edge(2.0, 1);
    if (u_check.failures != 1) errors++;
    u_check.report();
    if (u_check.judged != 3) errors++;
    if (errors == 0) begin
      $display("CHECK PASS");
      $finish;
    end
    $display("CHECK FAIL (%0d errors)", errors);
    $fatal(1, "test port check");
  end

  initial begin
    #(2000.0);
    $display("CHECK FAIL (time limit)");
    $fatal(1, "test port check time limit");
  end

endmodule
