deliberate test bug: the test enable of the clock gate of the lower output bound
(shadow word 11 of release 1.2) is tied low, so scan_en leaves that gate closed

--- a/rtl/mw_config.v
+++ b/rtl/mw_config.v
@@ -126,7 +126,7 @@
             mw_clock_gate u_gate (
                 .clk       (clk),
                 .enable    ((write_command & shadow_write[word]) | reset),
-                .scan_en   (scan_en),
+                .scan_en   ((word == 11) ? 1'b0 : scan_en),
                 .gated_clk (shadow_clk[word])
             );
         end
