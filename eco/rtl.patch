--- a/rtl/cme_search_engine.sv
+++ b/rtl/cme_search_engine.sv
@@ -431,13 +431,22 @@
     .sums       (sums)
   );
 
+  // Early stop. A candidate whose centre cost E(0, 0) is below 256 keeps the
+  // schedule but is refined no further, as the decoder does. E(0, 0) is
+  // stored two row groups before the last minimum.
+  logic centre_match;
+  logic refine_go;
+
+  assign centre_match = (sums[2][2] < SEARCH_SUM_W'(256));
+  assign refine_go = refine_en_q & !centre_match;
+
   cme_min_select u_min (
     .clk       (clk),
     .rst_n     (rst_n),
     .row_done  (row_done),
     .done_row  (done_row),
     .row_sums  (row_sums),
-    .refine_en (refine_en_q),
+    .refine_en (refine_go),
     .chosen    (chosen),
     .dx_index  (dx_index),
     .dy_index  (dy_index),
@@ -456,7 +465,7 @@
     .dx_select       (dx_select),
     .dy_select       (dy_select),
     .sums            (sums),
-    .refine_en       (refine_en_q),
+    .refine_en       (refine_go),
     .subpel_en       (subpel_en_q),
     .fraction_x      (p1x_q[3:0]),
     .fraction_y      (p1y_q[3:0]),
