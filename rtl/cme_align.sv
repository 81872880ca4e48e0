// Sample alignment of two rows: an 8-to-1 choice by offset, then an optional shift
module cme_align #(
  parameter int IN_SAMPLES = 24,
  parameter int OUT_SAMPLES = 17,
  parameter int SHIFTED = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic valid,
  input  logic [1:0][IN_SAMPLES-1:0][7:0] rows,
  input  logic [2:0] offset,
  input  logic [1:0] shift,
  output logic [1:0][OUT_SAMPLES-1:0][7:0] samples
);

  logic samples_clk;
  logic [1:0][OUT_SAMPLES-1:0][7:0] picked;
  logic [1:0][OUT_SAMPLES-1:0][7:0] next_samples;

  cme_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (samples_clk)
  );

  // Only the first SHIFTED outputs take the shift (0 to 2). It moves the
  // cost pass's columns by the sub-pel carry, which is known a cycle after
  // the offset.
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar j = 0; j < OUT_SAMPLES; j++) begin : g_sample
      assign picked[r][j] = rows[r][32'(offset) + j];

      if (j < SHIFTED) begin : g_shifted
        assign next_samples[r][j] = picked[r][32'(shift) + j];
      end else begin : g_plain
        assign next_samples[r][j] = picked[r][j];
      end
    end
  end

  always_ff @(posedge samples_clk) begin
    samples <= next_samples;
  end

endmodule
