// Proof harness for seed 3 mutant 10 of the eight-lane draws, where bit 0 of
// (dy + 2) * 5 is stuck at 0 in the search key of column 3 (dx = +1).
//
// The mutant's key of that column is one lower in the rows with dy = -1 and
// dy = +1, which moves its tie-break from 72 to 71 and from 82 to 81. Both
// stay between the same neighbours in the order of the 25 tie-breaks, so
// every comparison of the minimum comes out as in the design. The harness
// builds the mutant's five keys and running best beside the design's and
// tie_break_formal.sv proves that both pick the same winners in every cycle.
module cme_tie_break_check #(
  // how far the mutant's key falls; 2 ties it with column 1, a fault that
  // the ports show, for the damaged run
  parameter int DROP = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic row_done,
  input  logic [2:0] done_row,
  input  logic [4:0][cme_pkg::SEARCH_SUM_W-1:0] row_sums,
  input  logic refine_en,
  output logic claim,
  output logic lemma,
  output logic [1:0] seen
);

  import cme_pkg::*;

  localparam int KEY_W = SEARCH_SUM_W + 8;

  logic chosen;
  logic [2:0] dx_index;
  logic [2:0] dy_index;
  logic [4:0] dx_select;
  logic [4:0] dy_select;

  cme_min_select dut (
    .clk, .rst_n, .row_done, .done_row, .row_sums, .refine_en,
    .chosen, .dx_index, .dy_index, .dx_select, .dy_select
  );

  // the mutant's keys and running best
  logic [4:0][KEY_W-1:0] key_m;
  logic [4:0] wins_m;
  logic [KEY_W-1:0] best_key_m;

  for (genvar i = 0; i < 5; i++) begin : g_key
    if (i == 3) begin : g_mutated
      assign key_m[i] = dut.key[i] - (done_row[0] ? KEY_W'(DROP) : KEY_W'(0));
    end else begin : g_same
      assign key_m[i] = dut.key[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      wins_m[i] = dut.first_row | (key_m[i] < best_key_m);
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          wins_m[i] = wins_m[i] & (key_m[i] < key_m[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (row_done && wins_m[i]) begin
        best_key_m <= key_m[i];
      end
    end
  end

  // The claim: both pick the same winners, so every register outside the
  // running best loads the same values.
  assign claim = (wins_m == dut.wins);

  // the running best differs only where the design's holds a mutated key
  logic [7:0] best_tie;

  assign best_tie = dut.best_key_q[7:0];
  assign lemma = (best_key_m == dut.best_key_q
                               - (((best_tie == 8'd72) || (best_tie == 8'd82)) ? KEY_W'(DROP) : KEY_W'(0)));

  // the mutated key wins a row, and a later row is compared with it
  logic mutated_best_q = 1'b0;

  always_ff @(posedge clk) begin
    if (row_done && (dut.wins != 5'd0)) begin
      mutated_best_q <= dut.wins[3] && done_row[0];
    end
  end

  assign seen[0] = row_done && dut.wins[3] && done_row[0];
  assign seen[1] = row_done && mutated_best_q && !dut.first_row && (dut.wins == 5'd0);

endmodule
