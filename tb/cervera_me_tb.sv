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

  // The derivative's top sets LANES itself, so the bench picks the top
`ifdef CME_LANES
  cervera_me_l8 dut (
`else
  cervera_me dut (
`endif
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
  // +then=TEST runs TEST after the first test has finished and the block is
  // idle, with its own random sequence (+then_seed, else the run's seed)
  string then_name = "";
  int then_seed = -1;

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

  // RTL assertions after the core reset
  // The design's assertions are disabled by its synchronized core reset,
  // which a random start can draw inactive for the first two core edges,
  // before the reset input has reached it. They are switched on from the
  // third edge, when that reset is low in every start.
  initial begin : assertion_start
    $assertoff(0, dut);
    repeat (3) @(posedge core_clk);
    $asserton(0, dut);
  end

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

  // A candidate whose start, as computed from the acceptances, lies this many
  // cycles or more after the edge at which the core sees a fill reset has not
  // started, and must score on the reloaded windows.
  localparam int HELD_MARGIN = 3;
  int held_at_fill_reset = 0;
  longint last_reset_cycle = -1;
  longint last_progress_cycle = 0;

  job_packet job_queue[$];
  longint first_job_cycle = -1;
  longint hold_end_cycle = -1;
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
  bit fill_abort = 0;
  bit fill_resend = 0;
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
  int stopped_seen = 0;
  int stops_moved = 0;
  int late_transfers[3] = '{0, 0, 0};

  // Block queue write buffer, as the interface page's acceptance rule counts
  // it. Starts are computed from acceptances, and the block store is read at
  // 53, 55, ..., 67 cycles after each start (93, 95, ..., 123 at 8 lanes). A
  // fill reset can hold a candidate back by an unknown time, so the rule is
  // left unchecked until the block has no result to come.
  localparam int QUEUE_BUFFER = 4;
  int queue_count = 0;
  bit queue_known = 1;
  bit starts_known = 1;
  int quiet_edges = 0;
  longint start_log[$];
  longint last_start = -1000;
  bit data_before = 0;
  bit packet_open = 0;
  int packet_kind = 0;
  int packet_words = 0;
  bit port_tracked = 0;
  bit room_judged = 0;
  bit room_exact = 0;
  bit room_expected = 0;
  bit room_alone = 0;
  int room_exact_checks = 0;
  int room_boundary_checks[2] = '{0, 0};
  int room_closures = 0;

  // A load offered before the header that releases its window
  int early_list = -1;
  int early_delay = 0;
  int early_countdown = -1;
  load_plan early_plan = null;
  bit early_on_bus = 0;
  bit early_offered = 0;
  bit early_released = 0;
  int early_waits = 0;

  // Result port while res_valid is low
  localparam logic [63:0] NO_BLOCK_BEAT = (64'hffff << RES_COST) | (64'd1 << RES_NO_BLOCK);
  bit idle_judged = 0;
  bit idle_after_reset = 0;
  logic [63:0] idle_data = '0;
  int idle_checks = 0;
  int idle_reset_checks = 0;

  // Matched results by candidate serial, for tests that check their own cases
  bit [63:0] result_log[int];
  score_t score_log[int];

  // Sub-pel classes that the subpel run must reach
  localparam int CLASS_COUNT = 27;
  bit class_hit[CLASS_COUNT] = '{default: 0};
  string class_name[CLASS_COUNT] = '{
    "x fraction 0", "x fraction 3", "x fraction 8", "x fraction 12", "x fraction 15",
    "y fraction 0", "y fraction 3", "y fraction 8", "y fraction 12", "y fraction 15",
    "sx positive", "sx negative", "sx +8", "sx -8", "x carry", "x borrow", "x borrow at a word edge",
    "sy positive", "sy negative", "sy +8", "sy -8", "y carry", "y borrow",
    "sx 0 short of 1", "sy 0 short of 1", "sx short of a step", "sy short of a step"};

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

    // |num| / den short of the next step by one or two, where a comparison
    // of the divider that is off by a low bit shows; the subpel run, which
    // checks the classes, keeps refine_en and subpel_en high
    if (s.stopped) return;
    for (int axis = 0; axis < 2; axis++) begin
      int d = axis ? s.dy : s.dx;
      int minus = axis ? s.search_cost[s.dy + 1][s.dx + 2] : s.search_cost[s.dy + 2][s.dx + 1];
      int plus = axis ? s.search_cost[s.dy + 3][s.dx + 2] : s.search_cost[s.dy + 2][s.dx + 3];
      int den;
      int num;
      if (abs_int(d) >= 2) continue;
      den = minus + plus - 2 * s.search_cost[s.dy + 2][s.dx + 2];
      num = 8 * abs_int(minus - plus);
      if (den > 0 && num / den < 8 && (num / den + 1) * den - num <= 2) hit[(num / den == 0) ? 23 + axis : 25 + axis] = 1;
    end
  endfunction

  function automatic bit store_read_at(longint cycle);
    foreach (start_log[i]) begin
      longint offset = cycle - start_log[i];
      if (offset >= STORE_READ_FIRST && offset <= STORE_READ_LAST && offset % 2 == 1) return 1;
    end
    return 0;
  endfunction

  // One core edge of the acceptance rule's write-buffer term. ready_out is
  // job_ready in the cycle before the edge, and the expectation formed here
  // is for the cycle after it.
  function automatic void queue_rule(bit accepted, bit last_in, logic [255:0] data_in, bit ready_out,
                                     bit is_candidate, bit [1:0] swap, bit disturbed);
    bit data_now = 0;
    bit closing = is_candidate || swap != 2'b00;
    bit tracked;
    bit read_now;
    bit write_now;
    bit push;
    bit pop;
    int count_next;
    bit room;

    if (room_judged && !disturbed) begin
      if (room_exact && ready_out != room_expected)
        fail($sformatf("job_ready %b where the acceptance rule gives %b (write buffer %0d after the edge)",
                       ready_out, room_expected, queue_count));
      else if (!room_exact && ready_out && !room_alone)
        fail("job_ready high although the write buffer could not take another beat");
    end

    if (accepted) begin
      if (!packet_open) begin
        packet_kind = int'(data_in[3:0]);
        packet_words = 0;
      end else begin
        data_now = (packet_kind == TYPE_BLOCK) && (packet_words < 8);
        packet_words++;
      end
      packet_open = !last_in;
    end

    // starts and store reads
    if (is_candidate && starts_known) begin
      longint start = core_cycle + 1;
      if (last_start + CANDIDATE_INTERVAL > start) start = last_start + CANDIDATE_INTERVAL;
      start_log.push_back(start);
      last_start = start;
    end
    while (start_log.size() > 0 && core_cycle - start_log[0] > STORE_READ_LAST) void'(start_log.pop_front());
    if (!starts_known && model.pending_results() == 0) begin
      starts_known = 1;
      start_log.delete();
    end
    read_now = store_read_at(core_cycle);

    // buffer
    write_now = !read_now && (data_before || queue_count > 0);
    push = data_before && !(write_now && queue_count == 0);
    pop = write_now && queue_count > 0;
    count_next = queue_count + int'(push) - int'(pop);
    if (count_next > QUEUE_BUFFER && queue_known && starts_known && !disturbed)
      fail("a block data beat reached the write buffer with no place free");
    if (read_now) room = !(count_next == QUEUE_BUFFER && data_now);
    else room = (count_next < QUEUE_BUFFER - 1) || (count_next == QUEUE_BUFFER - 1 && !data_now);
    queue_count = count_next;
    quiet_edges = data_before ? 0 : quiet_edges + 1;
    if (!starts_known && data_before) queue_known = 0;
    if (!queue_known && starts_known && quiet_edges > 2 * QUEUE_BUFFER) begin
      queue_known = 1;
      queue_count = 0;
    end
    data_before = data_now;

    // expectation for the next edge
    tracked = !disturbed && (ready_out || port_tracked);
    room_judged = !disturbed && queue_known && starts_known;
    room_exact = room_judged && tracked;
    room_alone = room;
    room_expected = room && !closing;
    if (room_exact && !closing) begin
      room_exact_checks++;
      if (count_next == QUEUE_BUFFER - 1 && !read_now) room_boundary_checks[data_now]++;
      if (!room) room_closures++;
    end
    port_tracked = tracked && !closing;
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
    automatic bit is_candidate = 0;
    automatic bit [1:0] swap = 2'b00;
    automatic bit disturbed;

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
        job_handshake = 1;
        last_progress_cycle = core_cycle;
        if (first_job_cycle < 0) first_job_cycle = core_cycle;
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
          if (early_offered && !early_released && swap == (2'b01 << early_list)) early_released = 1;
          else release_order.push_back(int'(swap));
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
          end else if (!early_released || swap != (2'b01 << early_list)) begin
            release_queue.push_back(swap[1] ? 1 : 0);
          end
        end
      end

      // Acceptance rule, write-buffer term
      disturbed = core_on_core.state != TRACK_IDLE || fill_on_core.state != TRACK_IDLE || !core_rst_n || !fill_rst_n
                  || hold_active[0] || hold_active[1];
      queue_rule(valid_in && ready_out, last_in, data_in, ready_out, is_candidate, swap, disturbed);

      // res_data while res_valid is low: held, and after a core reset the
      // beat of a candidate with no block, whose outside bit is not judged
      if (idle_judged && !result_valid && core_on_core.state == TRACK_IDLE && core_rst_n) begin
        idle_checks++;
        if (result !== idle_data)
          fail($sformatf("res_data changed while res_valid was low: %016x to %016x", idle_data, result));
        if (idle_after_reset) begin
          idle_after_reset = 0;
          idle_reset_checks++;
          if ((result & ~(64'd1 << RES_OUTSIDE)) !== NO_BLOCK_BEAT)
            fail($sformatf("res_data after a core reset %016x, not the beat of a candidate with no block", result));
        end
      end
      if (result_valid) idle_after_reset = 0;
      idle_judged = core_on_core.state == TRACK_IDLE && core_rst_n && !core_ended;
      idle_data = result;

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
            if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles for candidate %0d", latency, rec.serial));
          end
          if (rec.block_serial >= 0 && rec.fields.last) slot_in_use[rec.slot] = 0;
          if (s != null) begin
            automatic bit hit[CLASS_COUNT];
            if (s.valid && s.cost == 65535) saturated_valid++;
            if (s.outside) outside_seen++;
            if (s.short_block) short_seen++;
            if (s.no_block) no_block_seen++;
            if (s.bad_l0 || s.bad_l1) bad_seen++;
            if (s.stopped) stopped_seen++;
            if (s.stop_moved) stops_moved++;
            result_log[rec.serial] = result;
            score_log[rec.serial] = s;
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
      queue_count = 0;
      queue_known = 1;
      starts_known = 1;
      start_log.delete();
      last_start = -1000;
      data_before = 0;
      packet_open = 0;
      port_tracked = 0;
      room_judged = 0;
      idle_judged = 0;
      idle_after_reset = 1;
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
      automatic bit held = starts_known && core_judged && core_rst_n && core_on_core.state == TRACK_IDLE
                           && last_start > core_cycle + HELD_MARGIN;
      if (core_cycle - last_swap_cycle <= 3 && core_judged && core_rst_n && core_on_core.state == TRACK_IDLE)
        fail("stimulus: swap header next to a fill reset");
      swap_forbidden_until = (core_rst_n && core_on_core.state == TRACK_IDLE) ? core_cycle + 3 : -1;
      if (last_start >= core_cycle - 6) starts_known = 0;
      model.fill_reset_core_side(core_cycle, 2);
      if (held && model.fresh_windows_only()) held_at_fill_reset++;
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

  // A candidate accepted at a fill reset has finished reading its windows
  // this many cycles later: its start, the engine and a margin of 13 cycles
  localparam int READ_DONE_CYCLES = ACCEPT_WINDOW + DONE_LATENCY + 13;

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
      if (early_offered && !early_released && ready_out)
        fail($sformatf("fill_tready high for a load of list %0d before its window was released", early_list));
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
        if (starting && early_on_bus) begin
          early_on_bus = 0;
          early_offered = 1;
          if (dest_in != early_list) fail("stimulus: early load on the wrong list");
        end else if (starting) begin
          if (release_order.size() == 0 || !release_order[0][dest_in])
            fail($sformatf("stimulus: load for list %0d is not the next released window", dest_in));
          else begin
            release_order[0][dest_in] = 0;
            if (release_order[0] == 0) void'(release_order.pop_front());
          end
        end
        if (model.fill_beat(data_in, last_in, dest_in, finished)) begin
          loads_completed++;
          if (early_released && finished.list == early_list) begin
            early_offered = 0;
            early_released = 0;
            early_waits++;
          end
          latest_image[finished.list] = finished;
          for (int l = 0; l < 2; l++)
            if (hold_active[l] && finished.list == l && finished.epoch == hold_epoch[l]
                && finished.ordinal >= hold_ordinal[l]) begin
              hold_active[l] = 0;
              hold_end_cycle = core_cycle;
            end
        end
        last_fill_beat_time.push_back($realtime);
        if (last_fill_beat_time.size() > 16) void'(last_fill_beat_time.pop_front());
      end
    end

    // Either reset discards the load in progress, with the beats taken at
    // this edge and the one before.
    if (fill_effect) model.reset_fill_side();
    if (core_effect) model.reset_fill_side();
    if (fill_effect || core_effect) begin
      fill_abort = 1;
      fill_resend = !fill_effect;
      fill_judged = 1;
      reset_release_queues();
      early_plan = null;
      early_countdown = -1;
      early_on_bus = 0;
      early_offered = 0;
      early_released = 0;
    end
    if ((fill_ended || core_ended) && fill_on_fill.state == TRACK_IDLE && core_on_fill.state == TRACK_IDLE) begin
      automatic realtime in_flight = last_candidate_time + real'(READ_DONE_CYCLES) * core_period_ns;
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
      // At either reset the reader abandons its load. After a core reset
      // it sends the same load again from the first beat. After a fill
      // reset it starts afresh from its plans, which the block cannot tell
      // apart, so that the fill reset runs keep the draws that catch a
      // window bank written in the fill reset (record *Power-up with the
      // core reset alone (PU1 to PU10)*).
      if (fill_abort) begin
        fill_abort = 0;
        if (fill_resend && plan != null && list == 0) plans0.push_front(plan);
        if (fill_resend && plan != null && list == 1) plans1.push_front(plan);
        plan = null;
        fill_tvalid = 0;
      end
      if (plan != null && accepted == total) begin
        plan = null;
        if (early_plan != null && list == early_list) early_countdown = early_delay;
      end
      if (!(fill_tvalid && !fill_handshake && plan != null)) begin
        automatic bit gap = fill_gap_percent > 0 && rng.chance(fill_gap_percent);
        if (plan == null && early_countdown >= 0) begin
          if (early_countdown == 0) begin
            plan = early_plan;
            early_plan = null;
            early_on_bus = 1;
            accepted = 0;
            total = LOAD_BEATS;
          end
          early_countdown--;
        end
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
        3: res_ready = core_judged && rng.chance(2);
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

  // A window's block as an original. Unlike original_from it draws no random
  // number, so the cases added for the early stop leave every test's
  // stimulus as it was.
  function automatic void block_of(window_image w, int x, int y, output byte unsigned original[16][16]);
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        original[r][c] = w.sample[y + r][x + c];
  endfunction

  // Model self-test on hand-computed cases. With +selftest_break the vertical
  // gradient case at E(0, 0) = 256 expects sy = -3 instead of -2, and the run
  // must end in BENCH FAIL.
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

    // Vertical gradient 4y, list 1 at +3/16: E(0, 0) = 128 stops the search,
    // so list 1 stays at +3/16 and every sample of the bi-prediction is 1 high
    for (int y = 0; y < rows.rows; y++)
      for (int x = 0; x < rows.columns; x++)
        rows.sample[y][x] = 4 * y;
    maker.original_from(rows, 40, 20, 0, original);
    cfg = reset_config();
    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16, p1y: 20 * 16 + 3, mvd_x: 0, mvd_y: 0};
    s = model.scorer.score(c, cfg, original, rows, rows, 0, 0);
    if (!(s.stopped && s.dx == 0 && s.dy == 0 && s.sx == 0 && s.sy == 0 && s.cost == 256
          && s.search_cost[2][2] == 128 && s.search_cost[1][2] == 384 && s.search_cost[3][2] == 640)) begin
      $display("model self-test: stopped vertical gradient gave (%0d,%0d) (%0d,%0d) cost %0d", s.dx, s.dy, s.sx, s.sy, s.cost);
      failures++;
    end

    // Vertical gradient 8y up to row 31, list 1 at +3/16: E(0,dy) = 128 |8dy + 2|,
    // so E(0, 0) = 256 does not stop, sy = -2 and the sample error is 1
    for (int y = 0; y < rows.rows; y++)
      for (int x = 0; x < rows.columns; x++)
        rows.sample[y][x] = (y < 32) ? 8 * y : 255;
    block_of(rows, 40, 10, original);
    c = '{last: 0, p0x: 40 * 16, p0y: 10 * 16, p1x: 40 * 16, p1y: 10 * 16 + 3, mvd_x: 0, mvd_y: 0};
    s = model.scorer.score(c, cfg, original, rows, rows, 0, 0);
    if (!(!s.stopped && s.dx == 0 && s.dy == 0 && s.sx == 0 && s.sy == (break_case ? -3 : -2) && s.cost == 256
          && s.search_cost[2][2] == 256 && s.search_cost[1][2] == 768 && s.search_cost[3][2] == 1280)) begin
      $display("model self-test: vertical gradient gave (%0d,%0d) (%0d,%0d) cost %0d", s.dx, s.dy, s.sx, s.sy, s.cost);
      failures++;
    end

    // Horizontal gradient 4x, list 1 at +7/16: E(-1, 0) = E(0, 0) = 256, sx = -8,
    // then an exact match
    for (int y = 0; y < columns.rows; y++)
      for (int x = 0; x < columns.columns; x++)
        columns.sample[y][x] = (x < 64) ? 4 * x : 255;
    block_of(columns, 40, 20, original);
    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16 + 7, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
    s = model.scorer.score(c, cfg, original, columns, columns, 0, 0);
    if (!(!s.stopped && s.dx == 0 && s.dy == 0 && s.sx == -8 && s.sy == 0 && s.distortion == 0
          && s.search_cost[2][1] == 256 && s.search_cost[2][2] == 256 && s.search_cost[2][3] == 768)) begin
      $display("model self-test: horizontal gradient gave (%0d,%0d) (%0d,%0d) D %0d", s.dx, s.dy, s.sx, s.sy, s.distortion);
      failures++;
    end
    cfg.refine_en = 0;
    s = model.scorer.score(c, cfg, original, columns, columns, 0, 0);
    if (!(!s.stopped && s.dx == 0 && s.sx == 0 && s.distortion == 256)) begin
      $display("model self-test: refinement off gave sx %0d D %0d", s.sx, s.distortion);
      failures++;
    end

    // Horizontal gradient 2x, list 1 at +5/16: E(0, 0) = 128 stops the search
    // that would otherwise take sx = -8 to an exact match
    for (int y = 0; y < columns.rows; y++)
      for (int x = 0; x < columns.columns; x++)
        columns.sample[y][x] = 2 * x;
    maker.original_from(columns, 40, 20, 0, original);
    c = '{last: 0, p0x: 40 * 16, p0y: 20 * 16, p1x: 40 * 16 + 5, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
    cfg.refine_en = 1;
    s = model.scorer.score(c, cfg, original, columns, columns, 0, 0);
    if (!(s.stopped && s.dx == 0 && s.sx == 0 && s.distortion == 256 && s.search_cost[2][2] == 128)) begin
      $display("model self-test: stopped horizontal gradient gave sx %0d D %0d", s.sx, s.distortion);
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

    // Early stop: E(0, 0) = 255 keeps (0, 0) against E(2, 0) = 100, 256 does not
    e[2][2] = 255;
    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
    if (!(dx == 0 && dy == 0 && sx == 0 && sy == 0)) begin
      $display("model self-test: stop at 255 gave (%0d,%0d) (%0d,%0d)", dx, dy, sx, sy);
      failures++;
    end
    model.scorer.no_early_stop = 1;
    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
    model.scorer.no_early_stop = 0;
    if (!(dx == 2 && dy == 0)) failures++;
    e[2][2] = 256;
    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
    if (!(dx == 2 && dy == 0 && sx == 0 && sy == 0)) begin
      $display("model self-test: no stop at 256 gave (%0d,%0d) (%0d,%0d)", dx, dy, sx, sy);
      failures++;
    end
    e[2][2] = 0;
    e[1][2] = 40;
    e[3][2] = 80;
    model.scorer.choose_offset(e, 1, 1, dx, dy, sx, sy);
    if (!(dx == 0 && dy == 0 && sx == 0 && sy == 0)) failures++;
    if (model.scorer.early_stop(e, 0)) failures++;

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

  // Blocks of 1, 2 and 8 candidates back to back, configuration packets
  // between some. Every load carries one picture with its own noise, and a
  // fifth of the candidates put list 0 within a quarter sample of list 1,
  // so that the early stop takes part.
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
        for (int i = 0; i < phase_sizes[phase]; i++)
          list.push_back(rng.chance(20) ? maker.matched_candidate(0) : maker.random_candidate(0));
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
      if (phase_mean[phase] > real'(CANDIDATE_INTERVAL))
        fail($sformatf("interval %0.2f cycles with blocks of %0d, over %0d", phase_mean[phase], phase_sizes[phase],
                       CANDIDATE_INTERVAL));
      first = phase_end[phase];
    end
    if (total_count == 0) fail("workload measured no interval");
    else begin
      $display("FIGURE candidate_cycles %0.2f", total_sum / total_count);
      if (total_sum / total_count > real'(CANDIDATE_INTERVAL))
        fail($sformatf("mean candidate interval over %0d cycles", CANDIDATE_INTERVAL));
    end
    if (latency_samples == 0) fail("workload measured no latency");
    else $display("FIGURE latency_cycles %0d", max_latency);
    report_stops();
    if (stops_moved == 0) fail("workload: no early stop changed an offset");
  endtask

  function automatic void report_stops();
    $display("early stop: %0d of %0d candidates stopped (%0.1f%%)", stopped_seen, results_received,
             (results_received > 0) ? 100.0 * stopped_seen / results_received : 0.0);
    $display("early stop: %0d of the stopped candidates would have moved without the stop", stops_moved);
  endfunction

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

    // Rare single ready cycles keep results waiting behind res_data while
    // others are still being scored, so that a result arrives in the cycle
    // of a transfer with the FIFO not empty.
    res_mode = 3;
    job_gap_percent = 0;
    for (int b = 0; b < 30; b++) send_random_block(generation, rng.range(4, 8), 2'b00, 0, sent);
    wait_idle(40000);
    res_mode = 0;

    // Blocks of one candidate, whose data beats arrive during the cost pass
    // of the one before with idle cycles between them, so that the write
    // buffer holds three beats in cycles without a beat arriving
    job_gap_percent = 70;
    for (int b = 0; b < 24; b++) send_random_block(generation, 1, 2'b00, 0, sent);
    wait_idle(20000);
    job_gap_percent = 0;
    if (room_boundary_checks[0] == 0) fail("the write buffer never held three beats with none arriving");
  endtask

  // Swaps of each window and of both, with good and bad loads
  task automatic swap_round(int generation, bit [1:0] swap, load_kind_t kind0, load_kind_t kind1,
                            output int stall, input bit one_beat = 0);
    bit sent;
    int count_before = candidate_cycles_log.size();
    int before_swap = rng.range(2, 4);
    for (int l = 0; l < 2; l++) begin
      if (swap[l]) begin
        load_kind_t kind = (l == 0) ? kind0 : kind1;
        load_plan plan = new(maker.smooth_image(rng.range(4, 10), 3), kind);
        if (kind == LOAD_SHORT) plan.last_beat = rng.chance(30) ? 0 : rng.range(1, 510);
        if (kind == LOAD_SHORT && one_beat) plan.last_beat = 0;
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

    // Loads with fill_tlast on their first beat, each followed by a good one
    swap_round(generation, 2'b01, LOAD_SHORT, LOAD_GOOD, stall, 1);
    swap_round(generation, 2'b01, LOAD_GOOD, LOAD_GOOD, stall);
    swap_round(generation, 2'b10, LOAD_GOOD, LOAD_SHORT, stall, 1);
    swap_round(generation, 2'b10, LOAD_GOOD, LOAD_GOOD, stall);
    if (bad_seen == 0) fail("swap run saw no candidate on a bad window");
    early_loads(generation);
  endtask

  // Loads offered 0 to 3 fill cycles after the end of the previous load of
  // the same window, before the header that releases it. The first beat is
  // taken into the holding register and must wait there, while candidates
  // still read the load that has just ended.
  task automatic early_loads(int generation);
    fill_gap_percent = 0;
    for (int round = 0; round < 8; round++) begin
      int list = round % 2;
      bit [1:0] swap = (list == 0) ? 2'b01 : 2'b10;
      load_plan plan = new(maker.smooth_image(rng.range(4, 10), 3));
      int waited = 0;
      bit sent;
      if (list == 0) plans0.push_back(plan);
      else plans1.push_back(plan);
      early_plan = new(maker.smooth_image(rng.range(4, 10), 3));
      early_list = list;
      early_delay = round / 2;
      send_random_block(generation, rng.range(2, 3), swap, 0, sent);
      while (!early_offered && waited < 6000) begin
        core_wait(1);
        waited++;
      end
      if (!early_offered) fail($sformatf("early load of list %0d was not offered", list));
      send_random_block(generation, rng.range(2, 3), 2'b00, 0, sent);
      core_wait(rng.range(20, 200));
      send_random_block(generation, rng.range(2, 3), swap, 0, sent);
      wait_idle(6000);
    end
    early_list = -1;
    $display("swap: %0d loads offered before their window was released", early_waits);
    if (early_waits != 8) fail($sformatf("%0d of 8 early loads completed", early_waits));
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
  // limits and both carries on each axis, steps just short of the next and
  // every comparison of the divider at its boundary, each built on ramp
  // windows and checked with the model before it is sent.
  task automatic test_subpel();
    int generation = core_generation;
    int rect[$] = shared_rect;
    window_image image = shared_image;
    window_image ramp0;
    window_image ramp1;
    load_plan plan0;
    load_plan plan1;
    byte unsigned original[16][16];
    config_t cfg = reset_config();
    candidate_t list[$];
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

    // Random positions with a sub-pel step, as extra stimulus
    list.delete();
    for (int attempt = 0; attempt < 800 && list.size() < 24; attempt++) begin
      candidate_t c = maker.random_candidate(0);
      score_t s;
      int d = rng.range(-28, 28);
      c.p1x = (c.p1x & ~15) | fractions[rng.range(0, 4)];
      c.p1y = (c.p1y & ~15) | fractions[rng.range(0, 4)];
      c.p0x = c.p1x + d;
      c.p0y = c.p1y + rng.range(-28, 28);
      if (c.p0x < 0 || c.p0y < 0 || (c.p0x >> 4) > 111 || (c.p0y >> 4) > 47) continue;
      s = model.scorer.score(c, cfg, original, image, image, 0, 0);
      if (s.valid && !s.stopped && (s.sx != 0 || s.sy != 0)) list.push_back(c);
    end
    if (list.size() > 0) send_blocks(generation, list, 2'b00);

    // One candidate for each class. The patches of list 0 for the steps
    // short of the next go in before any candidate is scored.
    ramp1 = ramp_window(CLASS_X_FIRST, 3, 1);
    ramp0 = new();
    ramp0.copy_from(ramp1);
    list.delete();
    for (int i = 0; i < CLASS_COUNT; i++) list.push_back(class_candidate(i, ramp0));
    foreach (list[i]) begin
      score_t s = model.scorer.score(list[i], cfg, original, ramp0, ramp1, 0, 0);
      bit hit[CLASS_COUNT];
      classes_of(list[i], s, hit);
      if (!hit[i]) fail($sformatf("candidate built for class '%s' misses it", class_name[i]));
    end
    plan0 = new(ramp0);
    plan1 = new(ramp1);
    plans0.push_back(plan0);
    plans1.push_back(plan1);
    send_blocks(generation, list, 2'b11);
    wait_idle(20000);
    $display("subpel: %0d of %0d classes reached", class_hit.sum() with (int'(item)), CLASS_COUNT);
    foreach (class_hit[i]) if (!class_hit[i]) fail($sformatf("subpel run did not reach class '%s'", class_name[i]));
    test_search_rounding(generation, ramp0, ramp1, cfg);
    test_row_ties(generation, cfg);
    test_step_bits(generation, cfg);
    test_divider_boundaries(generation, cfg);
  endtask

  // Blocks of up to six candidates, the first with the given swap
  task automatic send_blocks(int generation, candidate_t candidates[$], bit [1:0] swap);
    candidate_t block[$];
    bit sent;
    foreach (candidates[i]) begin
      block.push_back(candidates[i]);
      if (block.size() == 6 || i == candidates.size() - 1) begin
        send_block(generation, block, swap, 9, 1, 0, sent);
        swap = 2'b00;
        block.delete();
      end
    end
  endtask

  // Ramp windows for the built cases. A tooth rises by 8 a sample over 24
  // samples, along x (every row alike) and, with y teeth, along y from column
  // 77 on (every column alike). With list 0 delta half samples past list 1 on
  // the tooth's axis and both inside one tooth, E(d) = 128 |delta - 8d| on
  // that axis, whatever the fractions, and E is the same for every offset
  // across it.
  localparam int TOOTH = 24;
  localparam int CLASS_X_FIRST = 5;
  localparam int LANE_X_FIRST = 1;
  localparam int Y_FIRST = 1;
  localparam int Y_TEETH_COLUMN = 77;

  function automatic window_image ramp_window(int x_first, int x_teeth, bit y_teeth);
    window_image w = new();
    int x_base[$];
    int y_base[2];
    for (int k = 0; k < x_teeth; k++) x_base.push_back(rng.range(8, 60));
    foreach (y_base[k]) y_base[k] = rng.range(8, 60);
    for (int y = 0; y < w.rows; y++)
      for (int x = 0; x < w.columns; x++) begin
        bit along_y = y_teeth && x >= Y_TEETH_COLUMN;
        int first = along_y ? Y_FIRST : x_first;
        int teeth = along_y ? 2 : x_teeth;
        int position = along_y ? y : x;
        int tooth = (position < first) ? 0 : (position - first) / TOOTH;
        int step;
        if (tooth > teeth - 1) tooth = teeth - 1;
        step = position - first - TOOTH * tooth;
        if (step < 0) step = 0;
        if (step > TOOTH - 1) step = TOOTH - 1;
        w.sample[y][x] = (along_y ? y_base[tooth] : x_base[tooth]) + 8 * step;
      end
    return w;
  endfunction

  // List 0's position delta half samples past list 1's, on one axis
  function automatic int ahead_of(int p1, int delta);
    return 2 * ((p1 + 1) / 2) + 2 * delta;
  endfunction

  typedef enum int {STEP_ANY, STEP_POSITIVE, STEP_NEGATIVE, STEP_PLUS_8, STEP_MINUS_8, STEP_CARRY,
                    STEP_BORROW, STEP_WORD_EDGE, STEP_SHORT_OF_1, STEP_SHORT_OF_STEP} step_kind_t;

  // Candidate for class index on the class windows. With list 0 at 8d + e
  // half samples past list 1 the search picks offset d, and the step is
  // 0, 1, 2, 4 or 8 for |e| from 0 to 4, with the sign of e. The steps short
  // of the next come from a patch of list 0 instead.
  function automatic candidate_t class_candidate(int index, window_image image0);
    candidate_t c = '{last: 0, p0x: 0, p0y: 0, p1x: 0, p1y: 0, mvd_x: 0, mvd_y: 0};
    int fractions[5] = '{0, 3, 8, 12, 15};
    int steps[5] = '{0, 1, 2, 4, 8};
    step_kind_t kind = STEP_ANY;
    int axis;
    int fraction = rng.range(0, 15);
    int e;
    int d;
    int step;
    int along;
    int across;
    int p0;
    int p1;

    if (index < 10) begin
      axis = index / 5;
      fraction = fractions[index % 5];
    end else if (index < 23) begin
      axis = index >= 17;
      kind = step_kind_t'(axis ? index - 16 : index - 9);
    end else begin
      axis = (index - 23) % 2;
      kind = (index < 25) ? STEP_SHORT_OF_1 : STEP_SHORT_OF_STEP;
    end

    // Short of a step: list 0 on list 1's position, over a patch. The x
    // patches take rows 40 to 58 and the y patches columns 108 to 123, where
    // no other candidate reads list 0.
    if (kind == STEP_SHORT_OF_1 || kind == STEP_SHORT_OF_STEP) begin
      int tooth = (index < 25) ? 0 : 1 + (axis ? 0 : rng.range(0, 1));
      int x = axis ? 108 : CLASS_X_FIRST + TOOTH * tooth + rng.range(2, 5);
      int y = axis ? Y_FIRST + TOOTH * tooth + rng.range(2, 5) : rng.range(40, 44);
      c.p1x = 16 * x;
      c.p1y = 16 * y;
      c.p0x = c.p1x;
      c.p0y = c.p1y;
      short_patch(image0, x, y, (kind == STEP_SHORT_OF_1) ? 0 : 2);
      return c;
    end

    case (kind)
      STEP_PLUS_8: e = 4;
      STEP_MINUS_8: e = -4;
      STEP_POSITIVE, STEP_CARRY: e = rng.range(1, 4);
      STEP_NEGATIVE, STEP_BORROW, STEP_WORD_EDGE: e = -rng.range(1, 4);
      default: e = rng.chance(50) ? rng.range(1, 4) : -rng.range(1, 4);
    endcase

    // d = 0 needs |e| of 2 or more against the early stop. At e = 4 past
    // d = -1 (or -4 past 1) the cost ties with d = 0, which wins.
    do d = rng.range(-1, 1);
    while ((d == 0 && abs_int(e) < 2) || (e == 4 && d == -1) || (e == -4 && d == 1));
    step = sign_int(e) * steps[abs_int(e)];
    if (kind == STEP_CARRY) fraction = rng.range(16 - step, 15);
    if (kind == STEP_BORROW || kind == STEP_WORD_EDGE) fraction = rng.range(0, -step - 1);

    // Sample 3 of each x tooth is at a multiple of 8
    along = (axis ? Y_FIRST + TOOTH * rng.range(0, 1) : CLASS_X_FIRST + TOOTH * rng.range(0, 2))
            + ((kind == STEP_WORD_EDGE) ? 3 - d : rng.range(2, 5));
    across = axis ? 16 * rng.range(79, 91) + rng.range(0, 15) : 16 * rng.range(3, 23) + rng.range(0, 15);
    p1 = 16 * along + fraction;
    p0 = ahead_of(p1, 8 * d + e);
    if (axis) begin
      c.p1x = across;
      c.p0x = across;
      c.p1y = p1;
      c.p0y = p0;
    end else begin
      c.p1x = p1;
      c.p0x = p0;
      c.p1y = across;
      c.p0y = across;
    end
    return c;
  endfunction

  // List 0 differs from the ramp by n on the even rows of the block at
  // (x, y), with |n| up to 7, positives summing to P and negatives to -M.
  // E(d) is then the sum of |n - 8d|: E(-1) = 1024 + P - M, E(0) = P + M and
  // E(1) = 1024 - P + M. 9P - 7M = 1023 puts 8 |E(-1) - E(1)| two short of
  // the denominator, and 11P - 5M = 3071 two short of three times it, while
  // P + M stays at 256 or more against the early stop.
  function automatic void short_patch(window_image w, int x, int y, int q);
    int n[128];
    int negative = (q == 0) ? 84 + 9 * rng.range(0, 3) : 4 + 11 * rng.range(0, 3);
    int positive = (q == 0) ? (1023 + 7 * negative) / 9 : (3071 + 5 * negative) / 11;
    int sign = rng.chance(50) ? 1 : -1;
    foreach (n[i]) n[i] = 0;
    while (positive > 0) begin
      int i = rng.range(0, 63);
      if (n[i] < 7) begin
        n[i]++;
        positive--;
      end
    end
    while (negative > 0) begin
      int i = rng.range(64, 127);
      if (n[i] > -7) begin
        n[i]--;
        negative--;
      end
    end
    for (int i = 127; i > 0; i--) begin
      int j = rng.range(0, i);
      int t = n[i];
      n[i] = n[j];
      n[j] = t;
    end
    foreach (n[i]) w.sample[y + 2 * (i / 16)][x + i % 16] = int'(w.sample[y + 2 * (i / 16)][x + i % 16]) + sign * n[i];
  endfunction

  // Divider boundary cases. The divider compares 8 |Em - Ep| with k den for
  // k from 1 to 8, and each case sits at one comparison with a gap of
  // k den - 8 |Em - Ep| of 0, 1 or 2. The left side is a multiple of 8, so
  // gap 2 needs k den = 2 modulo 8, which k = 4 and k = 8 never give, and
  // gap 1 needs both k and den odd. Gap 1, and gap 2 at k = 2 and 6, can
  // therefore only be built with an odd den, and k = 8 gets an odd den for
  // one sign and an even den for the other.
  localparam int DIVIDER_BLOCKS = 21;

  typedef struct {
    int axis;
    int k;
    int gap;
    int sign;
    int shift;   // change of E(-1) or E(1), 0 for an even den
    bit plus;    // the change is on E(1)
    int x;       // list 1 position in samples
    int y;
    int row;     // list 1 sample that makes the change
    int column;
  } divider_case_t;

  // List 1 sites of one divider window, each with the list 1 sample that
  // moves E(-1) or E(1) alone by 1 for an odd den. On x that is column x - 1
  // or x + 16 at an even block row, on y row y - 1 (read only by dy = -1 at
  // block row 0) or row y + 15 (only by dy = 1 at block row 14). The x sites
  // of a tooth share columns, so their moved samples are kept out of the
  // other sites' rows. The y sites of a tooth share rows and are kept apart
  // by column. The sites with an even den go from row 24 down in the x
  // tooth at column 53 and from column 101 on in the y tooth at row 25, clear
  // of the moved samples there.
  function automatic void divider_sites(int axis, ref divider_case_t sites[$]);
    divider_case_t site = '{axis: axis, k: 0, gap: 0, sign: 0, shift: 0, plus: 0, x: 0, y: 0, row: 0, column: 0};
    int rows[4] = '{3, 7, 25, 29};
    int columns[4] = '{79, 83, 102, 106};
    sites.delete();
    if (axis == 0) begin
      for (int t = 0; t < 3; t++) begin
        site.x = CLASS_X_FIRST + TOOTH * t + rng.range(2, 5);
        for (int i = 0; i < ((t < 2) ? 4 : 2); i++) begin
          site.y = rows[i];
          site.row = rows[i] + 14 * (i % 2);
          sites.push_back(site);
        end
      end
    end else begin
      for (int t = 0; t < 2; t++)
        for (int g = 0; g < ((t == 0) ? 4 : 2); g++)
          for (int i = 0; i < 2; i++) begin
            site.x = columns[g];
            site.y = Y_FIRST + TOOTH * t + (i ? 6 : 2);
            site.plus = i;
            site.row = i ? site.y + 15 : site.y - 1;
            site.column = columns[g] + 15 * (g % 2);
            sites.push_back(site);
          end
    end
    for (int i = sites.size() - 1; i > 0; i--) begin
      int j = rng.range(0, i);
      divider_case_t kept = sites[i];
      sites[i] = sites[j];
      sites[j] = kept;
    end
  endfunction

  // Cases of one sign on both axes, placed on the sites. At 8 lanes the x
  // cases with an odd den take column x - 1 and x + 16 in turn, so that both
  // halves of the block read a moved sample; the y sites have both halves
  // already.
  function automatic void divider_cases(int sign, int eight_odd, ref divider_case_t cases[$]);
    bit plus_next = EIGHT_LANES ? rng.chance(50) : 1'b0;
    cases.delete();
    for (int axis = 0; axis < 2; axis++) begin
      divider_case_t sites[$];
      divider_sites(axis, sites);
      for (int k = 8; k >= 1; k--)
        for (int gap = 0; gap <= 2; gap++) begin
          divider_case_t d;
          bit odd = (gap == 1) || (gap == 2 && k % 2 == 0) || (k == 8 && sign == eight_odd);
          int pick = 0;
          if ((gap == 1 && k % 2 == 0) || (gap == 2 && k % 4 == 0)) continue;
          if (odd) begin
            // At k = 8 the smaller side ties with E(0), so the sample moves the larger one
            while (k == 8 && axis == 1 && sites[pick].plus != (sign < 0)) pick++;
            d = sites[pick];
            sites.delete(pick);
            if (axis == 0) begin
              if (k == 8) d.plus = sign < 0;
              else if (EIGHT_LANES) begin
                d.plus = plus_next;
                plus_next = !plus_next;
              end else d.plus = rng.chance(50);
              d.column = d.plus ? d.x + 16 : d.x - 1;
            end
            d.shift = rng.chance(50) ? 1 : -1;
          end else begin
            d = '{axis: axis, k: 0, gap: 0, sign: 0, shift: 0, plus: 0, x: 0, y: 0, row: 0, column: 0};
            d.x = axis ? rng.range(101, 108) : CLASS_X_FIRST + 2 * TOOTH + rng.range(2, 5);
            d.y = axis ? Y_FIRST + TOOTH + rng.range(2, 6) : rng.range(24, 44);
          end
          d.k = k;
          d.gap = gap;
          d.sign = sign;
          cases.push_back(d);
        end
    end
  endfunction

  // Sums of the list 0 patch for a case. With E(0) = 1024 - m, E(-1) =
  // 1024 + u and E(1) = 1024 - u before the shift, den is 2m + shift. The m
  // and u are drawn from those that give the case's gap and sign, keep E(0)
  // the lowest of the three and at 256 or more, and fit in 128 samples of
  // |n| up to 7.
  function automatic bit divider_sums(divider_case_t d, output int positive, output int negative);
    int minus = d.plus ? 0 : d.shift;
    int plus = d.plus ? d.shift : 0;
    int margins[$];
    int differences[$];
    int chosen;
    positive = 0;
    negative = 0;
    for (int m = 128; m <= 768; m++) begin
      int scaled = d.k * (2 * m + d.shift) - d.gap;
      int twice;
      int u;
      if (scaled % 8 != 0) continue;
      twice = d.sign * scaled / 8 - minus + plus;
      if (twice % 2 != 0) continue;
      u = twice / 2;
      if (u < -m - minus || u > m + plus || abs_int(u) > 1024 - m || (1024 - m + u) % 2 != 0) continue;
      if ((1024 - m + u + 13) / 14 + (1024 - m - u + 13) / 14 > 128) continue;
      margins.push_back(m);
      differences.push_back(u);
    end
    if (margins.size() == 0) return 0;
    chosen = rng.range(0, margins.size() - 1);
    positive = (1024 - margins[chosen] + differences[chosen]) / 2;
    negative = (1024 - margins[chosen] - differences[chosen]) / 2;
    return 1;
  endfunction

  // List 0 block of a case, the ramp under list 1 plus n on the even rows,
  // then the list 1 sample for an odd den
  function automatic void divider_patch(divider_case_t d, int block, window_image image0, window_image image1,
                                        ref candidate_t c);
    int n[128];
    int positive;
    int negative;
    int split;
    int x0 = 16 * (block % 7);
    int y0 = 16 * (block / 7);
    if (!divider_sums(d, positive, negative))
      fail($sformatf("no list 0 patch for the %s divider case k %0d gap %0d", d.axis ? "y" : "x", d.k, d.gap));
    foreach (n[i]) n[i] = 0;
    split = rng.range((positive + 6) / 7, 128 - (negative + 6) / 7);
    while (positive > 0) begin
      int i = rng.range(0, split - 1);
      if (n[i] < 7) begin
        n[i]++;
        positive--;
      end
    end
    while (negative > 0) begin
      int i = rng.range(split, 127);
      if (n[i] > -7) begin
        n[i]--;
        negative--;
      end
    end
    for (int i = 127; i > 0; i--) begin
      int j = rng.range(0, i);
      int t = n[i];
      n[i] = n[j];
      n[j] = t;
    end
    for (int r = 0; r < 16; r++)
      for (int col = 0; col < 16; col++)
        image0.sample[y0 + r][x0 + col] = int'(image1.sample[d.y + r][d.x + col]) + ((r % 2 == 0) ? n[8 * r + col] : 0);
    if (d.shift != 0)
      image1.sample[d.row][d.column] = int'(image1.sample[d.row][d.column]) + (d.plus ? d.shift : -d.shift);
    c = '{last: 0, p0x: 256 * (block % 7), p0y: 256 * (block / 7), p1x: 16 * d.x, p1y: 16 * d.y, mvd_x: 0, mvd_y: 0};
  endfunction

  // What the model gives against what the case was built for
  function automatic string divider_miss(divider_case_t d, score_t s);
    int minus;
    int plus;
    int den;
    int gap;
    int step;
    if (!s.valid || s.stopped || s.dx != 0 || s.dy != 0)
      return $sformatf("valid %0d, stopped %0d, offset (%0d, %0d) instead of (0, 0)", s.valid, s.stopped, s.dx, s.dy);
    minus = d.axis ? s.search_cost[1][2] : s.search_cost[2][1];
    plus = d.axis ? s.search_cost[3][2] : s.search_cost[2][3];
    den = minus + plus - 2 * s.search_cost[2][2];
    gap = d.k * den - 8 * abs_int(minus - plus);
    step = d.axis ? s.sy : s.sx;
    if (gap != d.gap || step != d.sign * (d.gap ? d.k - 1 : d.k) || sign_int(minus - plus) != d.sign
        || den % 2 != (d.shift != 0))
      return $sformatf("costs %0d %0d %0d give den %0d, gap %0d and step %0d", minus, s.search_cost[2][2], plus, den,
                       gap, step);
    return "";
  endfunction

  // Each sign on windows of its own. Every case has a list 0 block of its
  // own, DIVIDER_BLOCKS to a window, so list 1 is loaded once for each sign
  // and list 0 twice.
  task automatic test_divider_boundaries(int generation, config_t cfg);
    byte unsigned original[16][16];
    int eight_odd = rng.chance(50) ? 1 : -1;
    int built = 0;
    int sent_count = 0;
    int odd = 0;
    int odd_in_half[2][2] = '{'{0, 0}, '{0, 0}};
    for (int sign = 1; sign >= -1; sign -= 2) begin
      window_image image1 = ramp_window(CLASS_X_FIRST, 3, 1);
      window_image image0[2];
      divider_case_t cases[$];
      candidate_t list[$];
      load_plan plan0;
      load_plan plan1;
      bit sent;
      foreach (image0[w]) image0[w] = new();
      divider_cases(sign, eight_odd, cases);
      foreach (cases[i]) begin
        candidate_t c;
        divider_patch(cases[i], i % DIVIDER_BLOCKS, image0[i / DIVIDER_BLOCKS], image1, c);
        list.push_back(c);
      end

      // Moved samples read by another case
      foreach (cases[i])
        if (cases[i].shift != 0)
          foreach (cases[j])
            if (j != i && cases[i].row >= cases[j].y - 2 && cases[i].row <= cases[j].y + 17
                && cases[i].column >= cases[j].x - 2 && cases[i].column <= cases[j].x + 18)
              fail($sformatf("list 1 sample at row %0d column %0d of divider case %0d is read by case %0d",
                             cases[i].row, cases[i].column, i, j));

      // Confirmed with the model
      foreach (cases[i]) begin
        score_t s = model.scorer.score(list[i], cfg, original, image0[i / DIVIDER_BLOCKS], image1, 0, 0);
        string miss = divider_miss(cases[i], s);
        if (miss != "")
          fail($sformatf("%s divider case k %0d gap %0d sign %0d misses: %s", cases[i].axis ? "y" : "x",
                         cases[i].k, cases[i].gap, cases[i].sign, miss));
        else begin
          built++;
          if (cases[i].shift != 0) begin
            odd++;
            odd_in_half[cases[i].axis][column_half(cases[i].axis ? cases[i].column - cases[i].x
                                                                 : (cases[i].plus ? 15 : 0))]++;
          end
        end
      end

      // Sent, list 0 swapped after DIVIDER_BLOCKS cases

      for (int w = 0; w < 2; w++) begin
        candidate_t block[$];
        bit [1:0] swap = w ? 2'b01 : 2'b11;
        plan0 = new(image0[w]);
        plans0.push_back(plan0);
        if (w == 0) begin
          plan1 = new(image1);
          plans1.push_back(plan1);
        end
        for (int i = DIVIDER_BLOCKS * w; i < list.size() && i < DIVIDER_BLOCKS * (w + 1); i++) begin
          block.push_back(list[i]);
          if (block.size() == 6 || i == list.size() - 1 || i == DIVIDER_BLOCKS * (w + 1) - 1) begin
            send_block(generation, block, swap, 9, 1, 0, sent);
            if (sent) sent_count += block.size();
            swap = 2'b00;
            block.delete();
          end
        end
      end
    end
    wait_idle(20000);
    $display("subpel: %0d divider boundary cases built, %0d sent, %0d with an odd den", built, sent_count, odd);
    if (HALVES > 1) begin
      $display("subpel: odd den cases by half of the block: x %0d and %0d, y %0d and %0d",
               odd_in_half[0][0], odd_in_half[0][1], odd_in_half[1][0], odd_in_half[1][1]);
      foreach (odd_in_half[axis, half])
        if (odd_in_half[axis][half] == 0)
          fail($sformatf("no %s divider case with an odd den moves a sample of half %0d", axis ? "y" : "x", half));
    end
  endtask

  // Which of list 1's search lanes, each rounded with 127 or 129 instead of
  // 128, would move the chosen offset or the sub-pel step. Lane c of the
  // search holds column ix - 2 + c, so offset dx reads column c in lane c + dx + 2.
  // At 8 lanes each lane serves both halves of the block, columns c and
  // c + 8. A slot is one lane in one half (lane + SEARCH_LANES * half), and
  // moves gives the slot rounded alone, lane_moves the lane in both halves.
  localparam int SEARCH_SLOTS = SEARCH_LANES * HALVES;
  localparam int LANE_PLACES = 20;

  function automatic string slot_name(int slot);
    if (HALVES == 1) return $sformatf("list 1 search lane %0d", slot);
    return $sformatf("list 1 search lane %0d in half %0d", slot % SEARCH_LANES, slot / SEARCH_LANES);
  endfunction

  function automatic void rounding_lanes(cme_scorer scorer, candidate_t c, config_t cfg, window_image image0,
                                         window_image image1, score_t exact, ref bit moves[2][SEARCH_SLOTS],
                                         ref bit lane_moves[2][SEARCH_LANES]);
    int p0[16][16];
    int change[2][SEARCH_SLOTS][5][5];
    bit touched[2][SEARCH_SLOTS];
    foreach (moves[d, l]) moves[d][l] = 0;
    foreach (lane_moves[d, l]) lane_moves[d][l] = 0;
    foreach (touched[d, l]) touched[d][l] = 0;
    foreach (change[d, l, i, j]) change[d][l][i][j] = 0;
    for (int r = 0; r < 16; r++)
      for (int col = 0; col < 16; col++)
        p0[r][col] = scorer.predict(image0, c.p0x, c.p0y, r, col);

    for (int oy = -2; oy <= 2; oy++)
      for (int ox = -2; ox <= 2; ox++)
        for (int r = 0; r < 16; r += 2)
          for (int col = 0; col < 16; col++) begin
            int sum = scorer.exact_sum(image1, c.p1x + 16 * ox, c.p1y + 16 * oy, r, col);
            int exact_sample = (sum + 128) >> 8;
            int slot = search_lane(col, ox) + SEARCH_LANES * column_half(col);
            for (int d = 0; d < 2; d++) begin
              int sample = (sum + 127 + 2 * d) >> 8;
              if (sample != exact_sample) begin
                change[d][slot][oy + 2][ox + 2] += abs_int(p0[r][col] - sample) - abs_int(p0[r][col] - exact_sample);
                touched[d][slot] = 1;
              end
            end
          end

    for (int d = 0; d < 2; d++) begin
      for (int l = 0; l < SEARCH_SLOTS; l++)
        if (touched[d][l]) begin
          int cost[5][5] = exact.search_cost;
          int dx, dy, sx, sy;
          foreach (cost[i, j]) cost[i][j] += change[d][l][i][j];
          scorer.choose_offset(cost, cfg.refine_en, cfg.subpel_en, dx, dy, sx, sy);
          moves[d][l] = (dx != exact.dx || dy != exact.dy || sx != exact.sx || sy != exact.sy);
        end
      for (int l = 0; l < SEARCH_LANES; l++) begin
        int cost[5][5] = exact.search_cost;
        bit any = 0;
        int dx, dy, sx, sy;
        for (int h = 0; h < HALVES; h++) begin
          any |= touched[d][l + SEARCH_LANES * h];
          foreach (cost[i, j]) cost[i][j] += change[d][l + SEARCH_LANES * h][i][j];
        end
        if (!any) continue;
        scorer.choose_offset(cost, cfg.refine_en, cfg.subpel_en, dx, dy, sx, sy);
        lane_moves[d][l] = (dx != exact.dx || dy != exact.dy || sx != exact.sx || sy != exact.sy);
      end
    end
  endfunction

  // Lane rounded with 129: list 1 on a tooth of the lane windows, with the
  // lane's column raised by 1 at row y0 and by 2 at row y0 + 1. At fractions
  // of 1/16 the exact sum at row y0 of that column is then 127 modulo 256 and
  // the prediction a row below it is one higher, so E(d, -1) and E(d, 1) are
  // one less than E(d, 0) and the search picks (d, -1). Rounding the lane with 129
  // takes one off E(d, 0) as well, and the centre wins the tie. The four
  // candidates of a tooth keep their raised samples out of each other's rows.
  // Offset d is drawn so that the slot's half reads the raised column.
  function automatic candidate_t lane_candidate(int slot, int place, window_image image1);
    candidate_t c = '{last: 0, p0x: 0, p0y: 0, p1x: 0, p1y: 0, mvd_x: 0, mvd_y: 0};
    int rows[4] = '{3, 9, 27, 33};
    int lane = slot % SEARCH_LANES;
    int half = slot / SEARCH_LANES;
    int x = LANE_X_FIRST + TOOTH * (place / 4) + rng.range(2, 5);
    int y = rows[place % 4];
    int raised = y + 12 * (place % 2);
    int column = x - 2 + lane + LANES * half;
    int d = rng.range((lane - LANES - 1 > -2) ? lane - LANES - 1 : -2, (lane - 2 < 2) ? lane - 2 : 2);
    int past = (d == 0) ? 3 : rng.range(2, 3);
    c.p1x = 16 * x + 1;
    c.p1y = 16 * y + 1;
    c.p0x = ahead_of(c.p1x, 8 * d + past);
    c.p0y = c.p1y;
    image1.sample[raised][column] = int'(image1.sample[raised][column]) + 1;
    image1.sample[raised + 1][column] = int'(image1.sample[raised + 1][column]) + 2;
    return c;
  endfunction

  // Lanes rounded with 127, on an x tooth of the class windows: with an odd
  // x fraction every exact sum of list 1 there is 128 modulo 256, so the
  // rounding takes one off each sample of the lane and moves every cost that
  // reads it by 8. Delta 4 or -4 ties E(0) with E(1) or E(-1), which lanes 2
  // to 17 break; -12 and 12 tie E(-1) with E(-2) and E(1) with E(2) for
  // lanes 0 and 1, and 18 and 19. At 8 lanes the same holds in each half,
  // for lanes 2 to 9, 0 and 1, and 10 and 11. Then one candidate a slot
  // rounded with 129, on windows of their own, twenty to a pair of windows.
  task automatic test_search_rounding(int generation, window_image ramp0, window_image ramp1, config_t cfg);
    byte unsigned original[16][16];
    candidate_t list[$];
    int covered[2][SEARCH_SLOTS];
    int lane_covered[2][SEARCH_LANES];
    int uncovered = 0;
    int lanes_uncovered = 0;
    int deltas[3] = '{4, -12, 12};
    int first_lane[3] = '{2, 0, LANES + 2};
    int last_lane[3] = '{LANES + 1, 1, LANES + 3};
    int lanes[SEARCH_SLOTS];
    window_image lane0;
    window_image lane1;
    window_image alternating;
    load_plan plan0;
    load_plan plan1;

    // Rounded with 127
    foreach (covered[d, l]) covered[d][l] = 0;
    foreach (lane_covered[d, l]) lane_covered[d][l] = 0;
    if (rng.chance(50)) deltas[0] = -4;
    foreach (deltas[k]) begin
      candidate_t c = '{last: 0, p0x: 0, p0y: 0, p1x: 0, p1y: 0, mvd_x: 0, mvd_y: 0};
      score_t exact;
      bit moves[2][SEARCH_SLOTS];
      bit lane_moves[2][SEARCH_LANES];
      c.p1x = 16 * (CLASS_X_FIRST + TOOTH * rng.range(0, 2) + rng.range(2, 5)) + 2 * rng.range(0, 7) + 1;
      c.p1y = 16 * rng.range(3, 23) + rng.range(0, 15);
      c.p0x = ahead_of(c.p1x, deltas[k]);
      c.p0y = c.p1y;
      exact = model.scorer.score(c, cfg, original, ramp0, ramp1, 0, 0);
      rounding_lanes(model.scorer, c, cfg, ramp0, ramp1, exact, moves, lane_moves);
      for (int h = 0; h < HALVES; h++)
        for (int l = first_lane[k]; l <= last_lane[k]; l++)
          if (!moves[0][l + SEARCH_LANES * h])
            fail($sformatf("candidate built for %s rounded with 127 does not move", slot_name(l + SEARCH_LANES * h)));
      foreach (moves[d, l]) covered[d][l] += moves[d][l];
      foreach (lane_moves[d, l]) lane_covered[d][l] += lane_moves[d][l];
      list.push_back(c);
    end
    send_blocks(generation, list, 2'b00);

    // Rounded with 129, the slots in a random order over the places
    foreach (lanes[l]) lanes[l] = l;
    for (int first = 0; first < SEARCH_SLOTS; first += LANE_PLACES) begin
      lane0 = ramp_window(LANE_X_FIRST, 5, 0);
      lane1 = new();
      lane1.copy_from(lane0);
      if (first == 0)
        for (int l = SEARCH_SLOTS - 1; l > 0; l--) begin
          int k = rng.range(0, l);
          int t = lanes[l];
          lanes[l] = lanes[k];
          lanes[k] = t;
        end
      list.delete();
      for (int place = 0; place < LANE_PLACES && first + place < SEARCH_SLOTS; place++)
        list.push_back(lane_candidate(lanes[first + place], place, lane1));
      foreach (list[place]) begin
        score_t exact = model.scorer.score(list[place], cfg, original, lane0, lane1, 0, 0);
        bit moves[2][SEARCH_SLOTS];
        bit lane_moves[2][SEARCH_LANES];
        rounding_lanes(model.scorer, list[place], cfg, lane0, lane1, exact, moves, lane_moves);
        if (!moves[1][lanes[first + place]])
          fail($sformatf("candidate built for %s rounded with 129 does not move", slot_name(lanes[first + place])));
        foreach (moves[d, l]) covered[d][l] += moves[d][l];
        foreach (lane_moves[d, l]) lane_covered[d][l] += lane_moves[d][l];
      end
      plan0 = new(lane0);
      plan1 = new(lane1);
      plans0.push_back(plan0);
      plans1.push_back(plan1);
      send_blocks(generation, list, 2'b11);
    end

    // Random candidates, mostly at odd fractions, on alternating windows as
    // extra stimulus. They count for no lane.
    alternating = maker.alternating_image(100, 140);
    plan0 = new(alternating);
    plan1 = new(alternating);
    plans0.push_back(plan0);
    plans1.push_back(plan1);
    list.delete();
    for (int i = 0; i < 96; i++) begin
      candidate_t c = maker.random_candidate(0);
      if (rng.chance(75)) begin
        c.p1x |= 1;
        c.p1y |= 1;
      end
      list.push_back(c);
    end
    send_blocks(generation, list, 2'b11);
    wait_idle(20000);
    foreach (covered[d, l]) if (covered[d][l] == 0) uncovered++;
    foreach (lane_covered[d, l]) if (lane_covered[d][l] == 0) lanes_uncovered++;
    $display("subpel: %0d built candidates, %0d of %0d lane roundings covered",
             $size(deltas) + SEARCH_SLOTS, 2 * SEARCH_SLOTS - uncovered, 2 * SEARCH_SLOTS);
    foreach (covered[d, l])
      if (covered[d][l] == 0) fail($sformatf("no candidate hangs on %s rounded with %0d", slot_name(l), 127 + 2 * d));
    if (HALVES > 1) begin
      $display("subpel: %0d of %0d roundings of a lane in both halves covered", 2 * SEARCH_LANES - lanes_uncovered,
               2 * SEARCH_LANES);
      foreach (lane_covered[d, l])
        if (lane_covered[d][l] == 0)
          fail($sformatf("no candidate hangs on list 1 search lane %0d rounded with %0d in both halves", l, 127 + 2 * d));
    end
  endtask

  // Windows of horizontal stripes, rows of two values in turn. List 1 then
  // costs the same at dy = -1 and +1, so the minimum has to keep the earlier
  // row's key through the tie.
  task automatic test_row_ties(int generation, config_t cfg);
    window_image image = new();
    load_plan plan0;
    load_plan plan1;
    candidate_t list[$];
    bit [1:0] swap = 2'b11;
    bit sent;
    int low = rng.range(40, 90);
    int high = low + rng.range(40, 120);
    for (int y = 0; y < image.rows; y++)
      for (int x = 0; x < image.columns; x++)
        image.sample[y][x] = (y % 2 == 0) ? low : high;
    plan0 = new(image);
    plan1 = new(image);
    plans0.push_back(plan0);
    plans1.push_back(plan1);

    for (int b = 0; b < 2; b++) begin
      list.delete();
      for (int k = 0; k < 6; k++) begin
        candidate_t c = maker.random_candidate(0);
        c.p1x = c.p1x & ~15;
        c.p1y = c.p1y & ~15;
        c.p0x = rng.range(0, 111) * 16 + (k % 3) * 5;
        c.p0y = ((c.p1y >> 4) + 1 + 2 * rng.range(-1, 1)) * 16;
        if (c.p0y < 0 || (c.p0y >> 4) > 47) c.p0y = ((c.p1y >> 4) - 1) * 16;
        list.push_back(c);
      end
      send_block(generation, list, swap, 9, 1, 0, sent);
      swap = 2'b00;
    end
    wait_idle(20000);
  endtask

  // Candidates on which one sample less in a single cost around the chosen
  // offset moves the sub-pel step, one for each cost of the chosen row
  // (horizontal step) and of the chosen column (vertical step).
  function automatic bit step_moves(cme_scorer scorer, score_t exact, config_t cfg, int row, int column);
    int cost[5][5] = exact.search_cost;
    int dx, dy, sx, sy;
    cost[row][column]--;
    scorer.search_offset(cost, cfg.refine_en, cfg.subpel_en, dx, dy, sx, sy);
    return dx == exact.dx && dy == exact.dy && (sx != exact.sx || sy != exact.sy);
  endfunction

  task automatic test_step_bits(int generation, config_t cfg);
    window_image image0 = maker.smooth_image(10, 0, 60, 190);
    window_image image1 = maker.noisy_copy(image0, 3);
    byte unsigned original[16][16];
    load_plan plan0 = new(image0);
    load_plan plan1 = new(image1);
    bit covered[2][5][5];
    int wanted = 0;
    int reached = 0;
    int attempts = 0;
    candidate_t list[$];
    bit [1:0] swap = 2'b11;
    bit sent;
    plans0.push_back(plan0);
    plans1.push_back(plan1);
    foreach (covered[a, i, j]) covered[a][i][j] = 0;
    wanted = 2 * 25;

    while (attempts < 6000 && reached < wanted) begin
      candidate_t c = maker.random_candidate(0);
      score_t exact;
      bit useful = 0;
      attempts++;
      c.p0x = c.p1x + rng.range(-24, 24);
      c.p0y = c.p1y + rng.range(-24, 24);
      if (c.p0x < 0 || c.p0y < 0 || (c.p0x >> 4) > 111 || (c.p0y >> 4) > 47) continue;
      exact = model.scorer.score(c, cfg, original, image0, image1, 0, 0);
      if (exact.stopped) continue;

      // horizontal step: the chosen row; vertical step: the chosen column
      for (int n = -1; n <= 1; n++) begin
        int row = exact.dy + 2;
        int column = exact.dx + 2 + n;
        if (column >= 0 && column < 5 && exact.search_cost[row][column] % 2 == 1 && !covered[0][row][column]
            && step_moves(model.scorer, exact, cfg, row, column)) begin
          covered[0][row][column] = 1;
          useful = 1;
        end
        row = exact.dy + 2 + n;
        column = exact.dx + 2;
        if (row >= 0 && row < 5 && exact.search_cost[row][column] % 2 == 1 && !covered[1][row][column]
            && step_moves(model.scorer, exact, cfg, row, column)) begin
          covered[1][row][column] = 1;
          useful = 1;
        end
      end
      if (!useful) continue;
      list.push_back(c);
      if (list.size() == 6) begin
        send_block(generation, list, swap, 9, 1, 0, sent);
        swap = 2'b00;
        list.delete();
      end
      reached = 0;
      foreach (covered[a, i, j]) reached += covered[a][i][j];
    end
    if (list.size() > 0) send_block(generation, list, swap, 9, 1, 0, sent);
    wait_idle(20000);
    $display("subpel: %0d of %0d step costs moved by their last bit, over %0d random candidates",
             reached, wanted, attempts);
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
    if (!core) fill_resets_while_held();
  endtask

  // Fill resets that the core sees while the second candidate of a block
  // waits for the engine's interval. It has not started, so it must score on
  // the reloaded windows, and the bench no longer accepts the old ones.
  localparam int HELD_ROUNDS = 4;

  task automatic fill_resets_while_held();
    int held_before = held_at_fill_reset;
    res_mode = 0;
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      int generation;
      int accepted;
      int waited = 0;
      wait_windows(6000);
      wait_idle(20000);
      generation = core_generation;
      accepted = candidate_cycles_log.size();
      fork
        begin
          bit sent;
          send_random_block(generation, 3, 2'b00, 0, sent);
        end
      join_none
      while (candidate_cycles_log.size() < accepted + 2 && waited < 6000) begin
        core_wait(1);
        waited++;
      end
      if (waited >= 6000) fail("held-candidate round took no second candidate");
      reset_in_traffic(0, 1, 0.0, 0.0, 0.0, 0);
      wait_windows(6000);
      wait_idle(20000);
    end
    if (held_at_fill_reset - held_before < HELD_ROUNDS)
      fail($sformatf("%0d of %0d fill resets came while a candidate waited for its start",
                     held_at_fill_reset - held_before, HELD_ROUNDS));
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

      // The reset falls 0 to 42 cycles after the sixth candidate was taken
      // (0 to 78 at 8 lanes, the same share of the longer interval).
      while (candidate_cycles_log.size() < accepted + 6 && waited < 6000) begin
        core_wait(1);
        waited++;
      end
      if (waited >= 6000) fail("edge-row round took no candidates");
      core_wait(6 * round * CANDIDATE_INTERVAL / 64);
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

  // After a power-up with core_rst_n alone, the first load of each list is
  // taken as a load, both windows are handed over, and job_ready rises. The
  // configuration and the first block, four packets that fit the job queue,
  // are offered from the end of the reset, so they wait at the port until
  // then.
  task automatic test_reset_power_up();
    int generation = core_generation;
    int waited = 0;
    bit sent;
    res_mode = 0;
    send(maker.config_packet(maker.random_config(), 2, 1), generation, sent);
    send_random_block(generation, 2, 2'b00, 0, sent);
    wait_windows(4000);
    if (hold_active[0] || hold_active[1])
      fail($sformatf("windows not loaded after the power-up, %0d loads ended", loads_completed));
    while (first_job_cycle < 0 && waited < 1000) begin
      core_wait(1);
      waited++;
    end
    if (first_job_cycle < 0) fail("no job beat taken within 1000 core cycles of the end of both loads");
    else $display("reset_power_up: %0d loads, first job beat taken %0d core cycles after the last load ended",
                  loads_completed, first_job_cycle - hold_end_cycle);
    send_random_block(generation, 3, 2'b00, 0, sent);
    wait_idle(6000);
    if (results_received != 5) fail($sformatf("reset_power_up: %0d results of 5 candidates", results_received));
  endtask

  // Early stop cases on windows built for them. A site is a 24 by 24 patch
  // around one position that both lists take. E counts even rows only, so we
  // fill list 1's odd rows (counted from the candidate's) with list 0 moved
  // by the site's shift plus noise of one step, which keeps E(shift) small,
  // and raise its even rows until E(0, 0) is the site's target. A twin copies
  // its site's patches and takes E(0, 0) one higher. Columns 0 to 24 and rows
  // 49 to 63 are equal in both windows. Sites of target 0 are placed there
  // where the search without the stop would take a sub-pel step. To make that
  // likely, list 1's column next to the block that E(0, 0) does not read
  // (left for skew -1, right for 1) is taken to the end of the sample range.
  typedef struct {
    int x;
    int y;
    int fraction_x;
    int fraction_y;
    int shift_x;
    int shift_y;
    int target;
    int twin_of;
    int skew;
  } stop_site_t;

  stop_site_t stop_sites[$];
  window_image stop_window[2];
  int stop_serial = 0;

  function automatic candidate_t site_candidate(int index, int mvd_x = 0);
    return site_candidate_of(stop_sites[index], mvd_x);
  endfunction

  function automatic candidate_t site_candidate_of(stop_site_t site, int mvd_x = 0);
    candidate_t c;
    c.last = 0;
    c.p0x = 16 * site.x + site.fraction_x;
    c.p0y = 16 * site.y + site.fraction_y;
    c.p1x = c.p0x;
    c.p1y = c.p0y;
    c.mvd_x = mvd_x;
    c.mvd_y = 0;
    return c;
  endfunction

  function automatic void copy_patch(window_image w, stop_site_t from, stop_site_t to);
    for (int k = -3; k <= 20; k++)
      for (int j = -3; j <= 20; j++)
        w.sample[to.y + k][to.x + j] = w.sample[from.y + k][from.x + j];
  endfunction

  function automatic int centre_cost(window_image w0, window_image w1, candidate_t c);
    int e = 0;
    for (int r = 0; r < 16; r += 2)
      for (int col = 0; col < 16; col++)
        e += abs_int(model.scorer.predict(w0, c.p0x, c.p0y, r, col) - model.scorer.predict(w1, c.p1x, c.p1y, r, col));
    return e;
  endfunction

  // Raise list 1's samples on the even rows one step at a time, undoing a
  // step that overshoots. A fractional column weight moves E by 0 to 2 per
  // step, and column 0's samples, read by one prediction only, settle it.
  function automatic int tune_centre(window_image w0, window_image w1, stop_site_t site, candidate_t c);
    int e = centre_cost(w0, w1, c);
    for (int step = 0; step < 20000 && e < site.target; step++) begin
      int k = step % 128;
      int y = site.y + 2 * (k / 16);
      int x = site.x + k % 16;
      if (w1.sample[y][x] == 255) continue;
      w1.sample[y][x]++;
      e = centre_cost(w0, w1, c);
      if (e > site.target) begin
        w1.sample[y][x]--;
        e = centre_cost(w0, w1, c);
      end
    end
    return e;
  endfunction

  function automatic stop_site_t placed_site(window_image w0, window_image w1, stop_site_t site, int last_row);
    cme_scorer no_stop = new();
    byte unsigned original[16][16];
    config_t cfg = reset_config();
    no_stop.no_early_stop = 1;
    for (int y = site.y; y <= last_row; y++)
      for (int x = 3; x <= 5; x++) begin
        int column = (site.skew < 0) ? x - 1 : x + 16 + ((site.fraction_x > 0) ? 1 : 0);
        byte unsigned kept[17];
        score_t s;
        site.x = x;
        site.y = y;
        for (int k = 0; k <= 16; k++) begin
          kept[k] = w1.sample[y + k][column];
          if (site.skew != 0) w1.sample[y + k][column] = (w0.sample[y + k][column] < 128) ? 255 : 0;
        end
        s = no_stop.score(site_candidate_of(site), cfg, original, w0, w1, 0, 0);
        if (s.search_cost[2][2] == 0 && (s.sx != 0 || s.sy != 0)) return site;
        for (int k = 0; k <= 16; k++) w1.sample[y + k][column] = kept[k];
      end
    return site;
  endfunction

  function automatic void build_stop_windows();
    window_image w0 = maker.smooth_image(4, 4, 30, 225);
    window_image w1 = new();
    load_plan plan0;
    load_plan plan1;
    stop_sites = '{
      '{x: 28, y: 4, fraction_x: 0, fraction_y: 0, shift_x: 1, shift_y: 1, target: 255, twin_of: -1, skew: 0},
      '{x: 52, y: 4, fraction_x: 0, fraction_y: 0, shift_x: 1, shift_y: 1, target: 256, twin_of: 0, skew: 0},
      '{x: 76, y: 4, fraction_x: 5, fraction_y: 0, shift_x: -1, shift_y: 1, target: 255, twin_of: -1, skew: 0},
      '{x: 100, y: 4, fraction_x: 5, fraction_y: 0, shift_x: -1, shift_y: 1, target: 256, twin_of: 2, skew: 0},
      '{x: 28, y: 28, fraction_x: 0, fraction_y: 0, shift_x: 0, shift_y: -1, target: 255, twin_of: -1, skew: 0},
      '{x: 52, y: 28, fraction_x: 0, fraction_y: 0, shift_x: 0, shift_y: -1, target: 256, twin_of: 4, skew: 0},
      '{x: 76, y: 28, fraction_x: 11, fraction_y: 0, shift_x: 2, shift_y: 1, target: 255, twin_of: -1, skew: 0},
      '{x: 100, y: 28, fraction_x: 11, fraction_y: 0, shift_x: 2, shift_y: 1, target: 256, twin_of: 6, skew: 0},
      '{x: 3, y: 3, fraction_x: 0, fraction_y: 0, shift_x: 0, shift_y: 0, target: 0, twin_of: -1, skew: -1},
      '{x: 3, y: 30, fraction_x: 9, fraction_y: 5, shift_x: 0, shift_y: 0, target: 0, twin_of: -1, skew: 1}};

    foreach (stop_sites[i])
      if (stop_sites[i].twin_of >= 0) copy_patch(w0, stop_sites[stop_sites[i].twin_of], stop_sites[i]);
    w1.copy_from(w0);
    foreach (stop_sites[i]) begin
      stop_site_t site = stop_sites[i];
      if (site.twin_of >= 0) begin
        copy_patch(w1, stop_sites[site.twin_of], site);
      end else if (site.shift_x != 0 || site.shift_y != 0) begin
        for (int k = -3; k <= 20; k += 2)
          for (int j = -3; j <= 20; j++)
            w1.sample[site.y + k][site.x + j] =
              maker.clamp8(int'(w0.sample[site.y + k - site.shift_y][site.x + j - site.shift_x]) + rng.range(-1, 1));
      end
      if (site.target > 0) void'(tune_centre(w0, w1, site, site_candidate(i)));
    end

    // Skewed columns stay clear of the outside candidates' rows
    stop_sites[8] = placed_site(w0, w1, stop_sites[8], 10);
    stop_sites[9] = placed_site(w0, w1, stop_sites[9], 44);

    stop_window[0] = w0;
    stop_window[1] = w1;
    plan0 = new(w0);
    plan1 = new(w1);
    plans0.push_back(plan0);
    plans1.push_back(plan1);
  endfunction

  // Every site must have E(0, 0) at its target, a lower E elsewhere where
  // the target is above 0, and a stop exactly when the target is below 256.
  task automatic check_stop_sites(cme_scorer no_stop);
    byte unsigned original[16][16];
    config_t cfg = reset_config();
    maker.fill_original(original, 128);
    foreach (stop_sites[i]) begin
      candidate_t c = site_candidate(i);
      score_t now = model.scorer.score(c, cfg, original, stop_window[0], stop_window[1], 0, 0);
      score_t unstopped = no_stop.score(c, cfg, original, stop_window[0], stop_window[1], 0, 0);
      int lowest = -1;
      int lowest_x = 0;
      int lowest_y = 0;
      foreach (now.search_cost[dy, dx])
        if (!(dx == 2 && dy == 2) && (lowest < 0 || now.search_cost[dy][dx] < lowest)) begin
          lowest = now.search_cost[dy][dx];
          lowest_x = dx - 2;
          lowest_y = dy - 2;
        end
      $display("early_stop: site %0d E(0,0) %0d, lowest other E %0d at (%0d,%0d), %s, release 1.1 gives (%0d,%0d) (%0d,%0d), now (%0d,%0d) (%0d,%0d)",
               i, now.search_cost[2][2], lowest, lowest_x, lowest_y, now.stopped ? "stopped" : "not stopped",
               unstopped.dx, unstopped.dy, unstopped.sx, unstopped.sy, now.dx, now.dy, now.sx, now.sy);
      if (now.search_cost[2][2] != stop_sites[i].target)
        fail($sformatf("early_stop: site %0d has E(0,0) = %0d, not %0d", i, now.search_cost[2][2], stop_sites[i].target));
      if (stop_sites[i].target > 0 && lowest >= now.search_cost[2][2])
        fail($sformatf("early_stop: site %0d has no offset with E below E(0,0) = %0d", i, now.search_cost[2][2]));
      if (now.stopped != (stop_sites[i].target < 256))
        fail($sformatf("early_stop: site %0d stopped %0d at E(0,0) = %0d", i, now.stopped, now.search_cost[2][2]));
      if (stop_sites[i].target > 0 && unstopped.dx == 0 && unstopped.dy == 0)
        fail($sformatf("early_stop: site %0d refines to (0,0), so the stop changes no offset", i));
      if (stop_sites[i].target == 0 && unstopped.sx == 0 && unstopped.sy == 0)
        fail($sformatf("early_stop: site %0d takes no sub-pel step without the stop", i));
    end
  endtask

  // Block header with a given original
  task automatic stop_header(int generation, byte unsigned original[16][16], int beats, output bit sent);
    int slot;
    job_packet p;
    sent = 0;
    take_slot(generation, slot);
    if (slot < 0) return;
    p = maker.block_packet(next_tag, slot, 0, 0, null, 0, 0, 0, beats, 1);
    for (int k = 1; k < beats && k <= 8; k++)
      for (int m = 0; m < 2; m++)
        for (int col = 0; col < 16; col++)
          p.beat[k][8 * (16 * m + col) +: 8] = original[2 * (k - 1) + m][col];
    next_tag = (next_tag + 1) % 256;
    send(p, generation, sent);
  endtask

  // Expected stop of each candidate sent (-1 for an invalid one), by serial
  int stop_expected[int];
  string stop_case[int];

  task automatic stop_candidate(int generation, candidate_t c, bit last, int expect_stop, string name,
                                output int serial);
    bit sent;
    c.last = last;
    serial = stop_serial++;
    stop_expected[serial] = expect_stop;
    stop_case[serial] = name;
    send(maker.candidate_packet(c, 1, 1), generation, sent);
  endtask

  task automatic stop_config(int generation, config_t cfg);
    bit sent;
    send(maker.config_packet(cfg, 2, 1), generation, sent);
  endtask

  function automatic void original_near(candidate_t c, output byte unsigned original[16][16]);
    maker.original_from(stop_window[0], c.p0x >> 4, c.p0y >> 4, 3, original);
  endfunction

  // The bi-prediction of a score, as an original it matches exactly
  function automatic void original_of(candidate_t c, score_t s, output byte unsigned original[16][16]);
    for (int r = 0; r < 16; r++)
      for (int col = 0; col < 16; col++)
        original[r][col] = (model.scorer.predict(stop_window[0], c.p0x, c.p0y, r, col)
                            + model.scorer.predict(stop_window[1], s.p1x_refined, s.p1y_refined, r, col) + 1) >> 1;
  endfunction

  function automatic string numbers(int values[$]);
    string text = "";
    foreach (values[i]) text = {text, (i > 0) ? " " : "", $sformatf("%0d", values[i])};
    return text;
  endfunction

  // Index of the strictly lowest cost, -1 on a tie
  function automatic int lowest_of(int distortion[$], int rate[$]);
    int best = 0;
    bit tie = 0;
    for (int i = 1; i < distortion.size(); i++) begin
      if (distortion[i] + rate[i] < distortion[best] + rate[best]) begin
        best = i;
        tie = 0;
      end else if (distortion[i] + rate[i] == distortion[best] + rate[best]) tie = 1;
    end
    return tie ? -1 : best;
  endfunction

  // Rate terms under which candidate want_now is the block's best, and
  // want_before is under release 1.1's scoring, both without a tie
  function automatic bit pick_rates(int now[$], int earlier[$], int want_now, int want_before, ref int rate[$]);
    for (int attempt = 0; attempt < 20000; attempt++) begin
      rate.delete();
      foreach (now[i]) rate.push_back((attempt == 0) ? 0 : rng.range(0, 255));
      if (lowest_of(now, rate) == want_now && lowest_of(earlier, rate) == want_before) return 1;
    end
    return 0;
  endfunction

  // A block whose best index the stop moves. The original is list 0 and
  // list 1 averaged at the key candidate's refined position of release 1.1,
  // or at its initial one (from_stop), and the rate table, with lambda 1,
  // sets each candidate's rate term through mvd_x.
  int best_checks_serial[$];
  int best_checks_want[$];

  task automatic stop_best_block(int generation, cme_scorer no_stop, int sites[$], int key, bit from_stop,
                                 int want_now, int want_before, string name);
    byte unsigned original[16][16];
    config_t plain = reset_config();
    config_t cfg = reset_config();
    int now[$];
    int earlier[$];
    int rate[$];
    int serial;
    bit sent;
    cme_scorer key_scorer = from_stop ? model.scorer : no_stop;
    score_t key_score = key_scorer.score(site_candidate(sites[key]), plain, original,
                                         stop_window[0], stop_window[1], 0, 0);
    original_of(site_candidate(sites[key]), key_score, original);
    foreach (sites[i]) begin
      candidate_t c = site_candidate(sites[i]);
      score_t s = model.scorer.score(c, plain, original, stop_window[0], stop_window[1], 0, 0);
      now.push_back(s.distortion);
      s = no_stop.score(c, plain, original, stop_window[0], stop_window[1], 0, 0);
      earlier.push_back(s.distortion);
    end
    if (!pick_rates(now, earlier, want_now, want_before, rate)) begin
      fail($sformatf("early_stop: %s: no rate table gives best %0d, and %0d without the stop (D %s, without %s)",
                     name, want_now, want_before, numbers(now), numbers(earlier)));
      return;
    end
    $display("early_stop: %s: D %s, without the stop %s, rate terms %s, best %0d, without the stop %0d",
             name, numbers(now), numbers(earlier), numbers(rate), want_now, want_before);
    cfg.lambda = 256;
    foreach (rate[i]) cfg.rate[i + 1] = rate[i];
    stop_config(generation, cfg);
    stop_header(generation, original, 9, sent);
    foreach (sites[i]) begin
      int expect_stop = (stop_sites[sites[i]].target < 256) ? 1 : 0;
      stop_candidate(generation, site_candidate(sites[i], i + 1), i == sites.size() - 1, expect_stop,
                     $sformatf("%s candidate %0d", name, i), serial);
    end
    best_checks_serial.push_back(serial);
    best_checks_want.push_back(want_now);
  endtask

  // Candidates that would stop if they were valid
  function automatic bit would_stop(candidate_t c);
    byte unsigned original[16][16];
    score_t s;
    if (is_outside(c)) return centre_cost(stop_window[0], stop_window[1], c) < 256;
    maker.fill_original(original, 128);
    s = model.scorer.score(c, reset_config(), original, stop_window[0], stop_window[1], 0, 0);
    return s.stopped;
  endfunction

  task automatic test_early_stop();
    int generation = core_generation;
    int first_serial = model.candidate_serial;
    int results_before = results_received;
    int stopped_before = stopped_seen;
    int moved_before = stops_moved;
    int stops_wanted = 0;
    cme_scorer no_stop = new();
    byte unsigned original[16][16];
    config_t plain = reset_config();
    config_t cfg;
    candidate_t outside[$];
    candidate_t c;
    int serial;
    bit sent;
    res_mode = 0;
    no_stop.no_early_stop = 1;
    stop_serial = first_serial;
    wait_windows(4000);
    check_stop_sites(no_stop);

    // Each site once, stopped and not stopped in turn
    stop_config(generation, plain);
    original_near(site_candidate(0), original);
    stop_header(generation, original, 9, sent);
    foreach (stop_sites[i])
      stop_candidate(generation, site_candidate(i, i), i == stop_sites.size() - 1,
                     (stop_sites[i].target < 256) ? 1 : 0, $sformatf("site %0d", i), serial);

    // Configuration packets between stopped and other candidates: sub-pel
    // off, refinement off and back
    original_near(site_candidate(2), original);
    stop_header(generation, original, 9, sent);
    stop_candidate(generation, site_candidate(2), 0, 1, "stop before a configuration", serial);
    cfg = maker.random_config();
    cfg.refine_en = 1;
    cfg.subpel_en = 0;
    stop_config(generation, cfg);
    stop_candidate(generation, site_candidate(3, 3), 0, 0, "sub-pel off, E(0,0) 256", serial);
    stop_candidate(generation, site_candidate(0, 1), 0, 1, "sub-pel off, E(0,0) 255", serial);
    stop_candidate(generation, site_candidate(8, 2), 0, 1, "sub-pel off, E(0,0) 0", serial);
    cfg.refine_en = 0;
    cfg.subpel_en = 1;
    stop_config(generation, cfg);
    stop_candidate(generation, site_candidate(1, 4), 0, 0, "refinement off, E(0,0) 256", serial);
    stop_candidate(generation, site_candidate(9, 5), 0, 0, "refinement off, E(0,0) 0", serial);
    stop_candidate(generation, site_candidate(4, 6), 0, 0, "refinement off, E(0,0) 255", serial);
    stop_config(generation, plain);
    stop_candidate(generation, site_candidate(7), 0, 0, "after a configuration, E(0,0) 256", serial);
    stop_candidate(generation, site_candidate(4), 1, 1, "after a configuration, E(0,0) 255", serial);

    // Best index: the last candidate stopped and an earlier one best, then
    // an earlier one stopped that release 1.1 would have chosen, then a
    // stop that makes its candidate the best
    stop_best_block(generation, no_stop, '{1, 0}, 1, 0, 0, 1, "last stopped");
    stop_best_block(generation, no_stop, '{2, 3}, 0, 0, 1, 0, "first stopped");
    stop_best_block(generation, no_stop, '{5, 4, 5}, 1, 0, 2, 1, "middle stopped");
    stop_best_block(generation, no_stop, '{7, 6}, 1, 1, 1, 0, "stop the best");

    // Twelve candidates, so that both best indices have bit 3 set
    stop_best_block(generation, no_stop, '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0}, 11, 0, 10, 11, "twelve candidates");

    // Outside candidates whose centre would stop, among valid ones and alone
    outside.push_back('{last: 0, p0x: 2 * 16 + 4, p0y: 29 * 16 + 7, p1x: 2 * 16 + 4, p1y: 29 * 16 + 7, mvd_x: 0, mvd_y: 0});
    outside.push_back('{last: 0, p0x: 3 * 16, p0y: 46 * 16 + 2, p1x: 3 * 16, p1y: 46 * 16 + 2, mvd_x: 0, mvd_y: 0});
    outside.push_back('{last: 0, p0x: 109 * 16 + 3, p0y: 46 * 16, p1x: 109 * 16 + 3, p1y: 46 * 16, mvd_x: 0, mvd_y: 0});
    foreach (outside[i])
      if (!would_stop(outside[i])) fail($sformatf("early_stop: outside candidate %0d would not stop", i));
    stop_config(generation, plain);
    original_near(site_candidate(8), original);
    stop_header(generation, original, 9, sent);
    stop_candidate(generation, outside[0], 0, -1, "outside, left", serial);
    stop_candidate(generation, site_candidate(8), 0, 1, "valid among outside", serial);
    stop_candidate(generation, outside[1], 0, -1, "outside, bottom", serial);
    c = '{last: 0, p0x: 112 * 16, p0y: 20 * 16, p1x: 108 * 16, p1y: 20 * 16, mvd_x: 0, mvd_y: 0};
    stop_candidate(generation, c, 0, -1, "list 0 outside", serial);
    stop_candidate(generation, site_candidate(1), 0, 0, "valid among outside", serial);
    stop_candidate(generation, outside[2], 1, -1, "outside, last", serial);
    stop_header(generation, original, 9, sent);
    stop_candidate(generation, outside[0], 0, -1, "outside only", serial);
    stop_candidate(generation, outside[2], 1, -1, "outside only, last", serial);

    // A short block, then candidates with no block open
    if (!would_stop(site_candidate(0)) || !would_stop(site_candidate(8))) fail("early_stop: short block cases would not stop");
    stop_header(generation, original, 5, sent);
    stop_candidate(generation, site_candidate(8), 0, -1, "short block, E(0,0) 0", serial);
    stop_candidate(generation, site_candidate(0), 0, -1, "short block, E(0,0) 255", serial);
    stop_candidate(generation, site_candidate(1), 1, -1, "short block, last", serial);
    stop_candidate(generation, site_candidate(8), 0, -1, "no block, E(0,0) 0", serial);
    stop_candidate(generation, site_candidate(2), 1, -1, "no block, E(0,0) 255, last", serial);
    stop_candidate(generation, outside[0], 0, -1, "no block, outside", serial);
    original_near(site_candidate(9), original);
    stop_header(generation, original, 9, sent);
    stop_candidate(generation, site_candidate(9), 1, 1, "after no block", serial);
    wait_idle(20000);

    // Each case as built, as seen at the result port
    foreach (stop_expected[k]) begin
      if (!result_log.exists(k)) begin
        fail($sformatf("early_stop: no matching result for %s", stop_case[k]));
        continue;
      end
      if (stop_expected[k] < 0 && score_log[k].valid)
        fail($sformatf("early_stop: %s returned valid", stop_case[k]));
      if (stop_expected[k] >= 0 && !score_log[k].valid)
        fail($sformatf("early_stop: %s returned invalid", stop_case[k]));
      if (stop_expected[k] >= 0 && score_log[k].stopped != stop_expected[k][0])
        fail($sformatf("early_stop: %s stopped %0d", stop_case[k], score_log[k].stopped));
      if (stop_expected[k] == 1) stops_wanted++;
    end
    foreach (best_checks_serial[i]) begin
      int k = best_checks_serial[i];
      if (result_log.exists(k) && result_log[k][12:9] != best_checks_want[i])
        fail($sformatf("early_stop: %s has best index %0d, not %0d", stop_case[k], result_log[k][12:9], best_checks_want[i]));
    end
    if (stop_serial - first_serial != stop_expected.size() || results_received - results_before != stop_serial - first_serial)
      fail($sformatf("early_stop: %0d candidates sent, %0d results", stop_serial - first_serial,
                     results_received - results_before));
    $display("early_stop: %0d of this test's %0d candidates stopped, %0d built to stop; %0d would have moved without the stop",
             stopped_seen - stopped_before, results_received - results_before, stops_wanted, stops_moved - moved_before);
    if (stopped_seen - stopped_before != stops_wanted)
      fail($sformatf("early_stop: %0d candidates stopped, %0d built to stop", stopped_seen - stopped_before, stops_wanted));
    report_stops();
  endtask

  // The second test of a run, once the first has finished and the block is
  // idle. It starts as a run of its own does, so that its stimulus is that
  // of +test=NAME +seed=N alone, but for the fill clock's phase.
  task automatic then_test();
    if (then_name != "early_stop") begin
      fail({"unknown second test ", then_name});
      return;
    end
    if (then_seed < 0) then_seed = seed;
    $display("cervera_me_tb: then test %s seed %0d at core cycle %0d", then_name, then_seed, core_cycle);
    if (plans0.size() > 0 || plans1.size() > 0)
      fail($sformatf("%s left %0d and %0d window loads unused", test_name, plans0.size(), plans1.size()));
    plans0.delete();
    plans1.delete();
    res_mode = 0;
    job_gap_percent = 0;
    fill_gap_percent = 0;
    start_test(then_name, then_seed);
    test_early_stop();
    wait_idle(20000);
  endtask

  // Windows that the first loads after the power-on reset carry
  window_image shared_image;
  int shared_rect[$];

  task automatic prepare_test(string name);
    case (name)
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

    // The workload's first loads and both of its swaps
    if (name == "workload") begin
      window_image scene = maker.smooth_image(rng.range(8, 16), 1);
      for (int k = 0; k < 2; k++) begin
        load_plan plan0 = new(maker.noisy_copy(scene, 1));
        load_plan plan1 = new(maker.noisy_copy(scene, 1));
        plans0.push_back(plan0);
        plans1.push_back(plan1);
      end
    end
    if (name == "early_stop") build_stop_windows();
  endtask

  // The start of a test: its own random sequence, the model's self-test,
  // its windows, and both resets from low (at once, clear of the clocks'
  // edges, unless they are low from power-on), released in a random order.
  // The windows are the first loads after the reset. With core_alone the
  // core reset is low from power-on for the minimum length and fill_rst_n
  // stays high.
  task automatic start_test(string name, int test_seed, bit core_alone = 0);
    rng = new(longint'(test_seed) * 1000 + longint'(name.len()));
    maker = new(rng);
    model_self_test();
    reset_release_queues();
    prepare_test(name);

    if (core_alone) begin
      #(clear_of_edges(min_reset_ns - $realtime));
      core_rst_n = 1;
      core_wait(4);
      return;
    end

    if (core_rst_n || fill_rst_n) #(clear_of_edges(0.0));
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
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("then_seed=%d", then_seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", core_period_ns));
    idle_rng = new(longint'(seed) * 1000 + 999);
    model = new();
    min_reset_ns = ((16.0 * core_period_ns > 8.0 * fill_period_ns) ? 16.0 * core_period_ns : 8.0 * fill_period_ns) + 0.05;
    $display("cervera_me_tb: test %s seed %0d core period %0.4f ns fill period %0.3f ns fill phase %0.2f ns",
             test_name, seed, core_period_ns, fill_period_ns, fill_phase_ns);
    $display("cervera_me_tb: %0d lanes, candidate interval %0d cycles, latency limit %0d cycles, block store read %0d to %0d cycles after a start",
             LANES, CANDIDATE_INTERVAL, LATENCY_LIMIT, STORE_READ_FIRST, STORE_READ_LAST);
`ifdef CME_LANES
    if (LANES != 8) fail($sformatf("CME_LANES is %0d, but only the eight-lane derivative has a top of its own", LANES));
`endif
    if (!SCHEDULE_KNOWN) fail($sformatf("no schedule is specified for %0d lanes", LANES));

    // Power-on reset from an unknown state. The power-up run keeps
    // fill_rst_n high from time 0, before the first clock edge.
    if (test_name == "reset_power_up") begin
      fill_rst_n = 1;
      start_test(test_name, seed, 1);
    end else begin
      start_test(test_name, seed);
    end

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
      "reset_power_up": test_reset_power_up();
      "early_stop": test_early_stop();
      default: fail({"unknown test ", test_name});
    endcase

    wait_idle(20000);
    if (then_name != "") then_test();
    $display("cervera_me_tb: %0d results checked, %0d candidates accepted, %0d loads, %0d resets, %0d cycles",
             model.results_checked, candidate_cycles_log.size(), loads_completed, resets_seen, core_cycle);
    if (resets_seen > 2)
      $display("cervera_me_tb: transfers at the two edges after a reset input fell: job %0d, result %0d, fill %0d",
               late_transfers[0], late_transfers[1], late_transfers[2]);
    $display("cervera_me_tb: write buffer rule exact in %0d cycles, %0d at three beats buffered with none arriving, %0d with one arriving, %0d closures; res_data held in %0d idle cycles, %0d after a core reset",
             room_exact_checks, room_boundary_checks[0], room_boundary_checks[1], room_closures, idle_checks,
             idle_reset_checks);
    if (held_at_fill_reset > 0)
      $display("cervera_me_tb: %0d fill resets while a candidate waited for its start", held_at_fill_reset);
    if (model.results_checked == 0) fail("no result was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
