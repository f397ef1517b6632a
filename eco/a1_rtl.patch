--- a/rtl/pbch_dec_select.sv
+++ b/rtl/pbch_dec_select.sv
@@ -40,8 +40,8 @@
   logic [LIST_SIZE-1:0][15:0]            metric_zero;
   logic [LIST_SIZE-1:0][15:0]            metric_one;
 
-  // Keep the A1 tie rule on one net, zero in A0
-  pbch_tie_low u_tie_agree_first (
+  // Hold the tie rule's net at one, so agreeing candidates win ties
+  pbch_tie_high u_tie_agree_first (
     .value (tie_agree_first)
   );
 
--- a/rtl/pbch_regs.sv
+++ b/rtl/pbch_regs.sv
@@ -108,6 +108,7 @@
   logic [CONTEXTS-1:0] out_of_range;
   logic [CONTEXTS-1:0] cut_short;
   logic [CONTEXTS-1:0] clipped;
+  logic [CONTEXTS-1:0] saturated;
   logic [31:0]         status_value;
 
   // read data
@@ -117,8 +118,8 @@
   logic [CONTEXTS-1:0][31:0] state_value;
   logic [31:0]               read_data;
 
-  // Kept for the A1 saturation flags: the W1C strobes of STATUS[27:24] and the
-  // STATUS read select, into which A1 ORs its four flags on bits 27:24.
+  // Kept from A0, where the respin's spare cells join them: the W1C strobes of
+  // STATUS[27:24] and the STATUS read select.
   (* keep *) logic [3:0] sticky_clear_strobe;
   (* keep *) logic       status_read_select;
 
@@ -323,10 +324,20 @@
     end
   end
 
+  // Hold each context's saturation flag until it is cleared
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= '0;
+    end else begin
+      saturated <= (saturated & ~sticky_clear_strobe) | evt_clip;
+    end
+  end
+
   // Assemble the read values
   assign capability_value = {20'd0, 4'(HYPOTHESES), 4'(CONTEXTS), 4'(LIST_SIZE)};
 
-  assign status_value = {8'd0,
+  assign status_value = {4'd0,
+                         saturated,
                          clipped,
                          cut_short,
                          out_of_range,
--- /dev/null
+++ b/rtl/pbch_tie_high.sv
@@ -0,0 +1,11 @@
+// Kept constant-one net
+
+module pbch_tie_high (
+  output logic value
+);
+
+  TIEHIx1_ASAP7_75t_R u_cell (
+    .H (value)
+  );
+
+endmodule
