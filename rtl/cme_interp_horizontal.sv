// Horizontal bilinear lanes for two rows: 16 * a + fraction * (b - a)
module cme_interp_horizontal #(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic valid,
  input  logic [1:0][LANES:0][7:0] samples,
  input  logic [3:0] fraction_early,
  output logic [1:0][LANES-1:0][11:0] sums
);

  // The fraction is registered here, a cycle ahead of its samples, once for
  // every four lanes of a row, because a single register cannot drive the
  // partial products of all lanes in time.
  localparam int GROUP = 4;
  localparam int COPIES = (LANES + GROUP - 1) / GROUP;

  logic sums_clk;
  logic [1:0][COPIES-1:0][3:0] fraction_q;
  logic [1:0][LANES-1:0][11:0] next_sums;

  always_ff @(posedge clk) begin
    fraction_q <= {(2 * COPIES){fraction_early}};
  end

  cme_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  // The result lies in 0 to 4080, so 12-bit wrapping arithmetic is exact.
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < LANES; c++) begin : g_lane
      logic [3:0] fraction;
      logic [11:0] left;
      logic [11:0] step;

      assign fraction = fraction_q[r][c/GROUP];
      assign left = {samples[r][c], 4'b0000};
      assign step = {4'b0000, samples[r][c+1]} - {4'b0000, samples[r][c]};
      assign next_sums[r][c] = left
                             + (fraction[0] ? step : 12'd0)
                             + (fraction[1] ? {step[10:0], 1'b0} : 12'd0)
                             + (fraction[2] ? {step[9:0], 2'b00} : 12'd0)
                             + (fraction[3] ? {step[8:0], 3'b000} : 12'd0);
    end
  end

  always_ff @(posedge sums_clk) begin
    sums <= next_sums;
  end

endmodule
