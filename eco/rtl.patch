diff --git a/rtl/mce_ahb_regs.sv b/rtl/mce_ahb_regs.sv
index 19a0e38..f9fd713 100644
--- a/rtl/mce_ahb_regs.sv
+++ b/rtl/mce_ahb_regs.sv
@@ -286,7 +286,7 @@ module mce_ahb_regs #(
   phase_t address_next;
 
   always_comb begin
-    if (!size_ok) begin
+    if (!size_ok || (target == TARGET_NONE)) begin
       address_next = PHASE_ERROR;
     end else if (target_core_access && (core_known_in_reset || ((target == TARGET_IND_LO) && range_error))) begin
       address_next = PHASE_ERROR;
