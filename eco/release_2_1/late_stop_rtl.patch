# ============================================================================
# late_stop_rtl.patch : CONTROL.late_stop in the register block (release 2.1)
# ============================================================================

diff --git a/rtl/txfa_regs.sv b/rtl/txfa_regs.sv
--- a/rtl/txfa_regs.sv
+++ b/rtl/txfa_regs.sv
@@ -70,6 +70,7 @@
   // ==========================================================================
 
   logic        control_fill_enable;
+  logic        control_late_stop;
   logic [7:0]  status;
   logic [7:0]  status_set;
   logic [7:0]  status_clear;
@@ -108,7 +109,17 @@
     end
   end
 
-  assign fill_enable = control_fill_enable;
+  // Late stop: while set, a late fill (STATUS.fill_late, the registered
+  // flag) holds back the next fill as a cleared fill_enable would.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      control_late_stop <= 1'b0;
+    end else if (write_control) begin
+      control_late_stop <= access_wdata[1];
+    end
+  end
+
+  assign fill_enable = control_fill_enable & ~(control_late_stop & status[7]);
 
   // Last drop
   always_ff @(posedge clk) begin
@@ -172,7 +183,7 @@
         access_error = access_write;
       end
       ADDRESS_CONTROL: begin
-        access_rdata = {31'd0, control_fill_enable};
+        access_rdata = {30'd0, control_late_stop, control_fill_enable};
       end
       ADDRESS_STATUS: begin
         access_rdata = {24'd0, status};
