--- a/tb/cme_model.sv
+++ b/tb/cme_model.sv
@@ -90,6 +90,7 @@
     bit no_block;
     bit short_block;
     bit valid;
+    bit stopped;
     int cost;
     int dx;
     int dy;
@@ -158,6 +159,15 @@
     int size = 16;
     int reach = 2;
 
+    // Early stop below this E(0, 0); no_early_stop scores as release 1.1 did,
+    // so that a test can show what the stop changes.
+    int stop_below = 256;
+    bit no_early_stop = 0;
+
+    function bit early_stop(int search_cost[5][5], bit refine_en);
+      return refine_en && !no_early_stop && search_cost[2][2] < stop_below;
+    endfunction
+
     // Bilinear prediction of one sample; the caller keeps the reads inside the window
     function int predict(window_image w, int px, int py, int r, int c);
       return (exact_sum(w, px, py, r, c) + 128) >> 8;
@@ -190,7 +200,7 @@
       return sign_int(num) * (abs_int(num) / den);
     endfunction
 
-    // Integer offset with the smallest key, then the sub-pel step
+    // Integer offset with the smallest key, then the sub-pel step, unless the search stops at its start
     function void choose_offset(int search_cost[5][5], bit refine_en, bit subpel_en,
                                           output int dx, output int dy, output int sx, output int sy);
       longint best_key = -1;
@@ -198,7 +208,7 @@
       dy = 0;
       sx = 0;
       sy = 0;
-      if (!refine_en) return;
+      if (!refine_en || early_stop(search_cost, refine_en)) return;
       for (int oy = -reach; oy <= reach; oy++) begin
         for (int ox = -reach; ox <= reach; ox++) begin
           longint key = longint'(search_cost[oy + 2][ox + 2]) * 256
@@ -240,6 +250,7 @@
       s.bad_l0 = (w0 == null) ? 1'b0 : w0.bad;
       s.bad_l1 = (w1 == null) ? 1'b0 : w1.bad;
       s.valid = !(s.no_block || s.short_block || s.outside || s.bad_l0 || s.bad_l1);
+      s.stopped = 0;
       s.cost = 65535;
       s.dx = 0;
       s.dy = 0;
@@ -265,6 +276,7 @@
           s.search_cost[oy + 2][ox + 2] = e;
         end
       end
+      s.stopped = early_stop(s.search_cost, cfg.refine_en);
       choose_offset(s.search_cost, cfg.refine_en, cfg.subpel_en, s.dx, s.dy, s.sx, s.sy);
 
       // Bi-prediction against the original
--- a/tb/cervera_me_tb.sv
+++ b/tb/cervera_me_tb.sv
@@ -763,8 +763,9 @@
     join
   endtask
 
-  // Model self-test on hand-computed cases. With +selftest_break the gradient
-  // case expects sy = -3 instead of -2, and the run must end in BENCH FAIL.
+  // Model self-test on hand-computed cases. With +selftest_break the vertical
+  // gradient case at E(0, 0) = 256 expects sy = -3 instead of -2, and the run
+  // must end in BENCH FAIL.
   task automatic model_self_test();
     int failures = 0;
     bit break_case = $test$plusargs("selftest_break");
@@ -812,7 +813,8 @@
       failures++;
     end
 
-    // Vertical gradient 4y, list 1 at +3/16: E(0,dy) = 128 |4dy + 1|, sy = -2
+    // Vertical gradient 4y, list 1 at +3/16: E(0, 0) = 128 stops the search,
+    // so list 1 stays at +3/16 and every sample of the bi-prediction is 1 high
     for (int y = 0; y < rows.rows; y++)
       for (int x = 0; x < rows.columns; x++)
         rows.sample[y][x] = 4 * y;
@@ -820,31 +822,60 @@
     cfg = reset_config();
     c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16, p1y: 20 * 16 + 3, mvd_x: 0, mvd_y: 0};
     s = model.scorer.score(c, cfg, original, rows, rows, 0, 0);
