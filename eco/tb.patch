--- a/tb/cme_model.sv
+++ b/tb/cme_model.sv
@@ -90,6 +90,8 @@
     bit no_block;
     bit short_block;
     bit valid;
+    bit stopped;
+    bit stop_moved;
     int cost;
     int dx;
     int dy;
@@ -158,6 +160,15 @@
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
@@ -190,9 +201,19 @@
       return sign_int(num) * (abs_int(num) / den);
     endfunction
 
-    // Integer offset with the smallest key, then the sub-pel step
+    // Offsets as chosen, unless the search stops at its start
     function void choose_offset(int search_cost[5][5], bit refine_en, bit subpel_en,
                                           output int dx, output int dy, output int sx, output int sy);
+      dx = 0;
+      dy = 0;
+      sx = 0;
+      sy = 0;
+      if (!early_stop(search_cost, refine_en)) search_offset(search_cost, refine_en, subpel_en, dx, dy, sx, sy);
+    endfunction
+
+    // Integer offset with the smallest key, then the sub-pel step, as release 1.1 chose them
+    function void search_offset(int search_cost[5][5], bit refine_en, bit subpel_en,
+                                          output int dx, output int dy, output int sx, output int sy);
       longint best_key = -1;
       dx = 0;
       dy = 0;
@@ -240,6 +261,8 @@
       s.bad_l0 = (w0 == null) ? 1'b0 : w0.bad;
       s.bad_l1 = (w1 == null) ? 1'b0 : w1.bad;
       s.valid = !(s.no_block || s.short_block || s.outside || s.bad_l0 || s.bad_l1);
+      s.stopped = 0;
+      s.stop_moved = 0;
       s.cost = 65535;
       s.dx = 0;
       s.dy = 0;
@@ -265,7 +288,13 @@
           s.search_cost[oy + 2][ox + 2] = e;
         end
       end
+      s.stopped = early_stop(s.search_cost, cfg.refine_en);
       choose_offset(s.search_cost, cfg.refine_en, cfg.subpel_en, s.dx, s.dy, s.sx, s.sy);
+      if (s.stopped) begin
+        int dx, dy, sx, sy;
+        search_offset(s.search_cost, cfg.refine_en, cfg.subpel_en, dx, dy, sx, sy);
+        s.stop_moved = (dx != 0 || dy != 0 || sx != 0 || sy != 0);
+      end
 
       // Bi-prediction against the original
       s.p1x_refined = c.p1x + 16 * s.dx + s.sx;
--- a/tb/cme_stimulus.sv
+++ b/tb/cme_stimulus.sv
@@ -111,6 +111,15 @@
       return w;
     endfunction
 
+    // The same picture with fresh noise, as the other list sees it
+    function window_image noisy_copy(window_image source, int noise);
+      window_image w = new();
+      for (int y = 0; y < w.rows; y++)
+        for (int x = 0; x < w.columns; x++)
+          w.sample[y][x] = clamp8(int'(source.sample[y][x]) + rng.range(-noise, noise));
+      return w;
+    endfunction
+
     function window_image flat_image(int value);
       window_image w = new();
       for (int y = 0; y < w.rows; y++)
@@ -285,6 +294,16 @@
       c.mvd_y = rng.chance(5) ? rng.range(-32768, 32767) : rng.range(-40, 40);
       return c;
     endfunction
+
+    // List 0 within a quarter sample of list 1, which on windows of one
+    // smooth picture often makes E(0, 0) small enough for the early stop,
+    // while the search without it would take a sub-pel step back
+    function candidate_t matched_candidate(bit last);
+      candidate_t c = random_candidate(last);
+      c.p0x = c.p1x + rng.range(-4, 4);
+      c.p0y = c.p1y + rng.range(-4, 4);
+      return c;
+    endfunction
   endclass
 
 endpackage
--- a/tb/cervera_me_tb.sv
+++ b/tb/cervera_me_tb.sv
@@ -54,6 +54,10 @@
   real fill_phase_ns = 0.3;
   real min_reset_ns = 12.0;
   string kind_name = "both";
+  // +then=TEST runs TEST after the first test has finished and the block is
+  // idle, with its own random sequence (+then_seed, else the run's seed)
+  string then_name = "";
+  int then_seed = -1;
 
   // Inputs change after each edge by these, so that zero-delay netlists
   // with clock buffers never see an input move in the edge's own time step.
@@ -228,16 +232,23 @@
   int short_seen = 0;
   int no_block_seen = 0;
   int bad_seen = 0;
+  int stopped_seen = 0;
+  int stops_moved = 0;
   int late_transfers[3] = '{0, 0, 0};
 
+  // Matched results by candidate serial, for tests that check their own cases
+  bit [63:0] result_log[int];
+  score_t score_log[int];
+
   // Sub-pel classes that the subpel run must reach
-  localparam int CLASS_COUNT = 23;
+  localparam int CLASS_COUNT = 27;
   bit class_hit[CLASS_COUNT] = '{default: 0};
   string class_name[CLASS_COUNT] = '{
     "x fraction 0", "x fraction 3", "x fraction 8", "x fraction 12", "x fraction 15",
     "y fraction 0", "y fraction 3", "y fraction 8", "y fraction 12", "y fraction 15",
     "sx positive", "sx negative", "sx +8", "sx -8", "x carry", "x borrow", "x borrow at a word edge",
-    "sy positive", "sy negative", "sy +8", "sy -8", "y carry", "y borrow"};
+    "sy positive", "sy negative", "sy +8", "sy -8", "y carry", "y borrow",
+    "sx 0 short of 1", "sy 0 short of 1", "sx short of a step", "sy short of a step"};
 
   function automatic void classes_of(candidate_t c, score_t s, ref bit hit[CLASS_COUNT]);
     int fractions[5] = '{0, 3, 8, 12, 15};
