// Three rows of horizontally interpolated list 1 samples for the cost pass
module cme_row_buffer #(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic capture,
  input  logic [1:0][LANES-1:0][11:0] pair,
  output logic [2:0][LANES-1:0][11:0] rows
);

  logic rows_clk;

  cme_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  // keep the last row of the previous pair
  always_ff @(posedge rows_clk) begin
    rows[0] <= rows[2];
    rows[1] <= pair[0];
    rows[2] <= pair[1];
  end

endmodule
