`timescale 1ns / 1ps

module bdu_lane_unit_tb;
  import bdu_pkg::*;

  localparam int EXPECTED_LATENCY = 13 + 7 * CORRECTION_STAGES;
  localparam int TABLE_LATENCY    = 5;
  localparam int ITAB_WORDS       = 2048;
  localparam int JAC_WORDS        = 1024;
  localparam int CASE_RAYS        = 256;
  localparam int RANDOM_RAYS      = 3000;

  // CLOCK AND DUT
  // Stimulus changes at the falling edge and every check samples at the rising edge, which
  // keeps both simulators free of races between the bench and the lane's flops.
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                reset_request = 1'b1;
  logic                test_mode = 1'b0;
  logic                ray_valid = 1'b0;
  logic [RAY_W-1:0]    ray_data = '0;
  logic                result_valid;
  logic [RESULT_W-1:0] result_data;
  logic                busy;
  logic                table_request = 1'b0;
  logic                table_write = 1'b0;
  logic [TBL_AW-1:0]   table_addr = '0;
  logic [31:0]         table_wdata = '0;
  logic                table_done;
  logic [31:0]         table_rdata;
  logic [3:0]          scan_out;

  real half_period = 4.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
  end

  always #(half_period) clk = !clk;

  // rst_n comes from a flop, as from the reset synchronizer, so it changes just after a rising edge.
  always @(posedge clk) begin
    rst_n <= !reset_request;
  end

  bdu_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ray_valid     (ray_valid),
    .ray_data      (ray_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .busy          (busy),
    .table_request (table_request),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // TABLE IMAGE
  logic [31:0] itab_image [ITAB_WORDS];
  logic [31:0] jac_image [JAC_WORDS];

  // REFERENCE
  // Written from the arithmetic in the plan, with the weights of both corners of every step.
  function automatic longint signed16(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint node_of(input longint thickness);
    longint node;
    node = (thickness + 1024) >>> 11;
    if (node < 0) begin
      return 0;
    end
    if (node > 15) begin
      return 15;
    end
    return node;
  endfunction

  function automatic logic [RESULT_W-1:0] reference(input logic [RAY_W-1:0] ray, input int stages);
    longint bin_value [3];
    longint ix;
    longint iy;
    longint iz;
    longint fx;
    longint fy;
    longint fz;
    longint weight_x [2];
    longint weight_y [2];
    longint weight_z [2];
    longint estimate [2];
    logic   range_flag;
    logic   input_flag;

    for (int k = 0; k < 3; k++) begin
      bin_value[k] = longint'(ray[14 * k +: 14]);
    end
    ix = bin_value[0] >> 10;
    fx = bin_value[0] & 1023;
    iy = bin_value[1] >> 10;
    fy = bin_value[1] & 1023;
    iz = bin_value[2] >> 11;
    fz = bin_value[2] & 2047;
    range_flag = 1'b0;
    if (ix == 15) begin
      ix = 14;
      fx = 1024;
      range_flag = 1'b1;
    end
    if (iy == 15) begin
      iy = 14;
      fy = 1024;
      range_flag = 1'b1;
    end
    if (iz == 7) begin
      iz = 6;
      fz = 2048;
      range_flag = 1'b1;
    end
    weight_x = '{1024 - fx, fx};
    weight_y = '{1024 - fy, fy};
    weight_z = '{2048 - fz, fz};

    for (int component = 0; component < 2; component++) begin
      longint total;
      total = 0;
      for (int dz = 0; dz < 2; dz++) begin
        longint layer;
        layer = 0;
        for (int dx = 0; dx < 2; dx++) begin
          for (int dy = 0; dy < 2; dy++) begin
            longint word_index;
            word_index = ((iz + dz) << 8) | ((ix + dx) << 4) | (iy + dy);
            layer += signed16(itab_image[word_index][16 * component +: 16]) * weight_x[dx] * weight_y[dy];
          end
        end
        total += layer * weight_z[dz];
      end
      estimate[component] = total >>> 31;
    end

    for (int stage = 0; stage < stages; stage++) begin
      longint       node [2];
      logic [127:0] word;
      longint       residual [3];
      node[0] = node_of(estimate[0]);
      node[1] = node_of(estimate[1]);
      for (int k = 0; k < 4; k++) begin
        word[32 * k +: 32] = jac_image[(node[0] * 16 + node[1]) * 4 + k];
      end
      for (int k = 0; k < 3; k++) begin
        residual[k] = bin_value[k] - longint'(word[14 * k +: 14]);
      end
      for (int component = 0; component < 2; component++) begin
        longint total;
        total = node[component] << 21;
        for (int k = 0; k < 3; k++) begin
          logic [13:0] gain;
          gain = word[42 + 42 * component + 14 * k +: 14];
          total += longint'(signed'(gain)) * residual[k];
        end
        total = total >>> 10;
        if (total > 32767) begin
          total = 32767;
          range_flag = 1'b1;
        end else if (total < -32768) begin
          total = -32768;
          range_flag = 1'b1;
        end
        estimate[component] = total;
      end
    end

    input_flag = ray[RAY_SAT] || ray[RAY_BAD];
    return {range_flag, input_flag, estimate[1][15:0], estimate[0][15:0]};
  endfunction

  // MONITOR
  // Every check samples at the rising edge, so the cycle number is that of the cycle ending there.
  typedef struct {
    logic [RESULT_W-1:0] expected;
    logic                has_model;
    logic [RESULT_W-1:0] model_result;
    longint              sent;
  } ray_entry_t;

  typedef struct {
    longint sent;
    logic   write;
  } table_entry_t;

  ray_entry_t   ray_queue [$];
  table_entry_t table_queue [$];
  longint       cycle = 0;
  int           in_lane = 0;
  int           high_edges = 0;          // rising edges in a row with rst_n high
  int           results = 0;
  int           table_done_count = 0;
  logic [31:0]  last_rdata;
  longint       release_cycle = 0;        // first cycle with rst_n high
  int           even_rays = 0;            // rays by the parity of their cycle after the release
  int           odd_rays = 0;
  logic                next_has_model = 1'b0;
  logic [RESULT_W-1:0] next_model_result;

  always @(posedge clk) begin
    // RESULTS
    if (result_valid) begin
      results++;
      if (ray_queue.size() == 0) begin
        fail("result with no ray in flight");
      end else begin
        ray_entry_t entry;
        entry = ray_queue.pop_front();
        if (cycle - entry.sent != EXPECTED_LATENCY) begin
          fail($sformatf("latency %0d", cycle - entry.sent));
        end
        if (result_data !== entry.expected) begin
          fail($sformatf("result %09h, reference %09h", result_data, entry.expected));
        end
        if (entry.has_model && result_data !== entry.model_result) begin
          fail($sformatf("result %09h, model %09h", result_data, entry.model_result));
        end
      end
    end else if (high_edges > 1 && result_data !== '0) begin
      fail("result_data not zero without result_valid");
    end

    if (scan_out !== '0) begin
      fail("scan_out not zero");
    end

    // BUSY
    if (rst_n && high_edges > 1 && busy !== (in_lane != 0)) begin
      fail($sformatf("busy %b with %0d rays in the lane", busy, in_lane));
    end
    in_lane = in_lane + int'(ray_valid) - int'(result_valid);

    // RAYS
    if (ray_valid) begin
      ray_entry_t entry;
      entry.expected     = reference(ray_data, CORRECTION_STAGES);
      entry.has_model    = next_has_model;
      entry.model_result = next_model_result;
      entry.sent         = cycle;
      ray_queue.push_back(entry);
    end
    if (ray_valid) begin
      if ((cycle - release_cycle) % 2 == 0) begin
        even_rays++;
      end else begin
        odd_rays++;
      end
    end

    // TABLE PORT
    if (table_done) begin
      if (table_queue.size() == 0) begin
        fail("table_done with no request");
      end else begin
        table_entry_t entry;
        entry = table_queue.pop_front();
        if (cycle - entry.sent != TABLE_LATENCY) begin
          fail($sformatf("table latency %0d", cycle - entry.sent));
        end
        if (entry.write && table_rdata !== '0) begin
          fail("table_rdata not zero after a write");
        end
      end
      last_rdata = table_rdata;
      table_done_count++;
    end else if (high_edges > 1 && table_rdata !== '0) begin
      fail("table_rdata not zero without table_done");
    end
    if (table_request) begin
      table_entry_t entry;
      entry.sent  = cycle;
      entry.write = table_write;
      table_queue.push_back(entry);
    end

    // RESET
    // A result in the cycle in which rst_n falls was issued before it and is still checked above.
    if (!rst_n) begin
      ray_queue.delete();
      table_queue.delete();
      in_lane = 0;
      high_edges = 0;
    end else begin
      if (high_edges == 0) begin
        release_cycle = cycle;
      end
      high_edges++;
    end
    cycle++;
    if (cycle > 2000000) begin
      $display("watchdog: bench still running after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // TABLE ACCESS
  task automatic table_access(input logic write, input logic [TBL_AW-1:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int target;
    int waited;
    target = table_done_count + 1;
    table_request = 1'b1;
    table_write   = write;
    table_addr    = addr;
    table_wdata   = wdata;
    @(negedge clk);
    table_request = 1'b0;
    waited = 0;
    while (table_done_count < target && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (table_done_count < target) begin
      fail($sformatf("no table_done for word %03h", addr));
    end
    rdata = last_rdata;
    if (write && addr[11:10] != 2'b11) begin
      if (addr[11]) begin
        jac_image[addr[9:0]] = wdata;
      end else begin
        itab_image[addr[10:0]] = wdata;
      end
    end
  endtask

  task automatic load_tables(input logic [31:0] itab [ITAB_WORDS], input logic [31:0] jac [JAC_WORDS]);
    logic [31:0] rdata;
    for (int word = 0; word < ITAB_WORDS; word++) begin
      table_access(1'b1, TBL_AW'(word), itab[word], rdata);
    end
    for (int word = 0; word < JAC_WORDS; word++) begin
      table_access(1'b1, TBL_AW'(12'h800 + word), jac[word], rdata);
    end
  endtask

  task automatic check_tables();
    logic [31:0] rdata;
    for (int word = 0; word < ITAB_WORDS; word++) begin
      table_access(1'b0, TBL_AW'(word), '0, rdata);
      if (rdata !== itab_image[word]) begin
        fail($sformatf("inverse-table word %03h reads %08h, wrote %08h", word, rdata, itab_image[word]));
      end
    end
    for (int word = 0; word < JAC_WORDS; word++) begin
      table_access(1'b0, TBL_AW'(12'h800 + word), '0, rdata);
      if (rdata !== jac_image[word]) begin
        fail($sformatf("Jacobian word %03h reads %08h, wrote %08h", word, rdata, jac_image[word]));
      end
    end
  endtask

  // RAY STREAM
  // Gap kinds: 0 full rate, 1 odd gaps, 2 even gaps, 3 random gaps of 0 to 5 cycles.
  function automatic int spacing_of(input int gap_kind);
    case (gap_kind)
      0: return 2;
      1: return 2 + 1 + 2 * $urandom_range(0, 1);
      2: return 2 + 2 * $urandom_range(0, 1);
      default: return 2 + $urandom_range(0, 5);
    endcase
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while ((ray_queue.size() != 0 || busy) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (ray_queue.size() != 0) begin
      fail($sformatf("%0d rays never returned", ray_queue.size()));
    end
    repeat (4) @(negedge clk);
  endtask

  // Each call starts at a falling edge and drives one cycle. A reset, when asked for,
  // follows ray number reset_at and lasts reset_length cycles, and the next ray comes in
  // the second cycle with rst_n high, the first in which the lane takes one.
  task automatic stream(input logic [RAY_W-1:0] rays [$], input logic [RESULT_W-1:0] models [$],
                        input int gap_kind, input int reset_at, input int reset_length);
    int wait_cycles;
    wait_cycles = 0;
    for (int index = 0; index < rays.size(); index++) begin
      while (wait_cycles > 0) begin
        ray_valid = 1'b0;
        @(negedge clk);
        wait_cycles--;
      end
      ray_valid         = 1'b1;
      ray_data          = rays[index];
      next_has_model    = models.size() != 0;
      next_model_result = models.size() != 0 ? models[index] : '0;
      @(negedge clk);
      wait_cycles = spacing_of(gap_kind) - 1;
      if (index == reset_at) begin
        ray_valid     = 1'b0;
        reset_request = 1'b1;
        repeat (reset_length) @(negedge clk);
        reset_request = 1'b0;
        repeat (2) @(negedge clk);
        wait_cycles = 0;
      end
    end
    ray_valid = 1'b0;
    drain();
  endtask

  function automatic logic [RAY_W-1:0] random_ray();
    logic [RAY_W-1:0] ray;
    ray = {$urandom, $urandom};
    if ($urandom_range(0, 7) != 0) begin
      ray[RAY_BAD:RAY_SAT] = 2'b00;
    end
    return ray;
  endfunction

  function automatic logic [RAY_W-1:0] make_ray(input int b0, input int b1, input int b2);
    return {2'b00, 14'(b2), 14'(b1), 14'(b0)};
  endfunction

  // TESTS
  string               cases;
  string               lane_cases;
  logic [31:0]         file_itab [ITAB_WORDS];
  logic [31:0]         file_jac [JAC_WORDS];
  logic [RAY_W-1:0]    file_rays [CASE_RAYS];
  logic [RESULT_W-1:0] file_results [CASE_RAYS];
  logic [3:0]          file_reads [CASE_RAYS];

  // JACOBIAN READS
  // A stage at the node of the stage ahead must not read the banks.
  int                  jacobian_reads = 0;

  always @(posedge clk) begin
    if (!reset_request) begin
      jacobian_reads <= jacobian_reads + $countones(dut.jac_request);
    end
  end

  task automatic reset_lane(input int length);
    reset_request = 1'b1;
    repeat (length) @(negedge clk);
    reset_request = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  function automatic logic file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_tile_cases(input int tile);
    string               prefix;
    string               names [4];
    logic [RAY_W-1:0]    rays [$];
    logic [RESULT_W-1:0] models [$];

    // The unit's vectors give tables and rays, and the lane's own results stand beside this bench.
    string               reads_name;
    int                  expected_reads;
    int                  reads_start;

    names = '{"itab.hex", "jac.hex", "rays.hex", $sformatf("results_s%0d.hex", CORRECTION_STAGES)};
    reads_name = $sformatf("%s/tile%0d_reads_s%0d.hex", lane_cases, tile, CORRECTION_STAGES);
    if (!file_exists(reads_name)) begin
      fail({"missing ", reads_name});
      return;
    end
    foreach (names[k]) begin
      prefix = $sformatf("%s/tile%0d_", k == 3 ? lane_cases : cases, tile);
      if (!file_exists({prefix, names[k]})) begin
        fail({"missing ", prefix, names[k]});
        return;
      end
    end
    prefix = $sformatf("%s/tile%0d_", cases, tile);
    $readmemh({prefix, names[0]}, file_itab);
    $readmemh({prefix, names[1]}, file_jac);
    $readmemh({prefix, names[2]}, file_rays);
    $readmemh($sformatf("%s/tile%0d_%s", lane_cases, tile, names[3]), file_results);
    $readmemh(reads_name, file_reads);

    load_tables(file_itab, file_jac);
    check_tables();
    expected_reads = 0;
    for (int k = 0; k < CASE_RAYS; k++) begin
      rays.push_back(file_rays[k]);
      models.push_back(file_results[k]);
      expected_reads += int'(file_reads[k]);
    end
    reads_start = jacobian_reads;
    for (int gap_kind = 0; gap_kind < 4; gap_kind++) begin
      stream(rays, models, gap_kind, -1, 0);
    end
    if (jacobian_reads - reads_start != 4 * expected_reads) begin
      fail($sformatf("tile %0d: %0d Jacobian reads, the model gives %0d", tile, jacobian_reads - reads_start,
                     4 * expected_reads));
    end
    $display("tile %0d: %0d rays in four gap patterns, errors so far %0d", tile, 4 * CASE_RAYS, errors);
  endtask

  task automatic run_random_tables();
    logic [31:0]         itab [ITAB_WORDS];
    logic [31:0]         jac [JAC_WORDS];
    logic [RAY_W-1:0]    rays [$];
    logic [RESULT_W-1:0] no_models [$];
    int                  edges [6];

    // Full-range words give negative starts, nodes at both clamps and saturated stages.
    foreach (itab[k]) begin
      itab[k] = $urandom;
    end
    foreach (jac[k]) begin
      jac[k] = $urandom;
    end
    load_tables(itab, jac);

    edges = '{0, 1023, 1024, 15359, 15360, 16383};
    foreach (edges[a]) begin
      foreach (edges[b]) begin
        rays.push_back(make_ray(edges[a], edges[b], edges[(a + b) % 6]));
        rays.push_back(make_ray(edges[a], edges[b], a < 3 ? 2047 + b : 14335 + b));
      end
    end
    for (int k = 0; k < RANDOM_RAYS; k++) begin
      rays.push_back(random_ray());
    end
    stream(rays, no_models, 0, -1, 0);
    stream(rays, no_models, 3, -1, 0);
    $display("random tables: %0d rays, errors so far %0d", 2 * rays.size(), errors);
  endtask

  task automatic run_resets();
    logic [RAY_W-1:0]    rays [$];
    logic [RESULT_W-1:0] no_models [$];
    for (int k = 0; k < 200; k++) begin
      rays.push_back(random_ray());
    end

    // Resets of one and several cycles in mid-stream, landing at both slot phases
    for (int trial = 0; trial < 12; trial++) begin
      stream(rays, no_models, trial % 4, 20 + 7 * trial, 1 + trial % 3);
    end
    $display("resets in traffic: 12 streams, errors so far %0d", errors);
  endtask

  // A write cut by a reset may land or not, and must never touch another word. With delay 0
  // rst_n is low at the edge that loads the SRAM pins, so that write never happens.
  task automatic run_write_resets();
    logic [31:0] rdata;
    logic [31:0] previous [ITAB_WORDS];
    logic [31:0] written;
    int          word;

    for (int delay = 0; delay < 7; delay++) begin
      previous = itab_image;
      word = $urandom_range(0, ITAB_WORDS - 1);
      written = ~itab_image[word];
      table_request = 1'b1;
      table_write   = 1'b1;
      table_addr    = TBL_AW'(word);
      table_wdata   = written;
      for (int wait_cycles = 0; wait_cycles <= delay; wait_cycles++) begin
        if (wait_cycles == delay) begin
          reset_request = 1'b1;
        end
        @(negedge clk);
        table_request = 1'b0;
      end
      reset_request = 1'b0;
      repeat (2) @(negedge clk);

      for (int k = 0; k < ITAB_WORDS; k++) begin
        table_access(1'b0, TBL_AW'(k), '0, rdata);
        if (k == word) begin
          if (rdata !== previous[k] && (delay == 0 || rdata !== written)) begin
            fail($sformatf("word %03h cut by a reset %0d cycles after its request reads %08h", k, delay, rdata));
          end
          itab_image[k] = rdata;
        end else if (rdata !== previous[k]) begin
          fail($sformatf("word %03h changed by a reset during a write to %03h", k, word));
        end
      end
    end
    $display("resets during table writes: 7 delays, errors so far %0d", errors);
  endtask

  // Words 0xC00 to 0xFFF hold no table: they complete, read 0 and change nothing.
  task automatic run_unmapped_words();
    logic [31:0]       rdata;
    logic [TBL_AW-1:0] words [3];
    words = '{12'hC00, 12'hDFF, 12'hFFF};
    foreach (words[k]) begin
      table_access(1'b1, words[k], 32'hFFFF_FFFF, rdata);
      table_access(1'b0, words[k], '0, rdata);
      if (rdata !== '0) begin
        fail($sformatf("word %03h reads %08h", words[k], rdata));
      end
    end
  endtask

  // In test mode rst_n reaches the lane's flops directly: busy falls in the cycle in which
  // rst_n does, and a ray in the first cycle after the release is taken.
  task automatic run_test_mode_reset();
    logic [RAY_W-1:0]    rays [$];
    logic [RESULT_W-1:0] no_models [$];
    test_mode = 1'b1;
    ray_valid = 1'b1;
    ray_data  = random_ray();
    @(negedge clk);
    ray_valid = 1'b0;
    repeat (3) @(negedge clk);
    reset_request = 1'b1;
    @(negedge clk);
    if (busy !== 1'b0) begin
      fail("busy still high in the cycle of a test-mode reset");
    end
    repeat (2) @(negedge clk);
    reset_request = 1'b0;
    @(negedge clk);
    rays.push_back(random_ray());
    stream(rays, no_models, 0, -1, 0);
    test_mode = 1'b0;
    reset_lane(2);
    $display("test-mode reset, errors so far %0d", errors);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("lane_cases=%s", lane_cases)) begin
      lane_cases = "tests/lane/cases";
    end
    $display("CORRECTION_STAGES %0d, expected latency %0d", CORRECTION_STAGES, EXPECTED_LATENCY);

    @(negedge clk);
    reset_lane(5);
    if (busy !== 1'b0 || result_valid !== 1'b0 || table_done !== 1'b0) begin
      fail("lane not idle after reset");
    end

    for (int tile = 0; tile < 4; tile++) begin
      run_tile_cases(tile);
    end
    run_random_tables();
    run_resets();
    run_write_resets();
    run_unmapped_words();
    run_test_mode_reset();

    // Tables kept through the resets
    check_tables();

    if (even_rays == 0 || odd_rays == 0) begin
      fail($sformatf("rays in one phase only: %0d even, %0d odd", even_rays, odd_rays));
    end
    $display("rays: %0d in even and %0d in odd cycles after a reset, %0d results", even_rays, odd_rays, results);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
