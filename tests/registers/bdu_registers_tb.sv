`timescale 1ns / 1ps

module bdu_registers_tb;
  import bdu_pkg::*;

  // Cycles after the unit goes idle in which its tables are still refused.
  localparam int EXPECTED_HOLD = 24;

  localparam logic [14:0] ADDR_ID     = 15'h0000;
  localparam logic [14:0] ADDR_CTRL   = 15'h0001;
  localparam logic [14:0] ADDR_STATUS = 15'h0002;
  localparam logic [31:0] ID_VALUE    = 32'h4244_5503;
  localparam longint      CYCLE_LIMIT = 20000;
  localparam int          WAIT_LIMIT  = 200;      // cycles before an access counts as hung
  localparam int          AT_ONCE     = -100;     // k of an access that starts without waiting

  // Counters by bridge_addr
  localparam int ACCEPTED      = 4;
  localparam int DISCARDED     = 5;
  localparam int INPUT_FLAGGED = 6;
  localparam int RANGE_FLAGGED = 7;
  localparam int TILE_INPUT    = 8;     // INPUT_FLAGGED_T at TILE_INPUT + T
  localparam int TILE_RANGE    = 12;    // RANGE_FLAGGED_T at TILE_RANGE + T
  localparam int HISTORY       = 64;    // cycles of bench counts kept for the reads

  // CLOCK AND RESETS
  // Stimulus changes at the falling edge and every check samples at the rising edge.
  logic clk = 1'b0;
  logic reset_request = 1'b1;
  logic rst_sync_n = 1'b0;
  logic rst_late_n = 1'b0;

  always #3.6 clk = !clk;

  // Both resets come from flops, as from the reset synchronizer, with rst_late_n a cycle behind.
  always @(posedge clk) begin
    rst_sync_n <= !reset_request;
    rst_late_n <= rst_sync_n;
  end

  // DUT
  logic                    request = 1'b0;
  logic [14:0]             bridge_addr = '0;
  logic                    bridge_write = 1'b0;
  logic [31:0]             bridge_wdata = '0;
  logic                    acknowledge;
  logic [31:0]             response_data;
  logic                    response_error;
  logic                    run;
  logic                    busy = 1'b0;
  longint                  busy_release = 0;    // first cycle with busy low
  logic [3:0]              table_request;
  logic                    table_write;
  logic [TBL_AW-1:0]       table_addr;
  logic [31:0]             table_wdata;
  logic [3:0]              table_done = '0;
  logic [3:0][31:0]        table_rdata = '0;
  logic                    accepted = 1'b0;
  logic                    discarded = 1'b0;
  logic [1:0]              input_flagged = '0;
  logic [1:0]              range_flagged = '0;
  logic [3:0]              tile_input_flagged = '0;
  logic [3:0]              tile_range_flagged = '0;

  bdu_registers dut (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .rst_late_n     (rst_late_n),
    .request        (request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .run            (run),
    .busy           (busy),
    .accepted       (accepted),
    .discarded      (discarded),
    .input_flagged  (input_flagged),
    .range_flagged  (range_flagged),
    .tile_input_flagged (tile_input_flagged),
    .tile_range_flagged (tile_range_flagged),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata)
  );

  // A cycle runs from one rising edge to the next and holds its number while it lasts.
  longint cycle = 0;
  int     failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL in cycle %0d: %s", cycle, message);
    end
  endfunction

  // BENCH COUNTS
  // Updated with nonblocking assignments, so the monitor records the value each cycle held.
  logic [31:0] bench_count [ACCEPTED:TILE_RANGE+3];
  logic [31:0] count_history [HISTORY][ACCEPTED:TILE_RANGE+3];

  always @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      foreach (bench_count[index]) begin
        bench_count[index] <= '0;
      end
    end else begin
      bench_count[ACCEPTED]      <= bench_count[ACCEPTED] + 32'(accepted);
      bench_count[DISCARDED]     <= bench_count[DISCARDED] + 32'(discarded);
      bench_count[INPUT_FLAGGED] <= bench_count[INPUT_FLAGGED] + 32'(input_flagged);
      bench_count[RANGE_FLAGGED] <= bench_count[RANGE_FLAGGED] + 32'(range_flagged);
      for (int tile = 0; tile < 4; tile++) begin
        bench_count[TILE_INPUT + tile] <= bench_count[TILE_INPUT + tile] + 32'(tile_input_flagged[tile]);
        bench_count[TILE_RANGE + tile] <= bench_count[TILE_RANGE + tile] + 32'(tile_range_flagged[tile]);
      end
    end
  end

  // MONITOR
  int                request_count = 0;
  longint            request_cycle = -1;
  logic [3:0]        request_lanes;
  logic              request_write;
  logic [TBL_AW-1:0] request_addr;
  logic [31:0]       request_wdata;
  logic              run_before = 1'b0;
  longint            run_fall_cycle = -1;     // first cycle with run low again

  always @(posedge clk) begin
    if (rst_late_n && table_request != '0) begin
      if (!$onehot(table_request)) begin
        fail($sformatf("table_request %b is not one-hot", table_request));
      end
      request_count++;
      request_cycle = cycle;
      request_lanes = table_request;
      request_write = table_write;
      request_addr  = table_addr;
      request_wdata = table_wdata;
    end

    if (run_before && !run) begin
      run_fall_cycle = cycle;
    end
    run_before = run;

    foreach (bench_count[index]) begin
      count_history[cycle % HISTORY][index] = bench_count[index];
    end

    cycle++;
    if (cycle == CYCLE_LIMIT) begin
      $display("FAIL watchdog: bench still running after %0d cycles", cycle);
      $display("BENCH FAIL (%0d failures)", failures + 1);
      $fatal(1, "registers bench hung");
    end
  end

  // BUSY
  always @(negedge clk) begin
    busy = cycle < busy_release;
  end

  // LANE MODEL
  // Lane N answers a request 2 + N cycles later with table_done for one cycle. A read
  // returns the word, a write stores it and returns zero.
  logic [31:0]       lane_words [4][16];
  int                countdown [4];
  logic              pending_write [4];
  logic [3:0]        pending_word [4];
  logic [31:0]       pending_wdata [4];

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      table_done[lane]  = 1'b0;
      table_rdata[lane] = '0;
      if (reset_request) begin
        countdown[lane] = 0;
        for (int word = 0; word < 16; word++) begin
          lane_words[lane][word] = {8'hA0 + 8'(lane), 8'(word), 16'h5AC3 ^ 16'(13 * word)};
        end
      end else begin
        if (countdown[lane] > 0) begin
          countdown[lane]--;
          if (countdown[lane] == 0) begin
            table_done[lane] = 1'b1;
            if (pending_write[lane]) begin
              lane_words[lane][pending_word[lane]] = pending_wdata[lane];
            end else begin
              table_rdata[lane] = lane_words[lane][pending_word[lane]];
            end
          end
        end
        if (table_request[lane]) begin
          if (countdown[lane] != 0) begin
            fail($sformatf("table_request on lane %0d with a request outstanding", lane));
          end
          countdown[lane]     = 2 + lane;
          pending_write[lane] = table_write;
          pending_word[lane]  = table_addr[3:0];
          pending_wdata[lane] = table_wdata;
        end
      end
    end
  end

  // COUNT EVENTS
  // A cycle carries one accepted pair or one discarded beat or neither, and one result
  // pair or none. Tile 2p+s is slot s of pair p, and the unit-wide flag counts are the
  // popcounts of the tile bits, as the ingress and egress give them.
  typedef struct packed {
    logic       accepted;
    logic       discarded;
    logic [3:0] tile_input;
    logic [3:0] tile_range;
  } count_event_t;

  logic         traffic = 1'b0;             // random events every cycle
  count_event_t planned [longint];          // events placed on a given cycle

  function automatic count_event_t random_event();
    count_event_t step;
    int           pair;

    step = '0;
    case ($urandom_range(0, 3))
      0, 1: begin
        pair            = $urandom_range(0, 1);
        step.accepted   = 1'b1;
        step.tile_input = 4'($urandom_range(0, 3)) << (2 * pair);
      end
      2: begin
        step.discarded = 1'b1;
      end
      default: begin
      end
    endcase
    if ($urandom_range(0, 2) != 0) begin
      step.tile_range = 4'($urandom_range(0, 3)) << (2 * $urandom_range(0, 1));
    end
    return step;
  endfunction

  always @(negedge clk) begin
    count_event_t step;

    step = traffic ? random_event() : '0;
    if (planned.exists(cycle)) begin
      step = planned[cycle];
      planned.delete(cycle);
    end
    accepted           = step.accepted;
    discarded          = step.discarded;
    tile_input_flagged = step.tile_input;
    tile_range_flagged = step.tile_range;
    input_flagged      = 2'($countones(step.tile_input));
    range_flagged      = 2'($countones(step.tile_range));
  end

  // BRIDGE ACCESS
  // The request must rise three cycles ahead of execute_cycle, the cycle in which the module
  // decides on table_start: two synchronizer stages and the cycle that takes it. That cycle is
  // measured back from the first one with acknowledge or table_request high. An execute_cycle
  // below zero raises the request at once.
  task automatic bridge_access(input logic [14:0] addr, input logic write, input logic [31:0] wdata,
                               input longint execute_cycle,
                               output longint executed, output logic error, output logic [31:0] data);
    longint start_cycle;
    logic   finished;
    int     waited;

    start_cycle = execute_cycle < 0 ? cycle : execute_cycle - 3;
    if (start_cycle < cycle) begin
      fail($sformatf("request for execute cycle %0d comes too late in cycle %0d", execute_cycle, cycle));
      start_cycle = cycle;
    end
    if (acknowledge !== 1'b0) begin
      fail("acknowledge high before a request");
    end

    executed = -1;
    finished = 1'b0;
    waited   = 0;
    while (!finished) begin
      if (request && executed < 0 && (acknowledge || table_request != '0)) begin
        executed = cycle - 1;
      end
      if (cycle == start_cycle) begin
        request      = 1'b1;
        bridge_addr  = addr;
        bridge_write = write;
        bridge_wdata = wdata;
      end
      finished = executed >= 0;
      if (!finished) begin
        @(negedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("access to %04h never reached its execute cycle", addr));
          finished = 1'b1;
        end
      end
    end

    waited = 0;
    while (acknowledge !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (acknowledge !== 1'b1) begin
      fail($sformatf("no acknowledge for %04h", addr));
    end
    error = response_error;
    data  = response_data;

    request = 1'b0;
    waited = 0;
    while (acknowledge !== 1'b0 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (acknowledge !== 1'b0) begin
      fail($sformatf("acknowledge for %04h stays high", addr));
    end
  endtask

  // REPORT WORDS
  // A conditional between two string literals is padded to the longer one in Verilator.
  function automatic string timing(input int k);
    if (k == AT_ONCE) begin
      return "at once";
    end
    return $sformatf("k %0d", k);
  endfunction

  function automatic string kind(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string verdict(input logic error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  // TABLE ACCESS
  // k counts cycles from the first one with the module idle again (idle_q high, run_q low),
  // so the hold covers k = 0 to EXPECTED_HOLD - 1.
  int performed = 0;

  task automatic table_at(input string label, input int k, input longint idle_start,
                          input int lane, input logic write, input logic expect_refused);
    logic [3:0]  word;
    logic [31:0] wdata;
    logic [31:0] expected_data;
    int          requests_before;
    longint      executed;
    logic        error;
    logic [31:0] data;

    word            = 4'($urandom_range(0, 15));
    wdata           = $urandom;
    expected_data   = write ? 32'd0 : lane_words[lane][word];
    requests_before = request_count;

    bridge_access({1'b1, 2'(lane), 8'd0, word}, write, wdata, k == AT_ONCE ? -1 : idle_start + longint'(k),
                  executed, error, data);
    if (k != AT_ONCE && executed != idle_start + longint'(k)) begin
      fail($sformatf("%s: access executed at k %0d, meant %0d", label, executed - idle_start, k));
    end

    if (expect_refused) begin
      if (error !== 1'b1) begin
        fail($sformatf("%s, %s: OKAY where the table is refused", label, timing(k)));
      end
      if (request_count != requests_before) begin
        fail($sformatf("%s, %s: table_request on a refused access", label, timing(k)));
      end
    end else begin
      performed++;
      if (error !== 1'b0) begin
        fail($sformatf("%s, %s: ERROR where the access must be performed", label, timing(k)));
      end
      if (request_count != requests_before + 1) begin
        fail($sformatf("%s, %s: %0d table requests", label, timing(k), request_count - requests_before));
      end else begin
        if (request_cycle != executed + 1) begin
          fail($sformatf("%s, %s: table_request %0d cycles after the execute cycle", label, timing(k),
                         request_cycle - executed));
        end
        if (request_lanes !== 4'b0001 << lane || request_write !== write ||
            request_addr !== {8'd0, word} || request_wdata !== wdata) begin
          fail($sformatf("%s, %s: table port %b %b %03h %08h, expected lane %0d %b %03h %08h", label, timing(k),
                         request_lanes, request_write, request_addr, request_wdata, lane, write, word, wdata));
        end
      end
      if (data !== expected_data) begin
        fail($sformatf("%s, %s: response %08h, expected %08h", label, timing(k), data, expected_data));
      end
      if (write && lane_words[lane][word] !== wdata) begin
        fail($sformatf("%s, %s: lane %0d word %0d not written", label, timing(k), lane, word));
      end
    end

    $display("INFO %s, %s, lane %0d %s: %s, %0d table request(s)", label, timing(k), lane, kind(write),
             verdict(error), request_count - requests_before);
  endtask

  // REGISTER ACCESS
  task automatic register_at(input string label, input logic [14:0] addr, input logic write,
                             input logic [31:0] wdata, input int k, input longint idle_start,
                             input logic [31:0] expected_data);
    int          requests_before;
    longint      executed;
    logic        error;
    logic [31:0] data;

    requests_before = request_count;
    bridge_access(addr, write, wdata, k == AT_ONCE ? -1 : idle_start + longint'(k), executed, error, data);
    if (k != AT_ONCE && executed != idle_start + longint'(k)) begin
      fail($sformatf("%s: access executed at k %0d, meant %0d", label, executed - idle_start, k));
    end
    if (error !== 1'b0) begin
      fail($sformatf("%s, %s: register access refused", label, timing(k)));
    end
    if (!write && data !== expected_data) begin
      fail($sformatf("%s, %s: read %08h, expected %08h", label, timing(k), data, expected_data));
    end
    if (request_count != requests_before) begin
      fail($sformatf("%s, %s: table_request on a register access", label, timing(k)));
    end
    $display("INFO %s, %s: %s, %08h", label, timing(k), verdict(error), data);
  endtask

  // Holds busy long enough for idle_q to fall, and returns the first cycle with idle_q high again.
  task automatic raise_busy(input int lead, output longint idle_start);
    busy_release = CYCLE_LIMIT;
    repeat (2) @(negedge clk);
    busy_release = cycle + longint'(lead);
    idle_start   = busy_release + 1;
  endtask

  // COUNTER READ
  function automatic string counter_name(input int index);
    case (index)
      ACCEPTED:      return "ACCEPTED";
      DISCARDED:     return "DISCARDED";
      INPUT_FLAGGED: return "INPUT_FLAGGED";
      RANGE_FLAGGED: return "RANGE_FLAGGED";
      default: begin
      end
    endcase
    if (index < TILE_RANGE) begin
      return $sformatf("INPUT_FLAGGED_%0d", index - TILE_INPUT);
    end
    return $sformatf("RANGE_FLAGGED_%0d", index - TILE_RANGE);
  endfunction

  // A read returns the count that its execute cycle held.
  task automatic counter_at(input string label, input int index, input longint execute_cycle,
                            output logic [31:0] data, output longint executed);
    int          requests_before;
    logic        error;
    logic [31:0] expected_data;

    requests_before = request_count;
    bridge_access(15'(index), 1'b0, '0, execute_cycle, executed, error, data);
    if (execute_cycle >= 0 && executed != execute_cycle) begin
      fail($sformatf("%s: %s read executed in cycle %0d, meant %0d", label, counter_name(index),
                     executed, execute_cycle));
    end
    if (error !== 1'b0) begin
      fail($sformatf("%s: %s read refused", label, counter_name(index)));
    end
    if (executed >= 0) begin
      expected_data = count_history[executed % HISTORY][index];
      if (data !== expected_data) begin
        fail($sformatf("%s: %s read %08h, bench count %08h in its execute cycle", label, counter_name(index),
                       data, expected_data));
      end
    end
    if (request_count != requests_before) begin
      fail($sformatf("%s: table_request on a %s read", label, counter_name(index)));
    end
  endtask

  logic [31:0] counter_read [ACCEPTED:TILE_RANGE+3];

  task automatic read_counters(input string label);
    longint executed;

    foreach (counter_read[index]) begin
      counter_at(label, index, -1, counter_read[index], executed);
    end
  endtask

  task automatic check_sums(input string label);
    logic [31:0] input_sum;
    logic [31:0] range_sum;

    input_sum = '0;
    range_sum = '0;
    for (int tile = 0; tile < 4; tile++) begin
      input_sum += counter_read[TILE_INPUT + tile];
      range_sum += counter_read[TILE_RANGE + tile];
    end
    if (input_sum !== counter_read[INPUT_FLAGGED]) begin
      fail($sformatf("%s: INPUT_FLAGGED_0 to 3 sum to %08h, INPUT_FLAGGED reads %08h", label, input_sum,
                     counter_read[INPUT_FLAGGED]));
    end
    if (range_sum !== counter_read[RANGE_FLAGGED]) begin
      fail($sformatf("%s: RANGE_FLAGGED_0 to 3 sum to %08h, RANGE_FLAGGED reads %08h", label, range_sum,
                     counter_read[RANGE_FLAGGED]));
    end
    $display("INFO %s: INPUT_FLAGGED %08h, RANGE_FLAGGED %08h", label, counter_read[INPUT_FLAGGED],
             counter_read[RANGE_FLAGGED]);
  endtask

  // One event that the counter at index counts once.
  function automatic count_event_t single_event(input int index);
    count_event_t step;

    step = '0;
    case (index)
      ACCEPTED:      step.accepted = 1'b1;
      DISCARDED:     step.discarded = 1'b1;
      INPUT_FLAGGED: {step.accepted, step.tile_input} = {1'b1, 4'b0100};
      RANGE_FLAGGED: step.tile_range = 4'b0010;
      default: begin
        if (index < TILE_RANGE) begin
          {step.accepted, step.tile_input} = {1'b1, 4'b0001 << (index - TILE_INPUT)};
        end else begin
          step.tile_range = 4'b0001 << (index - TILE_RANGE);
        end
      end
    endcase
    return step;
  endfunction

  // DEPOSIT NEAR THE WRAP
  // Deposit by force and release of the counter variables, which keep the value until their next count.
  // The force lasts 1 ns inside the low phase of clk, so it must start at a falling edge of a cycle
  // without events. The unit-wide flag counts take four times the tile value, so the sum rule holds.
  task automatic deposit_counters();
    force dut.accepted_count      = 32'hFFFF_FFFE;
    force dut.discarded_count     = 32'hFFFF_FFFE;
    force dut.input_flagged_count = 32'hFFFF_FFF8;
    force dut.range_flagged_count = 32'hFFFF_FFF8;
    force dut.tile_input_count    = {4{32'hFFFF_FFFE}};
    force dut.tile_range_count    = {4{32'hFFFF_FFFE}};
    #1;
    release dut.accepted_count;
    release dut.discarded_count;
    release dut.input_flagged_count;
    release dut.range_flagged_count;
    release dut.tile_input_count;
    release dut.tile_range_count;

    foreach (bench_count[index]) begin
      bench_count[index] = index inside {INPUT_FLAGGED, RANGE_FLAGGED} ? 32'hFFFF_FFF8 : 32'hFFFF_FFFE;
    end
  endtask

  // TESTS
  localparam int SWEEP [12] = '{-3, -1, 0, 1, 8, 16, EXPECTED_HOLD - 2, EXPECTED_HOLD - 1, EXPECTED_HOLD,
                                EXPECTED_HOLD + 1, 31, 40};
  localparam int AFTER_RUN [3] = '{6, EXPECTED_HOLD - 1, EXPECTED_HOLD};

  initial begin
    longint idle_start;

    $display("INFO CORRECTION_STAGES %0d, tables refused for %0d cycles after the unit goes idle",
             CORRECTION_STAGES, EXPECTED_HOLD);

    // RESET
    // A table access soon after the main reset ends is performed, because
    // the unit is empty and the refusal hold does not run.
    repeat (4) @(negedge clk);
    reset_request = 1'b0;
    while (rst_late_n !== 1'b1) @(negedge clk);
    table_at("first access after the main reset", 4, cycle, 0, 1'b0, 1'b0);
    repeat (EXPECTED_HOLD + 20) @(negedge clk);
    if (acknowledge !== 1'b0 || run !== 1'b0 || table_request !== 4'b0000) begin
      fail("acknowledge, run or table_request high after reset");
    end

    // LONG IDLE
    register_at("ID", ADDR_ID, 1'b0, '0, AT_ONCE, 0, ID_VALUE);
    register_at("STATUS", ADDR_STATUS, 1'b0, '0, AT_ONCE, 0, 32'd1);
    table_at("long idle", AT_ONCE, 0, 2, 1'b1, 1'b0);
    table_at("long idle", AT_ONCE, 0, 2, 1'b0, 1'b0);

    // AFTER BUSY
    foreach (SWEEP[index]) begin
      raise_busy(6, idle_start);
      table_at("after busy", SWEEP[index], idle_start, index % 4, index % 2 == 0, SWEEP[index] < EXPECTED_HOLD);
    end

    // REGISTERS DURING THE HOLD
    // Register accesses go through while busy and in the hold, and a table access after
    // them is still inside the hold.
    raise_busy(12, idle_start);
    register_at("STATUS while busy", ADDR_STATUS, 1'b0, '0, -7, idle_start, 32'd0);
    register_at("ID in hold", ADDR_ID, 1'b0, '0, 0, idle_start, ID_VALUE);
    register_at("STATUS in hold", ADDR_STATUS, 1'b0, '0, 7, idle_start, 32'd1);
    register_at("CTRL in hold", ADDR_CTRL, 1'b0, '0, 14, idle_start, 32'd0);
    table_at("after registers", 21, idle_start, 1, 1'b0, 21 < EXPECTED_HOLD);

    // RUN
    repeat (EXPECTED_HOLD + 10) @(negedge clk);
    register_at("CTRL write 1", ADDR_CTRL, 1'b1, 32'd1, AT_ONCE, 0, '0);
    if (run !== 1'b1) begin
      fail("run low after CTRL write 1");
    end
    repeat (EXPECTED_HOLD + 10) @(negedge clk);
    table_at("run set", AT_ONCE, 0, 3, 1'b0, 1'b1);
    table_at("run set", AT_ONCE, 0, 0, 1'b1, 1'b1);
    register_at("CTRL with run", ADDR_CTRL, 1'b0, '0, AT_ONCE, 0, 32'd1);

    // An access can execute 6 cycles after the CTRL write that clears run at the earliest.
    foreach (AFTER_RUN[index]) begin
      if (AFTER_RUN[index] >= 6) begin
        register_at("CTRL write 1", ADDR_CTRL, 1'b1, 32'd1, AT_ONCE, 0, '0);
        register_at("CTRL write 0", ADDR_CTRL, 1'b1, 32'd0, AT_ONCE, 0, '0);
        if (run !== 1'b0) begin
          fail("run high after CTRL write 0");
        end
        table_at("after run", AFTER_RUN[index], run_fall_cycle, index % 4, index % 2 == 1,
                 AFTER_RUN[index] < EXPECTED_HOLD);
      end
    end

    // COUNTERS UNDER TRAFFIC
    begin
      logic [31:0] data;
      longint      executed;
      int          reads;
      int          on_increment;

      reads        = 0;
      on_increment = 0;
      traffic      = 1'b1;
      repeat (4) begin
        foreach (bench_count[index]) begin
          repeat ($urandom_range(0, 5)) @(negedge clk);
          counter_at("traffic", index, -1, data, executed);
          reads++;
          if (count_history[(executed + 1) % HISTORY][index] != count_history[executed % HISTORY][index]) begin
            on_increment++;
          end
        end
      end
      $display("INFO traffic: %0d counter reads, %0d of them on an increment", reads, on_increment);
    end

    // READ ON AN INCREMENT
    // Each counter counts one event at the edge that captures a read of it.
    traffic = 1'b0;
    repeat (2) @(negedge clk);
    foreach (bench_count[index]) begin
      logic [31:0] previous;
      logic [31:0] data;
      longint      execute_cycle;
      longint      executed;

      counter_at("before the event", index, -1, previous, executed);
      execute_cycle          = cycle + 5;
      planned[execute_cycle] = single_event(index);
      counter_at("read on the event", index, execute_cycle, data, executed);
      if (data !== previous) begin
        fail($sformatf("%s read on its own increment returns %08h, expected %08h", counter_name(index), data,
                       previous));
      end
      counter_at("after the event", index, -1, data, executed);
      if (data !== previous + 32'd1) begin
        fail($sformatf("%s reads %08h after one event, expected %08h", counter_name(index), data,
                       previous + 32'd1));
      end
    end
    $display("INFO read on an increment: done for the %0d counters", $size(bench_count));

    // SUM RULE
    traffic = 1'b1;
    repeat (50) @(negedge clk);
    traffic = 1'b0;
    repeat (2) @(negedge clk);
    read_counters("sum rule");
    check_sums("sum rule");

    // MAIN RESET IN MID-COUNT
    traffic = 1'b1;
    repeat (30) @(negedge clk);
    foreach (bench_count[index]) begin
      if (bench_count[index] == '0) begin
        fail($sformatf("bench count of %s is still zero before the main reset", counter_name(index)));
      end
    end
    reset_request = 1'b1;
    repeat (6) @(negedge clk);
    traffic       = 1'b0;
    reset_request = 1'b0;
    repeat (10) @(negedge clk);
    read_counters("after the main reset");
    foreach (counter_read[index]) begin
      if (counter_read[index] !== '0) begin
        fail($sformatf("%s reads %08h after the main reset", counter_name(index), counter_read[index]));
      end
    end
    traffic = 1'b1;
    repeat (20) @(negedge clk);
    read_counters("counting again");
    $display("INFO main reset: counters read zero, then INPUT_FLAGGED_0 %08h, RANGE_FLAGGED_0 %08h",
             counter_read[TILE_INPUT], counter_read[TILE_RANGE]);

    // WRAP AT 2^32
    // From 2^32 - 2, each tile counter and DISCARDED count three events and ACCEPTED six. The
    // unit-wide flag counts go from 2^32 - 8 up by twelve.
    traffic = 1'b0;
    repeat (2) @(negedge clk);
    deposit_counters();
    read_counters("deposit");
    check_sums("deposit");
    repeat (3) begin
      planned[cycle + 2] = '{accepted: 1'b1, discarded: 1'b0, tile_input: 4'b0011, tile_range: 4'b0011};
      planned[cycle + 3] = '{accepted: 1'b1, discarded: 1'b0, tile_input: 4'b1100, tile_range: 4'b1100};
      planned[cycle + 4] = '{accepted: 1'b0, discarded: 1'b1, tile_input: 4'b0000, tile_range: 4'b0000};
      repeat (6) @(negedge clk);
      read_counters("wrap");
    end
    foreach (counter_read[index]) begin
      logic [31:0] expected_data;

      case (index)
        ACCEPTED, INPUT_FLAGGED, RANGE_FLAGGED: expected_data = 32'd4;
        default:                                expected_data = 32'd1;
      endcase
      if (counter_read[index] !== expected_data) begin
        fail($sformatf("%s reads %08h after the wrap, expected %08h", counter_name(index), counter_read[index],
                       expected_data));
      end
    end
    check_sums("after the wrap");

    // VERDICT
    repeat (10) @(negedge clk);
    if (request_count != performed) begin
      fail($sformatf("%0d table requests for %0d performed accesses", request_count, performed));
    end
    $display("INFO %0d table accesses performed, %0d table requests seen", performed, request_count);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $fatal(1, "registers bench failed");
    end
  end

endmodule