@@ -262,6 +273,22 @@
     hit[20] = s.sy == -8;
     hit[21] = fy + s.sy >= 16;
     hit[22] = fy + s.sy < 0;
+
+    // |num| / den short of the next step by one or two, where a comparison
+    // of the divider that is off by a low bit shows; the subpel run, which
+    // checks the classes, keeps refine_en and subpel_en high
+    if (s.stopped) return;
+    for (int axis = 0; axis < 2; axis++) begin
+      int d = axis ? s.dy : s.dx;
+      int minus = axis ? s.search_cost[s.dy + 1][s.dx + 2] : s.search_cost[s.dy + 2][s.dx + 1];
+      int plus = axis ? s.search_cost[s.dy + 3][s.dx + 2] : s.search_cost[s.dy + 2][s.dx + 3];
+      int den;
+      int num;
+      if (abs_int(d) >= 2) continue;
+      den = minus + plus - 2 * s.search_cost[s.dy + 2][s.dx + 2];
+      num = 8 * abs_int(minus - plus);
+      if (den > 0 && num / den < 8 && (num / den + 1) * den - num <= 2) hit[(num / den == 0) ? 23 + axis : 25 + axis] = 1;
+    end
   endfunction
 
   function automatic void reset_release_queues();
@@ -380,6 +407,10 @@
             if (s.short_block) short_seen++;
             if (s.no_block) no_block_seen++;
             if (s.bad_l0 || s.bad_l1) bad_seen++;
+            if (s.stopped) stopped_seen++;
+            if (s.stop_moved) stops_moved++;
+            result_log[rec.serial] = result;
+            score_log[rec.serial] = s;
             classes_of(rec.fields, s, hit);
             foreach (hit[i]) if (hit[i]) class_hit[i] = 1;
           end
@@ -763,8 +794,18 @@
     join
   endtask
 
-  // Model self-test on hand-computed cases. With +selftest_break the gradient
-  // case expects sy = -3 instead of -2, and the run must end in BENCH FAIL.
+  // A window's block as an original. Unlike original_from it draws no random
+  // number, so the cases added for the early stop leave every test's
+  // stimulus as it was.
+  function automatic void block_of(window_image w, int x, int y, output byte unsigned original[16][16]);
+    for (int r = 0; r < 16; r++)
+      for (int c = 0; c < 16; c++)
+        original[r][c] = w.sample[y + r][x + c];
+  endfunction
+
+  // Model self-test on hand-computed cases. With +selftest_break the vertical
+  // gradient case at E(0, 0) = 256 expects sy = -3 instead of -2, and the run
+  // must end in BENCH FAIL.
   task automatic model_self_test();
     int failures = 0;
     bit break_case = $test$plusargs("selftest_break");
@@ -812,7 +853,8 @@
       failures++;
     end
 
-    // Vertical gradient 4y, list 1 at +3/16: E(0,dy) = 128 |4dy + 1|, sy = -2
+    // Vertical gradient 4y, list 1 at +3/16: E(0, 0) = 128 stops the search,
+    // so list 1 stays at +3/16 and every sample of the bi-prediction is 1 high
     for (int y = 0; y < rows.rows; y++)
       for (int x = 0; x < rows.columns; x++)
         rows.sample[y][x] = 4 * y;
@@ -820,31 +862,60 @@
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
+    block_of(rows, 40, 10, original);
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
-    maker.original_from(columns, 40, 20, 0, original);
-    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16 + 5, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
+        columns.sample[y][x] = (x < 64) ? 4 * x : 255;
+    block_of(columns, 40, 20, original);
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
@@ -865,6 +936,30 @@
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
@@ -989,7 +1084,10 @@
 
   // Tests
 
-  // Blocks of 1, 2 and 8 candidates back to back, configuration packets between some
+  // Blocks of 1, 2 and 8 candidates back to back, configuration packets
+  // between some. Every load carries one picture with its own noise, and a
+  // fifth of the candidates put list 0 within a quarter sample of list 1,
+  // so that the early stop takes part.
   task automatic test_workload();
     int generation = core_generation;
     bit sent;
@@ -1007,7 +1105,8 @@
       for (int b = 0; b < phase_blocks[phase]; b++) begin
         candidate_t list[$];
         bit [1:0] swap = (b == 0 && phase > 0) ? ((phase == 1) ? 2'b01 : 2'b10) : 2'b00;
-        for (int i = 0; i < phase_sizes[phase]; i++) list.push_back(maker.random_candidate(0));
+        for (int i = 0; i < phase_sizes[phase]; i++)
+          list.push_back(rng.chance(20) ? maker.matched_candidate(0) : maker.random_candidate(0));
         if (phase == 0 && b % 4 == 1) begin
           send(maker.config_packet(maker.random_config(), 2, 1), generation, sent);
         end
@@ -1047,8 +1146,16 @@
     end
     if (latency_samples == 0) fail("workload measured no latency");
     else $display("FIGURE latency_cycles %0d", max_latency);
+    report_stops();
+    if (stops_moved == 0) fail("workload: no early stop changed an offset");
   endtask
 
+  function automatic void report_stops();
+    $display("early stop: %0d of %0d candidates stopped (%0.1f%%)", stopped_seen, results_received,
+             (results_received > 0) ? 100.0 * stopped_seen / results_received : 0.0);
+    $display("early stop: %0d of the stopped candidates would have moved without the stop", stops_moved);
+  endfunction
+
   // Random traffic against long res_ready low periods
   task automatic test_backpressure();
     int generation = core_generation;
