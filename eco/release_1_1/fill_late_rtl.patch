# ============================================================================
# fill_late_rtl.patch : STATUS.fill_late in the register block
# ============================================================================

diff --git a/rtl/txfa_regs.sv b/rtl/txfa_regs.sv
index 9313c37..868b703 100644
--- a/rtl/txfa_regs.sv
+++ b/rtl/txfa_regs.sv
@@ -50,6 +50,9 @@ module txfa_regs #(
   localparam logic [3:0]  PARAM_LANES         = 4'(LANES);
   localparam logic [7:0]  PARAM_SCAN_CHAINS   = 8'(SCAN_CHAINS);
 
+  // Turnaround budget of the PHY, in cycles of fill time
+  localparam logic [11:0] FILL_LATE_LIMIT     = 12'd2600;
+
   // ==========================================================================
   // Decode
   // ==========================================================================
@@ -67,9 +70,9 @@ module txfa_regs #(
   // ==========================================================================
 
   logic        control_fill_enable;
-  logic [6:0]  status;
-  logic [6:0]  status_set;
-  logic [6:0]  status_clear;
+  logic [7:0]  status;
+  logic [7:0]  status_set;
+  logic [7:0]  status_clear;
   logic [12:0] last_drop;
   logic [31:0] symbol_count;
   logic [31:0] ppdu_count;
@@ -83,9 +86,10 @@ module txfa_regs #(
     status_set[4]                   = early_event;
     status_set[5]                   = table_long_event;
     status_set[6]                   = symbols_zero_event;
+    status_set[7]                   = fill_cycles_valid & (fill_cycles > FILL_LATE_LIMIT);
   end
 
-  assign status_clear = write_status ? access_wdata[6:0] : 7'd0;
+  assign status_clear = write_status ? access_wdata[7:0] : 8'd0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -171,7 +175,7 @@ module txfa_regs #(
         access_rdata = {31'd0, control_fill_enable};
       end
       ADDRESS_STATUS: begin
-        access_rdata = {25'd0, status};
+        access_rdata = {24'd0, status};
       end
       ADDRESS_DROP: begin
         access_rdata = {19'd0, last_drop};
