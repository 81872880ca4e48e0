// Cervera-ME reference model: packets, windows and the result of every candidate
package cme_model;

  // Result beat fields
  localparam int RES_TAG = 56;
  localparam int RES_INDEX = 52;
  localparam int RES_LAST = 51;
  localparam int RES_VALID = 50;
  localparam int RES_NO_BLOCK = 45;
  localparam int RES_SHORT_BLOCK = 46;
  localparam int RES_OUTSIDE = 47;
  localparam int RES_BAD_L0 = 48;
  localparam int RES_BAD_L1 = 49;
  localparam int RES_COST = 29;
  localparam int RES_DX = 26;
  localparam int RES_DY = 23;
  localparam int RES_SX = 18;
  localparam int RES_SY = 13;
  localparam int RES_BEST_INDEX = 9;
  localparam int RES_BEST_VALID = 8;

  localparam int WINDOW_ROWS = 64;
  localparam int WINDOW_COLUMNS = 128;
  localparam int LOAD_BEATS = 512;

  localparam int TYPE_CONFIG = 1;
  localparam int TYPE_BLOCK = 2;
  localparam int TYPE_CANDIDATE = 3;

  // Lane count and the cycle figures that follow from it. CME_LANES is set
  // only for the eight-lane derivative, whose top is cervera_me_l8.
`ifdef CME_LANES
  localparam int LANES = `CME_LANES;
