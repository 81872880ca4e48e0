// Reset synchronizer, assertion and release both on the clock
module cme_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_n
);

  logic stage_q;
  logic sync_q;

  // These two flops carry no reset and stay out of the scan chains.
  always_ff @(posedge clk) begin
    stage_q <= rst_in_n;
    sync_q <= stage_q;
  end

  // held inactive while shifting
  assign rst_n = sync_q | scan_en;

endmodule
