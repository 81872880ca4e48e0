// Candidate sequencer of Cervera-ME
module cme_sequencer (
  input  logic clk,
  input  logic rst_n,

  // held candidate from the job port
  input  logic cand_valid,
  input  logic [cme_pkg::POS_X_W-1:0] cand_p0x,
  input  logic [cme_pkg::POS_Y_W-1:0] cand_p0y,
  input  logic [cme_pkg::POS_X_W-1:0] cand_p1x,
  input  logic [cme_pkg::POS_Y_W-1:0] cand_p1y,
  input  logic cand_refine_en,
  input  logic cand_subpel_en,
  input  logic [2:0] cand_slot,
  input  logic [7:0] cand_tag,
  input  logic [3:0] cand_index,
  input  logic cand_last,
  input  logic cand_first,
  input  logic cand_no_block,
  input  logic cand_short,
  input  logic [16:0] cand_rate_term,
  input  logic [1:0] swap_req,
  output logic accept_ok,

  // search engine
  output logic start,
  input  logic start_ready,
  output logic [cme_pkg::POS_X_W-1:0] start_p0x,
  output logic [cme_pkg::POS_Y_W-1:0] start_p0y,
  output logic [cme_pkg::POS_X_W-1:0] start_p1x,
  output logic [cme_pkg::POS_Y_W-1:0] start_p1y,
  output logic start_refine_en,
  output logic start_subpel_en,
  output logic [2:0] start_slot,
  input  logic reading,
  input  logic done,

  // window owner
  input  logic [1:0] win_ready,
  input  logic [1:0] win_bad,
  output logic [1:0] release_req,

  // result side
  input  logic credit_return,
  output logic [7:0] meta_tag,
  output logic [3:0] meta_index,
  output logic meta_last,
  output logic meta_first,
  output logic [4:0] meta_status,
  output logic [16:0] meta_rate_term
);

  assign accept_ok = 1'b0;
  assign start = 1'b0;
  assign start_p0x = '0;
  assign start_p0y = '0;
  assign start_p1x = '0;
  assign start_p1y = '0;
  assign start_refine_en = 1'b0;
  assign start_subpel_en = 1'b0;
  assign start_slot = '0;
  assign release_req = '0;
  assign meta_tag = '0;
  assign meta_index = '0;
  assign meta_last = 1'b0;
  assign meta_first = 1'b0;
  assign meta_status = '0;
  assign meta_rate_term = '0;

endmodule
