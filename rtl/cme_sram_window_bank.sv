// Window bank wrapper around fakeregfile_128x64
module cme_sram_window_bank (
  input  logic rclk,
  input  logic wclk,
  input  logic scan_en,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata
);

  // no access while shifting
  fakeregfile_128x64 u_ram (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren & ~scan_en),
    .wen_in    (wen & ~scan_en),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
