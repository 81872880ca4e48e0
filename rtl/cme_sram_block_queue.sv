// Block queue wrapper around fakeram7_64x256
module cme_sram_block_queue (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // no access while shifting
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
