// Scan shift through every chain of the routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;
  localparam int MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + MARGIN;

  logic core_clk = 1'b0;
  logic fill_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         fill_tready, job_ready, res_valid;
  wire  [63:0] res_data;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) fill_clk = ~fill_clk;

`ifdef CME_LANES
  cervera_me_l8 dut (
`else
  cervera_me dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .fill_clk    (fill_clk),
    .fill_rst_n  (1'b1),
    .fill_tdest  (1'b0),
    .fill_tlast  (1'b0),
    .fill_tready (fill_tready),
    .fill_tvalid (1'b0),
    .fill_tdata  (128'b0),
    .job_last    (1'b0),
    .job_ready   (job_ready),
    .job_valid   (1'b0),
    .job_data    (256'b0),
    .res_ready   (1'b0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic [15:0] shifted_in  [CYCLES];
  logic [15:0] shifted_out [CYCLES];

  // Own xorshift generator, so that a seed gives the same sequence in any simulator
  int unsigned state;

  function automatic logic [15:0] next_pattern();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[23:8];
  endfunction

  // The delay and polarity at which a chain's output follows its input, or -1
  function automatic int find_delay(int chain, output bit inverted);
    for (int delay = 1; delay <= CYCLES - MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          match = shifted_out[cycle][chain] === (shifted_in[cycle - delay][chain] ^ polarity[0]);
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    automatic int seed = 1;
    automatic int failures = 0;

    void'($value$plusargs("seed=%d", seed));
    state = (seed == 0) ? 32'h2545_f491 : seed;
    $display("scan_shift: %0d chains, %0d shift cycles, seed %0d", CHAIN_COUNT, CYCLES, seed);

    // Shift
    // Each cycle reads the outputs and then sets the next inputs at the
    // falling edge, so that output sample t follows input t - L.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      shifted_out[cycle] = scan_out;
      shifted_in[cycle] = next_pattern();
      scan_in = shifted_in[cycle];
    end

    // Judge each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit inverted;
      automatic int delay = find_delay(chain, inverted);
      automatic int unknowns = 0;
      bit pass;

      for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(shifted_out[cycle][chain])) unknowns++;
      end
      pass = delay == CHAIN_LENGTH[chain] && inverted == CHAIN_INVERTING[chain] && unknowns == 0;
      if (!pass) failures++;

      $display("chain %2d %s length %s (listed %0d) %s (listed %s) unknowns %0d %s",
               chain, CHAIN_ON_FILL_CLK[chain] ? "fill_clk" : "core_clk",
               delay < 0 ? "none" : $sformatf("%0d", delay), CHAIN_LENGTH[chain],
               delay < 0 ? "none" : (inverted ? "inverting" : "true"),
               CHAIN_INVERTING[chain] ? "inverting" : "true", unknowns,
               pass ? "PASS" : "FAIL");
    end

    if (failures > 0) begin
      $error("scan_shift: %0d of %0d chains failed", failures, CHAIN_COUNT);
      $display("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((CYCLES + 100) * PERIOD_NS * 1ns);
    $error("scan_shift: watchdog after %0d cycles", CYCLES + 100);
    $display("scan_shift: FAIL");
    $finish;
  end

endmodule
