// Properties of the tie-break harness (tie_break_check.sv). Assumed: a clock
// that toggles at every step of the proof and row numbers of 0 to 4.
// Asserted at every rising edge once a row 0 has been taken: the claim and
// the running best's lemma.
module cme_tie_break_formal (
  input clk,
  input rst_n,
  input row_done,
  input [2:0] done_row,
  input [74:0] row_sums,
  input refine_en
);

  wire claim;
  wire lemma;
  wire [1:0] seen;

  cme_tie_break_check check (
    .clk(clk), .rst_n(rst_n), .row_done(row_done), .done_row(done_row), .row_sums(row_sums),
    .refine_en(refine_en), .claim(claim), .lemma(lemma), .seen(seen)
  );

  reg started = 1'b0;

  always @($global_clock) assume (clk == !$past(clk));

  always @(posedge clk) begin
    started <= started || (row_done && (done_row == 3'd0));
    assume (done_row <= 3'd4);
    if (started) begin
      // the mutated key as the best, and a row that keeps it
      mutated_best: cover (seen[0]);
      mutated_best_kept: cover (seen[1]);
      claim_holds: assert (claim);
      best_lemma_holds: assert (lemma);
    end
  end

endmodule
