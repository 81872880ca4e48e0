// Properties of the rate-table harness (rate_reset_check.sv). Assumed: a
// core clock that toggles at every step of the proof. The claim needs no
// reset rule, because the reset clears lambda and the table at the same edge
// however short it is. Asserted at every rising edge once the core reset has
// acted: the claim and the lemmas.
module cme_rate_reset_formal (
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

  wire armed;
  wire claim;
  wire [3:0] lemma;
  wire [1:0] seen;

  cme_rate_reset_check check (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .job_valid(job_valid), .job_last(job_last),
    .job_data(job_data), .res_ready(res_ready), .fill_clk(fill_clk), .fill_rst_n(fill_rst_n),
    .fill_tvalid(fill_tvalid), .fill_tlast(fill_tlast), .fill_tdest(fill_tdest), .fill_tdata(fill_tdata),
    .armed(armed), .claim(claim), .lemma(lemma),
    .seen(seen)
  );

  always @($global_clock) assume (core_clk == !$past(core_clk));

  always @(posedge core_clk) begin
    if (armed) begin
      // a term taken while the entries differ, and one with lambda nonzero
      // after they have differed, so that the claim is not empty
      taken_while_differ: cover (seen[0]);
      lambda_after_differ: cover (seen[1]);
      claim_holds: assert (claim);
      table_lemma_holds: assert (lemma[0]);
      lemmas_hold: assert (&lemma[3:1]);
    end
  end

endmodule
