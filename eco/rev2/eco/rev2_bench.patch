diff -ruN a/tb/bdu_tb.sv b/tb/bdu_tb.sv
--- a/tb/bdu_tb.sv
+++ b/tb/bdu_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [16:0] ADDR_DISCARDED     = 17'h00014;
   localparam logic [16:0] ADDR_INPUT_FLAGGED = 17'h00018;
   localparam logic [16:0] ADDR_RANGE_FLAGGED = 17'h0001C;
-  localparam logic [31:0] ID_VALUE           = 32'h42445501;
+  localparam logic [31:0] ID_VALUE           = 32'h42445502;
 
   localparam int UNIT_LATENCY   = CORRECTION_STAGES == 2 ? 30 : 23;
   localparam int HISTORY        = 4096;     // ingress beats kept for the scoreboard
@@ -218,6 +218,12 @@
   int          range_results = 0;
   int          negative_results = 0;
   int          flagged_results = 0;
+  longint      sign_only_total = 0;     // counted results flagged for a negative length alone
+
+  // SIGN CLASSES
+  // Results by lane and by {lane range flag, bone negative, water negative}
+  int          sign_results [4][8];
+  int          sign_misses  [4][8];
 
   // INGRESS SOURCES
   ingress_mode_t ingress_mode = INGRESS_IDLE;
@@ -456,12 +462,14 @@
   endtask
 
   task automatic check_results(longint n, int index);
+    logic [33:0] lane_expected;
     logic [33:0] expected;
     logic [33:0] actual;
     logic [43:0] ray;
     bit          defined;
     int          tile;
     bit          counted;
+    int          sign_class;
 
     counted = beat_epoch[index] == epoch;
     if (out_pair !== beat_pair[index])
@@ -470,7 +478,8 @@
       tile = 2 * int'(beat_pair[index]) + slot;
       ray = beat_data[index][slot * 44 +: 44];
       actual = out_data[slot * 34 +: 34];
-      expected = expected_result(tile, ray, defined);
+      lane_expected = expected_lane_result(tile, ray, defined);
+      expected = egress_result(lane_expected);
       if (!defined)
         fail($sformatf("tile %0d ray %h reads a table word that was never loaded", tile, ray));
       else if (actual !== expected)
@@ -478,9 +487,15 @@
       if (counted) begin
         if (ray[43] || ray[42])
           input_flagged_total++;