@@ -1067,7 +1174,7 @@
 
   // Swaps of each window and of both, with good and bad loads
   task automatic swap_round(int generation, bit [1:0] swap, load_kind_t kind0, load_kind_t kind1,
-                            output int stall);
+                            output int stall, input bit one_beat = 0);
     bit sent;
     int count_before = candidate_cycles_log.size();
     int before_swap = rng.range(2, 4);
@@ -1076,6 +1183,7 @@
         load_kind_t kind = (l == 0) ? kind0 : kind1;
         load_plan plan = new(maker.smooth_image(rng.range(4, 10), 3), kind);
         if (kind == LOAD_SHORT) plan.last_beat = rng.chance(30) ? 0 : rng.range(1, 510);
+        if (kind == LOAD_SHORT && one_beat) plan.last_beat = 0;
         if (kind == LOAD_LONG) plan.last_beat = rng.range(1, 24);
         if (kind == LOAD_DEST_CHANGE) plan.change_beat = rng.range(1, 511);
         if (l == 0) plans0.push_back(plan);
@@ -1120,6 +1228,12 @@
     swap_round(generation, 2'b11, LOAD_LONG, LOAD_SHORT, stall);
     fill_gap_percent = 20;
     swap_round(generation, 2'b11, LOAD_GOOD, LOAD_DEST_CHANGE, stall);
+
+    // Loads with fill_tlast on their first beat, each followed by a good one
+    swap_round(generation, 2'b01, LOAD_SHORT, LOAD_GOOD, stall, 1);
+    swap_round(generation, 2'b01, LOAD_GOOD, LOAD_GOOD, stall);
+    swap_round(generation, 2'b10, LOAD_GOOD, LOAD_SHORT, stall, 1);
+    swap_round(generation, 2'b10, LOAD_GOOD, LOAD_GOOD, stall);
     if (bad_seen == 0) fail("swap run saw no candidate on a bad window");
   endtask
 
@@ -1238,9 +1352,11 @@
     end
     send_block(generation, list, 2'b00, 9, 1, 0, sent);
 
-    // Random positions, kept when the model predicts a class not reached yet
+    // Random positions, kept when the model predicts a class not reached yet.
+    // Stopped candidates reach none, so the hunt may take twice as long as
+    // before the early stop.
     list.delete();
-    for (int attempt = 0; attempt < 4000; attempt++) begin
+    for (int attempt = 0; attempt < 8000 && predicted.sum() with (int'(item)) < CLASS_COUNT; attempt++) begin
       candidate_t c = maker.random_candidate(0);
       score_t s;
       bit hit[CLASS_COUNT];
@@ -1320,11 +1436,12 @@
     int uncovered = 2 * SEARCH_LANES;
     int attempts = 0;
     int kept = 0;
+    int skipped = 0;
     bit [1:0] swap = 2'b00;
     bit sent;
 
     foreach (covered[d, l]) covered[d][l] = 0;
-    while (attempts < 2400 && uncovered > 0) begin
+    while (attempts < 4000 && uncovered > 0) begin
       candidate_t c = maker.random_candidate(0);
       score_t exact;
       bit moves[2][SEARCH_LANES];
@@ -1349,7 +1466,15 @@
         c.p1y |= 1;
       end
 
+      // The alternating windows' low contrast stops many draws. A stop below
+      // 248 hides every lane's rounding, which moves E(0, 0) by 8 at most,
+      // so such a draw does not count as an attempt.
       exact = model.scorer.score(c, cfg, original, image, image, 0, 0);
+      if (attempts > 401 && exact.stopped && exact.search_cost[2][2] < 248 && skipped < 20000) begin
+        attempts--;
+        skipped++;
+        continue;
+      end
       rounding_lanes(model.scorer, c, cfg, image, exact, moves);
       foreach (moves[d, l]) if (moves[d][l] && covered[d][l] == 0) useful = 1;
       foreach (moves[d, l]) if (moves[d][l] && useful) covered[d][l]++;
@@ -1635,12 +1760,473 @@
     end
   endtask
 
+  // Early stop cases on windows built for them. A site is a 24 by 24 patch
+  // around one position that both lists take. E counts even rows only, so we
+  // fill list 1's odd rows (counted from the candidate's) with list 0 moved
+  // by the site's shift plus noise of one step, which keeps E(shift) small,
+  // and raise its even rows until E(0, 0) is the site's target. A twin copies
+  // its site's patches and takes E(0, 0) one higher. Columns 0 to 24 and rows
+  // 49 to 63 are equal in both windows. Sites of target 0 are placed there
+  // where the search without the stop would take a sub-pel step. To make that
+  // likely, list 1's column next to the block that E(0, 0) does not read
+  // (left for skew -1, right for 1) is taken to the end of the sample range.
+  typedef struct {
+    int x;
+    int y;
+    int fraction_x;
+    int fraction_y;
+    int shift_x;
+    int shift_y;
+    int target;
+    int twin_of;
+    int skew;
+  } stop_site_t;
+
+  stop_site_t stop_sites[$];
+  window_image stop_window[2];
+  int stop_serial = 0;
+
+  function automatic candidate_t site_candidate(int index, int mvd_x = 0);
+    return site_candidate_of(stop_sites[index], mvd_x);
+  endfunction
+
+  function automatic candidate_t site_candidate_of(stop_site_t site, int mvd_x = 0);
+    candidate_t c;
+    c.last = 0;
+    c.p0x = 16 * site.x + site.fraction_x;
+    c.p0y = 16 * site.y + site.fraction_y;
+    c.p1x = c.p0x;
+    c.p1y = c.p0y;
+    c.mvd_x = mvd_x;
+    c.mvd_y = 0;
+    return c;
+  endfunction
+
+  function automatic void copy_patch(window_image w, stop_site_t from, stop_site_t to);
+    for (int k = -3; k <= 20; k++)
+      for (int j = -3; j <= 20; j++)
+        w.sample[to.y + k][to.x + j] = w.sample[from.y + k][from.x + j];
+  endfunction
+
+  function automatic int centre_cost(window_image w0, window_image w1, candidate_t c);
+    int e = 0;
+    for (int r = 0; r < 16; r += 2)
+      for (int col = 0; col < 16; col++)
+        e += abs_int(model.scorer.predict(w0, c.p0x, c.p0y, r, col) - model.scorer.predict(w1, c.p1x, c.p1y, r, col));
+    return e;
+  endfunction
+
+  // Raise list 1's samples on the even rows one step at a time, undoing a
+  // step that overshoots. A fractional column weight moves E by 0 to 2 per
+  // step, and column 0's samples, read by one prediction only, settle it.
+  function automatic int tune_centre(window_image w0, window_image w1, stop_site_t site, candidate_t c);
+    int e = centre_cost(w0, w1, c);
+    for (int step = 0; step < 20000 && e < site.target; step++) begin
+      int k = step % 128;
+      int y = site.y + 2 * (k / 16);
+      int x = site.x + k % 16;
+      if (w1.sample[y][x] == 255) continue;
+      w1.sample[y][x]++;
+      e = centre_cost(w0, w1, c);
+      if (e > site.target) begin
+        w1.sample[y][x]--;
+        e = centre_cost(w0, w1, c);
+      end
+    end
+    return e;
+  endfunction
+
+  function automatic stop_site_t placed_site(window_image w0, window_image w1, stop_site_t site, int last_row);
+    cme_scorer no_stop = new();
+    byte unsigned original[16][16];
+    config_t cfg = reset_config();
+    no_stop.no_early_stop = 1;
+    for (int y = site.y; y <= last_row; y++)
+      for (int x = 3; x <= 5; x++) begin
+        int column = (site.skew < 0) ? x - 1 : x + 16 + ((site.fraction_x > 0) ? 1 : 0);
+        byte unsigned kept[17];
+        score_t s;
+        site.x = x;
+        site.y = y;
+        for (int k = 0; k <= 16; k++) begin
+          kept[k] = w1.sample[y + k][column];
+          if (site.skew != 0) w1.sample[y + k][column] = (w0.sample[y + k][column] < 128) ? 255 : 0;
+        end
+        s = no_stop.score(site_candidate_of(site), cfg, original, w0, w1, 0, 0);
+        if (s.search_cost[2][2] == 0 && (s.sx != 0 || s.sy != 0)) return site;
+        for (int k = 0; k <= 16; k++) w1.sample[y + k][column] = kept[k];
+      end
+    return site;
+  endfunction
+
+  function automatic void build_stop_windows();
+    window_image w0 = maker.smooth_image(4, 4, 30, 225);
+    window_image w1 = new();
+    load_plan plan0;
+    load_plan plan1;
+    stop_sites = '{
+      '{x: 28, y: 4, fraction_x: 0, fraction_y: 0, shift_x: 1, shift_y: 1, target: 255, twin_of: -1, skew: 0},
+      '{x: 52, y: 4, fraction_x: 0, fraction_y: 0, shift_x: 1, shift_y: 1, target: 256, twin_of: 0, skew: 0},
+      '{x: 76, y: 4, fraction_x: 5, fraction_y: 0, shift_x: -1, shift_y: 1, target: 255, twin_of: -1, skew: 0},
+      '{x: 100, y: 4, fraction_x: 5, fraction_y: 0, shift_x: -1, shift_y: 1, target: 256, twin_of: 2, skew: 0},
+      '{x: 28, y: 28, fraction_x: 0, fraction_y: 0, shift_x: 0, shift_y: -1, target: 255, twin_of: -1, skew: 0},
+      '{x: 52, y: 28, fraction_x: 0, fraction_y: 0, shift_x: 0, shift_y: -1, target: 256, twin_of: 4, skew: 0},
+      '{x: 76, y: 28, fraction_x: 11, fraction_y: 0, shift_x: 2, shift_y: 1, target: 255, twin_of: -1, skew: 0},
+      '{x: 100, y: 28, fraction_x: 11, fraction_y: 0, shift_x: 2, shift_y: 1, target: 256, twin_of: 6, skew: 0},
+      '{x: 3, y: 3, fraction_x: 0, fraction_y: 0, shift_x: 0, shift_y: 0, target: 0, twin_of: -1, skew: -1},
+      '{x: 3, y: 30, fraction_x: 9, fraction_y: 5, shift_x: 0, shift_y: 0, target: 0, twin_of: -1, skew: 1}};
+
+    foreach (stop_sites[i])
+      if (stop_sites[i].twin_of >= 0) copy_patch(w0, stop_sites[stop_sites[i].twin_of], stop_sites[i]);
+    w1.copy_from(w0);
+    foreach (stop_sites[i]) begin
+      stop_site_t site = stop_sites[i];
+      if (site.twin_of >= 0) begin
+        copy_patch(w1, stop_sites[site.twin_of], site);
+      end else if (site.shift_x != 0 || site.shift_y != 0) begin
+        for (int k = -3; k <= 20; k += 2)
+          for (int j = -3; j <= 20; j++)
+            w1.sample[site.y + k][site.x + j] =
+              maker.clamp8(int'(w0.sample[site.y + k - site.shift_y][site.x + j - site.shift_x]) + rng.range(-1, 1));
+      end
+      if (site.target > 0) void'(tune_centre(w0, w1, site, site_candidate(i)));
+    end
+
+    // Skewed columns stay clear of the outside candidates' rows
+    stop_sites[8] = placed_site(w0, w1, stop_sites[8], 10);
+    stop_sites[9] = placed_site(w0, w1, stop_sites[9], 44);
+
+    stop_window[0] = w0;
+    stop_window[1] = w1;
+    plan0 = new(w0);
+    plan1 = new(w1);
+    plans0.push_back(plan0);
+    plans1.push_back(plan1);
+  endfunction
+
+  // Every site must have E(0, 0) at its target, a lower E elsewhere where
+  // the target is above 0, and a stop exactly when the target is below 256.
+  task automatic check_stop_sites(cme_scorer no_stop);
+    byte unsigned original[16][16];
+    config_t cfg = reset_config();
+    maker.fill_original(original, 128);
+    foreach (stop_sites[i]) begin
+      candidate_t c = site_candidate(i);
+      score_t now = model.scorer.score(c, cfg, original, stop_window[0], stop_window[1], 0, 0);
+      score_t unstopped = no_stop.score(c, cfg, original, stop_window[0], stop_window[1], 0, 0);
+      int lowest = -1;
+      int lowest_x = 0;
+      int lowest_y = 0;
+      foreach (now.search_cost[dy, dx])
+        if (!(dx == 2 && dy == 2) && (lowest < 0 || now.search_cost[dy][dx] < lowest)) begin
+          lowest = now.search_cost[dy][dx];
+          lowest_x = dx - 2;
+          lowest_y = dy - 2;
+        end
+      $display("early_stop: site %0d E(0,0) %0d, lowest other E %0d at (%0d,%0d), %s, release 1.1 gives (%0d,%0d) (%0d,%0d), now (%0d,%0d) (%0d,%0d)",
+               i, now.search_cost[2][2], lowest, lowest_x, lowest_y, now.stopped ? "stopped" : "not stopped",
+               unstopped.dx, unstopped.dy, unstopped.sx, unstopped.sy, now.dx, now.dy, now.sx, now.sy);
+      if (now.search_cost[2][2] != stop_sites[i].target)
+        fail($sformatf("early_stop: site %0d has E(0,0) = %0d, not %0d", i, now.search_cost[2][2], stop_sites[i].target));
+      if (stop_sites[i].target > 0 && lowest >= now.search_cost[2][2])
+        fail($sformatf("early_stop: site %0d has no offset with E below E(0,0) = %0d", i, now.search_cost[2][2]));
+      if (now.stopped != (stop_sites[i].target < 256))
+        fail($sformatf("early_stop: site %0d stopped %0d at E(0,0) = %0d", i, now.stopped, now.search_cost[2][2]));
+      if (stop_sites[i].target > 0 && unstopped.dx == 0 && unstopped.dy == 0)
+        fail($sformatf("early_stop: site %0d refines to (0,0), so the stop changes no offset", i));
+      if (stop_sites[i].target == 0 && unstopped.sx == 0 && unstopped.sy == 0)
+        fail($sformatf("early_stop: site %0d takes no sub-pel step without the stop", i));
+    end
+  endtask
+
+  // Block header with a given original
+  task automatic stop_header(int generation, byte unsigned original[16][16], int beats, output bit sent);
+    int slot;
+    job_packet p;
+    sent = 0;
+    take_slot(generation, slot);
+    if (slot < 0) return;
+    p = maker.block_packet(next_tag, slot, 0, 0, null, 0, 0, 0, beats, 1);
+    for (int k = 1; k < beats && k <= 8; k++)
+      for (int m = 0; m < 2; m++)
+        for (int col = 0; col < 16; col++)
+          p.beat[k][8 * (16 * m + col) +: 8] = original[2 * (k - 1) + m][col];
+    next_tag = (next_tag + 1) % 256;
+    send(p, generation, sent);
+  endtask
+
+  // Expected stop of each candidate sent (-1 for an invalid one), by serial
+  int stop_expected[int];
+  string stop_case[int];
+
+  task automatic stop_candidate(int generation, candidate_t c, bit last, int expect_stop, string name,
+                                output int serial);
+    bit sent;
+    c.last = last;
+    serial = stop_serial++;
+    stop_expected[serial] = expect_stop;
+    stop_case[serial] = name;
+    send(maker.candidate_packet(c, 1, 1), generation, sent);
+  endtask
+
+  task automatic stop_config(int generation, config_t cfg);
+    bit sent;
+    send(maker.config_packet(cfg, 2, 1), generation, sent);
+  endtask
+
+  function automatic void original_near(candidate_t c, output byte unsigned original[16][16]);
+    maker.original_from(stop_window[0], c.p0x >> 4, c.p0y >> 4, 3, original);
+  endfunction
+
+  // The bi-prediction of a score, as an original it matches exactly
+  function automatic void original_of(candidate_t c, score_t s, output byte unsigned original[16][16]);
+    for (int r = 0; r < 16; r++)
+      for (int col = 0; col < 16; col++)
+        original[r][col] = (model.scorer.predict(stop_window[0], c.p0x, c.p0y, r, col)
+                            + model.scorer.predict(stop_window[1], s.p1x_refined, s.p1y_refined, r, col) + 1) >> 1;
+  endfunction
+
+  function automatic string numbers(int values[$]);
+    string text = "";
+    foreach (values[i]) text = {text, (i > 0) ? " " : "", $sformatf("%0d", values[i])};
+    return text;
+  endfunction
+
+  // Index of the strictly lowest cost, -1 on a tie
+  function automatic int lowest_of(int distortion[$], int rate[$]);
+    int best = 0;
+    bit tie = 0;
+    for (int i = 1; i < distortion.size(); i++) begin
+      if (distortion[i] + rate[i] < distortion[best] + rate[best]) begin
+        best = i;
+        tie = 0;
+      end else if (distortion[i] + rate[i] == distortion[best] + rate[best]) tie = 1;
+    end
+    return tie ? -1 : best;
+  endfunction
+
+  // Rate terms under which candidate want_now is the block's best, and
+  // want_before is under release 1.1's scoring, both without a tie
+  function automatic bit pick_rates(int now[$], int earlier[$], int want_now, int want_before, ref int rate[$]);
+    for (int attempt = 0; attempt < 20000; attempt++) begin
+      rate.delete();
+      foreach (now[i]) rate.push_back((attempt == 0) ? 0 : rng.range(0, 255));
+      if (lowest_of(now, rate) == want_now && lowest_of(earlier, rate) == want_before) return 1;
+    end
+    return 0;
+  endfunction
+
+  // A block whose best index the stop moves. The original is list 0 and
+  // list 1 averaged at the key candidate's refined position of release 1.1,
+  // or at its initial one (from_stop), and the rate table, with lambda 1,
+  // sets each candidate's rate term through mvd_x.
+  int best_checks_serial[$];
+  int best_checks_want[$];
+
+  task automatic stop_best_block(int generation, cme_scorer no_stop, int sites[$], int key, bit from_stop,
+                                 int want_now, int want_before, string name);
+    byte unsigned original[16][16];
+    config_t plain = reset_config();
+    config_t cfg = reset_config();
+    int now[$];
+    int earlier[$];
+    int rate[$];
+    int serial;
+    bit sent;
+    cme_scorer key_scorer = from_stop ? model.scorer : no_stop;
+    score_t key_score = key_scorer.score(site_candidate(sites[key]), plain, original,
+                                         stop_window[0], stop_window[1], 0, 0);
+    original_of(site_candidate(sites[key]), key_score, original);
+    foreach (sites[i]) begin
+      candidate_t c = site_candidate(sites[i]);
+      score_t s = model.scorer.score(c, plain, original, stop_window[0], stop_window[1], 0, 0);
+      now.push_back(s.distortion);
+      s = no_stop.score(c, plain, original, stop_window[0], stop_window[1], 0, 0);
+      earlier.push_back(s.distortion);
+    end
+    if (!pick_rates(now, earlier, want_now, want_before, rate)) begin
+      fail($sformatf("early_stop: %s: no rate table gives best %0d, and %0d without the stop (D %s, without %s)",
+                     name, want_now, want_before, numbers(now), numbers(earlier)));
+      return;
+    end
+    $display("early_stop: %s: D %s, without the stop %s, rate terms %s, best %0d, without the stop %0d",
+             name, numbers(now), numbers(earlier), numbers(rate), want_now, want_before);
+    cfg.lambda = 256;
+    foreach (rate[i]) cfg.rate[i + 1] = rate[i];
+    stop_config(generation, cfg);
+    stop_header(generation, original, 9, sent);
+    foreach (sites[i]) begin
+      int expect_stop = (stop_sites[sites[i]].target < 256) ? 1 : 0;
+      stop_candidate(generation, site_candidate(sites[i], i + 1), i == sites.size() - 1, expect_stop,
+                     $sformatf("%s candidate %0d", name, i), serial);
+    end
+    best_checks_serial.push_back(serial);
+    best_checks_want.push_back(want_now);
+  endtask
+
+  // Candidates that would stop if they were valid
+  function automatic bit would_stop(candidate_t c);
+    byte unsigned original[16][16];
+    score_t s;
+    if (is_outside(c)) return centre_cost(stop_window[0], stop_window[1], c) < 256;
+    maker.fill_original(original, 128);
+    s = model.scorer.score(c, reset_config(), original, stop_window[0], stop_window[1], 0, 0);
+    return s.stopped;
+  endfunction
+
+  task automatic test_early_stop();
+    int generation = core_generation;
+    int first_serial = model.candidate_serial;
+    int results_before = results_received;
+    int stopped_before = stopped_seen;
+    int moved_before = stops_moved;
+    int stops_wanted = 0;
+    cme_scorer no_stop = new();
+    byte unsigned original[16][16];
+    config_t plain = reset_config();
+    config_t cfg;
+    candidate_t outside[$];
+    candidate_t c;
+    int serial;
+    bit sent;
+    res_mode = 0;
+    no_stop.no_early_stop = 1;
+    stop_serial = first_serial;
+    wait_windows(4000);
+    check_stop_sites(no_stop);
+
+    // Each site once, stopped and not stopped in turn
+    stop_config(generation, plain);
+    original_near(site_candidate(0), original);
+    stop_header(generation, original, 9, sent);
+    foreach (stop_sites[i])
+      stop_candidate(generation, site_candidate(i, i), i == stop_sites.size() - 1,
+                     (stop_sites[i].target < 256) ? 1 : 0, $sformatf("site %0d", i), serial);
+
+    // Configuration packets between stopped and other candidates: sub-pel
+    // off, refinement off and back
+    original_near(site_candidate(2), original);
+    stop_header(generation, original, 9, sent);
+    stop_candidate(generation, site_candidate(2), 0, 1, "stop before a configuration", serial);
+    cfg = maker.random_config();
+    cfg.refine_en = 1;
+    cfg.subpel_en = 0;
+    stop_config(generation, cfg);
+    stop_candidate(generation, site_candidate(3, 3), 0, 0, "sub-pel off, E(0,0) 256", serial);
+    stop_candidate(generation, site_candidate(0, 1), 0, 1, "sub-pel off, E(0,0) 255", serial);
+    stop_candidate(generation, site_candidate(8, 2), 0, 1, "sub-pel off, E(0,0) 0", serial);
+    cfg.refine_en = 0;
+    cfg.subpel_en = 1;
+    stop_config(generation, cfg);
+    stop_candidate(generation, site_candidate(1, 4), 0, 0, "refinement off, E(0,0) 256", serial);
+    stop_candidate(generation, site_candidate(9, 5), 0, 0, "refinement off, E(0,0) 0", serial);
+    stop_candidate(generation, site_candidate(4, 6), 0, 0, "refinement off, E(0,0) 255", serial);
+    stop_config(generation, plain);
+    stop_candidate(generation, site_candidate(7), 0, 0, "after a configuration, E(0,0) 256", serial);
+    stop_candidate(generation, site_candidate(4), 1, 1, "after a configuration, E(0,0) 255", serial);
+
+    // Best index: the last candidate stopped and an earlier one best, then
+    // an earlier one stopped that release 1.1 would have chosen, then a
+    // stop that makes its candidate the best
+    stop_best_block(generation, no_stop, '{1, 0}, 1, 0, 0, 1, "last stopped");
+    stop_best_block(generation, no_stop, '{2, 3}, 0, 0, 1, 0, "first stopped");
+    stop_best_block(generation, no_stop, '{5, 4, 5}, 1, 0, 2, 1, "middle stopped");
+    stop_best_block(generation, no_stop, '{7, 6}, 1, 1, 1, 0, "stop the best");
+
+    // Twelve candidates, so that both best indices have bit 3 set
+    stop_best_block(generation, no_stop, '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0}, 11, 0, 10, 11, "twelve candidates");
+
+    // Outside candidates whose centre would stop, among valid ones and alone
+    outside.push_back('{last: 0, p0x: 2 * 16 + 4, p0y: 29 * 16 + 7, p1x: 2 * 16 + 4, p1y: 29 * 16 + 7, mvd_x: 0, mvd_y: 0});
+    outside.push_back('{last: 0, p0x: 3 * 16, p0y: 46 * 16 + 2, p1x: 3 * 16, p1y: 46 * 16 + 2, mvd_x: 0, mvd_y: 0});
+    outside.push_back('{last: 0, p0x: 109 * 16 + 3, p0y: 46 * 16, p1x: 109 * 16 + 3, p1y: 46 * 16, mvd_x: 0, mvd_y: 0});
+    foreach (outside[i])
+      if (!would_stop(outside[i])) fail($sformatf("early_stop: outside candidate %0d would not stop", i));
+    stop_config(generation, plain);
+    original_near(site_candidate(8), original);
+    stop_header(generation, original, 9, sent);
+    stop_candidate(generation, outside[0], 0, -1, "outside, left", serial);
+    stop_candidate(generation, site_candidate(8), 0, 1, "valid among outside", serial);
+    stop_candidate(generation, outside[1], 0, -1, "outside, bottom", serial);
+    c = '{last: 0, p0x: 112 * 16, p0y: 20 * 16, p1x: 108 * 16, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
+    stop_candidate(generation, c, 0, -1, "list 0 outside", serial);
+    stop_candidate(generation, site_candidate(1), 0, 0, "valid among outside", serial);
+    stop_candidate(generation, outside[2], 1, -1, "outside, last", serial);
+    stop_header(generation, original, 9, sent);
+    stop_candidate(generation, outside[0], 0, -1, "outside only", serial);
+    stop_candidate(generation, outside[2], 1, -1, "outside only, last", serial);
+
+    // A short block, then candidates with no block open
+    if (!would_stop(site_candidate(0)) || !would_stop(site_candidate(8))) fail("early_stop: short block cases would not stop");
+    stop_header(generation, original, 5, sent);
+    stop_candidate(generation, site_candidate(8), 0, -1, "short block, E(0,0) 0", serial);
+    stop_candidate(generation, site_candidate(0), 0, -1, "short block, E(0,0) 255", serial);
+    stop_candidate(generation, site_candidate(1), 1, -1, "short block, last", serial);
+    stop_candidate(generation, site_candidate(8), 0, -1, "no block, E(0,0) 0", serial);
+    stop_candidate(generation, site_candidate(2), 1, -1, "no block, E(0,0) 255, last", serial);
+    stop_candidate(generation, outside[0], 0, -1, "no block, outside", serial);
+    original_near(site_candidate(9), original);
+    stop_header(generation, original, 9, sent);
+    stop_candidate(generation, site_candidate(9), 1, 1, "after no block", serial);
+    wait_idle(20000);
+
+    // Each case as built, as seen at the result port
+    foreach (stop_expected[k]) begin
+      if (!result_log.exists(k)) begin
+        fail($sformatf("early_stop: no matching result for %s", stop_case[k]));
+        continue;
+      end
+      if (stop_expected[k] < 0 && score_log[k].valid)
+        fail($sformatf("early_stop: %s returned valid", stop_case[k]));
+      if (stop_expected[k] >= 0 && !score_log[k].valid)
+        fail($sformatf("early_stop: %s returned invalid", stop_case[k]));
+      if (stop_expected[k] >= 0 && score_log[k].stopped != stop_expected[k][0])
+        fail($sformatf("early_stop: %s stopped %0d", stop_case[k], score_log[k].stopped));
+      if (stop_expected[k] == 1) stops_wanted++;
+    end
+    foreach (best_checks_serial[i]) begin
+      int k = best_checks_serial[i];
+      if (result_log.exists(k) && result_log[k][12:9] != best_checks_want[i])
+        fail($sformatf("early_stop: %s has best index %0d, not %0d", stop_case[k], result_log[k][12:9], best_checks_want[i]));
+    end
+    if (stop_serial - first_serial != stop_expected.size() || results_received - results_before != stop_serial - first_serial)
+      fail($sformatf("early_stop: %0d candidates sent, %0d results", stop_serial - first_serial,
+                     results_received - results_before));
+    $display("early_stop: %0d of this test's %0d candidates stopped, %0d built to stop; %0d would have moved without the stop",
+             stopped_seen - stopped_before, results_received - results_before, stops_wanted, stops_moved - moved_before);
+    if (stopped_seen - stopped_before != stops_wanted)
+      fail($sformatf("early_stop: %0d candidates stopped, %0d built to stop", stopped_seen - stopped_before, stops_wanted));
+    report_stops();
+  endtask
+
+  // The second test of a run, once the first has finished and the block is
+  // idle. It starts as a run of its own does, so that its stimulus is that
+  // of +test=NAME +seed=N alone, but for the fill clock's phase.
+  task automatic then_test();
+    if (then_name != "early_stop") begin
+      fail({"unknown second test ", then_name});
+      return;
+    end
+    if (then_seed < 0) then_seed = seed;
+    $display("cervera_me_tb: then test %s seed %0d at core cycle %0d", then_name, then_seed, core_cycle);
+    if (plans0.size() > 0 || plans1.size() > 0)
+      fail($sformatf("%s left %0d and %0d window loads unused", test_name, plans0.size(), plans1.size()));
+    plans0.delete();
+    plans1.delete();
+    res_mode = 0;
+    job_gap_percent = 0;
+    fill_gap_percent = 0;
+    start_test(then_name, then_seed);
+    test_early_stop();
+    wait_idle(20000);
+  endtask
+
   // Windows that the first loads after the power-on reset carry
   window_image shared_image;
   int shared_rect[$];
 
-  task automatic prepare_test();
-    case (test_name)
+  task automatic prepare_test(string name);
+    case (name)
       "edges": shared_image = maker.smooth_image(5, 2);
       "subpel": shared_image = maker.plateau_image(shared_rect);
       default: shared_image = null;
@@ -1651,6 +2237,45 @@
       plans0.push_back(plan0);
       plans1.push_back(plan1);
     end
+
+    // The workload's first loads and both of its swaps
+    if (name == "workload") begin
+      window_image scene = maker.smooth_image(rng.range(8, 16), 1);
+      for (int k = 0; k < 2; k++) begin
+        load_plan plan0 = new(maker.noisy_copy(scene, 1));
+        load_plan plan1 = new(maker.noisy_copy(scene, 1));
+        plans0.push_back(plan0);
+        plans1.push_back(plan1);
+      end
+    end
+    if (name == "early_stop") build_stop_windows();
+  endtask
+
+  // The start of a test: its own random sequence, the model's self-test,
+  // its windows, and both resets from low (at once, clear of the clocks'
+  // edges, unless they are low from power-on), released in a random order.
+  // The windows are the first loads after the reset.
+  task automatic start_test(string name, int test_seed);
+    rng = new(longint'(test_seed) * 1000 + longint'(name.len()));
+    maker = new(rng);
+    model_self_test();
+    reset_release_queues();
+    prepare_test(name);
+
+    if (core_rst_n || fill_rst_n) #(clear_of_edges(0.0));
+    core_rst_n = 0;
+    fill_rst_n = 0;
+    #(clear_of_edges(24.0 * core_period_ns));
+    if (rng.chance(50)) begin
+      core_rst_n = 1;
+      #(clear_of_edges(rng.range(1, 7) * 0.31));
+      fill_rst_n = 1;
+    end else begin
+      fill_rst_n = 1;
+      #(clear_of_edges(rng.range(1, 7) * 0.31));
+      core_rst_n = 1;
+    end
+    core_wait(4);
   endtask
 
   // Ports before the reset has acted, which show the start state
@@ -1675,33 +2300,18 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("kind=%s", kind_name));
+    void'($value$plusargs("then=%s", then_name));
+    void'($value$plusargs("then_seed=%d", then_seed));
     trace = $test$plusargs("trace");
     void'($value$plusargs("period_ns=%f", core_period_ns));
-    rng = new(longint'(seed) * 1000 + longint'(test_name.len()));
     idle_rng = new(longint'(seed) * 1000 + 999);
-    maker = new(rng);
     model = new();
     min_reset_ns = ((16.0 * core_period_ns > 8.0 * fill_period_ns) ? 16.0 * core_period_ns : 8.0 * fill_period_ns) + 0.05;
     $display("cervera_me_tb: test %s seed %0d core period %0.4f ns fill period %0.3f ns fill phase %0.2f ns",
              test_name, seed, core_period_ns, fill_period_ns, fill_phase_ns);
-    model_self_test();
-    reset_release_queues();
-    prepare_test();
 
     // Power-on reset from an unknown state
-    core_rst_n = 0;
-    fill_rst_n = 0;
-    #(clear_of_edges(24.0 * core_period_ns));
-    if (rng.chance(50)) begin
-      core_rst_n = 1;
-      #(clear_of_edges(rng.range(1, 7) * 0.31));
-      fill_rst_n = 1;
-    end else begin
-      fill_rst_n = 1;
-      #(clear_of_edges(rng.range(1, 7) * 0.31));
-      core_rst_n = 1;
-    end
-    core_wait(4);
+    start_test(test_name, seed);
 
     case (test_name)
       "workload": test_workload();
@@ -1715,10 +2325,12 @@
       "reset_fill": test_reset_alone(0);
       "reset_both": test_reset_both();
       "reset_handover": test_reset_handover();
+      "early_stop": test_early_stop();
       default: fail({"unknown test ", test_name});
     endcase
 
     wait_idle(20000);
+    if (then_name != "") then_test();
     $display("cervera_me_tb: %0d results checked, %0d candidates accepted, %0d loads, %0d resets, %0d cycles",
              model.results_checked, candidate_cycles_log.size(), loads_completed, resets_seen, core_cycle);
     if (resets_seen > 2)
