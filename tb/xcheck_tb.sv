// Four-state reset check of Cervera-ME: no control output is unknown after reset
`timescale 1ns/1ps
module xcheck_tb;

  // Ports
  logic core_clk = 0;
  logic fill_clk = 0;
  logic core_rst_n = 0;
  logic fill_rst_n = 0;
  logic job_valid = 0;
  logic job_last = 'x;
  logic [255:0] job_data = 'x;
  wire job_ready;
  wire res_valid;
  wire [63:0] res_data;
  logic res_ready = 'x;
  logic fill_tvalid = 0;
  logic fill_tlast = 'x;
  logic fill_tdest = 'x;
  logic [127:0] fill_tdata = 'x;
  wire fill_tready;
  logic scan_en = 0;
  logic [15:0] scan_in = 'x;
  wire [15:0] scan_out;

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

  // Settings
  real core_period_ns = 0.7407;
  real fill_period_ns = 1.25;
  int check_cycles = 400;
  string bad = "";
  string power_up = "both";

  // Clocks, the fill clock offset so that no two edges meet
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin : fill_clock
    #(0.31);
    forever #(fill_period_ns / 2.0) fill_clk = ~fill_clk;
  end

  // Checks, at the falling edge so that no register moves in the same step
  bit core_checking = 0;
  bit fill_checking = 0;
  int core_samples = 0;
  int fill_samples = 0;
  int unknowns = 0;

  function automatic void unknown(string message);
    unknowns++;
    if (unknowns <= 10) $error("xcheck: %0t ps: %s", $time, message);
  endfunction

  // A four-state run starts with unknown outputs
  bit started_unknown = 0;

  initial begin : first_edge
    @(negedge core_clk);
    started_unknown = $isunknown({job_ready, res_valid, fill_tready});
    $display("xcheck_tb: at the first core edge job_ready %b res_valid %b fill_tready %b",
             job_ready, res_valid, fill_tready);
  end

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(job_ready)) unknown($sformatf("job_ready is %b", job_ready));
      if ($isunknown(res_valid)) unknown($sformatf("res_valid is %b", res_valid));
      else if (res_valid && $isunknown(res_data)) unknown($sformatf("res_data is %h while res_valid", res_data));
    end
  end

  always @(negedge fill_clk) begin
    if (fill_checking) begin
      fill_samples++;
      if ($isunknown(fill_tready)) unknown($sformatf("fill_tready is %b", fill_tready));
    end
  end

  // Traffic after the quiet cycles: both windows loaded, a configuration
  // and a block of three candidates, all of whose results must come out
  localparam int CANDIDATES = 3;
  localparam int TRAFFIC_CYCLES = 4000;
  realtime deadline;
  int beats_taken = 0;
  int results = 0;
  int scored = 0;

  function automatic logic [127:0] window_beat(int list, int beat);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) data[8*i +: 8] = 8'(7 * (beat / 8) + 3 * (16 * (beat % 8) + i) + 11 * list);
    return data;
  endfunction

  task automatic load_window(int list);
    for (int beat = 0; beat < 512 && $realtime < deadline; beat++) begin
      fill_tvalid = 1;
      fill_tdest = list[0];
      fill_tlast = (beat == 511);
      fill_tdata = window_beat(list, beat);
      do @(posedge fill_clk); while (fill_tready !== 1'b1 && $realtime < deadline);
      if (fill_tready === 1'b1) beats_taken++;
      #(0.1);
    end
    fill_tvalid = 0;
    fill_tlast = 'x;
    fill_tdest = 'x;
    fill_tdata = 'x;
  endtask

  task automatic send_beat(logic [255:0] data, bit last);
    job_valid = 1;
    job_last = last;
    job_data = data;
    do @(posedge core_clk); while (job_ready !== 1'b1 && $realtime < deadline);
    #(0.1);
    job_valid = 0;
    job_last = 'x;
    job_data = 'x;
  endtask

  task automatic send_packets();
    logic [255:0] beat = '0;

    // configuration: lambda 1.0, refinement and sub-pel on, rate i for |mvd| i
    beat[3:0] = 4'd1;
    beat[31:16] = 16'h0100;
    beat[33:32] = 2'b11;
    send_beat(beat, 0);
    for (int i = 0; i < 32; i++) beat[8*i +: 8] = 8'(i);
    send_beat(beat, 1);

    // block header, slot 0, no swap, then the original in eight beats
    beat = '0;
    beat[3:0] = 4'd2;
    beat[23:16] = 8'h5a;
    send_beat(beat, 0);
    for (int k = 1; k <= 8; k++) begin
      for (int i = 0; i < 32; i++) beat[8*i +: 8] = 8'(13 * k + 5 * i);
      send_beat(beat, k == 8);
    end

    // candidates inside the window bounds
    for (int c = 0; c < CANDIDATES; c++) begin
      beat = '0;
      beat[3:0] = 4'd3;
      beat[4] = (c == CANDIDATES - 1);
      beat[26:16] = 11'(16 * (20 + 30 * c) + 3);
      beat[41:32] = 10'(16 * (10 + 9 * c) + 5);
      beat[58:48] = 11'(16 * (21 + 30 * c) + 7);
      beat[73:64] = 10'(16 * (11 + 9 * c) + 2);
      beat[95:80] = 16'(c + 1);
      beat[111:96] = 16'(-c);
      send_beat(beat, 1);
    end
  endtask

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
      if (res_data[50] === 1'b1) scored++;
    end
  end

  // Both resets for the specification's minimum length from power-on, then
  // released a little apart, or with +power_up=core the core reset alone,
  // with fill_rst_n high from time 0. With +bad=short_core_reset the core
  // reset is a pulse that no core edge sees, and the check must fail.
  initial begin : main
    real reset_ns;
    void'($value$plusargs("power_up=%s", power_up));
    if (power_up == "core") fill_rst_n = 1;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("bad=%s", bad));
    reset_ns = 16.0 * core_period_ns;
    if (8.0 * fill_period_ns > reset_ns) reset_ns = 8.0 * fill_period_ns;
    reset_ns += 0.05;
    $display("xcheck_tb: %s %0.2f ns, %0d core cycles checked after them, then two loads and %0d candidates%s",
             (power_up == "core") ? "core reset alone" : "resets", reset_ns, check_cycles, CANDIDATES,
             (bad == "") ? "" : {", bad input ", bad});

    // The design's assertions see unknown resets until the synchronizers
    // have taken the reset, so they are held off until then.
    $assertoff;

    if (bad == "short_core_reset") begin
      core_rst_n = 1;
      @(posedge core_clk);
      #(0.1);
      core_rst_n = 0;
      #(0.2);
      core_rst_n = 1;
    end
    #(reset_ns - $realtime);
    $asserton;
    core_rst_n = 1;
    #(0.27);
    if (power_up != "core") fill_rst_n = 1;

    // From the third edge of each clock after the release
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_checking = 1;
      end
      begin
        repeat (3) @(posedge fill_clk);
        fill_checking = 1;
      end
    join
    repeat (check_cycles) @(posedge core_clk);

    // Loads and packets side by side, each beat offered until it is taken
    #(0.1);
    res_ready = 1;
    deadline = $realtime + TRAFFIC_CYCLES * core_period_ns;
    fork
      begin
        load_window(0);
        load_window(1);
      end
      send_packets();
    join
    while (results < CANDIDATES && $realtime < deadline) @(posedge core_clk);
    repeat (20) @(posedge core_clk);

    $display("xcheck_tb: %0d core and %0d fill samples, %0d unknown", core_samples, fill_samples, unknowns);
    $display("xcheck_tb: %0d of 1024 fill beats taken, %0d results of %0d candidates, %0d valid", beats_taken, results,
             CANDIDATES, scored);
    if (!started_unknown) $error("xcheck: the outputs were known before the reset acted, so the run is not four-state");
    if (unknowns == 0 && started_unknown && core_samples >= check_cycles && fill_samples > 0
        && beats_taken == 1024 && results == CANDIDATES && scored == CANDIDATES) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
