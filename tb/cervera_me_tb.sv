// Self-checking top-level testbench of Cervera-ME
module cervera_me_tb;
  import cme_model::*;
  import cme_stimulus::*;

  // Ports
  logic core_clk = 0;
  logic fill_clk = 0;
  logic core_rst_n = 0;
  logic fill_rst_n = 0;
  logic job_valid = 0;
  logic job_last = 0;
  logic [255:0] job_data = '0;
  wire job_ready;
  wire res_valid;
  wire [63:0] res_data;
  logic res_ready = 0;
  logic fill_tvalid = 0;
  logic fill_tlast = 0;
  logic fill_tdest = 0;
  logic [127:0] fill_tdata = '0;
  wire fill_tready;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  cervera_me dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .job_valid(job_valid),
    .job_last(job_last),
    .job_data(job_data),
    .job_ready(job_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .fill_clk(fill_clk),
    .fill_rst_n(fill_rst_n),
    .fill_tvalid(fill_tvalid),
    .fill_tlast(fill_tlast),
    .fill_tdest(fill_tdest),
    .fill_tdata(fill_tdata),
    .fill_tready(fill_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.7407;
  real fill_period_ns = 1.25;
  real fill_phase_ns = 0.3;
  real min_reset_ns = 12.0;
  string kind_name = "both";

  // Inputs change after each edge by these, so that zero-delay netlists
  // with clock buffers never see an input move in the edge's own time step.
  localparam real CORE_DRIVE_NS = 0.10;
  localparam real FILL_DRIVE_NS = 0.15;
  localparam real TEST_STEP_NS = 0.05;

  cme_model model;
  rng_t rng;
  rng_t idle_rng;
  stimulus_maker maker;

  // Errors
  int errors = 0;
  bit trace = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0t ps core cycle %0d: %s", $time, core_cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Clocks
  initial begin : core_clock
    longint half = 0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      automatic real next_edge = real'(half + 1) * core_period_ns / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      half++;
    end
  end

  initial begin : fill_clock
    longint half = 0;
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    fill_phase_ns = 0.05 + real'((phase_seed * 37) % 110) / 100.0;
    forever begin
      automatic real next_edge = fill_phase_ns + real'(half + 1) * fill_period_ns / 2.0;
      #(next_edge - $realtime);
      fill_clk = ~fill_clk;
      half++;
    end
  end

  function automatic real distance_to_edges(real t);
    real best = 1.0e9;
    real k;
    real d;
    k = $floor((t / core_period_ns) - 0.5 + 0.5);
    for (int i = -1; i <= 1; i++) begin
      d = t - (k + real'(i) + 0.5) * core_period_ns;
      if (d < 0) d = -d;
      if (d < best) best = d;
    end
    k = $floor(((t - fill_phase_ns) / fill_period_ns) - 0.5 + 0.5);
    for (int i = -1; i <= 1; i++) begin
      d = t - (fill_phase_ns + (k + real'(i) + 0.5) * fill_period_ns);
      if (d < 0) d = -d;
      if (d < best) best = d;
    end
    return best;
  endfunction

  // Reset trackers: edge 1 and 2 after a fall still transfer, the reset acts
  // at edge 2, and ports stay closed from edge 3 to edge 2 after the rise.
  localparam int TRACK_IDLE = 0;
  localparam int TRACK_FALL1 = 1;
  localparam int TRACK_ACTIVE = 2;
  localparam int TRACK_RISE1 = 3;

  typedef struct {
    int state;
  } tracker_t;

  function automatic void track(inout tracker_t t, input bit level,
                                output bit effect, output bit ended, output bit refuse);
    effect = 0;
    ended = 0;
    refuse = 0;
    case (t.state)
      TRACK_IDLE: if (!level) t.state = TRACK_FALL1;
      TRACK_FALL1: begin
        t.state = TRACK_ACTIVE;
        effect = 1;
      end
      TRACK_ACTIVE: begin
        refuse = 1;
        if (level) t.state = TRACK_RISE1;
      end
      default: begin
        refuse = 1;
        ended = 1;
        t.state = TRACK_IDLE;
      end
    endcase
  endfunction

  function automatic bit effect_pending(tracker_t t, bit level);
    return (t.state == TRACK_FALL1) || (!level && t.state == TRACK_IDLE);
  endfunction

  tracker_t core_on_core = '{state: TRACK_IDLE};
  tracker_t fill_on_core = '{state: TRACK_IDLE};
  tracker_t fill_on_fill = '{state: TRACK_IDLE};
  tracker_t core_on_fill = '{state: TRACK_IDLE};

  // Shared bench state
  longint core_cycle = 0;
  longint fill_cycle = 0;
  bit core_judged = 0;
  bit fill_judged = 0;
  int core_generation = 0;
  int resets_seen = 0;
  longint last_reset_cycle = -1;
  longint last_progress_cycle = 0;

  job_packet job_queue[$];
  bit job_abort = 0;
  bit job_handshake = 0;
  bit job_driver_busy = 0;
  int job_gap_percent = 0;

  bit after_candidate = 0;
  bit hold_active[2] = '{0, 0};
  int hold_epoch[2] = '{0, 0};
  int hold_ordinal[2] = '{0, 0};
  longint hold_from[2] = '{0, 0};
  longint last_swap_cycle = -100;
  longint swap_forbidden_until = -1;

  int release_order[$];
  int release_queue[$];
  load_plan plans0[$];
  load_plan plans1[$];
  bit fill_abort_all = 0;
  bit fill_abort_unstarted = 0;
  bit fill_handshake = 0;
  bit fill_driver_busy = 0;
  int fill_gap_percent = 0;
  int fill_current_beat = 0;
  int fill_current_list = 0;
  realtime last_fill_beat_time[$];
  int loads_completed = 0;
  window_image latest_image[2];

  bit tready_wait = 0;
  realtime tready_deadline = 0;
  realtime last_candidate_time = 0;

  int res_mode = 0;
  bit stalled = 0;
  logic [63:0] stalled_data = '0;
  longint last_res_ready_low = 0;

  bit slot_in_use[8] = '{default: 0};
  int next_slot = 0;
  int next_tag = 1;

  longint candidate_cycles_log[$];
  longint swap_cycles_log[$];
  int max_latency = 0;
  int latency_samples = 0;
  int results_received = 0;
  int saturated_valid = 0;
  int outside_seen = 0;
  int short_seen = 0;
  int no_block_seen = 0;
  int bad_seen = 0;
  int late_transfers[3] = '{0, 0, 0};

  // Sub-pel classes that the subpel run must reach
  localparam int CLASS_COUNT = 23;
  bit class_hit[CLASS_COUNT] = '{default: 0};
  string class_name[CLASS_COUNT] = '{
    "x fraction 0", "x fraction 3", "x fraction 8", "x fraction 12", "x fraction 15",
    "y fraction 0", "y fraction 3", "y fraction 8", "y fraction 12", "y fraction 15",
    "sx positive", "sx negative", "sx +8", "sx -8", "x carry", "x borrow", "x borrow at a word edge",
    "sy positive", "sy negative", "sy +8", "sy -8", "y carry", "y borrow"};

  function automatic void classes_of(candidate_t c, score_t s, ref bit hit[CLASS_COUNT]);
    int fractions[5] = '{0, 3, 8, 12, 15};
    int fx = c.p1x & 15;
    int fy = c.p1y & 15;
    foreach (hit[i]) hit[i] = 0;
    if (s == null || !s.valid) return;
    for (int i = 0; i < 5; i++) begin
      if (fx == fractions[i] && s.sx != 0) hit[i] = 1;
      if (fy == fractions[i] && s.sy != 0) hit[5 + i] = 1;
    end
    hit[10] = s.sx > 0;
    hit[11] = s.sx < 0;
    hit[12] = s.sx == 8;
    hit[13] = s.sx == -8;
    hit[14] = fx + s.sx >= 16;
    hit[15] = fx + s.sx < 0;
    hit[16] = (fx + s.sx < 0) && ((((c.p1x >> 4) + s.dx) % 8) == 0);
    hit[17] = s.sy > 0;
    hit[18] = s.sy < 0;
    hit[19] = s.sy == 8;
    hit[20] = s.sy == -8;
    hit[21] = fy + s.sy >= 16;
    hit[22] = fy + s.sy < 0;
  endfunction

  function automatic void reset_release_queues();
    release_queue.delete();
    if (rng.chance(50)) begin
      release_queue.push_back(0);
      release_queue.push_back(1);
    end else begin
      release_queue.push_back(1);
      release_queue.push_back(0);
    end
    release_order.delete();
    release_order.push_back(3);
  endfunction

  // Core side monitor and checks
  always @(posedge core_clk) begin : core_monitor
    automatic bit valid_in = job_valid;
    automatic bit ready_out = job_ready;
    automatic bit last_in = job_last;
    automatic logic [255:0] data_in = job_data;
    automatic bit result_valid = res_valid;
    automatic bit result_ready = res_ready;
    automatic logic [63:0] result = res_data;
    automatic bit core_effect;
    automatic bit core_ended;
    automatic bit core_refuse;
    automatic bit fill_effect;
    automatic bit fill_ended;
    automatic bit fill_refuse;

    core_cycle++;
    track(core_on_core, core_rst_n, core_effect, core_ended, core_refuse);
    track(fill_on_core, fill_rst_n, fill_effect, fill_ended, fill_refuse);
    job_handshake = 0;
    if (!result_ready) last_res_ready_low = core_cycle;

    if (core_judged) begin
      // Port rules
      if (core_refuse && ready_out) fail("job_ready high while the core side is in reset");
      if (core_refuse && result_valid) fail("res_valid high while the core side is in reset");
      if (after_candidate && ready_out && !core_refuse)
        fail("job_ready high in the cycle after a candidate beat was accepted");
      if (stalled && core_on_core.state == TRACK_IDLE && core_rst_n) begin
        if (!result_valid) fail("res_valid fell while res_ready was low");
        else if (result !== stalled_data)
          fail($sformatf("res_data changed while stalled: %016x to %016x", stalled_data, result));
      end
      after_candidate = 0;
      if (ready_out) model.mark_started();

      // Job transfer
      if (valid_in && ready_out) begin
        automatic string note;
        automatic bit is_candidate;
        automatic bit [1:0] swap;
        job_handshake = 1;
        last_progress_cycle = core_cycle;
        if (core_on_core.state == TRACK_FALL1 || core_effect) late_transfers[0]++;
        for (int l = 0; l < 2; l++)
          if (hold_active[l] && core_cycle > hold_from[l])
            fail($sformatf("job beat accepted while list %0d still waits for its load", l));
        if (trace) $display("trace: %0d job beat %0d type %0d last %0d %064x", core_cycle, model.packet_beat, data_in[3:0], last_in, data_in);
        note = model.job_beat(data_in, last_in, core_cycle, is_candidate, swap);
        if (note != "") fail({"stimulus: ", note});
        if (is_candidate) begin
          after_candidate = 1;
          candidate_cycles_log.push_back(core_cycle);
          last_candidate_time = $realtime;
        end
        if (swap != 2'b00) begin
          if (core_cycle <= swap_forbidden_until) fail("stimulus: swap header next to a fill reset");
          last_swap_cycle = core_cycle;
          swap_cycles_log.push_back(core_cycle);
          release_order.push_back(int'(swap));
          for (int l = 0; l < 2; l++) begin
            if (swap[l]) begin
              hold_active[l] = 1;
              hold_epoch[l] = model.core_epoch;
              hold_ordinal[l] = model.swaps_since_epoch[l] + 1;
              hold_from[l] = core_cycle;
            end
          end
          if (swap == 2'b11) begin
            automatic int first = rng.range(0, 1);
            release_queue.push_back(first);
            release_queue.push_back(1 - first);
          end else begin
            release_queue.push_back(swap[1] ? 1 : 0);
          end
        end
      end

      // Result transfer
      if (result_valid && result_ready) begin
        automatic candidate_record rec;
        automatic string message = model.check_result(result, rec);
        results_received++;
        last_progress_cycle = core_cycle;
        if (core_on_core.state == TRACK_FALL1 || core_effect) late_transfers[1]++;
        if (message != "") fail(message);
        else if (rec != null) begin
          automatic score_t s = model.matched_score;
          automatic int latency = int'(core_cycle - rec.accept_cycle);
          if (last_res_ready_low < rec.accept_cycle && last_reset_cycle < rec.accept_cycle
              && rec.choices.size() == 1) begin
            latency_samples++;
            if (latency > max_latency) max_latency = latency;
            if (latency > 96) fail($sformatf("latency %0d cycles for candidate %0d", latency, rec.serial));
          end
          if (rec.block_serial >= 0 && rec.fields.last) slot_in_use[rec.slot] = 0;
          if (s != null) begin
            automatic bit hit[CLASS_COUNT];
            if (s.valid && s.cost == 65535) saturated_valid++;
            if (s.outside) outside_seen++;
            if (s.short_block) short_seen++;
            if (s.no_block) no_block_seen++;
            if (s.bad_l0 || s.bad_l1) bad_seen++;
            classes_of(rec.fields, s, hit);
            foreach (hit[i]) if (hit[i]) class_hit[i] = 1;
          end
        end
      end
      stalled = result_valid && !result_ready;
      stalled_data = result;

      // Progress
      if ((model.pending_results() > 0 || job_driver_busy || fill_driver_busy)
          && core_cycle - last_progress_cycle > 6000)
        fail("no transfer on any port for 6000 cycles");
    end

    // Reset effects, after this edge's transfers
    if (core_effect) begin
      model.core_reset_core_side();
      core_generation++;
      resets_seen++;
      last_reset_cycle = core_cycle;
      job_queue.delete();
      job_abort = 1;
      after_candidate = 0;
      stalled = 0;
      foreach (slot_in_use[s]) slot_in_use[s] = 0;
      for (int l = 0; l < 2; l++) begin
        hold_active[l] = 1;
        hold_epoch[l] = model.core_epoch;
        hold_ordinal[l] = 1;
        hold_from[l] = core_cycle;
      end
      reset_release_queues();
      core_judged = 1;
    end
    if (fill_effect) begin
      if (core_cycle - last_swap_cycle <= 3 && core_judged && core_rst_n && core_on_core.state == TRACK_IDLE)
        fail("stimulus: swap header next to a fill reset");
      swap_forbidden_until = (core_rst_n && core_on_core.state == TRACK_IDLE) ? core_cycle + 3 : -1;
      model.fill_reset_core_side(core_cycle, 2);
      resets_seen++;
      last_reset_cycle = core_cycle;
      for (int l = 0; l < 2; l++) begin
        hold_active[l] = 1;
        hold_epoch[l] = model.core_epoch;
        hold_ordinal[l] = 1;
        hold_from[l] = core_cycle + 2;
      end
    end
  end

  // Fill side monitor and checks
  always @(posedge fill_clk) begin : fill_monitor
    automatic bit valid_in = fill_tvalid;
    automatic bit ready_out = fill_tready;
    automatic bit last_in = fill_tlast;
    automatic bit dest_in = fill_tdest;
    automatic logic [127:0] data_in = fill_tdata;
    automatic bit fill_effect;
    automatic bit fill_ended;
    automatic bit fill_refuse;
    automatic bit core_effect;
    automatic bit core_ended;
    automatic bit core_refuse;

    fill_cycle++;
    track(fill_on_fill, fill_rst_n, fill_effect, fill_ended, fill_refuse);
    track(core_on_fill, core_rst_n, core_effect, core_ended, core_refuse);
    fill_handshake = 0;

    if (fill_judged) begin
      if ((fill_refuse || core_refuse) && ready_out) fail("fill_tready high while the fill side is in reset");
      if (tready_wait) begin
        if (ready_out) tready_wait = 0;
        else if ($realtime > tready_deadline) begin
          fail("fill_tready did not rise after the reset ended");
          tready_wait = 0;
        end
      end

      if (valid_in && ready_out) begin
        automatic window_image finished;
        automatic bit starting = !model.fill_in_load && !model.fill_dropping;
        fill_handshake = 1;
        last_progress_cycle = core_cycle;
        if (fill_on_fill.state == TRACK_FALL1 || fill_effect || core_on_fill.state == TRACK_FALL1 || core_effect)
          late_transfers[2]++;
        if (trace && (starting || last_in)) $display("trace: %0d fill beat list %0d last %0d starting %0d", core_cycle, dest_in, last_in, starting);
        if (starting) begin
          if (release_order.size() == 0 || !release_order[0][dest_in])
            fail($sformatf("stimulus: load for list %0d is not the next released window", dest_in));
          else begin
            release_order[0][dest_in] = 0;
            if (release_order[0] == 0) void'(release_order.pop_front());
          end
        end
        if (model.fill_beat(data_in, last_in, dest_in, finished)) begin
          loads_completed++;
          latest_image[finished.list] = finished;
          for (int l = 0; l < 2; l++)
            if (hold_active[l] && finished.list == l && finished.epoch == hold_epoch[l]
                && finished.ordinal >= hold_ordinal[l])
              hold_active[l] = 0;
        end
        last_fill_beat_time.push_back($realtime);
        if (last_fill_beat_time.size() > 16) void'(last_fill_beat_time.pop_front());
      end
    end

    if (fill_effect) begin
      model.fill_reset_fill_side();
      fill_abort_all = 1;
      fill_judged = 1;
    end
    if (core_effect) begin
      model.core_reset_fill_side();
      fill_abort_unstarted = 1;
      fill_judged = 1;
    end
    if (fill_effect || core_effect) reset_release_queues();
    if ((fill_ended || core_ended) && fill_on_fill.state == TRACK_IDLE && core_on_fill.state == TRACK_IDLE) begin
      automatic realtime in_flight = last_candidate_time + 100.0 * core_period_ns;
      tready_wait = 1;
      tready_deadline = $realtime + 3.0 * fill_period_ns + 0.1;
      if (fill_ended && in_flight + 3.0 * fill_period_ns > tready_deadline)
        tready_deadline = in_flight + 3.0 * fill_period_ns;
    end
  end

  // Job driver: a beat stays offered until it is taken, except at a core reset
  initial begin : job_driver
    bit next_now = 0;
    forever begin
      job_packet current;
      bit aborted;
      if (!next_now) begin
        @(posedge core_clk);
        #(CORE_DRIVE_NS);
      end
      next_now = 0;
      job_abort = 0;
      if (job_queue.size() == 0 || (job_gap_percent > 0 && rng.chance(job_gap_percent))) begin
        job_valid = 0;
        job_last = 0;
        job_driver_busy = job_queue.size() > 0;
        continue;
      end
      current = job_queue.pop_front();
      job_driver_busy = 1;
      if (trace) $display("trace: %0d driver takes %s of %0d beats", core_cycle, current.name, current.beat.size());
      aborted = 0;
      for (int i = 0; i < current.beat.size() && !aborted; i++) begin
        job_valid = 1;
        job_data = current.beat[i];
        job_last = (i == current.beat.size() - 1);
        do begin
          @(posedge core_clk);
          #(CORE_DRIVE_NS);
        end while (!job_handshake && !job_abort);
        aborted = job_abort;
        // Idle cycles inside a packet, where the test asks for them
        while (!aborted && i < current.beat.size() - 1 && job_gap_percent > 0 && rng.chance(job_gap_percent / 2)) begin
          job_valid = 0;
          @(posedge core_clk);
          #(CORE_DRIVE_NS);
          aborted = job_abort;
        end
      end
      job_valid = 0;
      job_last = 0;
      next_now = !aborted;
    end
  end

  // Fill driver
  function automatic load_plan default_plan();
    load_plan plan = new(maker.smooth_image(rng.range(4, 12), rng.range(0, 6)));
    return plan;
  endfunction

  function automatic bit fill_pick_allowed();
    return !effect_pending(core_on_core, core_rst_n) && !effect_pending(fill_on_core, fill_rst_n)
        && !effect_pending(fill_on_fill, fill_rst_n) && !effect_pending(core_on_fill, core_rst_n);
  endfunction

  initial begin : fill_driver
    load_plan plan = null;
    int list = 0;
    int total = 0;
    int accepted = 0;
    forever begin
      @(posedge fill_clk);
      #(FILL_DRIVE_NS);
      if (plan != null && fill_tvalid && fill_handshake) accepted++;
      if (fill_abort_all) begin
        fill_abort_all = 0;
        plan = null;
        fill_tvalid = 0;
      end
      if (fill_abort_unstarted) begin
        fill_abort_unstarted = 0;
        if (accepted == 0) begin
          plan = null;
          fill_tvalid = 0;
        end
      end
      if (plan != null && accepted == total) plan = null;
      if (!(fill_tvalid && !fill_handshake && plan != null)) begin
        automatic bit gap = fill_gap_percent > 0 && rng.chance(fill_gap_percent);
        if (plan == null && release_queue.size() > 0 && fill_pick_allowed()) begin
          list = release_queue.pop_front();
          if (trace) $display("trace: %0d fill driver loads list %0d", core_cycle, list);
          if (list == 0 && plans0.size() > 0) plan = plans0.pop_front();
          else if (list == 1 && plans1.size() > 0) plan = plans1.pop_front();
          else plan = default_plan();
          accepted = 0;
          case (plan.kind)
            LOAD_SHORT: total = plan.last_beat + 1;
            LOAD_LONG: total = LOAD_BEATS + plan.last_beat;
            default: total = LOAD_BEATS;
          endcase
        end
        if (plan != null && !gap) begin
          fill_tvalid = 1;
          fill_tdata = (accepted < LOAD_BEATS) ? plan.image.beat_data(accepted) : rng.bits256();
          fill_tdest = (plan.kind == LOAD_DEST_CHANGE && accepted >= plan.change_beat) ? !list[0] : list[0];
          fill_tlast = (accepted == total - 1);
        end else begin
          // Idle data comes from a sequence of its own, so that the others stay as they were.
          fill_tvalid = 0;
          fill_tlast = 0;
          if (idle_rng != null) fill_tdata = idle_rng.bits256();
        end
      end
      fill_current_beat = accepted;
      fill_current_list = list;
      fill_driver_busy = (plan != null);
    end
  end

  // Result ready driver
  initial begin : result_driver
    int countdown = 0;
    bit level = 1;
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      case (res_mode)
        0: res_ready = core_judged;
        1: begin
          // Long low periods against short bursts
          if (countdown == 0) begin
            level = !level;
            countdown = level ? rng.range(10, 200) : rng.range(60, 500);
          end
          countdown--;
          res_ready = level && core_judged;
        end
        2: res_ready = core_judged && rng.chance(60);
        default: res_ready = 0;
      endcase
    end
  end

  // Test helpers

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(TEST_STEP_NS);
  endtask

  task automatic fill_wait(int cycles);
    repeat (cycles) @(posedge fill_clk);
    #(TEST_STEP_NS);
  endtask

  task automatic send(job_packet p, int generation, output bit sent);
    while (job_queue.size() >= 4 && generation == core_generation) core_wait(1);
    sent = (generation == core_generation);
    if (sent) job_queue.push_back(p);
  endtask

  task automatic take_slot(int generation, output int slot);
    slot = -1;
    while (generation == core_generation) begin
      for (int i = 0; i < 8; i++) begin
        int s = (next_slot + i) % 8;
        if (!slot_in_use[s]) begin
          slot = s;
          break;
        end
      end
      if (slot >= 0) break;
      core_wait(1);
    end
    if (slot >= 0) begin
      slot_in_use[slot] = 1;
      next_slot = (slot + 1) % 8;
    end
  endtask

  // One block of candidates; returns 0 if a core reset cut it short
  task automatic send_block(int generation, candidate_t candidates[$], bit [1:0] swap,
                            int beats, bit garbage, bit config_between, output bit sent);
    int slot;
    sent = 0;
    take_slot(generation, slot);
    if (slot < 0) return;
    send(maker.block_packet(next_tag, slot, swap[0], swap[1], latest_image[0], candidates[0].p0x >> 4,
                            candidates[0].p0y >> 4, rng.range(0, 12), beats, garbage), generation, sent);
    next_tag = (next_tag + 1) % 256;
    if (!sent) return;
    foreach (candidates[i]) begin
      candidate_t c = candidates[i];
      c.last = (i == candidates.size() - 1);
      if (config_between && i > 0) begin
        send(maker.config_packet(maker.random_config(), 2, garbage), generation, sent);
        if (!sent) return;
      end
      send(maker.candidate_packet(c, 1, garbage), generation, sent);
      if (!sent) return;
    end
  endtask

  task automatic send_random_block(int generation, int count, bit [1:0] swap, int outside_percent,
                                   output bit sent);
    candidate_t list[$];
    for (int i = 0; i < count; i++) begin
      candidate_t c = maker.random_candidate(0);
      if (rng.chance(outside_percent)) c.p1x = rng.chance(50) ? 40 : 1800;
      list.push_back(c);
    end
    send_block(generation, list, swap, 9, rng.chance(50), 0, sent);
  endtask

  task automatic wait_idle(int limit_cycles);
    int waited = 0;
    while ((model.pending_results() > 0 || job_driver_busy || job_queue.size() > 0
            || fill_driver_busy || release_queue.size() > 0 || hold_active[0] || hold_active[1])
           && waited < limit_cycles) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("not idle after %0d cycles: %0d results missing, job queue %0d, fill busy %0d, holds %0d%0d",
                     limit_cycles, model.pending_results(), job_queue.size(), fill_driver_busy,
                     hold_active[0], hold_active[1]));
  endtask

  task automatic wait_windows(int limit_cycles);
    int waited = 0;
    while ((hold_active[0] || hold_active[1] || fill_driver_busy || release_queue.size() > 0)
           && waited < limit_cycles) begin
      core_wait(1);
      waited++;
    end
  endtask

  // Resets at an exact time from now, kept clear of both clocks' edges
  function automatic real clear_of_edges(real delay);
    real t = $realtime + delay;
    while (distance_to_edges(t) < 0.03) t += 0.04;
    return t - $realtime;
  endfunction

  task automatic pulse_reset(bit core, bit fill, real fill_delay, real core_length, real fill_length);
    real core_fall = clear_of_edges((fill_delay < 0) ? -fill_delay : 0.0);
    real fill_fall = clear_of_edges((fill_delay < 0) ? 0.0 : fill_delay);
    fork
      if (core) begin
        #(core_fall);
        core_rst_n = 0;
        #(clear_of_edges(core_length));
        core_rst_n = 1;
      end
      if (fill) begin
        #(fill_fall);
        fill_rst_n = 0;
        #(clear_of_edges(fill_length));
        fill_rst_n = 1;
      end
    join
  endtask

  // Model self-test on hand-computed cases. With +selftest_break the gradient
  // case expects sy = -3 instead of -2, and the run must end in BENCH FAIL.
  task automatic model_self_test();
    int failures = 0;
    bit break_case = $test$plusargs("selftest_break");
    window_image flat = maker.flat_image(100);
    window_image rows = new();
    window_image columns = new();
    byte unsigned original[16][16];
    config_t cfg = reset_config();
    candidate_t c;
    score_t s;
    int e[5][5];
    int dx, dy, sx, sy;

    // Flat window: no search cost, no offset, only the rate term
    maker.fill_original(original, 100);
    cfg.lambda = 16'h0180;
    cfg.rate[3] = 10;
    cfg.rate[31] = 20;
    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 50 * 16 + 7, p1y: 20 * 16 + 9, mvd_x: 3, mvd_y: -40};
    s = model.scorer.score(c, cfg, original, flat, flat, 0, 0);
    if (!(s.valid && s.dx == 0 && s.dy == 0 && s.sx == 0 && s.sy == 0 && s.distortion == 0 && s.cost == 45)) begin
      $display("model self-test: flat case gave cost %0d offset (%0d,%0d) (%0d,%0d)", s.cost, s.dx, s.dy, s.sx, s.sy);
      failures++;
    end
    foreach (s.search_cost[i, j]) if (s.search_cost[i][j] != 0) failures++;

    // Flat window, distortion and a saturated rate term
    maker.fill_original(original, 103);
    cfg.lambda = 16'h0100;
    cfg.rate[5] = 7;
    c.mvd_x = 5;
    c.mvd_y = -5;
    s = model.scorer.score(c, cfg, original, flat, flat, 0, 0);
    if (s.cost != 768 + 14) begin
      $display("model self-test: distortion case gave cost %0d", s.cost);
      failures++;
    end
    cfg.lambda = 16'hFFFF;
    cfg.rate[31] = 255;
    c.mvd_x = -32768;
    c.mvd_y = 100;
    s = model.scorer.score(c, cfg, original, flat, flat, 0, 0);
    if (s.cost != 65535 || s.rate_term != 130558) begin
      $display("model self-test: saturation case gave cost %0d rate term %0d", s.cost, s.rate_term);
      failures++;
    end

    // Vertical gradient 4y, list 1 at +3/16: E(0,dy) = 128 |4dy + 1|, sy = -2
    for (int y = 0; y < rows.rows; y++)
      for (int x = 0; x < rows.columns; x++)
        rows.sample[y][x] = 4 * y;
    maker.original_from(rows, 40, 20, 0, original);
    cfg = reset_config();
    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16, p1y: 20 * 16 + 3, mvd_x: 0, mvd_y: 0};
    s = model.scorer.score(c, cfg, original, rows, rows, 0, 0);
    if (!(s.dx == 0 && s.dy == 0 && s.sx == 0 && s.sy == (break_case ? -3 : -2) && s.cost == 0
          && s.search_cost[2][2] == 128 && s.search_cost[1][2] == 384 && s.search_cost[3][2] == 640)) begin
      $display("model self-test: vertical gradient gave (%0d,%0d) (%0d,%0d) cost %0d", s.dx, s.dy, s.sx, s.sy, s.cost);
      failures++;
    end

    // Horizontal gradient 2x, list 1 at +5/16: tie at dx = -1, sx = -8, then exact match
    for (int y = 0; y < columns.rows; y++)
      for (int x = 0; x < columns.columns; x++)
        columns.sample[y][x] = 2 * x;
    maker.original_from(columns, 40, 20, 0, original);
    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16 + 5, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
    s = model.scorer.score(c, cfg, original, columns, columns, 0, 0);
    if (!(s.dx == 0 && s.dy == 0 && s.sx == -8 && s.sy == 0 && s.distortion == 0
          && s.search_cost[2][1] == 128 && s.search_cost[2][3] == 384)) begin
      $display("model self-test: horizontal gradient gave (%0d,%0d) (%0d,%0d) D %0d", s.dx, s.dy, s.sx, s.sy, s.distortion);
      failures++;
    end
    cfg.refine_en = 0;
    s = model.scorer.score(c, cfg, original, columns, columns, 0, 0);
    if (!(s.dx == 0 && s.sx == 0 && s.distortion == 256)) begin
      $display("model self-test: refinement off gave sx %0d D %0d", s.sx, s.distortion);
      failures++;
    end

    // Key rule: (0,-1) beats (-1,0) on raster order; sub-pel rounds toward zero
    foreach (e[i, j]) e[i][j] = 1000;
    e[1][2] = 500;
    e[2][1] = 500;
    e[1][1] = 600;
    e[0][2] = 900;
    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
    if (!(dx == 0 && dy == -1 && sx == -5 && sy == 0)) begin
      $display("model self-test: key rule gave (%0d,%0d) (%0d,%0d)", dx, dy, sx, sy);
      failures++;
    end
    model.scorer.choose_offset(e, 1, 0, dx, dy, sx, sy);
    if (!(dx == 0 && dy == -1 && sx == 0 && sy == 0)) failures++;
    e[2][4] = 100;
    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
    if (!(dx == 2 && dy == 0 && sx == 0 && sy == 0)) begin
      $display("model self-test: edge offset gave (%0d,%0d) (%0d,%0d)", dx, dy, sx, sy);
      failures++;
    end

    // Bounds
    c = '{last: 0, p0x: 111 * 16 + 15, p0y: 47 * 16 + 15, p1x: 48, p1y: 44 * 16 + 15, mvd_x: 0, mvd_y: 0};
    if (is_outside(c)) failures++;
    c.p1x = 108 * 16 + 15;
    if (is_outside(c)) failures++;
    c.p1x = 47;
    if (!is_outside(c)) failures++;
    c.p1x = 109 * 16;
    if (!is_outside(c)) failures++;
    c.p1x = 48;
    c.p0x = 112 * 16;
    if (!is_outside(c)) failures++;
    c.p0x = 0;
    c.p0y = 48 * 16;
    if (!is_outside(c)) failures++;
    c.p0y = 0;
    c.p1y = 47;
    if (!is_outside(c)) failures++;
    c.p1y = 45 * 16;
    if (!is_outside(c)) failures++;

    failures += model_sequence_test();
    if (failures > 0) fail($sformatf("model self-test: %0d failures", failures));
    else $display("model self-test: all cases pass");
  endtask

  // Packets through a model of its own: best per block, no_block and a bad load
  function automatic int model_sequence_test();
    cme_model m = new();
    window_image flat = maker.flat_image(100);
    window_image finished;
    candidate_record rec;
    config_t cfg = reset_config();
    candidate_t c;
    bit is_candidate;
    bit [1:0] swap;
    job_packet p;
    int failures = 0;
    bit [63:0] beat;
    string message;

    for (int list = 0; list < 2; list++)
      for (int k = 0; k < LOAD_BEATS; k++)
        void'(m.fill_beat(flat.beat_data(k), k == LOAD_BEATS - 1, list[0], finished));
    cfg.lambda = 16'h0100;
    cfg.rate[1] = 9;
    p = maker.config_packet(cfg, 2, 1);
    foreach (p.beat[i]) void'(m.job_beat(p.beat[i], i == p.beat.size() - 1, 0, is_candidate, swap));
    p = maker.block_packet(7, 1, 0, 0, flat, 0, 0, 0, 9, 1);
    foreach (p.beat[i]) void'(m.job_beat(p.beat[i], i == p.beat.size() - 1, 0, is_candidate, swap));
    c = '{last: 0, p0x: 320, p0y: 320, p1x: 320, p1y: 320, mvd_x: 1, mvd_y: 0};
    void'(m.job_beat(maker.candidate_packet(c, 1, 1).beat[0], 1, 0, is_candidate, swap));
    c.p1x = 20;
    void'(m.job_beat(maker.candidate_packet(c, 1, 1).beat[0], 1, 0, is_candidate, swap));
    c.p1x = 330;
    c.last = 1;
    void'(m.job_beat(maker.candidate_packet(c, 1, 1).beat[0], 1, 0, is_candidate, swap));
    c.last = 1;
    void'(m.job_beat(maker.candidate_packet(c, 1, 1).beat[0], 1, 0, is_candidate, swap));

    // Costs 9, outside, 9 (last, best stays index 0), then a candidate with no block
    beat = '0;
    beat[63:56] = 7;
    beat[50] = 1;
    beat[44:29] = 9;
    message = m.check_result(beat, rec);
    if (message != "") begin
      $display("model self-test: %s", message);
      failures++;
    end
    beat = '0;
    beat[63:56] = 7;
    beat[55:52] = 1;
    beat[47] = 1;
    beat[44:29] = 65535;
    message = m.check_result(beat, rec);
    if (message != "") begin
      $display("model self-test: %s", message);
      failures++;
    end
    beat = '0;
    beat[63:56] = 7;
    beat[55:52] = 2;
    beat[51] = 1;
    beat[50] = 1;
    beat[44:29] = 9;
    beat[12:9] = 0;
    beat[8] = 1;
    message = m.check_result(beat, rec);
    if (message != "") begin
      $display("model self-test: %s", message);
      failures++;
    end
    beat = '0;
    beat[45] = 1;
    beat[44:29] = 65535;
    message = m.check_result(beat, rec);
    if (message != "") begin
      $display("model self-test: %s", message);
      failures++;
    end

    // A short load on list 1 after its swap: the block's candidates are bad_l1
    p = maker.block_packet(9, 2, 0, 1, flat, 0, 0, 0, 9, 0);
    foreach (p.beat[i]) void'(m.job_beat(p.beat[i], i == p.beat.size() - 1, 0, is_candidate, swap));
    for (int k = 0; k < 10; k++) void'(m.fill_beat(flat.beat_data(k), k == 9, 1, finished));
    c.last = 1;
    c.p1x = 320;
    void'(m.job_beat(maker.candidate_packet(c, 1, 0).beat[0], 1, 0, is_candidate, swap));
    beat = '0;
    beat[63:56] = 9;
    beat[51] = 1;
    beat[49] = 1;
    beat[44:29] = 65535;
    message = m.check_result(beat, rec);
    if (message != "") begin
      $display("model self-test: %s", message);
      failures++;
    end
    return failures;
  endfunction

  // Tests

  // Blocks of 1, 2 and 8 candidates back to back, configuration packets between some
  task automatic test_workload();
    int generation = core_generation;
    bit sent;
    int phase_end[3];
    int phase_sizes[3] = '{1, 2, 8};
    int phase_blocks[3] = '{32, 20, 6};
    real phase_mean[3];
    real total_sum = 0;
    int total_count = 0;
    int first = 0;

    res_mode = 0;
    wait_windows(4000);
    for (int phase = 0; phase < 3; phase++) begin
      for (int b = 0; b < phase_blocks[phase]; b++) begin
        candidate_t list[$];
        bit [1:0] swap = (b == 0 && phase > 0) ? ((phase == 1) ? 2'b01 : 2'b10) : 2'b00;
        for (int i = 0; i < phase_sizes[phase]; i++) list.push_back(maker.random_candidate(0));
        if (phase == 0 && b % 4 == 1) begin
          send(maker.config_packet(maker.random_config(), 2, 1), generation, sent);
        end
        send_block(generation, list, swap, 9, 1, phase == 2 || (phase == 1 && b % 2 == 0), sent);
      end
      phase_end[phase] = 0;
      foreach (phase_blocks[k]) if (k <= phase) phase_end[phase] += phase_blocks[k] * phase_sizes[k];
    end
    wait_idle(20000);

    // Intervals within each phase that span no swap header
    for (int phase = 0; phase < 3; phase++) begin
      real sum = 0;
      int count = 0;
      for (int i = first + 1; i < phase_end[phase] && i < candidate_cycles_log.size(); i++) begin
        bit spans_swap = 0;
        foreach (swap_cycles_log[k])
          if (swap_cycles_log[k] > candidate_cycles_log[i - 1] && swap_cycles_log[k] < candidate_cycles_log[i])
            spans_swap = 1;
        if (spans_swap) continue;
        sum += real'(candidate_cycles_log[i] - candidate_cycles_log[i - 1]);
        count++;
      end
      phase_mean[phase] = (count > 0) ? sum / count : 1.0e9;
      total_sum += sum;
      total_count += count;
      $display("workload: blocks of %0d candidates, mean interval %0.2f cycles over %0d intervals",
               phase_sizes[phase], phase_mean[phase], count);
      if (phase_mean[phase] > 64.0)
        fail($sformatf("interval %0.2f cycles with blocks of %0d, over 64", phase_mean[phase], phase_sizes[phase]));
      first = phase_end[phase];
    end
    if (total_count == 0) fail("workload measured no interval");
    else begin
      $display("FIGURE candidate_cycles %0.2f", total_sum / total_count);
      if (total_sum / total_count > 64.0) fail("mean candidate interval over 64 cycles");
    end
    if (latency_samples == 0) fail("workload measured no latency");
    else $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // Random traffic against long res_ready low periods
  task automatic test_backpressure();
    int generation = core_generation;
    bit sent;
    res_mode = 1;
    job_gap_percent = 10;
    wait_windows(4000);
    for (int b = 0; b < 36; b++) begin
      if (rng.chance(25)) send(maker.config_packet(maker.random_config(), 2, 1), generation, sent);
      send_random_block(generation, rng.range(1, 8), 2'b00, 5, sent);
    end
    core_wait(400);
    res_mode = 0;
    wait_idle(20000);
  endtask

  // Swaps of each window and of both, with good and bad loads
  task automatic swap_round(int generation, bit [1:0] swap, load_kind_t kind0, load_kind_t kind1,
                            output int stall);
    bit sent;
    int count_before = candidate_cycles_log.size();
    int before_swap = rng.range(2, 4);
    for (int l = 0; l < 2; l++) begin
      if (swap[l]) begin
        load_kind_t kind = (l == 0) ? kind0 : kind1;
        load_plan plan = new(maker.smooth_image(rng.range(4, 10), 3), kind);
        if (kind == LOAD_SHORT) plan.last_beat = rng.chance(30) ? 0 : rng.range(1, 510);
        if (kind == LOAD_LONG) plan.last_beat = rng.range(1, 24);
        if (kind == LOAD_DEST_CHANGE) plan.change_beat = rng.range(1, 511);
        if (l == 0) plans0.push_back(plan);
        else plans1.push_back(plan);
      end
    end
    send_random_block(generation, before_swap, 2'b00, 0, sent);
    send_random_block(generation, rng.range(2, 4), swap, 0, sent);
    wait_idle(6000);
    stall = 0;
    if (candidate_cycles_log.size() > count_before + before_swap)
      stall = int'(candidate_cycles_log[count_before + before_swap] - candidate_cycles_log[count_before + before_swap - 1]);
    else fail("swap round lost its candidates");
  endtask

  task automatic test_swap();
    int generation = core_generation;
    int stall;
    int single_max = 0;
    int both_max = 0;
    res_mode = 0;
    fill_gap_percent = 0;
    wait_windows(4000);
    swap_round(generation, 2'b01, LOAD_GOOD, LOAD_GOOD, stall);
    $display("swap: candidate gap across a list 0 swap %0d cycles", stall);
    single_max = stall;
    swap_round(generation, 2'b10, LOAD_GOOD, LOAD_GOOD, stall);
    $display("swap: candidate gap across a list 1 swap %0d cycles", stall);
    if (stall > single_max) single_max = stall;
    swap_round(generation, 2'b11, LOAD_GOOD, LOAD_GOOD, stall);
    $display("swap: candidate gap across a swap of both windows %0d cycles", stall);
    both_max = stall;
    $display("FIGURE swap_stall_cycles %0d", single_max);
    $display("FIGURE swap_both_stall_cycles %0d", both_max);

    // Bad loads, each followed by a good one
    swap_round(generation, 2'b01, LOAD_SHORT, LOAD_GOOD, stall);
    swap_round(generation, 2'b01, LOAD_GOOD, LOAD_GOOD, stall);
    swap_round(generation, 2'b10, LOAD_GOOD, LOAD_LONG, stall);
    swap_round(generation, 2'b10, LOAD_GOOD, LOAD_GOOD, stall);
    swap_round(generation, 2'b01, LOAD_DEST_CHANGE, LOAD_GOOD, stall);
    swap_round(generation, 2'b11, LOAD_LONG, LOAD_SHORT, stall);
    fill_gap_percent = 20;
    swap_round(generation, 2'b11, LOAD_GOOD, LOAD_DEST_CHANGE, stall);
    if (bad_seen == 0) fail("swap run saw no candidate on a bad window");
  endtask

  // New lambda and rate table between every pair of candidates
  task automatic test_config();
    int generation = core_generation;
    bit sent;
    res_mode = 0;
    wait_windows(4000);
    for (int b = 0; b < 14; b++) begin
      candidate_t list[$];
      int count = rng.range(1, 6);
      config_t cfg = maker.random_config();
      if (b % 3 == 0) begin
        cfg.lambda = 16'hFFFF;
        foreach (cfg.rate[i]) cfg.rate[i] = 255;
      end
      send(maker.config_packet(cfg, rng.chance(20) ? 3 : 2, 1), generation, sent);
      for (int i = 0; i < count; i++) begin
        candidate_t c = maker.random_candidate(0);
        if (rng.chance(30)) c.mvd_x = rng.chance(50) ? -32768 : 32767;
        list.push_back(c);
      end
      send_block(generation, list, 2'b00, 9, 1, 1, sent);
      // A configuration that ends on its header changes nothing
      if (rng.chance(50)) send(maker.config_packet(maker.random_config(), 1, 1), generation, sent);
    end
    wait_idle(20000);
    if (saturated_valid == 0) fail("config run reached no saturated cost");
  endtask

  // Candidates at the window bounds, inside and one sample outside
  task automatic test_edges();
    int generation = core_generation;
    candidate_t list[$];
    bit sent;
    int inside_low1 = 3 * 16;
    int inside_high1x = 108 * 16;
    int inside_high1y = 44 * 16;
    res_mode = 0;
    wait_windows(4000);

    for (int f = 0; f < 16; f += 15) begin
      // List 1 against each edge, list 0 where the best offset is 2 toward it
      list.delete();
      list.push_back('{last: 0, p1x: inside_low1 + f, p1y: 20 * 16 + f, p0x: inside_low1 + f - 32, p0y: 20 * 16 + f, mvd_x: 1, mvd_y: 1});
      list.push_back('{last: 0, p1x: inside_high1x + 15 - f, p1y: 20 * 16, p0x: inside_high1x + 15 - f + 32, p0y: 20 * 16, mvd_x: 1, mvd_y: 1});
      list.push_back('{last: 0, p1x: 60 * 16, p1y: inside_low1 + f, p0x: 60 * 16, p0y: inside_low1 + f - 32, mvd_x: 0, mvd_y: 0});
      list.push_back('{last: 0, p1x: 60 * 16, p1y: inside_high1y + 15 - f, p0x: 60 * 16, p0y: inside_high1y + 15 - f + 32, mvd_x: 0, mvd_y: 0});
      send_block(generation, list, 2'b00, 9, 1, 0, sent);
      list.delete();
      list.push_back('{last: 0, p1x: inside_low1 - 1 - f, p1y: 20 * 16, p0x: 16, p0y: 20 * 16, mvd_x: 0, mvd_y: 0});
      list.push_back('{last: 0, p1x: (109 + f / 15) * 16 + f, p1y: 20 * 16, p0x: 100 * 16, p0y: 20 * 16, mvd_x: 0, mvd_y: 0});
      list.push_back('{last: 0, p1x: 60 * 16, p1y: inside_low1 - 1 - f, p0x: 60 * 16, p0y: 10, mvd_x: 0, mvd_y: 0});
      list.push_back('{last: 0, p1x: 60 * 16, p1y: (45 + f / 15) * 16 + f, p0x: 60 * 16, p0y: 40 * 16, mvd_x: 0, mvd_y: 0});
      send_block(generation, list, 2'b00, 9, 1, 0, sent);

      // List 0 at rows 0 and 63 and columns 0 and 127
      list.delete();
      list.push_back('{last: 0, p0x: f, p0y: f, p1x: inside_low1 + f, p1y: inside_low1 + f, mvd_x: 2, mvd_y: 0});
      list.push_back('{last: 0, p0x: 111 * 16 + 15 - f, p0y: 47 * 16 + 15 - f, p1x: inside_high1x + 15 - f, p1y: inside_high1y + 15 - f, mvd_x: 0, mvd_y: 2});
      list.push_back('{last: 0, p0x: 111 * 16 + 15, p0y: f, p1x: inside_high1x + 15, p1y: inside_low1, mvd_x: 0, mvd_y: 0});
      list.push_back('{last: 0, p0x: f, p0y: 47 * 16 + 15, p1x: inside_low1, p1y: inside_high1y + 15, mvd_x: 0, mvd_y: 0});
      send_block(generation, list, 2'b00, 9, 1, 0, sent);
      list.delete();
      list.push_back('{last: 0, p0x: 112 * 16 + f, p0y: 20 * 16, p1x: 60 * 16, p1y: 20 * 16, mvd_x: 0, mvd_y: 0});
      list.push_back('{last: 0, p0x: 20 * 16, p0y: 48 * 16 + f, p1x: 60 * 16, p1y: 20 * 16, mvd_x: 0, mvd_y: 0});
      list.push_back('{last: 0, p0x: 2047 - f, p0y: 1023 - f, p1x: 2047 - f, p1y: 1023 - f, mvd_x: 0, mvd_y: 0});
      list.push_back('{last: 0, p0x: 20 * 16, p0y: 20 * 16, p1x: f, p1y: f, mvd_x: 0, mvd_y: 0});
      send_block(generation, list, 2'b00, 9, 1, 0, sent);
    end
    wait_idle(20000);
    if (outside_seen < 16) fail($sformatf("edges run saw %0d outside candidates, 16 sent", outside_seen));
  endtask

  // Sub-pel cases: initial fractions 0, 3, 8, 12 and 15, both signs, both
  // limits and both carries on each axis, chosen with the model.
  task automatic test_subpel();
    int generation = core_generation;
    int rect[$] = shared_rect;
    window_image image = shared_image;
    byte unsigned original[16][16];
    config_t cfg = reset_config();
    candidate_t list[$];
    bit predicted[CLASS_COUNT] = '{default: 0};
    int fractions[5] = '{0, 3, 8, 12, 15};
    bit sent;
    res_mode = 0;
    wait_windows(4000);
    send(maker.config_packet(cfg, 2, 0), generation, sent);

    // Plateau edges give ties, so exactly 8/16
    list.delete();
    for (int k = 0; k < rect.size() / 5; k++) begin
      int x0 = rect[5 * k];
      int y0 = rect[5 * k + 1];
      bit columns_constant = rect[5 * k + 4][0];
      candidate_t c = '{last: 0, p0x: 0, p0y: 0, p1x: 0, p1y: 0, mvd_x: 0, mvd_y: 0};
      if (!columns_constant) begin
        c.p1x = x0 * 16 + rng.range(0, 15);
        c.p1y = (y0 + 3) * 16;
        list.push_back(c);
        c.p1x = (x0 + 14) * 16;
        list.push_back(c);
      end else begin
        c.p1x = (x0 + 5) * 16;
        c.p1y = y0 * 16 + rng.range(0, 15);
        list.push_back(c);
        c.p1y = (y0 + 9) * 16;
        list.push_back(c);
      end
    end
    foreach (list[i]) begin
      list[i].p0x = list[i].p1x;
      list[i].p0y = list[i].p1y;
    end
    send_block(generation, list, 2'b00, 9, 1, 0, sent);

    // Random positions, kept when the model predicts a class not reached yet
    list.delete();
    for (int attempt = 0; attempt < 4000; attempt++) begin
      candidate_t c = maker.random_candidate(0);
      score_t s;
      bit hit[CLASS_COUNT];
      bit useful = 0;
      int d = rng.range(-28, 28);
      c.p1x = (c.p1x & ~15) | fractions[rng.range(0, 4)];
      c.p1y = (c.p1y & ~15) | fractions[rng.range(0, 4)];
      c.p0x = c.p1x + d;
      c.p0y = c.p1y + rng.range(-28, 28);
      if (c.p0x < 0 || c.p0y < 0 || (c.p0x >> 4) > 111 || (c.p0y >> 4) > 47) continue;
      s = model.scorer.score(c, cfg, original, image, image, 0, 0);
      classes_of(c, s, hit);
      foreach (hit[i]) if (hit[i] && !predicted[i]) useful = 1;
      if (!useful) continue;
      foreach (hit[i]) if (hit[i]) predicted[i] = 1;
      list.push_back(c);
      if (list.size() == 6) begin
        send_block(generation, list, 2'b00, 9, 1, 0, sent);
        list.delete();
      end
    end
    if (list.size() > 0) send_block(generation, list, 2'b00, 9, 1, 0, sent);
    wait_idle(20000);
    foreach (class_hit[i]) if (!class_hit[i]) fail($sformatf("subpel run did not reach class '%s'", class_name[i]));
    test_search_rounding(generation, image, cfg);
  endtask

  // Which of list 1's search lanes, each rounded with 127 or 129 instead of
  // 128, would move the chosen offset or the sub-pel step. Lane c of the
  // search holds column ix - 2 + c, so offset dx reads column c in lane c + dx + 2.
  localparam int SEARCH_LANES = 20;

  function automatic void rounding_lanes(cme_scorer scorer, candidate_t c, config_t cfg, window_image image,
                                         score_t exact, ref bit moves[2][SEARCH_LANES]);
    int p0[16][16];
    int cost[2][SEARCH_LANES][5][5];
    bit touched[2][SEARCH_LANES];
    foreach (moves[d, l]) moves[d][l] = 0;
    foreach (touched[d, l]) touched[d][l] = 0;
    foreach (cost[d, l, i, j]) cost[d][l][i][j] = exact.search_cost[i][j];
    for (int r = 0; r < 16; r++)
      for (int col = 0; col < 16; col++)
        p0[r][col] = scorer.predict(image, c.p0x, c.p0y, r, col);

    for (int oy = -2; oy <= 2; oy++)
      for (int ox = -2; ox <= 2; ox++)
        for (int r = 0; r < 16; r += 2)
          for (int col = 0; col < 16; col++) begin
            int sum = scorer.exact_sum(image, c.p1x + 16 * ox, c.p1y + 16 * oy, r, col);
            int exact_sample = (sum + 128) >> 8;
            for (int d = 0; d < 2; d++) begin
              int sample = (sum + 127 + 2 * d) >> 8;
              if (sample != exact_sample) begin
                cost[d][col + ox + 2][oy + 2][ox + 2] += abs_int(p0[r][col] - sample) - abs_int(p0[r][col] - exact_sample);
                touched[d][col + ox + 2] = 1;
              end
            end
          end

    for (int d = 0; d < 2; d++)
      for (int l = 0; l < SEARCH_LANES; l++)
        if (touched[d][l]) begin
          int dx, dy, sx, sy;
          scorer.choose_offset(cost[d][l], cfg.refine_en, cfg.subpel_en, dx, dy, sx, sy);
          moves[d][l] = (dx != exact.dx || dy != exact.dy || sx != exact.sx || sy != exact.sy);
        end
  endfunction

  // Random fractions on the sub-pel run's window, then on alternating
  // windows with mostly odd fractions, which the rounding of 128 + 1 needs.
  // A candidate is kept when it moves for a lane and direction that no kept
  // candidate covers yet, and one in eight is kept anyway.
  task automatic test_search_rounding(int generation, window_image image, config_t cfg);
    byte unsigned original[16][16];
    candidate_t list[$];
    int covered[2][SEARCH_LANES];
    int uncovered = 2 * SEARCH_LANES;
    int attempts = 0;
    int kept = 0;
    bit [1:0] swap = 2'b00;
    bit sent;

    foreach (covered[d, l]) covered[d][l] = 0;
    while (attempts < 2400 && uncovered > 0) begin
      candidate_t c = maker.random_candidate(0);
      score_t exact;
      bit moves[2][SEARCH_LANES];
      bit useful = 0;
      attempts++;

      // Alternating windows from here on
      if (attempts == 401) begin
        load_plan plan0;
        load_plan plan1;
        if (list.size() > 0) send_block(generation, list, swap, 9, 1, 0, sent);
        list.delete();
        image = maker.alternating_image(100, 140);
        plan0 = new(image);
        plan1 = new(image);
        plans0.push_back(plan0);
        plans1.push_back(plan1);
        swap = 2'b11;
      end
      if (attempts > 400 && rng.chance(75)) begin
        c.p1x |= 1;
        c.p1y |= 1;
      end

      exact = model.scorer.score(c, cfg, original, image, image, 0, 0);
      rounding_lanes(model.scorer, c, cfg, image, exact, moves);
      foreach (moves[d, l]) if (moves[d][l] && covered[d][l] == 0) useful = 1;
      foreach (moves[d, l]) if (moves[d][l] && useful) covered[d][l]++;
      if (useful || attempts % 8 == 0) begin
        kept++;
        list.push_back(c);
      end
      if (list.size() == 6) begin
        send_block(generation, list, swap, 9, 1, 0, sent);
        swap = 2'b00;
        list.delete();
      end
      uncovered = 0;
      foreach (covered[d, l]) if (covered[d][l] == 0) uncovered++;
    end
    if (swap != 2'b00 && list.size() == 0) list.push_back(maker.random_candidate(0));
    if (list.size() > 0) send_block(generation, list, swap, 9, 1, 0, sent);
    wait_idle(20000);
    $display("subpel: %0d of %0d random candidates sent, %0d of %0d lane roundings covered",
             kept, attempts, 2 * SEARCH_LANES - uncovered, 2 * SEARCH_LANES);
    foreach (covered[d, l])
      if (covered[d][l] == 0) fail($sformatf("no candidate hangs on list 1 search lane %0d rounded with %0d", l, 127 + 2 * d));
  endtask

  // Unknown packets, packets of every type too short or too long, candidates with no block
  task automatic test_malformed();
    int generation = core_generation;
    candidate_t list[$];
    bit sent;
    int slot;
    res_mode = 2;
    job_gap_percent = 15;
    wait_windows(4000);

    // No block open since the reset
    send(maker.candidate_packet(maker.random_candidate(1), 1, 1), generation, sent);
    send(maker.candidate_packet(maker.random_candidate(0), 2, 1), generation, sent);

    for (int round = 0; round < 3; round++) begin
      // Unknown types, any length
      for (int t = 0; t < 16; t++)
        if (t == 0 || t >= 4) send(maker.unknown_packet(t, rng.range(1, 4)), generation, sent);

      // Configuration that ends on its header, and a long one
      send(maker.config_packet(maker.random_config(), 1, 1), generation, sent);
      send(maker.config_packet(maker.random_config(), rng.range(3, 5), 1), generation, sent);

      // Short blocks of every length
      for (int beats = 1; beats <= 8; beats++) begin
        if ((beats + round) % 3 != 0 && beats != 1 && beats != 8) continue;
        list.delete();
        for (int i = 0; i < rng.range(1, 3); i++) list.push_back(maker.random_candidate(0));
        send_block(generation, list, 2'b00, beats, 1, 0, sent);
      end

      // Long block, long candidates
      list.delete();
      for (int i = 0; i < 3; i++) list.push_back(maker.random_candidate(0));
      send_block(generation, list, 2'b00, rng.range(10, 12), 1, 0, sent);
      take_slot(generation, slot);
      send(maker.block_packet(next_tag, slot, 0, 0, null, 0, 0, 0, 9, 1), generation, sent);
      next_tag = (next_tag + 1) % 256;
      send(maker.candidate_packet(maker.random_candidate(0), 3, 1), generation, sent);
      send(maker.candidate_packet(maker.random_candidate(1), 2, 1), generation, sent);

      // After the block's last: no block open
      send(maker.candidate_packet(maker.random_candidate(rng.chance(50)), 1, 1), generation, sent);
    end

    // A block longer than 16 candidates: index modulo 16
    list.delete();
    for (int i = 0; i < 20; i++) list.push_back(maker.random_candidate(0));
    send_block(generation, list, 2'b00, 9, 1, 0, sent);
    wait_idle(20000);
    if (short_seen == 0 || no_block_seen < 5) fail("malformed run missed short blocks or candidates with no block");
  endtask

  // Traffic that keeps every port busy until told to stop
  bit traffic_on = 0;
  bit traffic_swaps = 0;
  bit [1:0] traffic_swap_request = 2'b00;
  int traffic_blocks = 0;

  task automatic traffic();
    while (traffic_on) begin
      int generation = core_generation;
      bit sent;
      bit [1:0] swap = traffic_swap_request;
      traffic_swap_request = 2'b00;
      if (swap == 2'b00 && traffic_swaps && rng.chance(12)) swap = 2'(rng.range(1, 3));
      if (rng.chance(20)) send(maker.config_packet(maker.random_config(), 2, 1), generation, sent);
      send_random_block(generation, rng.range(1, 6), swap, 3, sent);
      traffic_blocks++;
      if (generation != core_generation) core_wait(1);
    end
  endtask

  task automatic wait_fill_beats(int beats, int limit_cycles, int loads_before = -1);
    int waited = 0;
    while (!(fill_driver_busy && fill_current_beat >= beats && loads_completed > loads_before)
           && waited < limit_cycles) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit_cycles) fail($sformatf("fill beat %0d never reached", beats));
  endtask

  // Results queue up, then flow again just before the reset
  task automatic hold_results(int cycles);
    res_mode = 3;
    core_wait(cycles);
    res_mode = 0;
  endtask

  task automatic reset_in_traffic(bit core, bit fill, real fill_delay, real core_extra, real fill_extra,
                                  bit jitter = 1);
    if (jitter) #(real'(rng.range(0, 6)) * 0.1);
    $display("reset: core %0d fill %0d at %0t ps, fill offset %0.2f ns", core, fill, $time, fill_delay);
    pulse_reset(core, fill, fill_delay, min_reset_ns + core_extra, min_reset_ns + fill_extra);
  endtask

  // Each reset alone in mid-traffic: during a swap's load, in steady
  // traffic, and during the reload that follows a reset. A fill reset must
  // not meet a swap header, so swaps come only on request there.
  task automatic test_reset_alone(bit core);
    res_mode = 0;
    wait_windows(4000);
    traffic_on = 1;
    traffic_swaps = core;
    fork
      traffic();
    join_none

    // During a swap's load, with results waiting
    core_wait(200);
    traffic_swap_request = 2'b01;
    wait_fill_beats(200, 4000);
    hold_results(60);
    reset_in_traffic(core, !core, 0.0, 0.0, 0.0);
    core_wait(40);
    wait_windows(6000);

    // In steady traffic
    core_wait(400);
    hold_results(30);
    reset_in_traffic(core, !core, 0.0, 0.0, 0.0);

    // During the reload
    wait_fill_beats(300, 4000);
    reset_in_traffic(core, !core, 0.0, 0.0, 0.0);
    wait_windows(6000);
    core_wait(500);
    traffic_on = 0;
    wait_idle(20000);
    if (resets_seen < 5) fail("reset run saw fewer resets than it made");
    if (!core) fill_resets_over_edge_rows();
  endtask

  // Candidates that read row 0 or row 63 of both windows, where the fill
  // side's write address points after a load (row 63) or while the first beat
  // of the next one waits (row 0)
  function automatic candidate_t edge_row_candidate(int kind);
    candidate_t c = maker.random_candidate(0);
    bit bottom = kind[0];
    bit right = kind[1];
    if (bottom) begin
      c.p0y = 47 * 16 + rng.range(1, 15);
      c.p1y = 44 * 16 + rng.range(0, 15);
    end else begin
      c.p0y = rng.range(0, 15);
      c.p1y = 3 * 16 + rng.range(0, 15);
    end
    if (right) begin
      c.p0x = rng.range(64, 111) * 16 + rng.range(0, 15);
      c.p1x = rng.range(92, 108) * 16 + rng.range(0, 15);
    end else begin
      c.p0x = rng.range(0, 47) * 16 + rng.range(0, 15);
      c.p1x = rng.range(3, 19) * 16 + rng.range(0, 15);
    end
    return c;
  endfunction

  // Fill resets at minimum length while such candidates are in flight. Each
  // round first swaps one window, so that its load is the last one before
  // the reset, and puts the reset at its own point of the candidate
  // interval. Every candidate must score on the windows that it started on.
  bit edge_sender_busy = 0;

  task automatic fill_resets_over_edge_rows();
    res_mode = 0;
    for (int round = 0; round < 8; round++) begin
      int generation;
      int accepted;
      int waited;
      int kind = round % 4;
      bit [1:0] swap = (round / 4 == 0) ? 2'b10 : 2'b01;
      wait_windows(6000);
      generation = core_generation;
      accepted = candidate_cycles_log.size();
      waited = 0;
      edge_sender_busy = 1;
      fork
        begin
          candidate_t list[$];
          bit sent;
          for (int b = 0; b < 3; b++) begin
            list.delete();
            for (int i = 0; i < 4; i++) list.push_back(edge_row_candidate(kind));
            send_block(generation, list, (b == 0) ? swap : 2'b00, 9, 1, 0, sent);
          end
          edge_sender_busy = 0;
        end
      join_none

      // The reset falls 0 to 42 cycles after the sixth candidate was taken.
      while (candidate_cycles_log.size() < accepted + 6 && waited < 6000) begin
        core_wait(1);
        waited++;
      end
      if (waited >= 6000) fail("edge-row round took no candidates");
      core_wait(6 * round);
      reset_in_traffic(0, 1, 0.0, 0.0, 0.0);
      wait_windows(6000);
      while (edge_sender_busy) core_wait(1);
      wait_idle(20000);
    end
  endtask

  // Both resets at their minimum length in several phase relations, in
  // steady traffic and during a swap's load
  task automatic test_reset_both();
    real offsets[6] = '{0.0, 0.37, -0.52, 1.9, -3.1, 7.3};
    res_mode = 0;
    wait_windows(4000);
    traffic_on = 1;
    traffic_swaps = 0;
    fork
      traffic();
    join_none
    foreach (offsets[i]) begin
      core_wait(300 + rng.range(0, 100));
      if (i % 2 == 1) begin
        traffic_swap_request = 2'(rng.range(1, 3));
        wait_fill_beats(rng.range(20, 480), 4000);
      end
      hold_results(rng.range(10, 60));
      reset_in_traffic(1, 1, offsets[i], 0.0, (i == 3) ? 6.0 : 0.0);
      wait_windows(6000);
    end
    core_wait(300);
    traffic_on = 0;
    wait_idle(20000);
  endtask

  // A reset at every cycle of a window hand-over: from four fill beats
  // before a load's last beat until the block after it has been taken
  int handover_first = 0;
  int handover_last = 22;

  task automatic test_reset_handover();
    bit kinds[$];
    res_mode = 0;
    if (kind_name != "fill") kinds.push_back(1);
    if (kind_name != "core") kinds.push_back(0);
    wait_windows(4000);
    foreach (kinds[k]) begin
      for (int offset = handover_first; offset <= handover_last; offset++) begin
        int generation = core_generation;
        int loads_before = loads_completed;
        bit sent;
        bit core = kinds[k];
        bit [1:0] swap = (offset % 3 == 2) ? 2'b11 : ((offset % 2 == 0) ? 2'b01 : 2'b10);
        send_random_block(generation, 3, swap, 0, sent);
        if (swap == 2'b11) wait_fill_beats(LOAD_BEATS - 4, 6000, loads_before);
        else wait_fill_beats(LOAD_BEATS - 4, 6000);
        core_wait(offset);
        reset_in_traffic(core, !core, 0.0, 0.0, 0.0, 0);
        wait_windows(6000);
        generation = core_generation;
        send_random_block(generation, 2, 2'b00, 0, sent);
        wait_idle(6000);
      end
    end
  endtask

  // Windows that the first loads after the power-on reset carry
  window_image shared_image;
  int shared_rect[$];

  task automatic prepare_test();
    case (test_name)
      "edges": shared_image = maker.smooth_image(5, 2);
      "subpel": shared_image = maker.plateau_image(shared_rect);
      default: shared_image = null;
    endcase
    if (shared_image != null) begin
      load_plan plan0 = new(shared_image);
      load_plan plan1 = new(shared_image);
      plans0.push_back(plan0);
      plans1.push_back(plan1);
    end
  endtask

  // Ports before the reset has acted, which show the start state
  initial begin : start_state
    @(negedge core_clk);
    $display("cervera_me_tb: ports at the first core edge: job_ready %b res_valid %b fill_tready %b res_data %016x",
             job_ready, res_valid, fill_tready, res_data);
  end

  // Watchdog
  real watchdog_us = 200.0;

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
    $finish;
  end

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("kind=%s", kind_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", core_period_ns));
    rng = new(longint'(seed) * 1000 + longint'(test_name.len()));
    idle_rng = new(longint'(seed) * 1000 + 999);
    maker = new(rng);
    model = new();
    min_reset_ns = ((16.0 * core_period_ns > 8.0 * fill_period_ns) ? 16.0 * core_period_ns : 8.0 * fill_period_ns) + 0.05;
    $display("cervera_me_tb: test %s seed %0d core period %0.4f ns fill period %0.3f ns fill phase %0.2f ns",
             test_name, seed, core_period_ns, fill_period_ns, fill_phase_ns);
    model_self_test();
    reset_release_queues();
    prepare_test();

    // Power-on reset from an unknown state
    core_rst_n = 0;
    fill_rst_n = 0;
    #(clear_of_edges(24.0 * core_period_ns));
    if (rng.chance(50)) begin
      core_rst_n = 1;
      #(clear_of_edges(rng.range(1, 7) * 0.31));
      fill_rst_n = 1;
    end else begin
      fill_rst_n = 1;
      #(clear_of_edges(rng.range(1, 7) * 0.31));
      core_rst_n = 1;
    end
    core_wait(4);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "swap": test_swap();
      "config": test_config();
      "edges": test_edges();
      "subpel": test_subpel();
      "malformed": test_malformed();
      "reset_core": test_reset_alone(1);
      "reset_fill": test_reset_alone(0);
      "reset_both": test_reset_both();
      "reset_handover": test_reset_handover();
      default: fail({"unknown test ", test_name});
    endcase

    wait_idle(20000);
    $display("cervera_me_tb: %0d results checked, %0d candidates accepted, %0d loads, %0d resets, %0d cycles",
             model.results_checked, candidate_cycles_log.size(), loads_completed, resets_seen, core_cycle);
    if (resets_seen > 2)
      $display("cervera_me_tb: transfers at the two edges after a reset input fell: job %0d, result %0d, fill %0d",
               late_transfers[0], late_transfers[1], late_transfers[2]);
    if (model.results_checked == 0) fail("no result was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
