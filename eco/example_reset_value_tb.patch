irq_enable[0] resets to 1: the bench expects IRQ_ENABLE = 0x0001 after reset and DONE enabled from reset on
--- a/tb/clary_bdm_tb.sv
+++ b/tb/clary_bdm_tb.sv
@@ -51,6 +51,7 @@
       REG_PILOT_SEED: return 16'hACE1;
       REG_PILOT_LEVEL: return 16'h032A;
       REG_SOFT_SCALE: return 16'h0040;
+      REG_IRQ_ENABLE: return 16'h0001;
       default: return 16'h0000;
     endcase
   endfunction
@@ -219,7 +220,7 @@
 
   // interrupt expectation
   bit irq_quiet = 1'b1;
-  logic [2:0] irq_enable_shadow = '0;
+  logic [2:0] irq_enable_shadow = 3'b001;
   int irq_enable_cycle = 0;
 
   task automatic expect_burst(input int burst, input int last_edge, input int kind, input int tag,
@@ -629,7 +630,7 @@
   task automatic pulse_rst(input realtime length);
     rst_n = 1'b0;
     abort_outputs();
-    irq_enable_shadow = '0;
+    irq_enable_shadow = 3'b001;
     irq_enable_cycle = cycle;
     #(length);
     rst_n = 1'b1;
@@ -927,6 +928,8 @@
         value = 16'h0246;
       else if (a == REG_SOFT_SCALE)
         value = 16'h0081;
+      else if (a == REG_IRQ_ENABLE)
+        value = 16'h0000;
       else
         value = reset_value(7'(a));
       spi_check(7'(a), value);
