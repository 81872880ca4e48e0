// Block queue of Cervera-ME: write buffer in front of the original-block SRAM
module cme_block_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // writes from the job port
  input  logic wr_incoming,
  input  logic wr_valid,
  input  logic [cme_pkg::QUEUE_ADDR_W-1:0] wr_addr,
  input  logic [cme_pkg::QUEUE_DATA_W-1:0] wr_data,
  output logic wr_room,

  // reads of the search engine
  input  logic orig_rd,
  input  logic [cme_pkg::QUEUE_ADDR_W-1:0] orig_addr,
  output logic [cme_pkg::QUEUE_DATA_W-1:0] orig_data
);

  assign wr_room = 1'b0;
  assign orig_data = '0;

endmodule
