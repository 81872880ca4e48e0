// Properties of the SAD enable harness (sad_enable_check.sv). Assumed: the
// reset rule of the interface page (section Resets) and a core clock that
// toggles at every step of the proof. Asserted at every rising edge: the
// reset's lemmas from the start, the claim and the other lemmas once the
// harness is armed. RESET_RULE = 0 drops the reset rule, for the damaged run.
module cme_sad_enable_formal #(
  parameter RESET_RULE = 1
) (
  input core_clk,
  input core_rst_n,
  input job_valid,
  input job_last,
  input [255:0] job_data,
  input res_ready,
  input fill_clk,
  input fill_rst_n,
  input fill_tvalid,
  input fill_tlast,
  input fill_tdest,
  input [127:0] fill_tdata
);

  wire reset_rule;
  wire armed;
  wire claim;
  wire [16:0] lemma;
  wire [7:0] reset_lemma;
  wire res_valid_seen;

  cme_sad_enable_check check (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .job_valid(job_valid), .job_last(job_last),
    .job_data(job_data), .res_ready(res_ready), .fill_clk(fill_clk), .fill_rst_n(fill_rst_n),
    .fill_tvalid(fill_tvalid), .fill_tlast(fill_tlast), .fill_tdest(fill_tdest), .fill_tdata(fill_tdata),
    .reset_rule(reset_rule), .armed(armed), .claim(claim), .lemma(lemma), .reset_lemma(reset_lemma),
    .res_valid_seen(res_valid_seen)
  );

  always @($global_clock) assume (core_clk == !$past(core_clk));

  always @(posedge core_clk) begin
    if (RESET_RULE) assume (reset_rule);
    reset_lemmas_hold: assert (&reset_lemma);
    if (armed) begin
      // a result leaves the port after the two SAD registers have differed,
      // so the claim is not empty
      result_after_reset: cover (res_valid_seen);
      claim_holds: assert (claim);
      lemmas_hold: assert (&lemma);
    end
  end

endmodule
