// Job packet parser, configuration and acceptance register of Cervera-ME
module cme_job_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // job port
  input  logic job_valid,
  input  logic job_last,
  input  logic [255:0] job_data,
  output logic job_ready,

  // sequencer side of the acceptance rule
  input  logic accept_ok,

  // block queue write side
  output logic wr_incoming,
  output logic wr_valid,
  output logic [cme_pkg::QUEUE_ADDR_W-1:0] wr_addr,
  output logic [cme_pkg::QUEUE_DATA_W-1:0] wr_data,
  input  logic wr_room,

  // held candidate
  output logic cand_valid,
  input  logic cand_start,
  output logic [cme_pkg::POS_X_W-1:0] cand_p0x,
  output logic [cme_pkg::POS_Y_W-1:0] cand_p0y,
  output logic [cme_pkg::POS_X_W-1:0] cand_p1x,
  output logic [cme_pkg::POS_Y_W-1:0] cand_p1y,
  output logic cand_refine_en,
  output logic cand_subpel_en,
  output logic [2:0] cand_slot,
  output logic [7:0] cand_tag,
  output logic [3:0] cand_index,
  output logic cand_last,
  output logic cand_first,
  output logic cand_no_block,
  output logic cand_short,
  output logic [16:0] cand_rate_term,

  // window swaps of a block header
  output logic [1:0] swap_req
);

  assign job_ready = 1'b0;
  assign wr_incoming = 1'b0;
  assign wr_valid = 1'b0;
  assign wr_addr = '0;
  assign wr_data = '0;
  assign cand_valid = 1'b0;
  assign cand_p0x = '0;
  assign cand_p0y = '0;
  assign cand_p1x = '0;
  assign cand_p1y = '0;
  assign cand_refine_en = 1'b0;
  assign cand_subpel_en = 1'b0;
  assign cand_slot = '0;
  assign cand_tag = '0;
  assign cand_index = '0;
  assign cand_last = 1'b0;
  assign cand_first = 1'b0;
  assign cand_no_block = 1'b0;
  assign cand_short = 1'b0;
  assign cand_rate_term = '0;
  assign swap_req = '0;

endmodule
