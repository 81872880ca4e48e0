// Stimulus for the Cervera-ME testbench: random numbers, window contents and job packets
package cme_stimulus;
  import cme_model::*;

  // SplitMix64, so that a seed gives the same stimulus in every simulator
  class rng_t;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state += 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] bits256();
      bit [255:0] v;
      for (int i = 0; i < 4; i++) v[64*i +: 64] = next();
      return v;
    endfunction
  endclass

  // How the fill driver sends one load
  typedef enum int {LOAD_GOOD, LOAD_SHORT, LOAD_LONG, LOAD_DEST_CHANGE} load_kind_t;

  class load_plan;
    window_image image;
    load_kind_t kind;
    int last_beat;
    int change_beat;

    function new(window_image image, load_kind_t kind = LOAD_GOOD, int last_beat = LOAD_BEATS - 1,
                 int change_beat = 0);
      this.image = image;
      this.kind = kind;
      this.last_beat = last_beat;
      this.change_beat = change_beat;
    endfunction
  endclass

  // Job packets

  class job_packet;
    bit [255:0] beat[$];
    string name;
  endclass

  // Window contents and job packets from one random sequence. The methods
  // sit in a class so that the simulator builds them once instead of
  // expanding them at every call.
  class stimulus_maker;
    rng_t rng;

    function new(rng_t rng);
      this.rng = rng;
    endfunction

    // Window contents

    function int clamp8(int v);
      return (v < 0) ? 0 : ((v > 255) ? 255 : v);
    endfunction

    // Random values on a coarse grid, bilinear in between, plus fine noise
    function window_image smooth_image(int step, int noise, int low = 20, int high = 235);
      window_image w = new();
      int grid_rows = WINDOW_ROWS / step + 2;
      int grid_columns = WINDOW_COLUMNS / step + 2;
      int grid[][];
      grid = new[grid_rows];
      foreach (grid[i]) begin
        grid[i] = new[grid_columns];
        foreach (grid[i][j]) grid[i][j] = rng.range(low, high);
      end
      for (int y = 0; y < w.rows; y++) begin
        for (int x = 0; x < w.columns; x++) begin
          int gy = y / step;
          int gx = x / step;
          int wy = y % step;
          int wx = x % step;
          int top = grid[gy][gx] * (step - wx) + grid[gy][gx + 1] * wx;
          int bottom = grid[gy + 1][gx] * (step - wx) + grid[gy + 1][gx + 1] * wx;
          int v = (top * (step - wy) + bottom * wy) / (step * step);
          if (noise > 0) v += rng.range(-noise, noise);
          w.sample[y][x] = clamp8(v);
        end
      end
      return w;
    endfunction

    function window_image random_image();
      window_image w = new();
      for (int y = 0; y < w.rows; y++)
        for (int x = 0; x < w.columns; x++)
          w.sample[y][x] = rng.range(0, 255);
      return w;
    endfunction

    // The same picture with fresh noise, as the other list sees it
    function window_image noisy_copy(window_image source, int noise);
      window_image w = new();
      for (int y = 0; y < w.rows; y++)
        for (int x = 0; x < w.columns; x++)
          w.sample[y][x] = clamp8(int'(source.sample[y][x]) + rng.range(-noise, noise));
      return w;
    endfunction

    function window_image flat_image(int value);
      window_image w = new();
      for (int y = 0; y < w.rows; y++)
        for (int x = 0; x < w.columns; x++)
          w.sample[y][x] = value;
      return w;
    endfunction

    // Smooth texture with plateaus: rows constant inside some rectangles and
    // columns constant inside others. Their edges give tied search costs, which
    // is the only way to reach sub-pel offsets of exactly 8/16.
    function window_image plateau_image(ref int rect[$]);
      window_image w = smooth_image(6, 2);
      rect.delete();
      for (int k = 0; k < 6; k++) begin
        int x0 = 8 + (k % 3) * 40 + rng.range(0, 6);
        int y0 = (k < 3) ? 6 : 34;
        int horizontal = k % 2;
        int width = 30;
        int height = 24;
        int phase = rng.range(0, 50);
        for (int y = y0; y < y0 + height && y < WINDOW_ROWS; y++) begin
          for (int x = x0; x < x0 + width && x < WINDOW_COLUMNS; x++) begin
            int v = horizontal ? (60 + ((x - x0) * 7 + phase) % 140) : (60 + ((y - y0) * 7 + phase) % 140);
            w.sample[y][x] = v;
          end
        end
        rect.push_back(x0);
        rect.push_back(y0);
        rect.push_back(width);
        rect.push_back(height);
        rect.push_back(horizontal);
      end
      return w;
    endfunction


    // Rows of smooth random values in which every odd column is raised by an
    // amount of its row. Search costs then repeat every two columns, so that
    // offsets tie and one sample more or less moves the choice.
    function window_image alternating_image(int low, int high);
      window_image rows = smooth_image(8, 0, low, high);
      window_image w = new();
      for (int y = 0; y < w.rows; y++) begin
        int raise = rng.range(1, high - low);
        for (int x = 0; x < w.columns; x++)
          w.sample[y][x] = clamp8(int'(rows.sample[y][0]) + ((x % 2 == 1) ? raise : 0));
      end
      return w;
    endfunction

    function bit [255:0] filler(bit garbage);
      return garbage ? rng.bits256() : '0;
    endfunction

    function job_packet config_packet(config_t cfg, int beats, bit garbage);
      job_packet p = new();
      bit [255:0] b = filler(garbage);
      b[3:0] = TYPE_CONFIG;
      b[31:16] = cfg.lambda[15:0];
      b[32] = cfg.refine_en;
      b[33] = cfg.subpel_en;
      p.beat.push_back(b);
      if (beats >= 2) begin
        for (int i = 0; i < 32; i++) b[8*i +: 8] = cfg.rate[i];
        p.beat.push_back(b);
      end
      for (int i = 2; i < beats; i++) p.beat.push_back(rng.bits256());
      p.name = "config";
      return p;
    endfunction

    // The original comes from a window near the candidate, or is random when
    // there is no window yet
    function job_packet block_packet(int tag, int slot, bit swap_l0, bit swap_l1, window_image source,
                                     int x, int y, int noise, int beats, bit garbage);
      job_packet p = new();
      byte unsigned original[16][16];
      bit [255:0] b = filler(garbage);
      if (source == null) fill_original(original, -1);
      else original_from(source, (x > 111) ? 111 : x, (y > 47) ? 47 : y, noise, original);
      b[3:0] = TYPE_BLOCK;
      b[4] = swap_l0;
      b[5] = swap_l1;
      b[10:8] = slot[2:0];
      b[23:16] = tag[7:0];
      p.beat.push_back(b);
      for (int k = 1; k < beats; k++) begin
        if (k <= 8) begin
          for (int m = 0; m < 2; m++)
            for (int c = 0; c < 16; c++)
              b[8 * (16 * m + c) +: 8] = original[2 * (k - 1) + m][c];
        end else begin
          b = rng.bits256();
        end
        p.beat.push_back(b);
      end
      p.name = "block";
      return p;
    endfunction

    function job_packet candidate_packet(candidate_t c, int beats, bit garbage);
      job_packet p = new();
      bit [255:0] b = garbage ? rng.bits256() : '0;
      bit [255:0] fields = encode_candidate(c);
      // Keep the filler outside the defined fields
      b[3:0] = fields[3:0];
      b[4] = fields[4];
      b[26:16] = fields[26:16];
      b[41:32] = fields[41:32];
      b[58:48] = fields[58:48];
      b[73:64] = fields[73:64];
      b[95:80] = fields[95:80];
      b[111:96] = fields[111:96];
      p.beat.push_back(b);
      for (int i = 1; i < beats; i++) p.beat.push_back(rng.bits256());
      p.name = "candidate";
      return p;
    endfunction

    function job_packet unknown_packet(int packet_type, int beats);
      job_packet p = new();
      for (int i = 0; i < beats; i++) begin
        bit [255:0] b = rng.bits256();
        if (i == 0) b[3:0] = packet_type[3:0];
        p.beat.push_back(b);
      end
      p.name = "unknown";
      return p;
    endfunction

    function config_t random_config();
      config_t c;
      int pick = rng.range(0, 9);
      c.lambda = (pick == 0) ? 0 : ((pick == 1) ? 16'hFFFF : rng.range(0, 4095));
      c.refine_en = rng.chance(85);
      c.subpel_en = rng.chance(85);
      for (int i = 0; i < 32; i++) c.rate[i] = rng.chance(10) ? 255 : rng.range(0, 60);
      return c;
    endfunction

    // Original block near what list 0 predicts, so that costs stay moderate
    function void original_from(window_image w, int x, int y, int noise,
                                          output byte unsigned original[16][16]);
      int size = w.rows / 4;
      for (int r = 0; r < size; r++)
        for (int c = 0; c < size; c++)
          original[r][c] = clamp8(int'(w.sample[y + r][x + c]) + rng.range(-noise, noise));
    endfunction

    // A block of one value, or of the bench's random numbers
    function void fill_original(output byte unsigned original[16][16], input int value);
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          original[r][c] = (value < 0) ? rng.range(0, 255) : value;
    endfunction

    // A candidate inside the bounds, list 1 near list 0's position
    function candidate_t random_candidate(bit last);
      candidate_t c;
      int spread = 40;
      c.last = last;
      c.p1x = rng.range(3 * 16, 108 * 16 + 15);
      c.p1y = rng.range(3 * 16, 44 * 16 + 15);
      c.p0x = c.p1x + rng.range(-spread, spread);
      c.p0y = c.p1y + rng.range(-spread, spread);
      if (c.p0x < 0) c.p0x = 0;
      if (c.p0x > 111 * 16 + 15) c.p0x = 111 * 16 + 15;
      if (c.p0y < 0) c.p0y = 0;
      if (c.p0y > 47 * 16 + 15) c.p0y = 47 * 16 + 15;
      c.mvd_x = rng.chance(5) ? rng.range(-32768, 32767) : rng.range(-40, 40);
      c.mvd_y = rng.chance(5) ? rng.range(-32768, 32767) : rng.range(-40, 40);
      return c;
    endfunction

    // List 0 within a quarter sample of list 1, which on windows of one
    // smooth picture often makes E(0, 0) small enough for the early stop,
    // while the search without it would take a sub-pel step back
    function candidate_t matched_candidate(bit last);
      candidate_t c = random_candidate(last);
      c.p0x = c.p1x + rng.range(-4, 4);
      c.p0y = c.p1y + rng.range(-4, 4);
      return c;
    endfunction
  endclass

endpackage
