// Candidate sequencer of Cervera-ME
//
// The held candidate starts on the engine as soon as the engine's interval has
// passed, both windows are ready and a result place (credit) is free. We keep
// our own count of the interval, so that the acceptance rule can look ahead.
// Swaps wait until no earlier candidate reads the windows, and the metadata of
// the started candidates waits in order for the engine's done.
module cme_sequencer #(
  parameter int LANES = 16
) (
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

  import cme_pkg::*;

  // one credit for each place of the result FIFO
  localparam int CREDITS = 4;

  localparam int INTERVAL = cand_interval(LANES);
  localparam int BUSY_W = $clog2(INTERVAL);

  // Integer positions that keep a candidate inside both windows: 17 samples
  // for list 0, and for list 1 the 17 plus 2 of search and 1 of sub-pel
  // carry on each side.
  localparam int L0_X_MAX = WIN_COLS - 17;
  localparam int L0_Y_MAX = WIN_ROWS - 17;
  localparam int L1_MIN = 3;
  localparam int L1_X_MAX = WIN_COLS - 20;
  localparam int L1_Y_MAX = WIN_ROWS - 20;

  logic [BUSY_W-1:0] busy_q;
  logic [2:0] credits_q;
  logic credit_free;
  logic [1:0] release_q;

  // start
  assign credit_free = (credits_q != 3'(CREDITS));
  assign start = cand_valid && start_ready && (win_ready == 2'b11) && credit_free;

  assign start_p0x = cand_p0x;
  assign start_p0y = cand_p0y;
  assign start_p1x = cand_p1x;
  assign start_p1y = cand_p1y;
  assign start_refine_en = cand_refine_en;
  assign start_subpel_en = cand_subpel_en;
  assign start_slot = cand_slot;

  // Cycles until the engine takes the next start. A candidate accepted in the
  // next cycle reaches us one cycle later, so the look-ahead is one longer
  // than the acceptance window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= BUSY_W'(0);
    end else if (start) begin
      busy_q <= BUSY_W'(INTERVAL - 1);
    end else if (busy_q != BUSY_W'(0)) begin
      busy_q <= busy_q - BUSY_W'(1);
    end
  end

  assign accept_ok = !start && (busy_q <= BUSY_W'(ACCEPT_WINDOW + 1)) && (credit_free || credit_return)
                     && (win_ready == 2'b11) && (swap_req == 2'b00) && (release_q == 2'b00);

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'd0;
    end else begin
      credits_q <= credits_q + {2'b00, start} - {2'b00, credit_return};
    end
  end

  // Swaps. A window that the owner has dropped meanwhile (fill reset) counts
  // as released.
  assign release_req = release_q & win_ready & {2{!reading}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= swap_req | (release_q & win_ready & {2{reading}});
    end
  end

  // bounds
  logic outside;

  assign outside = !((cand_p0x[POS_X_W-1:4] <= 7'(L0_X_MAX))
                  && (cand_p0y[POS_Y_W-1:4] <= 6'(L0_Y_MAX))
                  && (cand_p1x[POS_X_W-1:4] >= 7'(L1_MIN))
                  && (cand_p1x[POS_X_W-1:4] <= 7'(L1_X_MAX))
                  && (cand_p1y[POS_Y_W-1:4] >= 6'(L1_MIN))
                  && (cand_p1y[POS_Y_W-1:4] <= 6'(L1_Y_MAX)));

  // Candidates in the engine, in start order. The free entry follows the
  // held candidate in every cycle and is frozen by the start, which keeps the
  // start off the entries' enables. The job port's rate term is ready three
  // cycles after the start and goes into the entry written then.
  logic write_ptr_q;
  logic read_ptr_q;
  logic [1:0] in_use_q;
  logic [2:0] rate_wait_q;
  logic [7:0] entry_tag [2];
  logic [3:0] entry_index [2];
  logic entry_last [2];
  logic entry_first [2];
  logic [4:0] entry_status [2];
  logic [16:0] entry_rate_term [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      in_use_q <= 2'd0;
      rate_wait_q <= 3'b000;
    end else begin
      write_ptr_q <= write_ptr_q ^ start;
      read_ptr_q <= read_ptr_q ^ done;
      in_use_q <= in_use_q + {1'b0, start} - {1'b0, done};
      rate_wait_q <= {rate_wait_q[1:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (in_use_q != 2'd2) begin
      entry_tag[write_ptr_q] <= cand_tag;
      entry_index[write_ptr_q] <= cand_index;
      entry_last[write_ptr_q] <= cand_last;
      entry_first[write_ptr_q] <= cand_first;
      entry_status[write_ptr_q] <= {win_bad, outside, cand_short, cand_no_block};
    end
    if (rate_wait_q[2]) begin
      entry_rate_term[!write_ptr_q] <= cand_rate_term;
    end
  end

  assign meta_tag = entry_tag[read_ptr_q];
  assign meta_index = entry_index[read_ptr_q];
  assign meta_last = entry_last[read_ptr_q];
  assign meta_first = entry_first[read_ptr_q];
  assign meta_status = entry_status[read_ptr_q];
  assign meta_rate_term = entry_rate_term[read_ptr_q];

  // our interval count must never run ahead of the engine's, and a start
  // always finds a free entry
  engine_interval: assert property (@(posedge clk) disable iff (!rst_n) (cand_valid && (busy_q == BUSY_W'(0))) |-> start_ready);
  free_entry: assert property (@(posedge clk) disable iff (!rst_n) start |-> (in_use_q != 2'd2));

endmodule
