--- rtl/lpc_reg_port.sv
+++ rtl/lpc_reg_port.sv
@@ -243,8 +243,11 @@
   // ever showing it. The stop request falls one cycle before the next request can be
   // taken, and the gate is open again within four free-clock cycles of that, so no
   // access that follows can meet the closed gate.
+  // A coefficient write to a macro that this level does not have is refused as
+  // one during RUN is, so that software sees reg_error and COEF_INDEX stays put.
   assign core_refused = stop || stopped || soft_reset[0] ||
-                        core_in_reset || (core_write && (control.run || core_may_run));
+                        core_in_reset || (core_write && (control.run || core_may_run)) ||
+                        (core_write && (int'(coef_select[9:8]) >= COEF_RAMS));
 
   // register writes
   // The written registers are clocked only by a write or a coefficient access.
