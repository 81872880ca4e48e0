// Properties of the lost-reset harness (lost_reset_check.sv). Assumed: the
// reset rule of the interface page (section Resets) and a core clock that
// toggles at every step of the proof. Asserted at every rising edge: the
// reset's lemmas from the start, the two claims once the harness is armed.
// RESET_RULE = 0 drops the reset rule, for the damaged run.
module cme_lost_reset_formal #(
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
  wire [1:0] claim;
  wire [5:0] reset_lemma;
  wire [1:0] seen;

  cme_lost_reset_check check (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .job_valid(job_valid), .job_last(job_last),
    .job_data(job_data), .res_ready(res_ready), .fill_clk(fill_clk), .fill_rst_n(fill_rst_n),
    .fill_tvalid(fill_tvalid), .fill_tlast(fill_tlast), .fill_tdest(fill_tdest), .fill_tdata(fill_tdata),
    .reset_rule(reset_rule), .armed(armed), .claim(claim), .reset_lemma(reset_lemma), .seen(seen)
  );

  always @($global_clock) assume (core_clk == !$past(core_clk));

  always @(posedge core_clk) begin
    if (RESET_RULE) assume (reset_rule);
    reset_lemmas_hold: assert (&reset_lemma);
    if (armed) begin
      // both registers are 1 at some time outside the reset, so the claims
      // are not empty
      average_valid_seen: cover (seen[0]);
      read_valid1_seen: cover (seen[1]);
      average_valid_holds: assert (claim[0]);
      read_valid1_holds: assert (claim[1]);
    end
  end

endmodule
