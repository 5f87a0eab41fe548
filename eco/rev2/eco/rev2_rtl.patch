diff -ruN a/rtl/bdu_egress.sv b/rtl/bdu_egress.sv
--- a/rtl/bdu_egress.sv
+++ b/rtl/bdu_egress.sv
@@ -19,6 +19,9 @@
   output logic [1:0]               range_flagged
 );
 
+  localparam int WATER_SIGN = THICK_W - 1;
+  localparam int BONE_SIGN  = 2 * THICK_W - 1;
+
   logic [3:0]               valid_q;
   logic [3:0][RESULT_W-1:0] data_q;
   logic                     pair0_done;
@@ -58,6 +61,10 @@
       out_valid_q <= pair0_done || pair1_done;
       out_pair_q  <= pair1_done;
       out_data_q  <= merged;
+
+      // Range flags with the length signs
+      out_data_q[RES_RANGE]          <= merged[RES_RANGE] | merged[WATER_SIGN] | merged[BONE_SIGN];
+      out_data_q[RESULT_W+RES_RANGE] <= merged[RESULT_W+RES_RANGE] | merged[RESULT_W+WATER_SIGN] | merged[RESULT_W+BONE_SIGN];
     end
   end
 
diff -ruN a/rtl/bdu_registers.sv b/rtl/bdu_registers.sv
--- a/rtl/bdu_registers.sv
+++ b/rtl/bdu_registers.sv
@@ -32,7 +32,7 @@
   input  logic [3:0][31:0]  table_rdata
 );
 
-  localparam logic [31:0] UNIT_ID = 32'h4244_5501;
+  localparam logic [31:0] UNIT_ID = 32'h4244_5502;
 
   typedef enum logic [1:0] {
     MAIN_IDLE,
