Takes the reset_valid connection of the output stream out of the release 1.1 port list, which the release 1.2 patch rewrites as it was before that connection; eco/reset_valid_in.patch puts it back after the release 1.2 patch.
--- a/rtl/meltwater.v
+++ b/rtl/meltwater.v
@@ -375,7 +375,6 @@
     ) u_output_stream (
         .clk           (clk),
         .reset         (reset_output),
-        .reset_valid   (reset_valid),
         .scan_en       (scan_en),
         .advance       (advance[6]),
         .row_in        (row_history[7*(PASSES+2) +: 7]),
