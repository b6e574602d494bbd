irq_enable[0] resets to 1: the RTL change of the metal-only ECO eco/example_reset_value.tcl
--- a/rtl/bdm_regs.sv
+++ b/rtl/bdm_regs.sv
@@ -97,7 +97,7 @@
       cfg_seed <= 16'hACE1;
       cfg_level <= 12'h32A;
       cfg_scale <= 8'h40;
-      irq_enable <= 3'b000;
+      irq_enable <= 3'b001;
     end else if (write_strobe) begin
       if (wr_addr == ADDR_CONTROL) begin
         cfg_enable <= wr_data[0];
