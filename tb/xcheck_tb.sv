// Four-state reset check of Cervera-ME: no control output is unknown after reset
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

  // Both resets for the specification's minimum length from power-on, then
  // released a little apart. With +bad=short_core_reset the core reset is a
  // pulse that no core edge sees, and the check must fail.
  initial begin : main
    real reset_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("bad=%s", bad));
    reset_ns = 16.0 * core_period_ns;
    if (8.0 * fill_period_ns > reset_ns) reset_ns = 8.0 * fill_period_ns;
    reset_ns += 0.05;
    $display("xcheck_tb: resets %0.2f ns, %0d core cycles checked after them%s",
             reset_ns, check_cycles, (bad == "") ? "" : {", bad input ", bad});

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
    fill_rst_n = 1;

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

    $display("xcheck_tb: %0d core and %0d fill samples, %0d unknown", core_samples, fill_samples, unknowns);
    if (!started_unknown) $error("xcheck: the outputs were known before the reset acted, so the run is not four-state");
    if (unknowns == 0 && started_unknown && core_samples >= check_cycles && fill_samples > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