`else
  localparam int LANES = 16;
`endif
  localparam bit EIGHT_LANES = LANES == 8;
  localparam bit SCHEDULE_KNOWN = LANES == 8 || LANES == 16;
  localparam int HALVES = EIGHT_LANES ? 2 : 1;
  localparam int CANDIDATE_INTERVAL = EIGHT_LANES ? 120 : 64;
  localparam int LATENCY_LIMIT = EIGHT_LANES ? 160 : 96;
  localparam int DONE_LATENCY = EIGHT_LANES ? 129 : 73;
  localparam int STORE_READ_FIRST = EIGHT_LANES ? 93 : 53;
  localparam int STORE_READ_LAST = EIGHT_LANES ? 123 : 67;
  localparam int ACCEPT_WINDOW = 14;

  // List 1 search lanes: lane l of half h holds column ix - 2 + l + LANES * h
  localparam int SEARCH_LANES = LANES + 4;

  function automatic int search_lane(int column, int dx);
    return column % LANES + dx + 2;
  endfunction

  function automatic int column_half(int column);
    return column / LANES;
  endfunction

  // One window's contents after a load, or a load plan
  class window_image;
    byte unsigned sample[WINDOW_ROWS][WINDOW_COLUMNS];
    bit bad;
    int epoch;
    int list;
    int ordinal;

    int rows = WINDOW_ROWS;
    int columns = WINDOW_COLUMNS;

    function new();
      bad = 0;
      epoch = 0;
      list = 0;
      ordinal = 0;
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < columns; x++)
          sample[y][x] = 0;
    endfunction

    function void copy_from(window_image other);
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < columns; x++)
          sample[y][x] = other.sample[y][x];
    endfunction

    function bit [127:0] beat_data(int beat);
      bit [127:0] data;
      int row = beat / 8;
      int column = 16 * (beat % 8);
      for (int i = 0; i < 16; i++) data[8*i +: 8] = sample[row][column + i];
      return data;
    endfunction
  endclass

  // Candidate fields as decoded from its beat
  typedef struct {
    bit last;
    int p0x;
    int p0y;
    int p1x;
    int p1y;
    int mvd_x;
    int mvd_y;
  } candidate_t;

  // Configuration as held when a candidate is accepted
  typedef struct {
    int lambda;
    bit refine_en;
    bit subpel_en;
    byte unsigned rate[32];
  } config_t;

  // What the scoring of one candidate gives, before the block's best
  class score_t;
    bit outside;
    bit bad_l0;
    bit bad_l1;
    bit no_block;
    bit short_block;
    bit valid;
    bit stopped;
    bit stop_moved;
    int cost;
    int dx;
    int dy;
    int sx;
    int sy;
    int search_cost[5][5];
    int distortion;
    int rate_term;
    int p1x_refined;
    int p1y_refined;
  endclass

  function automatic candidate_t decode_candidate(bit [255:0] beat);
    candidate_t c;
    c.last = beat[4];
    c.p0x = int'(beat[26:16]);
    c.p0y = int'(beat[41:32]);
    c.p1x = int'(beat[58:48]);
    c.p1y = int'(beat[73:64]);
    c.mvd_x = int'($signed(beat[95:80]));
    c.mvd_y = int'($signed(beat[111:96]));
    return c;
  endfunction

  function automatic bit [255:0] encode_candidate(candidate_t c);
    bit [255:0] beat = '0;
    beat[3:0] = TYPE_CANDIDATE;
    beat[4] = c.last;
    beat[26:16] = c.p0x[10:0];
    beat[41:32] = c.p0y[9:0];
    beat[58:48] = c.p1x[10:0];
    beat[73:64] = c.p1y[9:0];
    beat[95:80] = c.mvd_x[15:0];
    beat[111:96] = c.mvd_y[15:0];
    return beat;
  endfunction

  function automatic config_t reset_config();
    config_t c;
    c.lambda = 0;
    c.refine_en = 1;
    c.subpel_en = 1;
    foreach (c.rate[i]) c.rate[i] = 0;
    return c;
  endfunction

  function automatic bit is_outside(candidate_t c);
    if ((c.p0x >> 4) > 111) return 1;
    if ((c.p0y >> 4) > 47) return 1;
    if ((c.p1x >> 4) < 3 || (c.p1x >> 4) > 108) return 1;
    if ((c.p1y >> 4) < 3 || (c.p1y >> 4) > 44) return 1;
    return 0;
  endfunction

  function automatic int abs_int(int v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int sign_int(int v);
    return (v < 0) ? -1 : ((v > 0) ? 1 : 0);
  endfunction

  // Scoring of one candidate. The loop bounds are variables so that the
  // simulator keeps the loops instead of unrolling thousands of reads.
  class cme_scorer;
    int size = 16;
    int reach = 2;

    // Early stop below this E(0, 0); no_early_stop scores as release 1.1 did,
    // so that a test can show what the stop changes.
    int stop_below = 256;
    bit no_early_stop = 0;

    function bit early_stop(int search_cost[5][5], bit refine_en);
      return refine_en && !no_early_stop && search_cost[2][2] < stop_below;
    endfunction

    // Bilinear prediction of one sample; the caller keeps the reads inside the window
    function int predict(window_image w, int px, int py, int r, int c);
      return (exact_sum(w, px, py, r, c) + 128) >> 8;
    endfunction

    // The prediction before its rounding, 256 times the sample
    function int exact_sum(window_image w, int px, int py, int r, int c);
      int ix = px >>> 4;
      int fx = px & 15;
      int iy = py >>> 4;
      int fy = py & 15;
      int y = iy + r;
      int x = ix + c;
      int h0;
      int h1;
      if (x < 0 || x + 1 >= WINDOW_COLUMNS || y < 0 || y + 1 >= WINDOW_ROWS) begin
        $error("model: read outside the window at row %0d column %0d", y, x);
        return 0;
      end
      h0 = (16 - fx) * int'(w.sample[y][x]) + fx * int'(w.sample[y][x + 1]);
      h1 = (16 - fx) * int'(w.sample[y + 1][x]) + fx * int'(w.sample[y + 1][x + 1]);
      return (16 - fy) * h0 + fy * h1;
    endfunction

    // Sub-pel offset of one axis from three costs
    function int subpel_offset(int cost_minus, int cost_centre, int cost_plus);
      int num = 8 * (cost_minus - cost_plus);
      int den = cost_minus + cost_plus - 2 * cost_centre;
      if (den == 0) return 0;
      return sign_int(num) * (abs_int(num) / den);
    endfunction

    // Offsets as chosen, unless the search stops at its start
    function void choose_offset(int search_cost[5][5], bit refine_en, bit subpel_en,
                                          output int dx, output int dy, output int sx, output int sy);
      dx = 0;
      dy = 0;
      sx = 0;
      sy = 0;
      if (!early_stop(search_cost, refine_en)) search_offset(search_cost, refine_en, subpel_en, dx, dy, sx, sy);
    endfunction

    // Integer offset with the smallest key, then the sub-pel step, as release 1.1 chose them
    function void search_offset(int search_cost[5][5], bit refine_en, bit subpel_en,
                                          output int dx, output int dy, output int sx, output int sy);
      longint best_key = -1;
      dx = 0;
      dy = 0;
      sx = 0;
      sy = 0;
      if (!refine_en) return;
      for (int oy = -reach; oy <= reach; oy++) begin
        for (int ox = -reach; ox <= reach; ox++) begin
          longint key = longint'(search_cost[oy + 2][ox + 2]) * 256
                        + (abs_int(ox) + abs_int(oy)) * 32 + (oy + 2) * 5 + (ox + 2);
          if (best_key < 0 || key < best_key) begin
            best_key = key;
            dx = ox;
            dy = oy;
          end
        end
      end
      if (!subpel_en) return;
      if (abs_int(dx) < 2)
        sx = subpel_offset(search_cost[dy + 2][dx + 1], search_cost[dy + 2][dx + 2], search_cost[dy + 2][dx + 3]);
      if (abs_int(dy) < 2)
        sy = subpel_offset(search_cost[dy + 1][dx + 2], search_cost[dy + 2][dx + 2], search_cost[dy + 3][dx + 2]);
    endfunction

    function int rate_index(int v);
      int a = abs_int(v);
      return (a > 31) ? 31 : a;
    endfunction

    function int rate_term(config_t cfg, int mvd_x, int mvd_y);
      longint rate = longint'(cfg.rate[rate_index(mvd_x)]) + longint'(cfg.rate[rate_index(mvd_y)]);
      return int'((longint'(cfg.lambda) * rate + 128) >> 8);
    endfunction

    // Full scoring of one candidate; the statuses come from the caller's flags
    function score_t score(candidate_t c, config_t cfg, byte unsigned original[16][16],
                                     window_image w0, window_image w1,
                                     bit no_block, bit short_block);
      score_t s = new();
      int p0[16][16];
      longint total;
      s.no_block = no_block;
      s.short_block = short_block;
      s.outside = is_outside(c);
      s.bad_l0 = (w0 == null) ? 1'b0 : w0.bad;
      s.bad_l1 = (w1 == null) ? 1'b0 : w1.bad;
      s.valid = !(s.no_block || s.short_block || s.outside || s.bad_l0 || s.bad_l1);
      s.stopped = 0;
      s.stop_moved = 0;
      s.cost = 65535;
      s.dx = 0;
      s.dy = 0;
      s.sx = 0;
      s.sy = 0;
      s.distortion = 0;
      s.rate_term = 0;
      foreach (s.search_cost[i, j]) s.search_cost[i][j] = 0;
      if (!s.valid) return s;

      // List 0 prediction
      for (int r = 0; r < size; r++)
        for (int col = 0; col < size; col++)
          p0[r][col] = predict(w0, c.p0x, c.p0y, r, col);

      // Bilateral search on even rows
      for (int oy = -reach; oy <= reach; oy++) begin
        for (int ox = -reach; ox <= reach; ox++) begin
          int e = 0;
          for (int r = 0; r < size; r += 2)
            for (int col = 0; col < size; col++)
              e += abs_int(p0[r][col] - predict(w1, c.p1x + 16 * ox, c.p1y + 16 * oy, r, col));
          s.search_cost[oy + 2][ox + 2] = e;
        end
      end
      s.stopped = early_stop(s.search_cost, cfg.refine_en);
      choose_offset(s.search_cost, cfg.refine_en, cfg.subpel_en, s.dx, s.dy, s.sx, s.sy);
      if (s.stopped) begin
        int dx, dy, sx, sy;
        search_offset(s.search_cost, cfg.refine_en, cfg.subpel_en, dx, dy, sx, sy);
        s.stop_moved = (dx != 0 || dy != 0 || sx != 0 || sy != 0);
      end

      // Bi-prediction against the original
      s.p1x_refined = c.p1x + 16 * s.dx + s.sx;
      s.p1y_refined = c.p1y + 16 * s.dy + s.sy;
      for (int r = 0; r < size; r++) begin
        for (int col = 0; col < size; col++) begin
          int q1 = predict(w1, s.p1x_refined, s.p1y_refined, r, col);
          int b = (p0[r][col] + q1 + 1) >> 1;
          s.distortion += abs_int(int'(original[r][col]) - b);
        end
      end
      s.rate_term = rate_term(cfg, c.mvd_x, c.mvd_y);
      total = longint'(s.distortion) + longint'(s.rate_term);
      s.cost = (total > 65535) ? 65535 : int'(total);
      return s;
    endfunction

    // Result beat from a score and the block's fields
    function bit [63:0] result_beat(score_t s, int tag, int index, bit last,
                                              int best_index, bit best_valid);
      bit [63:0] beat = '0;
      beat[63:56] = tag[7:0];
      beat[55:52] = index[3:0];
      beat[RES_LAST] = last;
      beat[RES_VALID] = s.valid;
      beat[RES_NO_BLOCK] = s.no_block;
      beat[RES_SHORT_BLOCK] = s.short_block;
      beat[RES_OUTSIDE] = s.outside;
      beat[RES_BAD_L0] = s.bad_l0;
      beat[RES_BAD_L1] = s.bad_l1;
      beat[44:29] = s.cost[15:0];
      beat[28:26] = s.dx[2:0];
      beat[25:23] = s.dy[2:0];
      beat[22:18] = s.sx[4:0];
      beat[17:13] = s.sy[4:0];
      beat[12:9] = best_index[3:0];
      beat[RES_BEST_VALID] = best_valid;
      return beat;
    endfunction
  endclass

  function automatic string describe_result(bit [63:0] beat);
    return $sformatf("tag %0d index %0d last %0d valid %0d status %05b cost %0d d (%0d,%0d) s (%0d,%0d) best %0d/%0d low %02x",
                     beat[63:56], beat[55:52], beat[RES_LAST], beat[RES_VALID], beat[49:45], beat[44:29],
                     $signed(beat[28:26]), $signed(beat[25:23]), $signed(beat[22:18]), $signed(beat[17:13]),
                     beat[12:9], beat[RES_BEST_VALID], beat[7:0]);
  endfunction

  // Which loads a candidate reads: one choice, or two near a fill reset
  typedef struct {
    int epoch;
    int ordinal[2];
  } window_choice_t;

  class candidate_record;
    int serial;
    candidate_t fields;
    config_t cfg;
    byte unsigned original[16][16];
    bit no_block;
    bit short_block;
    int block_serial;
    int tag;
    int index;
    bit started;
    longint accept_cycle;
    window_choice_t choices[$];
    int slot;
  endclass

  class cme_model;
    cme_scorer scorer;

    // Configuration and job packet state
    config_t cfg;
    int packet_beat;
    int packet_type;
    bit [255:0] packet_header;
    config_t pending_cfg;
    byte unsigned slot_sample[8][16][16];

    // Block state
    bit block_open;
    bit block_short;
    int block_serial;
    int block_tag;
    int block_slot;
    int block_index;
    int block_count;

    // Windows as the core side numbers them
    int core_epoch;
    int swaps_since_epoch[2];
    int old_epoch;
    int old_swaps[2];
    longint ambiguous_until;

    // Windows as the fill side writes them
    int fill_epoch;
    bit fill_in_load;
    bit fill_dropping;
    int fill_beat_count;
    int fill_dest;
    window_image memory[2];
    window_image loads[$];

    // Results still to come, and the best of the block being checked
    candidate_record expected[$];
    int candidate_serial;
    int check_block;
    int check_best_cost;
    int check_best_index;
    bit check_best_valid;
    int results_checked;
    score_t matched_score;

    // Slots whose block still has its last result to come
    int slot_block[8];

    function new();
      scorer = new();
      memory[0] = new();
      memory[1] = new();
      core_epoch = 0;
      fill_epoch = 0;
      candidate_serial = 0;
      block_serial = 0;
      results_checked = 0;
      ambiguous_until = -1;
      old_epoch = 0;
      old_swaps[0] = 0;
      old_swaps[1] = 0;
      foreach (slot_sample[s, r, c]) slot_sample[s][r][c] = 0;
      clear_core();
      clear_fill();
    endfunction

    function void clear_core();
      cfg = reset_config();
      pending_cfg = reset_config();
      packet_beat = 0;
      packet_type = 0;
      packet_header = '0;
      block_open = 0;
      block_short = 0;
      block_tag = 0;
      block_slot = 0;
      block_index = 0;
      block_count = 0;
      swaps_since_epoch[0] = 0;
      swaps_since_epoch[1] = 0;
      expected.delete();
      check_block = -1;
      check_best_cost = 0;
      check_best_index = 0;
      check_best_valid = 0;
      foreach (slot_block[s]) slot_block[s] = -1;
    endfunction

    function void clear_fill();
      fill_in_load = 0;
      fill_dropping = 0;
      fill_beat_count = 0;
      fill_dest = 0;
    endfunction

    // Reset events, each at the edge where it takes effect in its domain

    function void core_reset_core_side();
      core_epoch++;
      clear_core();
    endfunction

    // Either reset discards the load in progress on the fill side.
    function void reset_fill_side();
      clear_fill();
      fill_epoch++;
    endfunction

    // A candidate that has not started may read the old or the reloaded windows.
    function void fill_reset_core_side(longint cycle, int margin);
      window_choice_t fresh;
      old_epoch = core_epoch;
      old_swaps = swaps_since_epoch;
      core_epoch++;
      swaps_since_epoch[0] = 0;
      swaps_since_epoch[1] = 0;
      fresh.epoch = core_epoch;
      fresh.ordinal[0] = 1;
      fresh.ordinal[1] = 1;
      foreach (expected[i])
        if (!expected[i].started) expected[i].choices.push_back(fresh);
      ambiguous_until = cycle + margin;
    endfunction

    // A fill reset seen while the last candidate still waits for its start
    // leaves it the reloaded windows alone; returns 1 when it did so.
    function bit fresh_windows_only();
      candidate_record rec = last_expected();
      if (rec == null || rec.started || rec.choices.size() < 2) return 0;
      while (rec.choices.size() > 1) void'(rec.choices.pop_front());
      return 1;
    endfunction

    // job_ready seen high: every candidate accepted before has started
    function void mark_started();
      foreach (expected[i]) expected[i].started = 1;
    endfunction

    function bit slot_busy(int slot);
      return slot_block[slot] >= 0;
    endfunction

    // One accepted job beat; returns a short note for the bench's own checks
    function string job_beat(bit [255:0] data, bit last, longint cycle,
                             output bit is_candidate, output bit [1:0] swap);
      string note = "";
      is_candidate = 0;
      swap = 2'b00;
      if (packet_beat == 0) begin
        packet_type = int'(data[3:0]);
        packet_header = data;
      end

      case (packet_type)
        TYPE_CONFIG: begin
          if (packet_beat == 0) begin
            pending_cfg.lambda = int'(data[31:16]);
            pending_cfg.refine_en = data[32];
            pending_cfg.subpel_en = data[33];
          end else if (packet_beat == 1) begin
            for (int i = 0; i < 32; i++) pending_cfg.rate[i] = data[8*i +: 8];
            cfg = pending_cfg;
          end
        end

        TYPE_BLOCK: begin
          if (packet_beat == 0) begin
            if (block_open) note = "block header while a block is open";
            block_serial++;
            block_open = 1;
            block_short = 1;
            block_tag = int'(data[23:16]);
            block_slot = int'(data[10:8]);
            block_index = 0;
            block_count = 0;
            if (slot_block[block_slot] >= 0) note = $sformatf("slot %0d rewritten before its last result", block_slot);
            slot_block[block_slot] = block_serial;
            if (data[4]) begin
              swaps_since_epoch[0]++;
              swap[0] = 1;
            end
            if (data[5]) begin
              swaps_since_epoch[1]++;
              swap[1] = 1;
            end
          end else if (packet_beat <= 8) begin
            for (int m = 0; m < 2; m++)
              for (int c = 0; c < 16; c++)
                slot_sample[block_slot][2 * (packet_beat - 1) + m][c] = data[8 * (16 * m + c) +: 8];
            if (packet_beat == 8) block_short = 0;
          end
        end

        TYPE_CANDIDATE: begin
          if (packet_beat == 0) begin
            candidate_record rec = new();
            window_choice_t choice;
            rec.serial = candidate_serial++;
            rec.fields = decode_candidate(data);
            rec.cfg = cfg;
            rec.accept_cycle = cycle;
            rec.started = 0;
            rec.no_block = !block_open;
            rec.slot = -1;
            choice.epoch = core_epoch;
            choice.ordinal[0] = swaps_since_epoch[0] + 1;
            choice.ordinal[1] = swaps_since_epoch[1] + 1;
            rec.choices.push_back(choice);
            if (cycle <= ambiguous_until) begin
              window_choice_t previous;
              previous.epoch = old_epoch;
              previous.ordinal[0] = old_swaps[0] + 1;
              previous.ordinal[1] = old_swaps[1] + 1;
              rec.choices.push_back(previous);
            end
            if (block_open) begin
              rec.block_serial = block_serial;
              rec.short_block = block_short;
              rec.tag = block_tag;
              rec.index = block_index;
              rec.slot = block_slot;
              rec.original = slot_sample[block_slot];
              block_index++;
              if (rec.fields.last) block_open = 0;
            end else begin
              rec.block_serial = -1;
              rec.short_block = 0;
              rec.tag = 0;
              rec.index = 0;
              foreach (rec.original[r, c]) rec.original[r][c] = 0;
            end
            expected.push_back(rec);
            is_candidate = 1;
          end
        end

        default: ;
      endcase

      packet_beat = last ? 0 : packet_beat + 1;
      return note;
    endfunction

    // One accepted fill beat; returns 1 with the load when a load ends
    function bit fill_beat(bit [127:0] data, bit last, bit dest, output window_image finished);
      finished = null;
      if (fill_dropping) begin
        if (last) fill_dropping = 0;
        return 0;
      end
      if (!fill_in_load) begin
        fill_in_load = 1;
        fill_beat_count = 0;
        fill_dest = int'(dest);
      end
      for (int i = 0; i < 16; i++)
        memory[fill_dest].sample[fill_beat_count / 8][16 * (fill_beat_count % 8) + i] = data[8*i +: 8];
      if (last || fill_beat_count == LOAD_BEATS - 1) begin
        finished = new();
        finished.copy_from(memory[fill_dest]);
        finished.bad = !(last && fill_beat_count == LOAD_BEATS - 1);
        finished.epoch = fill_epoch;
        finished.list = fill_dest;
        finished.ordinal = 1;
        foreach (loads[i])
          if (loads[i].epoch == fill_epoch && loads[i].list == fill_dest) finished.ordinal++;
        loads.push_back(finished);
        fill_in_load = 0;
        if (!last) fill_dropping = 1;
        return 1;
      end
      fill_beat_count++;
      return 0;
    endfunction

    function window_image find_load(int epoch, int list, int ordinal);
      foreach (loads[i])
        if (loads[i].epoch == epoch && loads[i].list == list && loads[i].ordinal == ordinal) return loads[i];
      return null;
    endfunction

    // Expected beat of a record under one window choice and the block state so far
    function bit predict_beat(candidate_record rec, window_choice_t choice,
                              output bit [63:0] beat, output score_t s);
      window_image w0 = find_load(choice.epoch, 0, choice.ordinal[0]);
      window_image w1 = find_load(choice.epoch, 1, choice.ordinal[1]);
      int best_index = 0;
      bit best_valid = 0;
      bit last;
      beat = '0;
      s = null;
      if (w0 == null || w1 == null) return 0;
      s = scorer.score(rec.fields, rec.cfg, rec.original, w0, w1, rec.no_block, rec.short_block);
      last = rec.fields.last && !rec.no_block;
      if (last) begin
        best_valid = check_best_valid || s.valid;
        if (s.valid && (!check_best_valid || s.cost < check_best_cost)) best_index = rec.index;
        else if (check_best_valid) best_index = check_best_index;
      end
      beat = scorer.result_beat(s, rec.tag, rec.index, last, best_index, best_valid);
      return 1;
    endfunction

    // Checks one received result; returns "" when it is the expected one
    function string check_result(bit [63:0] seen, output candidate_record rec);
      bit [63:0] first_beat = '0;
      bit have_first = 0;
      rec = null;
      matched_score = null;
      if (expected.size() == 0) return $sformatf("extra result: %s", describe_result(seen));
      rec = expected.pop_front();
      if (rec.block_serial != check_block) begin
        check_block = rec.block_serial;
        check_best_valid = 0;
        check_best_cost = 0;
        check_best_index = 0;
      end
      foreach (rec.choices[i]) begin
        bit [63:0] beat;
        score_t s;
        if (!predict_beat(rec, rec.choices[i], beat, s)) continue;
        if (!have_first) begin
          first_beat = beat;
          have_first = 1;
        end
        if (beat == seen) begin
          results_checked++;
          matched_score = s;
          if (rec.block_serial >= 0) begin
            if (s.valid && (!check_best_valid || s.cost < check_best_cost)) begin
              check_best_valid = 1;
              check_best_cost = s.cost;
              check_best_index = rec.index;
            end
            if (rec.fields.last) begin
              foreach (slot_block[k])
                if (slot_block[k] == rec.block_serial) slot_block[k] = -1;
            end
          end
          return "";
        end
      end
      if (!have_first)
        return $sformatf("result of candidate %0d before its windows were loaded: %s", rec.serial, describe_result(seen));
      return $sformatf("candidate %0d mismatch\n  expected %016x %s\n  seen     %016x %s",
                       rec.serial, first_beat, describe_result(first_beat), seen, describe_result(seen));
    endfunction

    function candidate_record last_expected();
      if (expected.size() == 0) return null;
      return expected[$];
    endfunction

    function int pending_results();
      return expected.size();
    endfunction
  endclass

endpackage
