Puts the reset_valid connection of the output stream back into the port list that the release 1.2 patch writes; eco/reset_valid_out.patch took it out ahead of that patch.
--- a/rtl/meltwater.v
+++ b/rtl/meltwater.v
@@ -383,6 +383,7 @@
     ) u_output_stream (
         .clk            (clk),
         .reset          (reset_output),
+        .reset_valid    (reset_valid),
         .scan_en        (scan_en),
         .advance        (advance[6]),
         .row_in         (row_history[7*(PASSES+2) +: 7]),
