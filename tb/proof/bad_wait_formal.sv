// Properties of the bad-bit harness (bad_wait_check.sv). Assumed: a core
// clock that toggles at every step of the proof. No reset rule is needed,
// because one cycle of the core reset clears every register that the lemmas
// name. Asserted at every rising edge once the core reset has acted: the
// claim and the lemmas.
module cme_bad_wait_formal (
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
  wire [1:0] owner_lemma;
  wire [4:0] engine_lemma;
  wire [1:0] entry_lemma;
  wire [1:0] seen;

  cme_bad_wait_check check (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .job_valid(job_valid), .job_last(job_last),
    .job_data(job_data), .res_ready(res_ready), .fill_clk(fill_clk), .fill_rst_n(fill_rst_n),
    .fill_tvalid(fill_tvalid), .fill_tlast(fill_tlast), .fill_tdest(fill_tdest), .fill_tdata(fill_tdata),
    .armed(armed), .claim(claim), .owner_lemma(owner_lemma), .engine_lemma(engine_lemma),
    .entry_lemma(entry_lemma), .seen(seen)
  );

  always @($global_clock) assume (core_clk == !$past(core_clk));

  always @(posedge core_clk) begin
    if (armed) begin
      // the two registers differ while the window waits, and a candidate is
      // scored after they have, so that the claim is not empty
      differ_while_waiting: cover (seen[0]);
      scored_after_differ: cover (seen[1]);
      claim_holds: assert (claim);
      owner_lemmas_hold: assert (&owner_lemma);
      engine_lemmas_hold: assert (&engine_lemma);
      entry_lemmas_hold: assert (&entry_lemma);
    end
  end

endmodule
