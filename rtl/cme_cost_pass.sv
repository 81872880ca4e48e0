// Cost pass: list 1 at the refined position, the bi-average and its SAD against the original
//
// List 1 arrives as horizontally interpolated row pairs, nine of them over
// the 16 rows of each half (one half at 16 lanes), and goes through the
// three-row buffer. The vertical stage takes the row pair that the sub-pel
// carry selects, so the reads never wait for the divider. List 0 comes from
// the shared lanes one cycle earlier and is held for a cycle to meet it.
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
  input  logic next_step_odd,
  input  logic step_valid,
  input  logic [$clog2(cme_pkg::cost_steps(LANES))-1:0] step,
  input  logic row_shift,
  input  logic [3:0] fraction,
  input  logic [LANES-1:0][7:0] list0,

  // two original rows, valid in the cycle of original_capture
  input  logic original_capture,
  input  logic [1:0][cme_pkg::row_halves(LANES)*LANES-1:0][7:0] original,

  output logic done,
  output logic [cme_pkg::COST_SUM_W-1:0] sad
);

  import cme_pkg::*;

  localparam int GROUP = 4;
  localparam int COPIES = (LANES + GROUP - 1) / GROUP;
  localparam int HALVES = row_halves(LANES);
  localparam int STEPS = cost_steps(LANES);
  localparam int STEP_W = $clog2(STEPS);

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
  // The choice is decoded a cycle early and registered for every four lanes.
  logic [COPIES-1:0] use_arriving_q;
  logic [COPIES-1:0] use_middle_q;
  logic [COPIES-1:0] use_oldest_q;

  always_ff @(posedge clk) begin
    use_arriving_q <= {COPIES{!next_step_odd && row_shift}};
    use_middle_q <= {COPIES{next_step_odd == row_shift}};
    use_oldest_q <= {COPIES{next_step_odd && !row_shift}};
  end

  for (genvar c = 0; c < LANES; c++) begin : g_pick
    logic use_arriving;
    logic use_middle;
    logic use_oldest;

    assign use_arriving = use_arriving_q[c/GROUP];
    assign use_middle = use_middle_q[c/GROUP];
    assign use_oldest = use_oldest_q[c/GROUP];
    assign upper[c] = ({12{use_arriving}} & buffered[2][c])
                    | ({12{use_middle}} & buffered[1][c])
                    | ({12{use_oldest}} & buffered[0][c]);
    assign lower[c] = ({12{use_arriving}} & pair[0][c])
                    | ({12{use_middle}} & buffered[2][c])
                    | ({12{use_oldest}} & buffered[1][c]);
  end

  cme_interp_vertical #(
    .LANES (LANES)
  ) u_vertical (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (step_valid),
    .upper          (upper),
    .lower          (lower),
    .fraction_early (fraction),
    .samples        (list1)
  );

  // list 0 held to meet list 1
  logic hold_clk;
  logic [LANES-1:0][7:0] list0_q;
  logic average_valid_q;
  logic [STEP_W-1:0] average_step_q;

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

  // Originals. The first row of a word goes straight to the row register and
  // the second waits a cycle, so that no row choice sits in front of the
  // difference.
  logic original_clk;
  logic second_clk;
  logic second_due_q;
  logic [LANES-1:0][7:0] second_q;
  logic [LANES-1:0][7:0] original_q;
  logic [1:0][LANES-1:0][7:0] original_rows;

  // At 8 lanes a queue word holds both halves of its rows, and the half of
  // the step in this stage picks the columns.
  if (HALVES == 1) begin : g_whole_rows
    assign original_rows = original;
  end else begin : g_half_rows
    for (genvar r = 0; r < 2; r++) begin : g_row
      assign original_rows[r] = step[STEP_W-1] ? original[r][2*LANES-1:LANES] : original[r][LANES-1:0];
    end
  end

  cme_clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original_capture || second_due_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (original_clk)
  );

  cme_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (original_capture),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge original_clk) begin
    original_q <= original_capture ? original_rows[0] : second_q;
  end

  always_ff @(posedge second_clk) begin
    second_q <= original_rows[1];
  end

  // Bi-average and absolute difference. With t = 2 * O - (P0 + Q1 + 1) we
  // have |O - B| = (u + 1) >> 1 for u = t, or ~t when t is negative, so the
  // stage keeps u >> 1 and the low bit of u and the sum adds both.
  logic difference_clk;
  logic [LANES-1:0][7:0] half;
  logic [LANES-1:0] odd;
  logic [LANES-1:0][7:0] half_q;
  logic [LANES-1:0] odd_q;
  logic sum_valid_q;
  logic sum_first_q;
  logic sum_last_q;

  for (genvar c = 0; c < LANES; c++) begin : g_lane
    logic [9:0] twice_difference;
    logic [8:0] magnitude;

    assign twice_difference = {1'b0, original_q[c], 1'b0} - {2'b00, list0_q[c]} - {2'b00, list1[c]} - 10'd1;
    assign magnitude = twice_difference[8:0] ^ {9{twice_difference[9]}};
    assign half[c] = magnitude[8:1];
    assign odd[c] = magnitude[0];
  end

  cme_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (average_valid_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    half_q <= half;
    odd_q <= odd;
    sum_first_q <= (average_step_q == STEP_W'(0));
    sum_last_q <= (average_step_q == STEP_W'(STEPS - 1));
  end

  // sum and accumulation
  logic [COST_SUM_W-1:0] next_sad;

  always_comb begin
    next_sad = sum_first_q ? '0 : sad;
    for (int c = 0; c < LANES; c++) begin
      next_sad = next_sad + COST_SUM_W'(half_q[c]) + COST_SUM_W'(odd_q[c]);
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
      second_due_q <= 1'b0;
      done <= 1'b0;
    end else begin
      average_valid_q <= step_valid;
      sum_valid_q <= average_valid_q;
      second_due_q <= original_capture;
      done <= sum_valid_q & sum_last_q;
    end
  end

endmodule
