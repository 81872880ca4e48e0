// Clock gate wrapper; the reset opens the gate so that gated registers see it
module cme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