-        if (actual[33] === 1'b1)
+        if (expected[33])
           range_flagged_total++;
+        if (expected[33] && !lane_expected[33])
+          sign_only_total++;
       end
+      sign_class = int'({lane_expected[RES_RANGE], expected[2 * THICK_W - 1], expected[THICK_W - 1]});
+      sign_results[tile][sign_class]++;
+      if (actual[RES_RANGE] !== expected[RES_RANGE])
+        sign_misses[tile][sign_class]++;
       if (expected[33])
         range_results++;
       if (expected[15] || expected[31])
@@ -869,6 +884,7 @@
     for (int tile = 0; tile < 4; tile++)
       for (int i = 0; i < 256; i++) begin
         void'(compute_result(tile, case_rays[tile][i], 0, result, corner_word, node));
+        result = egress_result(result);
         if (result !== case_results[tile][i]) begin
           mismatches++;
           fail($sformatf("bench arithmetic differs from the reference model: tile %0d ray %0d (%h) gives %h, model %h",
@@ -1315,6 +1331,139 @@
     end
   endfunction
 
+  // TEST: RANGE FLAG ON NEGATIVE LENGTHS
+  localparam int SIGN_FIRST    = 122;     // sign group of the case rays
+  localparam int SIGN_LAST     = 133;
+  localparam int SIGN_OWN_RAYS = 16;      // rays per tile on the bench's own tables
+
+  task automatic test_range_sign();
+    logic [31:0] counter_start;
+    logic [31:0] counter_end;
+    longint      flagged_start;
+    longint      sign_only_start;
+
+    // The tile tables again, also after another test of the run
+    run_off();
+    drain();
+    clear_pools();
+    read_cases();
+    for (int tile = 0; tile < 4; tile++)
+      for (int sign_class = 0; sign_class < 8; sign_class++) begin
+        sign_results[tile][sign_class] = 0;
+        sign_misses[tile][sign_class] = 0;
+      end
+    reg_read(ADDR_RANGE_FLAGGED, counter_start);
+    flagged_start = range_flagged_total;
+    sign_only_start = sign_only_total;
+
+    // Sign group on the tile tables
+    pool_from_cases(SIGN_FIRST, SIGN_LAST);
+    mark_pools();
+    load_marked();
+    calibrate();
+    ingress_mode = INGRESS_STREAM;
+    wait_clk(4 * (SIGN_LAST - SIGN_FIRST + 1));
+    check_quiet(1);
+
+    // Every class on the bench's own tables
+    run_off();
+    drain();
+    clear_pools();
+    sign_tables(SIGN_OWN_RAYS);
+    mark_pools();
+    load_marked();
+    run_on();
+    ingress_mode = INGRESS_STREAM;
+    wait_clk(4 * SIGN_OWN_RAYS);
+    check_quiet(1);
+
+    // Counter, classes and ID
+    reg_read(ADDR_RANGE_FLAGGED, counter_end);
+    if (longint'(counter_end - counter_start) != range_flagged_total - flagged_start)
+      fail($sformatf("RANGE_FLAGGED rose by %0d over the sign rays, expected %0d, %0d of them for a negative length alone",
+                     counter_end - counter_start, range_flagged_total - flagged_start, sign_only_total - sign_only_start));
+    $display("INFO RANGE_FLAGGED rose by %0d, %0d of them for a negative length alone",
+             counter_end - counter_start, sign_only_total - sign_only_start);
+    check_sign_classes();
+    read_expect(ADDR_ID, ID_VALUE, "ID after the sign rays");
+
+    // Tile tables for a test that follows
+    run_off();
+    drain();
+    clear_pools();
+    read_cases();
+  endtask
+
+  // Node (0, 0) gives water b0 - f0 and bone b1 - f1, and every start
+  // estimate lies in that node, so one and two stages agree. A z clamp sets
+  // the lane's range flag without touching either length.
+  function automatic void sign_tables(int rays_per_tile);
+    logic [127:0] value;
+    logic [43:0]  ray;
+    logic [33:0]  result;
+    int           corner_word [8];
+    int           node [2];
+    int           forward [2];
+    int           length [2];
+    int           bin_z;
+
+    for (int tile = 0; tile < 4; tile++) begin
+      forward[0] = random_range(2048, 12000);
+      forward[1] = random_range(2048, 12000);
+      value = '0;
+      value[13:0] = 14'(forward[0]);
+      value[27:14] = 14'(forward[1]);
+      value[41:28] = 14'(random_word());
+      value[55:42] = 14'd1024;
+      value[111:98] = 14'd1024;
+      value[127:126] = 2'(random_word());
+      for (int k = 0; k < 4; k++)
+        jac_source[tile][k] = value[k * 32 +: 32];
+
+      for (int i = 0; i < rays_per_tile; i++) begin
+        for (int component = 0; component < 2; component++) begin
+          bit negative;
+          bit nearest;
+          negative = i[component];
+          nearest = i[3];
+          if (negative)
+            length[component] = nearest ? -1 : random_range(-1000, -2);
+          else
+            length[component] = nearest ? 0 : random_range(1, 1000);
+        end
+        bin_z = i[2] ? random_range(14336, 16383) : random_range(0, 14335);
+        ray = {2'(random_word()), 14'(bin_z), 14'(forward[1] + length[1]), 14'(forward[0] + length[0])};
+        pool[tile].push_back(ray);
+        void'(compute_result(tile, ray, 0, result, corner_word, node));
+        for (int c = 0; c < 8; c++)
+          itab_source[tile][corner_word[c]] = {16'(random_range(-1024, 1023)), 16'(random_range(-1024, 1023))};
+      end
+    end
+  endfunction
+
+  function automatic string sign_class_name(int sign_class);
+    return $sformatf("water %s, bone %s, lane range flag %s", sign_class[0] ? "negative" : "not negative",
+                     sign_class[1] ? "negative" : "not negative", sign_class[2] ? "set" : "clear");
+  endfunction
+
+  // Every lane, and so both slots of both pairs, in every class
+  task automatic check_sign_classes();
+    for (int tile = 0; tile < 4; tile++) begin
+      string counts;
+      counts = "";
+      for (int sign_class = 0; sign_class < 8; sign_class++) begin
+        counts = {counts, $sformatf(" %s%s%0d:%0d", sign_class[0] ? "-" : "+", sign_class[1] ? "-" : "+",
+                                    sign_class[2], sign_results[tile][sign_class])};
+        if (sign_results[tile][sign_class] == 0)
+          fail($sformatf("lane %0d gave no result with %s", tile, sign_class_name(sign_class)));
+        else if (sign_misses[tile][sign_class] != 0)
+          fail($sformatf("lane %0d: %0d of %0d results with %s have the wrong range flag", tile,
+                         sign_misses[tile][sign_class], sign_results[tile][sign_class], sign_class_name(sign_class)));
+      end
+      $display("INFO lane %0d slot %0d results by water and bone sign and lane range flag:%s", tile, tile % 2, counts);
+    end
+  endtask
+
   // TEST: MAIN RESET ALONE
   task automatic test_rst_main();
     setup_traffic(16);
@@ -1918,34 +2067,63 @@
       fail($sformatf("table %s did not reach the unit while a ray was in it", write ? "write" : "read"));
   endtask
 
+  // The vectors beside this copy of the bench, so that a patched copy in
+  // another folder reads its own vectors and not those of the work tree.
+  function automatic string cases_beside(string bench_file);
+    int slashes;
+    slashes = 0;
+    for (int i = bench_file.len() - 1; i >= 0; i--)
+      if (bench_file[i] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {bench_file.substr(0, i), "tests/cases"};
+      end
+    return "tests/cases";
+  endfunction
+
   // ENTRY
   initial begin
+    int start;
+    cases_dir = cases_beside(`__FILE__);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", cases_dir));
     random_seed(seed);
     $display("INFO test %s seed %0d, clk %0.3f ns, hclk %0.3f ns, %0d correction stages",
              test_name, seed, clk_period, hclk_period, CORRECTION_STAGES);
+    $display("INFO vectors from %s", cases_dir);
     clear_tables();
     clear_pools();
     first_pair_seen = '{0, 0};
     read_cases();
     power_up();
-    case (test_name)
+
+    // Tests named in +test=, one after another
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    finish_bench();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "run_mid":  test_run_mid();
       "pair_err": test_pair_err();
       "gaps":     test_gaps();
       "bounds":   test_bounds();
+      "range_sign": test_range_sign();
       "rst_main": test_rst_main();
       "rst_fabric": test_rst_fabric();
       "rst_pulse": test_rst_pulse();
       "reset_load": test_reset_load();
       "errors":   test_errors();
-      default:    fail($sformatf("unknown test %s", test_name));
+      default:    fail($sformatf("unknown test %s", name));
     endcase
-    finish_bench();
-  end
+  endtask
 
   // WATCHDOG
   initial begin
diff -ruN a/tb/bdu_tb_pkg.sv b/tb/bdu_tb_pkg.sv
--- a/tb/bdu_tb_pkg.sv
+++ b/tb/bdu_tb_pkg.sv
@@ -196,7 +196,15 @@
     return defined;
   endfunction
 
-  function automatic logic [33:0] expected_result(int tile, logic [43:0] ray, output bit defined);
+  // The egress register also flags a result with a negative length.
+  function automatic logic [33:0] egress_result(logic [33:0] lane_result);
+    logic [33:0] result;
+    result = lane_result;
+    result[RES_RANGE] = lane_result[RES_RANGE] | lane_result[THICK_W - 1] | lane_result[2 * THICK_W - 1];
+    return result;
+  endfunction
+
+  function automatic logic [33:0] expected_lane_result(int tile, logic [43:0] ray, output bit defined);
     logic [33:0] result;
     int          corner_word [8];
     int          node [2];
diff -ruN a/tests/xprop/bdu_xprop_tb.sv b/tests/xprop/bdu_xprop_tb.sv
--- a/tests/xprop/bdu_xprop_tb.sv
+++ b/tests/xprop/bdu_xprop_tb.sv
@@ -8,7 +8,7 @@
   localparam logic [16:0] ADDR_ACCEPTED      = 17'h00010;
   localparam logic [16:0] ADDR_DISCARDED     = 17'h00014;
   localparam logic [16:0] ADDR_INPUT_FLAGGED = 17'h00018;
-  localparam logic [31:0] ID_VALUE           = 32'h42445501;
+  localparam logic [31:0] ID_VALUE           = 32'h42445502;
   localparam logic [31:0] STATUS_IDLE        = 32'h00000001;
 
   localparam realtime CLK_PERIOD   = 8.0;
