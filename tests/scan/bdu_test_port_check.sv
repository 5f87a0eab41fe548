`timescale 1ns/1ps

// TEST PORT TIMING
// The layout times every path from test_mode and scan_en over five periods of
// the 7.2 ns clock (36 ns), with the hold check at the launching edge
// (Glaslyn-BDU constraints, "Test ports in the flow"). Sign-off holds both
// ports constant in each of its modes, so it times none of these paths. The
// five periods hold only where either port changes inside a clk period of at
// least 36 ns: from the rising edge before the change to the rising edge after
// it, as in the shift clock's 40 ns. This checker counts and reports every
// change that does not; a bench that instantiates it folds `failures` into its
// verdict. A change before the first rising edge has no launching edge and
// is not judged.
module bdu_test_port_check #(
  parameter realtime MIN_PERIOD_NS = 36.0
) (
  input logic clk,
  input logic test_mode,
  input logic scan_en
);

  realtime last_edge = -1.0;
  bit      pending   = 1'b0;
  int      changes   = 0;    // times at which either port changed
  int      judged    = 0;
  int      failures  = 0;

  always @(test_mode or scan_en)
    if ($realtime > 0.0) begin
      pending = 1'b1;
      changes++;
    end

  always @(posedge clk) begin
    if (pending && last_edge >= 0.0) begin
      judged++;
      if ($realtime - last_edge < MIN_PERIOD_NS) begin
        failures++;
        $display("FAIL at %0.1f ns: test_mode or scan_en changed inside a clk period of %0.1f ns, at least %0.1f",
                 $realtime, $realtime - last_edge, MIN_PERIOD_NS);
      end
    end
    pending   = 1'b0;
    last_edge = $realtime;
  end

  function automatic void report();
    $display("%s test ports: %0d times of change, %0d of them after a clk edge, %0d inside a clk period under %0.1f ns",
             (failures == 0) ? "INFO" : "FAIL", changes, judged, failures, MIN_PERIOD_NS);
  endfunction

endmodule
