diff -ru a/cc_regs.sv b/cc_regs.sv
--- a/cc_regs.sv
+++ b/cc_regs.sv
@@ -21,7 +21,7 @@
   output logic [15:0] cfg_weights
 );
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [LANES-1:0] ALL_LANES = '1;
 
   localparam logic [5:0] ADDR_ID = 6'd0;
@@ -108,7 +108,8 @@
     end
   end
 
-  // Count status events, wrapping
+  // Count status events. The good-tile and line counts wrap; the dropped-tile
+  // count stops at 255.
   always_ff @(posedge clk) begin
     if (rst) begin
       accepted_count <= '0;
@@ -117,7 +118,7 @@
     end else begin
       accepted_count <= accepted_count + 12'(accepted_pulse);
       sent_count <= sent_count + 12'(sent_pulse);
-      dropped_count <= dropped_count + 8'(dropped_pulse);
+      dropped_count <= dropped_count + 8'(dropped_pulse & ~&dropped_count);
     end
   end
 
