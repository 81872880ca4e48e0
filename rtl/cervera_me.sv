// Cervera-ME top level
module cervera_me #(
  parameter int LANES = 16
) (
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

  // synchronized resets
  logic core_reset_n;
  logic fill_reset_n;
  logic core_reset_fill_n;
  logic fill_reset_core_n;

  // job port to sequencer
  logic accept_ok;
  logic cand_valid;
  logic [cme_pkg::POS_X_W-1:0] cand_p0x;
  logic [cme_pkg::POS_Y_W-1:0] cand_p0y;
  logic [cme_pkg::POS_X_W-1:0] cand_p1x;
  logic [cme_pkg::POS_Y_W-1:0] cand_p1y;
  logic cand_refine_en;
  logic cand_subpel_en;
  logic [2:0] cand_slot;
  logic [7:0] cand_tag;
  logic [3:0] cand_index;
  logic cand_last;
  logic cand_first;
  logic cand_no_block;
  logic cand_short;
  logic [16:0] cand_rate_term;
  logic [1:0] swap_req;

  // job port to block queue
  logic queue_wr_incoming;
  logic queue_wr_valid;
  logic [cme_pkg::QUEUE_ADDR_W-1:0] queue_wr_addr;
  logic [cme_pkg::QUEUE_DATA_W-1:0] queue_wr_data;
  logic queue_wr_room;

  // sequencer to engine
  logic start;
  logic start_ready;
  logic [cme_pkg::POS_X_W-1:0] start_p0x;
  logic [cme_pkg::POS_Y_W-1:0] start_p0y;
  logic [cme_pkg::POS_X_W-1:0] start_p1x;
  logic [cme_pkg::POS_Y_W-1:0] start_p1y;
  logic start_refine_en;
  logic start_subpel_en;
  logic [2:0] start_slot;
  logic reading;

  // engine results
  logic done;
  logic [2:0] done_dx;
  logic [2:0] done_dy;
  logic [4:0] done_sx;
  logic [4:0] done_sy;
  logic [15:0] done_sad;

  // sequencer to result
  logic credit_return;
  logic [7:0] meta_tag;
  logic [3:0] meta_index;
  logic meta_last;
  logic meta_first;
  logic [4:0] meta_status;
  logic [16:0] meta_rate_term;

  // originals
  logic orig_rd;
  logic [cme_pkg::QUEUE_ADDR_W-1:0] orig_addr;
  logic [cme_pkg::QUEUE_DATA_W-1:0] orig_data;

  // window reads
  logic [7:0] w0_rd_en;
  logic [7:0][6:0] w0_rd_addr;
  logic [7:0][63:0] w0_rd_data;
  logic [7:0] w1_rd_en;
  logic [7:0][6:0] w1_rd_addr;
  logic [7:0][63:0] w1_rd_data;

  // ownership
  logic [1:0] win_ready;
  logic [1:0] win_bad;
  logic [1:0] release_req;
  logic [1:0] core_owns;
  logic [1:0] fill_loaded;
  logic [1:0] fill_bad;

  // window writes
  logic [1:0] win_wr_en;
  logic [1:0] win_wr_pair;
  logic [6:0] win_wr_addr;
  logic [127:0] win_wr_data;

  // Chains are stitched in the layout; until then the outputs stay low.
  assign scan_out = '0;

  // resets, each on every clock it acts on
  cme_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_en  (scan_en),
    .rst_n    (core_reset_n)
  );

  cme_reset_sync u_fill_rst_sync (
    .clk      (fill_clk),
    .rst_in_n (fill_rst_n),
    .scan_en  (scan_en),
    .rst_n    (fill_reset_n)
  );

  cme_reset_sync u_core_rst_fill_sync (
    .clk      (fill_clk),
    .rst_in_n (core_rst_n),
    .scan_en  (scan_en),
    .rst_n    (core_reset_fill_n)
  );

  cme_reset_sync u_fill_rst_core_sync (
    .clk      (core_clk),
    .rst_in_n (fill_rst_n),
    .scan_en  (scan_en),
    .rst_n    (fill_reset_core_n)
  );

  // control
  cme_job_port u_job (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_last       (job_last),
    .job_data       (job_data),
    .job_ready      (job_ready),
    .accept_ok      (accept_ok),
    .wr_incoming    (queue_wr_incoming),
    .wr_valid       (queue_wr_valid),
    .wr_addr        (queue_wr_addr),
    .wr_data        (queue_wr_data),
    .wr_room        (queue_wr_room),
    .cand_valid     (cand_valid),
    .cand_start     (start),
    .cand_p0x       (cand_p0x),
    .cand_p0y       (cand_p0y),
    .cand_p1x       (cand_p1x),
    .cand_p1y       (cand_p1y),
    .cand_refine_en (cand_refine_en),
    .cand_subpel_en (cand_subpel_en),
    .cand_slot      (cand_slot),
    .cand_tag       (cand_tag),
    .cand_index     (cand_index),
    .cand_last      (cand_last),
    .cand_first     (cand_first),
    .cand_no_block  (cand_no_block),
    .cand_short     (cand_short),
    .cand_rate_term (cand_rate_term),
    .swap_req       (swap_req)
  );

  cme_sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .cand_valid      (cand_valid),
    .cand_p0x        (cand_p0x),
    .cand_p0y        (cand_p0y),
    .cand_p1x        (cand_p1x),
    .cand_p1y        (cand_p1y),
    .cand_refine_en  (cand_refine_en),
    .cand_subpel_en  (cand_subpel_en),
    .cand_slot       (cand_slot),
    .cand_tag        (cand_tag),
    .cand_index      (cand_index),
    .cand_last       (cand_last),
    .cand_first      (cand_first),
    .cand_no_block   (cand_no_block),
    .cand_short      (cand_short),
    .cand_rate_term  (cand_rate_term),
    .swap_req        (swap_req),
    .accept_ok       (accept_ok),
    .start           (start),
    .start_ready     (start_ready),
    .start_p0x       (start_p0x),
    .start_p0y       (start_p0y),
    .start_p1x       (start_p1x),
    .start_p1y       (start_p1y),
    .start_refine_en (start_refine_en),
    .start_subpel_en (start_subpel_en),
    .start_slot      (start_slot),
    .reading         (reading),
    .done            (done),
    .win_ready       (win_ready),
    .win_bad         (win_bad),
    .release_req     (release_req),
    .credit_return   (credit_return),
    .meta_tag        (meta_tag),
    .meta_index      (meta_index),
    .meta_last       (meta_last),
    .meta_first      (meta_first),
    .meta_status     (meta_status),
    .meta_rate_term  (meta_rate_term)
  );

  // datapath
  cme_search_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .start           (start),
    .start_ready     (start_ready),
    .start_p0x       (start_p0x),
    .start_p0y       (start_p0y),
    .start_p1x       (start_p1x),
    .start_p1y       (start_p1y),
    .start_refine_en (start_refine_en),
    .start_subpel_en (start_subpel_en),
    .start_slot      (start_slot),
    .reading         (reading),
    .w0_rd_en        (w0_rd_en),
    .w0_rd_addr      (w0_rd_addr),
    .w0_rd_data      (w0_rd_data),
    .w1_rd_en        (w1_rd_en),
    .w1_rd_addr      (w1_rd_addr),
    .w1_rd_data      (w1_rd_data),
    .orig_rd         (orig_rd),
    .orig_addr       (orig_addr),
    .orig_data       (orig_data),
    .done            (done),
    .done_dx         (done_dx),
    .done_dy         (done_dy),
    .done_sx         (done_sx),
    .done_sy         (done_sy),
    .done_sad        (done_sad)
  );

  cme_block_queue u_queue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .wr_incoming (queue_wr_incoming),
    .wr_valid    (queue_wr_valid),
    .wr_addr     (queue_wr_addr),
    .wr_data     (queue_wr_data),
    .wr_room     (queue_wr_room),
    .orig_rd     (orig_rd),
    .orig_addr   (orig_addr),
    .orig_data   (orig_data)
  );

  cme_result u_result (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .done           (done),
    .done_dx        (done_dx),
    .done_dy        (done_dy),
    .done_sx        (done_sx),
    .done_sy        (done_sy),
    .done_sad       (done_sad),
    .meta_tag       (meta_tag),
    .meta_index     (meta_index),
    .meta_last      (meta_last),
    .meta_first     (meta_first),
    .meta_status    (meta_status),
    .meta_rate_term (meta_rate_term),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .credit_return  (credit_return)
  );

  // windows and their loads
  cme_window_owner u_owner (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .fill_rst_n  (fill_reset_core_n),
    .fill_loaded (fill_loaded),
    .fill_bad    (fill_bad),
    .core_owns   (core_owns),
    .win_ready   (win_ready),
    .win_bad     (win_bad),
    .release_req (release_req),
    .reading     (reading)
  );

  cme_fill_port u_fill (
    .clk         (fill_clk),
    .rst_n       (fill_reset_n),
    .core_rst_n  (core_reset_fill_n),
    .scan_en     (scan_en),
    .fill_tvalid (fill_tvalid),
    .fill_tlast  (fill_tlast),
    .fill_tdest  (fill_tdest),
    .fill_tdata  (fill_tdata),
    .fill_tready (fill_tready),
    .core_owns   (core_owns),
    .fill_loaded (fill_loaded),
    .fill_bad    (fill_bad),
    .wr_en       (win_wr_en),
    .wr_pair     (win_wr_pair),
    .wr_addr     (win_wr_addr),
    .wr_data     (win_wr_data)
  );

  cme_window u_win0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .fill_clk   (fill_clk),
    .fill_rst_n (fill_reset_n),
    .scan_en    (scan_en),
    .rd_en      (w0_rd_en),
    .rd_addr    (w0_rd_addr),
    .rd_data    (w0_rd_data),
    .wr_en      (win_wr_en[0]),
    .wr_pair    (win_wr_pair),
    .wr_addr    (win_wr_addr),
    .wr_data    (win_wr_data)
  );

  cme_window u_win1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .fill_clk   (fill_clk),
    .fill_rst_n (fill_reset_n),
    .scan_en    (scan_en),
    .rd_en      (w1_rd_en),
    .rd_addr    (w1_rd_addr),
    .rd_data    (w1_rd_data),
    .wr_en      (win_wr_en[1]),
    .wr_pair    (win_wr_pair),
    .wr_addr    (win_wr_addr),
    .wr_data    (win_wr_data)
  );

endmodule
