`timescale 1ns/1ps

module bdu_scan_tb;

  localparam int      CHAINS       = 18;
  localparam int      TOP_CHAIN    = 16;
  localparam int      HCLK_CHAIN   = 17;
  localparam int      CHECKED_BITS = 512;     // compared after the longest chain has filled
  localparam int      MIN_OVERLAP  = 64;      // fewest bits behind a measured length
  localparam int      MAX_CYCLES   = 4096;
  localparam int      LOW_CYCLES   = 16;      // each window with scan_en low
  localparam realtime PERIOD       = 40.0;
  localparam realtime HCLK_FIRST   = 13.0;    // no hclk edge falls on a clk edge
  localparam realtime CONTROL_NS   = 10.0;    // after a rising clk edge
  localparam realtime TIME_LIMIT   = (MAX_CYCLES + 4 * LOW_CYCLES) * PERIOD;

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #(HCLK_FIRST);
    forever begin
      hclk = 1'b1;
      #(PERIOD / 2.0);
      hclk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // PORTS
  // Functional inputs are held at 0 and both resets stay released.
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b0;
  logic [17:0] scan_in   = '0;
  logic [17:0] scan_out;
  logic        out_valid;
  logic        out_pair;
  logic [67:0] out_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // The layout's timing of test_mode and scan_en rests on this check.
  bdu_test_port_check u_test_port_check (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  bdu_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_pair   (1'b0),
    .in_data   (88'd0),
    .out_valid (out_valid),
    .out_pair  (out_pair),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (17'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    #(TIME_LIMIT);
    $display("SCAN FAIL (no end after %0.0f ns)", TIME_LIMIT);
    $fatal(1, "scan bench hung");
  end

  // CHAIN LENGTHS
  // Each chain's length and inversion come from the netlists as plusargs.
  int length [CHAINS];
  int invert [CHAINS];
  int shift_cycles = 0;
  int failures = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", c), invert[c])) begin
        $display("FAIL chain %0d has no +chain_length_%0d or +chain_invert_%0d", c, c, c);
        failures++;
      end
      shift_cycles = (length[c] > shift_cycles) ? length[c] : shift_cycles;
    end
    shift_cycles += CHECKED_BITS;
    if (shift_cycles > MAX_CYCLES) begin
      $display("FAIL %0d shift cycles are more than the bench holds", shift_cycles);
      failures++;
      shift_cycles = MAX_CYCLES;
    end
  end

  function automatic string chain_name(int c);
    if (c == HCLK_CHAIN)
      return "top hclk";
    if (c == TOP_CHAIN)
      return "top clk ";
    return $sformatf("lane %0d.%0d ", c / 4, c % 4);
  endfunction

  // PATTERN
  // Every chain gets its own phase of one 16-bit maximal sequence, far longer
  // than a chain, so a chain that reads another's input is caught as well.
  logic [15:0] pattern [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++)
      pattern[c] = 16'hace1 ^ (16'h1f35 * (c + 1));
  end

  function automatic logic [15:0] pattern_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  // Each clock samples scan_out and drives the next scan_in bit on its own
  // falling edge, so sample j shows what went in at sample j - length.
  bit   shifting = 0;
  int   cycles [2];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  task automatic shift_step(int domain);
    int j;
    j = cycles[domain];
    for (int c = 0; c < CHAINS; c++) begin
      if ((c == HCLK_CHAIN) == (domain == 1)) begin
        seen[c][j] = scan_out[c];
        sent[c][j] = pattern[c][0];
        scan_in[c] = pattern[c][0];
        pattern[c] = pattern_next(pattern[c]);
      end
    end
    cycles[domain] = j + 1;
  endtask

  always @(negedge clk)
    if (shifting && cycles[0] < shift_cycles)
      shift_step(0);

  always @(negedge hclk)
    if (shifting && cycles[1] < shift_cycles)
      shift_step(1);

  // SCAN_OUT LOW
  bit holding = 0;
  int low_samples = 0;

  task automatic check_low(int domain);
    for (int c = 0; c < CHAINS; c++) begin
      if ((c == HCLK_CHAIN) == (domain == 1)) begin
        low_samples++;
        if (scan_out[c] !== 1'b0) begin
          failures++;
          if (failures <= 20)
            $display("FAIL at %0.1f ns: scan_out[%0d] is %b with scan_en %b, test_mode %b",
                     $realtime, c, scan_out[c], scan_en, test_mode);
        end
      end
    end
  endtask

  always @(negedge clk)
    if (holding)
      check_low(0);

  always @(negedge hclk)
    if (holding)
      check_low(1);

  task automatic control_step();
    @(posedge clk);
    #(CONTROL_NS);
  endtask

  // RESULT
  function automatic int mismatches(int c, int lag);
    int count = 0;
    for (int j = lag; j < shift_cycles; j++)
      if (seen[c][j] !== (sent[c][j - lag] ^ invert[c][0]))
        count++;
    return count;
  endfunction

  function automatic int measured_length(int c);
    for (int lag = 1; lag <= shift_cycles - MIN_OVERLAP; lag++)
      if (mismatches(c, lag) == 0)
        return lag;
    return 0;
  endfunction

  // The flops start unknown, so the first samples of a chain are mostly X.
  function automatic int unknown_samples();
    int count = 0;
    for (int c = 0; c < CHAINS; c++)
      for (int j = 0; j < length[c]; j++)
        if ($isunknown(seen[c][j]))
          count++;
    return count;
  endfunction

  function automatic int filling_samples();
    int count = 0;
    for (int c = 0; c < CHAINS; c++)
      count += length[c];
    return count;
  endfunction

  task automatic report_chain(int c);
    int measured;
    int errors;
    string verdict;
    measured = measured_length(c);
    errors = (length[c] > 0) ? mismatches(c, length[c]) : 0;
    verdict = (length[c] > 0 && measured == length[c] && errors == 0) ? "PASS" : "FAIL";
    if (verdict == "FAIL")
      failures++;
    $display("chain %2d  %s  %s  %s  %s  %s  %s", c, chain_name(c), (c == HCLK_CHAIN) ? "hclk" : "clk ",
             (length[c] > 0) ? $sformatf("%4d flops", length[c]) : "no length ",
             (measured > 0) ? $sformatf("out after %4d cycles", measured) : "pattern never out  ",
             (length[c] > 0) ? $sformatf("%4d bits checked, %4d wrong", shift_cycles - length[c], errors)
                             : "no bits checked            ",
             verdict);
  endtask

  // SEQUENCE
  // Capture with every flop unknown, shift, then functional operation. Only
  // the shift window is checked against the pattern, scan_out low in the other two.
  initial begin
    control_step();
    holding = 1;
    repeat (LOW_CYCLES)
      control_step();
    holding = 0;

    scan_en = 1'b1;
    shifting = 1;
    wait (cycles[0] == shift_cycles && cycles[1] == shift_cycles);
    control_step();
    shifting = 0;

    scan_en = 1'b0;
    test_mode = 1'b0;
    control_step();
    holding = 1;
    repeat (LOW_CYCLES)
      control_step();
    holding = 0;

    $display("INFO %0d shift cycles on clk and hclk at %0.1f ns, %0d scan_out samples with scan_en low",
             shift_cycles, PERIOD, low_samples);
    $display("INFO %0d of %0d samples unknown before the chains had filled", unknown_samples(), filling_samples());
    for (int c = 0; c < CHAINS; c++)
      report_chain(c);
    u_test_port_check.report();
    if (u_test_port_check.failures != 0 || u_test_port_check.judged == 0)
      failures++;
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL (%0d failures)", failures);
    $fatal(1, "scan shift failed");
  end

endmodule
