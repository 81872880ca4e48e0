// Cervera-ME at eight lanes
module cervera_me_l8 (
  // core clock domain
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic job_valid,
  input  logic job_last,
  input  logic [255:0] job_data,
  output logic job_ready,
  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_ready,

  // fill clock domain
  input  logic fill_clk,
  input  logic fill_rst_n,
  input  logic fill_tvalid,
  input  logic fill_tlast,
  input  logic fill_tdest,
  input  logic [127:0] fill_tdata,
  output logic fill_tready,

  // test
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  cervera_me #(
    .LANES (8)
  ) u_block (
    .*
  );

endmodule
