// Two-flop synchronizer for levels from the other clock domain
module cme_sync_level #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= RESET_VALUE;
      sync_q <= RESET_VALUE;
    end else begin
      stage_q <= d;
      sync_q <= stage_q;
    end
  end

  assign q = sync_q;

endmodule
