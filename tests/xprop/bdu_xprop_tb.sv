`timescale 1ns/1ps

module bdu_xprop_tb;

  localparam logic [16:0] ADDR_ID            = 17'h00000;
  localparam logic [16:0] ADDR_CTRL          = 17'h00004;
  localparam logic [16:0] ADDR_STATUS        = 17'h00008;
  localparam logic [16:0] ADDR_ACCEPTED      = 17'h00010;
  localparam logic [16:0] ADDR_DISCARDED     = 17'h00014;
  localparam logic [16:0] ADDR_INPUT_FLAGGED = 17'h00018;
  localparam logic [31:0] ID_VALUE           = 32'h42445503;
  localparam logic [31:0] STATUS_IDLE        = 32'h00000001;

  localparam realtime CLK_PERIOD   = 8.0;
  localparam realtime HCLK_PERIOD  = 20.0;
  localparam realtime HCLK_FIRST   = 6.5;     // no hclk edge falls on a clk edge
  localparam realtime DRIVE_NS     = 1.0;
  localparam realtime TIME_LIMIT   = 100000.0;
  localparam int      MAIN_TAKES   = 2;       // clk edges after rst_n falls until the reset has taken
  localparam int      DRAIN_CYCLES = 64;      // over twice the unit latency
  localparam int      WAIT_LIMIT   = 200;     // hclk cycles before a transfer counts as hung
  localparam int      STATUS_POLLS = 20;

  typedef enum {AHB_OKAY, AHB_ERROR, AHB_ABANDONED, AHB_HUNG} ahb_result_t;

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(HCLK_FIRST);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // PORTS
  logic        rst_n     = 1'bx;
  logic        hresetn   = 1'bx;
  logic        in_valid  = 1'bx;
  logic        in_pair   = 1'bx;
  logic [87:0] in_data   = 'x;
  logic        out_valid;
  logic        out_pair;
  logic [67:0] out_data;
  logic        hsel      = 1'bx;
  logic [16:0] haddr     = 'x;
  logic [1:0]  htrans    = 'x;
  logic        hwrite    = 1'bx;
  logic [2:0]  hsize     = 'x;
  logic [31:0] hwdata    = 'x;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [17:0] scan_in   = 'x;
  logic [17:0] scan_out;
  wire         hready    = hreadyout;     // the only slave on the bus

  bdu_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_pair   (in_pair),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_pair  (out_pair),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    #(TIME_LIMIT);
    $display("XPROP FAIL (no end after %0.0f ns)", TIME_LIMIT);
    $fatal(1, "xprop bench hung");
  end

  // START STATE
  // The whole check is empty if the simulator starts registers at 0, so the outputs must
  // still be unknown before any reset has arrived.
  initial begin
    #(0.5);
    if (!$isunknown(out_valid) || !$isunknown(hreadyout))
      fail($sformatf("out_valid %b and hreadyout %b are known before any reset, so the run did not start from X",
                     out_valid, hreadyout));
  end

  // CHECK WINDOWS
  // The main reset takes the egress registers on the second clk edge after rst_n falls,
  // and hresetn clears the slave outputs at once. Each domain is checked from then on,
  // through every later reset.
  bit main_checked   = 0;
  bit fabric_checked = 0;

  initial begin
    @(negedge rst_n);
    repeat (MAIN_TAKES) @(posedge clk);
    main_checked = 1;
    $display("INFO main outputs checked from %0.1f ns", $realtime);
  end

  initial begin
    @(negedge hresetn);
    fabric_checked = 1;
    $display("INFO fabric outputs checked from %0.1f ns", $realtime);
  end

  // EGRESS MONITOR
  int egress_beats    = 0;
  int unknown_results = 0;
  int main_samples    = 0;

  always @(negedge clk) begin
    if (main_checked) begin
      main_samples++;
      if ($isunknown(out_valid))
        fail($sformatf("out_valid is %b", out_valid));
      if ($isunknown(out_pair))
        fail($sformatf("out_pair is %b", out_pair));
      if (out_valid === 1'b0 && out_pair !== 1'b0)
        fail($sformatf("out_pair is %b while out_valid is low", out_pair));
      if (out_valid === 1'b0 && out_data !== '0)
        fail($sformatf("out_data is %h while out_valid is low", out_data));
      if (out_valid === 1'b1) begin
        egress_beats++;
        if ($isunknown({out_data[66], out_data[32]}))
          fail($sformatf("input flags %b of an egress beat are unknown", {out_data[66], out_data[32]}));
        if ($isunknown(out_data))
          unknown_results++;
      end
      if (scan_out !== '0)
        fail($sformatf("scan_out is %h in functional operation", scan_out));
    end
  end

  // SLAVE MONITOR
  int fabric_samples = 0;

  always @(negedge hclk) begin
    if (fabric_checked) begin
      fabric_samples++;
      if ($isunknown(hreadyout))
        fail($sformatf("hreadyout is %b", hreadyout));
      if ($isunknown(hresp))
        fail($sformatf("hresp is %b", hresp));
      if ($isunknown(hrdata))
        fail($sformatf("hrdata is %h", hrdata));
      else if ((hreadyout === 1'b0 || hresp === 1'b1) && hrdata !== '0)
        fail($sformatf("hrdata is %h outside the last cycle of an OKAY read", hrdata));
    end
  end

  // AHB-LITE MASTER
  // Every task starts and ends DRIVE_NS after a rising hclk edge. During hresetn the bus
  // belongs to the reset sequence, so an abandoned transfer leaves the pins alone.
  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_NS);
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    haddr  = 'x;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize  = 'x;
  endtask

  task automatic ahb_transfer(input logic write, input logic [16:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output ahb_result_t result);
    int waited;

    rdata  = 'x;
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'b010;

    // address phase
    waited = 0;
    do begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        result = AHB_ABANDONED;
        return;
      end
      waited++;
    end while (hready !== 1'b1 && waited < WAIT_LIMIT);
    if (hready !== 1'b1) begin
      result = AHB_HUNG;
      return;
    end

    hclk_step();
    bus_idle();
    hwdata = write ? wdata : 'x;

    // data phase
    waited = 0;
    do begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        result = AHB_ABANDONED;
        return;
      end
      waited++;
    end while (hready !== 1'b1 && waited < WAIT_LIMIT);
    if (hready !== 1'b1) begin
      result = AHB_HUNG;
      return;
    end

    rdata  = hrdata;
    result = (hresp === 1'b0) ? AHB_OKAY : AHB_ERROR;
    hclk_step();
    hwdata = 'x;
  endtask

  task automatic read_register(string name, logic [16:0] addr, output logic [31:0] rdata);
    ahb_result_t result;
    ahb_transfer(1'b0, addr, 'x, rdata, result);
    if (result != AHB_OKAY)
      fail($sformatf("%s read ended %s", name, result.name()));
    else if ($isunknown(rdata))
      fail($sformatf("%s read returned %h", name, rdata));
  endtask

  task automatic expect_register(string name, logic [16:0] addr, logic [31:0] expected);
    logic [31:0] rdata;
    read_register(name, addr, rdata);
    if (!$isunknown(rdata) && rdata !== expected)
      fail($sformatf("%s read %h, expected %h", name, rdata, expected));
  endtask

  task automatic write_register(string name, logic [16:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    ahb_result_t result;
    ahb_transfer(1'b1, addr, wdata, rdata, result);
    if (result != AHB_OKAY)
      fail($sformatf("%s write ended %s", name, result.name()));
  endtask

  // Until the fabric sees the main domain out of reset, STATUS reads 0x3 and every other
  // access gets ERROR.
  task automatic wait_main_ready();
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_register("STATUS", ADDR_STATUS, status);
      if (status[1] === 1'b0)
        return;
    end
    fail($sformatf("STATUS still shows the main reset after %0d reads", STATUS_POLLS));
  endtask

  // INGRESS
  // One idle cycle in seven, with in_pair and in_data unknown, and every eleventh beat on
  // the pair of the cycle before, which is discarded when that beat was accepted.
  bit   running        = 0;               // CTRL.run as last written
  int   sent_accepted  = 0;
  int   sent_discarded = 0;
  int   sent_flagged   = 0;
  int   tile_flagged [4] = '{0, 0, 0, 0};
  bit   last_accepted  = 0;
  logic last_pair      = 1'b1;

  task automatic ingress_idle(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_NS);
      in_valid      = 1'b0;
      in_pair       = 1'bx;
      in_data       = 'x;
      last_accepted = 0;
    end
  endtask

  task automatic ingress_traffic(int cycles);
    logic        pair;
    logic [87:0] beat;
    bit          accept;

    for (int i = 0; i < cycles; i++) begin
      if (i % 7 == 6) begin
        ingress_idle(1);
        continue;
      end
      @(posedge clk);
      #(DRIVE_NS);
      pair     = (i % 11 == 10) ? last_pair : !last_pair;
      beat     = {$urandom, $urandom, $urandom};
      accept   = running && !(last_accepted && last_pair == pair);
      in_valid = 1'b1;
      in_pair  = pair;
      in_data  = beat;
      if (accept) begin
        sent_accepted++;
        sent_flagged += int'(beat[42] || beat[43]) + int'(beat[86] || beat[87]);
        tile_flagged[2 * pair] += int'(beat[42] || beat[43]);
        tile_flagged[2 * pair + 1] += int'(beat[86] || beat[87]);
      end else begin
        sent_discarded++;
      end
      last_accepted = accept;
      last_pair     = pair;
    end
    ingress_idle(1);
  endtask

  task automatic clear_tallies();
    sent_accepted  = 0;
    sent_discarded = 0;
    sent_flagged   = 0;
    tile_flagged   = '{0, 0, 0, 0};
    egress_beats   = 0;
  endtask

  task automatic check_egress(string phase);
    if (egress_beats != sent_accepted)
      fail($sformatf("%s: %0d egress beats for %0d accepted beats", phase, egress_beats, sent_accepted));
    $display("INFO %s: %0d beats accepted, %0d discarded, %0d egress beats", phase, sent_accepted,
             sent_discarded, egress_beats);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0]       rdata;
    logic [31:0]       accepted_before;
    logic [31:0]       discarded_before;
    ahb_result_t       result;
    realtime           main_pulses [2];

    // POWER-UP
    #(1.0);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    htrans  = 2'b00;

    repeat (6) @(posedge clk);
    #(DRIVE_NS);
    in_valid = 1'b0;

    // rst_n is released between clk edges, hresetn just after an hclk edge
    repeat (4) @(posedge clk);
    #(2.7);
    rst_n = 1'b1;
    hclk_step();
    hresetn = 1'b1;
    bus_idle();

    // FIRST ACCESSES
    wait_main_ready();
    expect_register("ID", ADDR_ID, ID_VALUE);
    expect_register("CTRL", ADDR_CTRL, 32'h00000000);
    expect_register("STATUS", ADDR_STATUS, STATUS_IDLE);

    // BEATS BEFORE RUN
    clear_tallies();
    ingress_traffic(20);
    ingress_idle(DRAIN_CYCLES);
    check_egress("before run");
    discarded_before = sent_discarded;
    hclk_step();
    expect_register("ACCEPTED", ADDR_ACCEPTED, 32'd0);
    expect_register("DISCARDED", ADDR_DISCARDED, discarded_before);

    // RAYS ON UNLOADED TABLES
    write_register("CTRL", ADDR_CTRL, 32'h00000001);
    running = 1;
    expect_register("CTRL", ADDR_CTRL, 32'h00000001);
    clear_tallies();
    ingress_traffic(60);
    ingress_idle(DRAIN_CYCLES);
    check_egress("unloaded tables");
    hclk_step();
    expect_register("ACCEPTED", ADDR_ACCEPTED, sent_accepted);
    expect_register("DISCARDED", ADDR_DISCARDED, discarded_before + sent_discarded);
    expect_register("INPUT_FLAGGED", ADDR_INPUT_FLAGGED, sent_flagged);
    // The tile range counts are unknown here at gate level, like RANGE_FLAGGED,
    // because the results come from unloaded tables.
    for (int tile = 0; tile < 4; tile++)
      expect_register($sformatf("INPUT_FLAGGED_%0d", tile), ADDR_INPUT_FLAGGED + 17'(4 * (tile + 2)),
                      tile_flagged[tile]);
    expect_register("STATUS", ADDR_STATUS, STATUS_IDLE);

    // MAIN RESET IN TRAFFIC
    // One pulse shorter than a clk cycle and one of several cycles, each landing while
    // egress beats leave, more rays are in flight and a CTRL read waits on the handshake.
    main_pulses = '{3.0, 5.0 * CLK_PERIOD + 1.3};
    foreach (main_pulses[k]) begin
      fork
        ingress_traffic(80);
        begin
          repeat (13) hclk_step();
          fork
            begin
              ahb_transfer(1'b0, ADDR_CTRL, 'x, rdata, result);
              if (result != AHB_OKAY && result != AHB_ERROR)
                fail($sformatf("CTRL read across rst_n ended %s", result.name()));
              $display("INFO CTRL read across a %0.1f ns rst_n pulse ended %s with %h", main_pulses[k],
                       result.name(), rdata);
            end
            begin
              repeat (3) @(posedge hclk);
              #(3.1);
              rst_n   = 1'b0;
              running = 0;
              #(main_pulses[k]);
              rst_n = 1'b1;
            end
          join
        end
      join

      hclk_step();
      wait_main_ready();
      expect_register("CTRL", ADDR_CTRL, 32'h00000000);
      write_register("CTRL", ADDR_CTRL, 32'h00000001);
      running = 1;
      ingress_idle(DRAIN_CYCLES);
      clear_tallies();
      ingress_traffic(40);
      ingress_idle(DRAIN_CYCLES);
      check_egress($sformatf("after a %0.1f ns rst_n pulse", main_pulses[k]));
    end

    // FABRIC RESET IN TRAFFIC
    // hresetn asserts while an ACCEPTED read waits on the handshake. The STATUS read whose
    // address phase shares the first cycle after the release must wait for that handshake
    // and then complete. The main domain runs on throughout.
    hclk_step();
    read_register("ACCEPTED", ADDR_ACCEPTED, accepted_before);
    clear_tallies();
    fork
      ingress_traffic(80);
      begin
        repeat (7) hclk_step();
        fork
          begin
            ahb_transfer(1'b0, ADDR_ACCEPTED, 'x, rdata, result);
            if (result != AHB_ABANDONED)
              fail($sformatf("ACCEPTED read across hresetn ended %s", result.name()));
          end
          begin
            repeat (3) @(posedge hclk);
            #(4.2);
            hresetn = 1'b0;
            hsel    = 1'bx;
            haddr   = 'x;
            htrans  = 2'b00;
            hwrite  = 1'bx;
            hsize   = 'x;
            hwdata  = 'x;
            repeat (3) @(posedge hclk);
            #(DRIVE_NS);
            hresetn = 1'b1;
            read_register("STATUS", ADDR_STATUS, rdata);
            if (!$isunknown(rdata) && rdata[31:1] !== '0)
              fail($sformatf("STATUS read %h after hresetn", rdata));
          end
        join
      end
    join
    ingress_idle(DRAIN_CYCLES);
    check_egress("hresetn pulse");
    hclk_step();
    expect_register("CTRL", ADDR_CTRL, 32'h00000001);
    expect_register("ACCEPTED", ADDR_ACCEPTED, accepted_before + sent_accepted);
    expect_register("STATUS", ADDR_STATUS, STATUS_IDLE);

    // VERDICT
    $display("INFO %0d clk and %0d hclk samples checked, %0d egress beats with unknown result data",
             main_samples, fabric_samples, unknown_results);
    if (main_samples == 0 || fabric_samples == 0)
      fail("a check window never opened");
    if (failures == 0) begin
      $display("XPROP PASS");
      $finish;
    end else begin
      $display("XPROP FAIL (%0d failures)", failures);
      $fatal(1, "xprop bench failed");
    end
  end

endmodule
