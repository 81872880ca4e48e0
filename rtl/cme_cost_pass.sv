// Cost pass: list 1 at the refined position, the bi-average and its SAD against the original
//
// List 1 arrives as horizontally interpolated row pairs, nine of them over
// the 16 steps, and goes through the three-row buffer. The vertical stage
// takes the row pair that the sub-pel carry selects, so the reads never wait
// for the divider. List 0 comes from the shared lanes one cycle earlier and
// is held for a cycle to meet it.
module cme_cost_pass #(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // list 1 row pairs
  input  logic capture,
  input  logic [1:0][LANES-1:0][11:0] pair,

  // one cost step, with list 0 of that row
  input  logic step_valid,
  input  logic [3:0] step,
  input  logic row_shift,
  input  logic [3:0] fraction,
  input  logic [LANES-1:0][7:0] list0,

  // two original rows, captured two cycles after their read
  input  logic original_capture,
  input  logic [1:0][LANES-1:0][7:0] original,

  output logic done,
  output logic [cme_pkg::COST_SUM_W-1:0] sad
);

  import cme_pkg::*;

  // row pair for the vertical stage
  logic [2:0][LANES-1:0][11:0] buffered;
  logic [LANES-1:0][11:0] upper;
  logic [LANES-1:0][11:0] lower;
  logic [LANES-1:0][7:0] list1;

  cme_row_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .capture (capture),
    .pair    (pair),
    .rows    (buffered)
  );

  // Step 2j sees rows 2j - 1 to 2j + 1 in the buffer and rows 2j + 2 and
  // 2j + 3 arriving; step 2j + 1 sees rows 2j + 1 to 2j + 3 in the buffer.
  always_comb begin
    if (!step[0] && row_shift) begin
      upper = buffered[2];
      lower = pair[0];
    end else if (!step[0] || row_shift) begin
      upper = buffered[1];
      lower = buffered[2];
    end else begin
      upper = buffered[0];
      lower = buffered[1];
    end
  end

  cme_interp_vertical #(
    .LANES (LANES)
  ) u_vertical (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid    (step_valid),
    .upper    (upper),
    .lower    (lower),
    .fraction (fraction),
    .samples  (list1)
  );

  // list 0 held to meet list 1
  logic hold_clk;
  logic [LANES-1:0][7:0] list0_q;
  logic average_valid_q;
  logic [3:0] average_step_q;

  cme_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (step_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    list0_q <= list0;
    average_step_q <= step;
  end

  // originals
  logic original_clk;
  logic [1:0][LANES-1:0][7:0] original_q;

  cme_clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original_capture),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (original_clk)
  );

  always_ff @(posedge original_clk) begin
    original_q <= original;
  end

  // bi-average and absolute difference
  logic difference_clk;
  logic [LANES-1:0][7:0] difference;
  logic [LANES-1:0][7:0] difference_q;
  logic sum_valid_q;
  logic sum_first_q;
  logic sum_last_q;

  for (genvar c = 0; c < LANES; c++) begin : g_lane
    logic [7:0] average;
    logic [7:0] target;

    assign average = 8'(({1'b0, list0_q[c]} + {1'b0, list1[c]} + 9'd1) >> 1);
    assign target = original_q[average_step_q[0]][c];
    assign difference[c] = (target >= average) ? target - average : average - target;
  end

  cme_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (average_valid_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_q <= difference;
    sum_first_q <= (average_step_q == 4'd0);
    sum_last_q <= (average_step_q == 4'(COST_STEPS - 1));
  end

  // sum and accumulation
  logic [COST_SUM_W-1:0] next_sad;

  always_comb begin
    next_sad = sum_first_q ? '0 : sad;
    for (int c = 0; c < LANES; c++) begin
      next_sad = next_sad + COST_SUM_W'(difference_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      sad <= next_sad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      done <= 1'b0;
    end else begin
      average_valid_q <= step_valid;
      sum_valid_q <= average_valid_q;
      done <= sum_valid_q & sum_last_q;
    end
  end

endmodule
