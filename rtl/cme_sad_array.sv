// Bilateral SAD array: five offset trees, their accumulators and the stored costs
module cme_sad_array #(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // one search row of both lists
  input  logic valid,
  input  logic first,
  input  logic last,
  input  logic [2:0] offset_row,
  input  logic [LANES-1:0][7:0] list0,
  input  logic [LANES+3:0][7:0] list1,

  // a vertical offset's five costs are complete
  output logic row_done,
  output logic [2:0] done_row,
  output logic [4:0][cme_pkg::SEARCH_SUM_W-1:0] row_sums,

  // all 25 costs by [dy + 2][dx + 2]; the last row is row_sums itself
  output logic [4:0][4:0][cme_pkg::SEARCH_SUM_W-1:0] sums
);

  import cme_pkg::*;

  localparam int PAIRS = LANES / 2;

  // absolute differences and the first tree level
  logic tree_clk;
  logic [4:0][PAIRS-1:0][8:0] pair_sums;
  logic [4:0][PAIRS-1:0][8:0] pair_sums_q;
  logic tree_valid_q;
  logic tree_first_q;
  logic tree_last_q;
  logic [2:0] tree_row_q;

  for (genvar i = 0; i < 5; i++) begin : g_offset
    for (genvar m = 0; m < PAIRS; m++) begin : g_pair
      logic [1:0][7:0] difference;

      for (genvar n = 0; n < 2; n++) begin : g_lane
        logic [7:0] a;
        logic [7:0] b;

        assign a = list0[2*m+n];
        assign b = list1[2*m+n+i];
        assign difference[n] = (a >= b) ? a - b : b - a;
      end

      assign pair_sums[i][m] = {1'b0, difference[0]} + {1'b0, difference[1]};
    end
  end

  cme_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    pair_sums_q <= pair_sums;
    tree_first_q <= first;
    tree_last_q <= last;
    tree_row_q <= offset_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid_q <= 1'b0;
    end else begin
      tree_valid_q <= valid;
    end
  end

  // last tree levels and accumulation
  logic accumulate_clk;
  logic [4:0][SEARCH_SUM_W-1:0] next_row_sums;

  for (genvar i = 0; i < 5; i++) begin : g_accumulate
    always_comb begin
      next_row_sums[i] = tree_first_q ? '0 : row_sums[i];
      for (int m = 0; m < PAIRS; m++) begin
        next_row_sums[i] = next_row_sums[i] + SEARCH_SUM_W'(pair_sums_q[i][m]);
      end
    end
  end

  cme_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (tree_valid_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    row_sums <= next_row_sums;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= tree_valid_q & tree_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid_q) begin
      done_row <= tree_row_q;
    end
  end

  // Costs of the first four vertical offsets. A row is stored at the edge at
  // which the accumulators restart, while the minimum looks at it.
  for (genvar d = 0; d < 4; d++) begin : g_store
    logic store_clk;
    logic [4:0][SEARCH_SUM_W-1:0] stored;

    cme_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (row_done && (done_row == 3'(d))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= row_sums;
    end

    assign sums[d] = stored;
  end

  assign sums[4] = row_sums;

endmodule
