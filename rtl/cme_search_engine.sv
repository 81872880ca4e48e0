// Search engine of Cervera-ME (port list; the datapath follows)
module cme_search_engine #(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // candidate start
  input  logic start,
  output logic start_ready,
  input  logic [10:0] start_p0x,
  input  logic [9:0] start_p0y,
  input  logic [10:0] start_p1x,
  input  logic [9:0] start_p1y,
  input  logic start_refine_en,
  input  logic start_subpel_en,
  input  logic [2:0] start_slot,
  output logic reading,

  // window reads
  output logic [7:0] w0_rd_en,
  output logic [7:0][6:0] w0_rd_addr,
  input  logic [7:0][63:0] w0_rd_data,
  output logic [7:0] w1_rd_en,
  output logic [7:0][6:0] w1_rd_addr,
  input  logic [7:0][63:0] w1_rd_data,

  // originals from the block queue
  output logic orig_rd,
  output logic [5:0] orig_addr,
  input  logic [255:0] orig_data,

  // result
  output logic done,
  output logic [2:0] done_dx,
  output logic [2:0] done_dy,
  output logic [4:0] done_sx,
  output logic [4:0] done_sy,
  output logic [15:0] done_sad
);

  assign start_ready = 1'b1;
  assign reading = 1'b0;
  assign w0_rd_en = '0;
  assign w0_rd_addr = '0;
  assign w1_rd_en = '0;
  assign w1_rd_addr = '0;
  assign orig_rd = 1'b0;
  assign orig_addr = '0;
  assign done = 1'b0;
  assign done_dx = '0;
  assign done_dy = '0;
  assign done_sx = '0;
  assign done_sy = '0;
  assign done_sad = '0;

endmodule
