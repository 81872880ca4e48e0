// Result stage of Cervera-ME: cost, best per block and result port
module cme_result (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // search engine
  input  logic done,
  input  logic [2:0] done_dx,
  input  logic [2:0] done_dy,
  input  logic [4:0] done_sx,
  input  logic [4:0] done_sy,
  input  logic [15:0] done_sad,

  // head of the sequencer's candidate queue
  input  logic [7:0] meta_tag,
  input  logic [3:0] meta_index,
  input  logic meta_last,
  input  logic meta_first,
  input  logic [4:0] meta_status,
  input  logic [16:0] meta_rate_term,

  // result port
  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_ready,
  output logic credit_return
);

  assign res_valid = 1'b0;
  assign res_data = '0;
  assign credit_return = 1'b0;

endmodule
