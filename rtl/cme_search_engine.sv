// Search engine of Cervera-ME
//
// A candidate takes 64 issue slots. The search reads two rows of both windows
// in each of slots 0 to 39 and scores the five horizontal offsets of one
// vertical offset, the minimum and the error-surface step fill the gap, and
// the cost pass reads all 16 rows in slots 48 to 63. Each stage works from
// control that travels with its row, so the tail of one candidate overlaps the
// search of the next.
//
// Slot s is cycle start + 2 + s. Search step t (slot t, 0 to 39) has
// dy = t / 8 - 2 and block row r = 2 * (t mod 8); cost step k (slot 48 + k)
// is block row k.
//
//   stage                               search step t   cost step k
//   issue (bank addresses)              t               48 + k
//   read and bank rotation              t + 1           49 + k
//   sample alignment                    t + 2           50 + k
//   horizontal interpolation            t + 3           51 + k
//   vertical interpolation, list 0      t + 4           52 + k
//   vertical interpolation, list 1      t + 4           53 + k
//   absolute differences, tree 16 to 8  t + 5
//   tree and accumulation               t + 6
//   store and six-way minimum           t + 7 (t = 7, 15, ..., 39)
//   bi-average and |O - B|                              54 + k
//   sum and accumulation of D                           55 + k
//
//   slot                 operation
//   46                   minimum over the last vertical offset (dx, dy)
//   47                   neighbour costs, |num| and den, first cost addresses
//   48                   divider comparisons
//   49                   sx, sy, carry and fraction of the refined position
//   p = 48, 49, 51 .. 63 issue of list 1 row pair 0 to 8 of the cost pass,
//                        read p + 1, alignment p + 2, horizontal p + 3,
//                        into the row buffer p + 4
//   51, 53 .. 65         original reads, words 0 to 7 (data 2 slots later)
//   71                   done, 73 cycles after start (DONE_LATENCY)
//
// The schedule is that of 16 lanes, one row step for each block row.
//
// The cost pass reads list 1 as nine row pairs that cover both possible
// vertical carries, starting one column left of the integer position. Pair 0
// is aligned in slot 50 and interpolated in slot 51, after the carry and
// fraction are registered in slot 49, so the search's list 1 lanes serve the
// cost reads too. Only the vertical stage differs: it runs a cycle late from
// the row buffer, and list 0 is held a cycle to meet it.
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

  import cme_pkg::*;

  localparam int LIST1_LANES = LANES + 4;
  localparam int LIST0_READ = LANES + 8;
  localparam int LIST1_READ = LANES + 12;
  localparam logic [5:0] LAST_STEP = 6'(CAND_INTERVAL - 1);

  // descriptor
  logic descriptor_clk;
  logic [10:0] p0x_q;
  logic [9:0] p0y_q;
  logic [10:0] p1x_q;
  logic [9:0] p1y_q;
  logic refine_en_q;
  logic subpel_en_q;
  logic [2:0] slot_q;

  cme_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    p0x_q <= start_p0x;
    p0y_q <= start_p0y;
    p1x_q <= start_p1x;
    p1y_q <= start_p1y;
    refine_en_q <= start_refine_en;
    subpel_en_q <= start_subpel_en;
    slot_q <= start_slot;
  end

  // Step counter. step_q is the step whose addresses are formed, one cycle
  // before its issue slot.
  logic active_q;
  logic [5:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= 6'd0;
      start_ready <= 1'b1;
    end else begin
      start_ready <= !start && (!active_q || (step_q[5:1] == LAST_STEP[5:1]));
      if (start) begin
        active_q <= 1'b1;
        step_q <= 6'd0;
      end else if (active_q) begin
        active_q <= (step_q != LAST_STEP);
        step_q <= step_q + 6'd1;
      end
    end
  end

  // chosen offset, as dx + 2 and dy + 2
  logic [2:0] dx_index;
  logic [2:0] dy_index;
  logic [4:0] dx_select;
  logic [4:0] dy_select;

  // read requests
  logic searching;
  logic costing;
  logic [3:0] cost_step;
  logic request0;
  logic request1;
  logic [5:0] row0;
  logic [5:0] row1;
  logic [6:0] column1;

  assign searching = active_q && (step_q < 6'(SEARCH_STEPS));
  assign costing = active_q && (step_q >= 6'(CAND_INTERVAL - COST_STEPS));
  assign cost_step = step_q[3:0];
  assign request0 = searching | costing;
  assign request1 = searching | (costing & ((cost_step == 4'd0) | cost_step[0]));

  // List 0 reads rows iy0 + r and r + 1 in the search and iy0 + k and k + 1
  // in the cost pass.
  assign row0 = p0y_q[9:4] + (searching ? {2'b00, step_q[2:0], 1'b0} : {2'b00, cost_step});

  // List 1 reads rows iy1 + dy + r and r + 1 from column ix1 - 2 in the
  // search. The cost pass reads pairs from row iy1 + dy, or one row higher
  // for an upward carry, and from column ix1 + dx - 1.
  always_comb begin
    if (searching) begin
      row1 = p1y_q[9:4] + {3'b000, step_q[5:3]} + {2'b00, step_q[2:0], 1'b0} - 6'd2;
      column1 = p1x_q[10:4] - 7'd2;
    end else begin
      row1 = p1y_q[9:4] + {3'b000, dy_index} + {2'b00, cost_step} + {5'b00000, cost_step[0]}
             - 6'd2 - {5'b00000, !p1y_q[3]};
      column1 = p1x_q[10:4] + {4'b0000, dx_index} - 7'd3;
    end
  end

  // control that travels with each row step, named by the stage it serves
  logic issue_valid0_q;
  logic issue_valid1_q;
  logic [5:0] issue_step_q;
  logic [2:0] issue_offset0_q;
  logic [2:0] issue_offset1_q;
  logic [3:0] issue_fraction_x0_q;
  logic [3:0] issue_fraction_y0_q;

  logic read_valid0_q;
  logic read_valid1_q;
  logic [5:0] read_step_q;
  logic [2:0] read_offset0_q;
  logic [2:0] read_offset1_q;
  logic [3:0] read_fraction_x0_q;
  logic [3:0] read_fraction_y0_q;

  logic align_valid0_q;
  logic align_valid1_q;
  logic [5:0] align_step_q;
  logic [2:0] align_offset0_q;
  logic [2:0] align_offset1_q;
  logic [3:0] align_fraction_x0_q;
  logic [3:0] align_fraction_y0_q;

  logic horizontal_valid0_q;
  logic horizontal_valid1_q;
  logic [5:0] horizontal_step_q;
  logic [3:0] horizontal_fraction_y0_q;

  logic vertical_valid0_q;
  logic vertical_valid1_q;
  logic [5:0] vertical_step_q;

  logic predicted_valid_q;
  logic [5:0] predicted_step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid0_q <= 1'b0;
      issue_valid1_q <= 1'b0;
      read_valid0_q <= 1'b0;
      read_valid1_q <= 1'b0;
      align_valid0_q <= 1'b0;
      align_valid1_q <= 1'b0;
      horizontal_valid0_q <= 1'b0;
      horizontal_valid1_q <= 1'b0;
      vertical_valid0_q <= 1'b0;
      vertical_valid1_q <= 1'b0;
      predicted_valid_q <= 1'b0;
    end else begin
      issue_valid0_q <= request0;
      issue_valid1_q <= request1;
      read_valid0_q <= issue_valid0_q;
      read_valid1_q <= issue_valid1_q;
      align_valid0_q <= read_valid0_q;
      align_valid1_q <= read_valid1_q;
      horizontal_valid0_q <= align_valid0_q;
      horizontal_valid1_q <= align_valid1_q;
      vertical_valid0_q <= horizontal_valid0_q;
      vertical_valid1_q <= horizontal_valid1_q;
      predicted_valid_q <= vertical_valid0_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_step_q <= step_q;
    issue_offset0_q <= p0x_q[6:4];
    issue_offset1_q <= column1[2:0];
    issue_fraction_x0_q <= p0x_q[3:0];
    issue_fraction_y0_q <= p0y_q[3:0];

    read_step_q <= issue_step_q;
    read_offset0_q <= issue_offset0_q;
    read_offset1_q <= issue_offset1_q;
    read_fraction_x0_q <= issue_fraction_x0_q;
    read_fraction_y0_q <= issue_fraction_y0_q;

    align_step_q <= read_step_q;
    align_offset0_q <= read_offset0_q;
    align_offset1_q <= read_offset1_q;
    align_fraction_x0_q <= read_fraction_x0_q;
    align_fraction_y0_q <= read_fraction_y0_q;

    horizontal_step_q <= align_step_q;
    horizontal_fraction_y0_q <= align_fraction_y0_q;

    vertical_step_q <= horizontal_step_q;

    predicted_step_q <= vertical_step_q;
  end

  // Reads in flight, up to the cycle in which the last data is taken. List 1
  // reads only in steps in which list 0 reads.
  assign reading = start | active_q | issue_valid0_q | read_valid0_q;

  function automatic logic is_search(input logic [5:0] step);
    return step < 6'(SEARCH_STEPS);
  endfunction

  // list 0 lanes, shared by the search and the cost pass
  logic [1:0][LIST0_READ-1:0][7:0] rows0;
  logic [1:0][LANES:0][7:0] samples0;
  logic [1:0][LANES-1:0][11:0] horizontal0;
  logic [LANES-1:0][7:0] list0;

  cme_window_read #(
    .SAMPLES (LIST0_READ)
  ) u_read0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (request0),
    .row     (row0),
    .word    (p0x_q[10:7]),
    .rd_en   (w0_rd_en),
    .rd_addr (w0_rd_addr),
    .rd_data (w0_rd_data),
    .rows    (rows0)
  );

  cme_align #(
    .IN_SAMPLES  (LIST0_READ),
    .OUT_SAMPLES (LANES + 1),
    .SHIFTED     (0)
  ) u_align0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid   (align_valid0_q),
    .rows    (rows0),
    .offset  (align_offset0_q),
    .shift   (2'd0),
    .samples (samples0)
  );

  cme_interp_horizontal #(
    .LANES (LANES)
  ) u_horizontal0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (horizontal_valid0_q),
    .samples        (samples0),
    .fraction_early (align_fraction_x0_q),
    .sums           (horizontal0)
  );

  cme_interp_vertical #(
    .LANES (LANES)
  ) u_vertical0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (vertical_valid0_q),
    .upper          (horizontal0[0]),
    .lower          (horizontal0[1]),
    .fraction_early (horizontal_fraction_y0_q),
    .samples        (list0)
  );

  // list 1 lanes: search, and row pairs for the cost pass
  logic [1:0] column_shift;
  logic [3:0] cost_fraction_x;
  logic [1:0][LIST1_READ-1:0][7:0] rows1;
  logic [1:0][LIST1_LANES:0][7:0] samples1;
  logic [1:0][LIST1_LANES-1:0][11:0] horizontal1;
  logic [LIST1_LANES-1:0][7:0] list1;
  logic [1:0][LANES-1:0][11:0] cost_pair;

  cme_window_read #(
    .SAMPLES (LIST1_READ)
  ) u_read1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (request1),
    .row     (row1),
    .word    (column1[6:3]),
    .rd_en   (w1_rd_en),
    .rd_addr (w1_rd_addr),
    .rd_data (w1_rd_data),
    .rows    (rows1)
  );

  cme_align #(
    .IN_SAMPLES  (LIST1_READ),
    .OUT_SAMPLES (LIST1_LANES + 1),
    .SHIFTED     (LANES + 1)
  ) u_align1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid   (align_valid1_q),
    .rows    (rows1),
    .offset  (align_offset1_q),
    .shift   (is_search(align_step_q) ? 2'd0 : column_shift),
    .samples (samples1)
  );

  cme_interp_horizontal #(
    .LANES (LIST1_LANES)
  ) u_horizontal1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (horizontal_valid1_q),
    .samples        (samples1),
    .fraction_early (is_search(align_step_q) ? p1x_q[3:0] : cost_fraction_x),
    .sums           (horizontal1)
  );

  cme_interp_vertical #(
    .LANES (LIST1_LANES)
  ) u_vertical1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (vertical_valid1_q && is_search(vertical_step_q)),
    .upper          (horizontal1[0]),
    .lower          (horizontal1[1]),
    .fraction_early (p1y_q[3:0]),
    .samples        (list1)
  );

  // bilateral costs and their minimum
  logic row_done;
  logic [2:0] done_row;
  logic [4:0][SEARCH_SUM_W-1:0] row_sums;
  logic [4:0][4:0][SEARCH_SUM_W-1:0] sums;
  logic chosen;

  cme_sad_array #(
    .LANES (LANES)
  ) u_sad (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (predicted_valid_q && is_search(predicted_step_q)),
    .first      (predicted_step_q[2:0] == 3'd0),
    .last       (predicted_step_q[2:0] == 3'd7),
    .offset_row (predicted_step_q[5:3]),
    .list0      (list0),
    .list1      (list1),
    .row_done   (row_done),
    .done_row   (done_row),
    .row_sums   (row_sums),
    .sums       (sums)
  );

  // Early stop. A candidate whose centre cost E(0, 0) is below 256 keeps the
  // schedule but is refined no further, as the decoder does. E(0, 0) is
  // stored two row groups before the last minimum.
  logic centre_match;
  logic refine_go;

  assign centre_match = (sums[2][2] < SEARCH_SUM_W'(256));
  assign refine_go = refine_en_q & !centre_match;

  cme_min_select u_min (
    .clk       (clk),
    .rst_n     (rst_n),
    .row_done  (row_done),
    .done_row  (done_row),
    .row_sums  (row_sums),
    .refine_en (refine_go),
    .chosen    (chosen),
    .dx_index  (dx_index),
    .dy_index  (dy_index),
    .dx_select (dx_select),
    .dy_select (dy_select)
  );

  // sub-pel step
  logic row_shift;
  logic [3:0] cost_fraction_y;

  cme_error_surface u_surface (
    .clk             (clk),
    .rst_n           (rst_n),
    .chosen          (chosen),
    .dx_select       (dx_select),
    .dy_select       (dy_select),
    .sums            (sums),
    .refine_en       (refine_go),
    .subpel_en       (subpel_en_q),
    .fraction_x      (p1x_q[3:0]),
    .fraction_y      (p1y_q[3:0]),
    .sx              (done_sx),
    .sy              (done_sy),
    .column_shift    (column_shift),
    .row_shift       (row_shift),
    .cost_fraction_x (cost_fraction_x),
    .cost_fraction_y (cost_fraction_y)
  );

  // Originals. Word k holds block rows 2k and 2k + 1. It is read while cost
  // step 2k is aligned and arrives for the bi-average of step 2k.
  logic [2:0] cost_slot_q;
  logic [1:0] original_wait_q;

  always_ff @(posedge clk) begin
    if (costing && (cost_step == 4'd0)) begin
      cost_slot_q <= slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orig_rd <= 1'b0;
      original_wait_q <= 2'b00;
    end else begin
      orig_rd <= align_valid0_q && !is_search(align_step_q) && !align_step_q[0];
      original_wait_q <= {original_wait_q[0], orig_rd};
    end
  end

  always_ff @(posedge clk) begin
    orig_addr <= {cost_slot_q, align_step_q[3:1]};
  end

  // cost pass
  for (genvar c = 0; c < LANES; c++) begin : g_cost_lane
    assign cost_pair[0][c] = horizontal1[0][c];
    assign cost_pair[1][c] = horizontal1[1][c];
  end

  cme_cost_pass #(
    .LANES (LANES)
  ) u_cost (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .capture          (vertical_valid1_q && !is_search(vertical_step_q)),
    .pair             (cost_pair),
    .next_step_odd    (vertical_step_q[0]),
    .step_valid       (predicted_valid_q && !is_search(predicted_step_q)),
    .step             (predicted_step_q[3:0]),
    .row_shift        (row_shift),
    .fraction         (cost_fraction_y),
    .list0            (list0),
    .original_capture (original_wait_q[1]),
    .original         (orig_data),
    .done             (done),
    .sad              (done_sad)
  );

  assign done_dx = dx_index - 3'd2;
  assign done_dy = dy_index - 3'd2;

  // the sequencer starts only on start_ready
  start_when_ready: assert property (@(posedge clk) disable iff (!rst_n) start |-> start_ready);

endmodule