-    if (!(s.dx == 0 && s.dy == 0 && s.sx == 0 && s.sy == (break_case ? -3 : -2) && s.cost == 0
+    if (!(s.stopped && s.dx == 0 && s.dy == 0 && s.sx == 0 && s.sy == 0 && s.cost == 256
           && s.search_cost[2][2] == 128 && s.search_cost[1][2] == 384 && s.search_cost[3][2] == 640)) begin
+      $display("model self-test: stopped vertical gradient gave (%0d,%0d) (%0d,%0d) cost %0d", s.dx, s.dy, s.sx, s.sy, s.cost);
+      failures++;
+    end
+
+    // Vertical gradient 8y up to row 31, list 1 at +3/16: E(0,dy) = 128 |8dy + 2|,
+    // so E(0, 0) = 256 does not stop, sy = -2 and the sample error is 1
+    for (int y = 0; y < rows.rows; y++)
+      for (int x = 0; x < rows.columns; x++)
+        rows.sample[y][x] = (y < 32) ? 8 * y : 255;
+    maker.original_from(rows, 40, 10, 0, original);
+    c = '{last: 0, p0x: 40 * 16, p0y: 10 * 16, p1x: 40 * 16, p1y: 10 * 16 + 3, mvd_x: 0, mvd_y: 0};
+    s = model.scorer.score(c, cfg, original, rows, rows, 0, 0);
+    if (!(!s.stopped && s.dx == 0 && s.dy == 0 && s.sx == 0 && s.sy == (break_case ? -3 : -2) && s.cost == 256
+          && s.search_cost[2][2] == 256 && s.search_cost[1][2] == 768 && s.search_cost[3][2] == 1280)) begin
       $display("model self-test: vertical gradient gave (%0d,%0d) (%0d,%0d) cost %0d", s.dx, s.dy, s.sx, s.sy, s.cost);
       failures++;
     end
 
-    // Horizontal gradient 2x, list 1 at +5/16: tie at dx = -1, sx = -8, then exact match
+    // Horizontal gradient 4x, list 1 at +7/16: E(-1, 0) = E(0, 0) = 256, sx = -8,
+    // then an exact match
     for (int y = 0; y < columns.rows; y++)
       for (int x = 0; x < columns.columns; x++)
-        columns.sample[y][x] = 2 * x;
+        columns.sample[y][x] = (x < 64) ? 4 * x : 255;
     maker.original_from(columns, 40, 20, 0, original);
-    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16 + 5, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
+    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16 + 7, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
     s = model.scorer.score(c, cfg, original, columns, columns, 0, 0);
-    if (!(s.dx == 0 && s.dy == 0 && s.sx == -8 && s.sy == 0 && s.distortion == 0
-          && s.search_cost[2][1] == 128 && s.search_cost[2][3] == 384)) begin
+    if (!(!s.stopped && s.dx == 0 && s.dy == 0 && s.sx == -8 && s.sy == 0 && s.distortion == 0
+          && s.search_cost[2][1] == 256 && s.search_cost[2][2] == 256 && s.search_cost[2][3] == 768)) begin
       $display("model self-test: horizontal gradient gave (%0d,%0d) (%0d,%0d) D %0d", s.dx, s.dy, s.sx, s.sy, s.distortion);
       failures++;
     end
     cfg.refine_en = 0;
     s = model.scorer.score(c, cfg, original, columns, columns, 0, 0);
-    if (!(s.dx == 0 && s.sx == 0 && s.distortion == 256)) begin
+    if (!(!s.stopped && s.dx == 0 && s.sx == 0 && s.distortion == 256)) begin
       $display("model self-test: refinement off gave sx %0d D %0d", s.sx, s.distortion);
       failures++;
     end
 
+    // Horizontal gradient 2x, list 1 at +5/16: E(0, 0) = 128 stops the search
+    // that would otherwise take sx = -8 to an exact match
+    for (int y = 0; y < columns.rows; y++)
+      for (int x = 0; x < columns.columns; x++)
+        columns.sample[y][x] = 2 * x;
+    maker.original_from(columns, 40, 20, 0, original);
+    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16 + 5, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
+    cfg.refine_en = 1;
+    s = model.scorer.score(c, cfg, original, columns, columns, 0, 0);
+    if (!(s.stopped && s.dx == 0 && s.sx == 0 && s.distortion == 256 && s.search_cost[2][2] == 128)) begin
+      $display("model self-test: stopped horizontal gradient gave sx %0d D %0d", s.sx, s.distortion);
+      failures++;
+    end
+
     // Key rule: (0,-1) beats (-1,0) on raster order; sub-pel rounds toward zero
     foreach (e[i, j]) e[i][j] = 1000;
     e[1][2] = 500;
@@ -865,6 +896,30 @@
       failures++;
     end
 
+    // Early stop: E(0, 0) = 255 keeps (0, 0) against E(2, 0) = 100, 256 does not
+    e[2][2] = 255;
+    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
+    if (!(dx == 0 && dy == 0 && sx == 0 && sy == 0)) begin
+      $display("model self-test: stop at 255 gave (%0d,%0d) (%0d,%0d)", dx, dy, sx, sy);
+      failures++;
+    end
+    model.scorer.no_early_stop = 1;
+    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
+    model.scorer.no_early_stop = 0;
+    if (!(dx == 2 && dy == 0)) failures++;
+    e[2][2] = 256;
+    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
+    if (!(dx == 2 && dy == 0 && sx == 0 && sy == 0)) begin
+      $display("model self-test: no stop at 256 gave (%0d,%0d) (%0d,%0d)", dx, dy, sx, sy);
+      failures++;
+    end
+    e[2][2] = 0;
+    e[1][2] = 40;
+    e[3][2] = 80;
+    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
+    if (!(dx == 0 && dy == 0 && sx == 0 && sy == 0)) failures++;
+    if (model.scorer.early_stop(e, 0)) failures++;
+
     // Bounds
     c = '{last: 0, p0x: 111 * 16 + 15, p0y: 47 * 16 + 15, p1x: 48, p1y: 44 * 16 + 15, mvd_x: 0, mvd_y: 0};
     if (is_outside(c)) failures++;
