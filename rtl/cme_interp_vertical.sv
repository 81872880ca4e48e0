// Vertical bilinear lanes: (16 * h0 + fraction * (h1 - h0) + 128) >> 8
module cme_interp_vertical #(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic valid,
  input  logic [LANES-1:0][11:0] upper,
  input  logic [LANES-1:0][11:0] lower,
  input  logic [3:0] fraction_early,
  output logic [LANES-1:0][7:0] samples
);

  // The fraction is registered here, a cycle ahead of the rows, once for
  // every four lanes, to keep its fan-out off the path.
  localparam int GROUP = 4;
  localparam int COPIES = (LANES + GROUP - 1) / GROUP;

  logic samples_clk;
  logic [COPIES-1:0][3:0] fraction_q;
  logic [LANES-1:0][7:0] next_samples;

  always_ff @(posedge clk) begin
    fraction_q <= {COPIES{fraction_early}};
  end

  cme_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (samples_clk)
  );

  // The rounded sum stays below 65536, so 16-bit wrapping arithmetic is exact.
  for (genvar c = 0; c < LANES; c++) begin : g_lane
    logic [3:0] fraction;
    logic [15:0] base;
    logic [15:0] step;

    assign fraction = fraction_q[c/GROUP];
    assign base = {upper[c], 4'b0000};
    assign step = {4'b0000, lower[c]} - {4'b0000, upper[c]};
    assign next_samples[c] = 8'((base + 16'd128
                                 + (fraction[0] ? step : 16'd0)
                                 + (fraction[1] ? {step[14:0], 1'b0} : 16'd0)
                                 + (fraction[2] ? {step[13:0], 2'b00} : 16'd0)
                                 + (fraction[3] ? {step[12:0], 3'b000} : 16'd0)) >> 8);
  end

  always_ff @(posedge samples_clk) begin
    samples <= next_samples;
  end

endmodule
