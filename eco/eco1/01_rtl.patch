diff -ruN p/rtl/decision_output.sv q/rtl/decision_output.sv
--- a/rtl/decision_output.sv
+++ b/rtl/decision_output.sv
@@ -20,7 +20,8 @@
   output logic        decision_a,
   output logic        decision_b,
   output logic        decision_no_neighbor,
-  output logic        train_ok
+  output logic        train_ok,
+  output logic        pair_no_neighbor
 );
 
   logic step_clk;
@@ -114,7 +115,6 @@
   logic no_neighbor_state;
   logic padding_state;
   logic pair_start;
-  logic pair_no_neighbor;
   logic pair_padding;
 
   assign pair_start = head_match && head.start;
diff -ruN p/rtl/gimlet_vd.sv q/rtl/gimlet_vd.sv
--- a/rtl/gimlet_vd.sv
+++ b/rtl/gimlet_vd.sv
@@ -537,6 +537,7 @@
 
   // Adapt the taps
   logic train_ok;
+  logic pair_no_neighbor;
 
   target_adapt #(
     .CROSS_TAPS (CROSS_TAPS)
@@ -553,6 +554,7 @@
     .ea           (ea),
     .eb           (eb),
     .train_ok     (train_ok),
+    .pair_no_neighbor (pair_no_neighbor),
     .adapt_enable (adapt_enable),
     .adapt_shift  (adapt_shift),
     .cfg_load     (cfg_load),
@@ -586,7 +588,8 @@
     .decision_a           (decision_a),
     .decision_b           (decision_b),
     .decision_no_neighbor (decision_no_neighbor),
-    .train_ok             (train_ok)
+    .train_ok             (train_ok),
+    .pair_no_neighbor     (pair_no_neighbor)
   );
 
 endmodule
diff -ruN p/rtl/target_adapt.sv q/rtl/target_adapt.sv
--- a/rtl/target_adapt.sv
+++ b/rtl/target_adapt.sv
@@ -15,6 +15,7 @@
   input  logic [8*9-1:0]                ea,
   input  logic [(8<<CROSS_TAPS)*9-1:0]  eb,
   input  logic                          train_ok,
+  input  logic                          pair_no_neighbor,
   input  logic                          adapt_enable,
   input  logic [2:0]                    adapt_shift,
   input  logic                          cfg_load,
@@ -119,8 +120,10 @@
     end
   end
 
+  // A pair without its neighbor trains no hA tap. Its yA still holds the
+  // neighbor's interference, so the sign of eA would only add tap noise.
   always_ff @(posedge step_clk) begin
-    sign_zero_a <= error_a == 10'sd0;
+    sign_zero_a <= error_a == 10'sd0 || pair_no_neighbor;
     sign_zero_b <= error_b == 10'sd0;
     sign_down_a <= error_a[9];
     sign_down_b <= error_b[9];
