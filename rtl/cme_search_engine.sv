// Search engine of Cervera-ME
//
// A candidate takes 64 issue slots at 16 lanes and 120 at 8. The search steps
// read two rows of both windows and score the five horizontal offsets of one
// vertical offset, the minimum and the error-surface step fill the gap, and
// the cost pass reads all 16 rows. Each stage works from control that travels
// with its row, so the tail of one candidate overlaps the search of the next.
//
// At 8 lanes a row step covers half a block row, columns 0 to 7 (half 0) or 8
// to 15 (half 1), and half 1 reads one bank word further on than half 0. A
// vertical offset takes the eight even rows of half 0 and then those of half
// 1, and the cost pass takes all 16 rows of half 0 and then of half 1, each
// half with the row pairs and queue words of 16 lanes. Sums and cost
// accumulate over both halves.
//
// Slot s is cycle start + 2 + s. Search step t has dy = t / 8 - 2 at 16 lanes
// and t / 16 - 2 at 8, half (t / 8) mod 2 at 8 lanes, and block row
// r = 2 * (t mod 8). Cost step k issues in slot C + k (C = 48 at 16 lanes, 88
// at 8) and is block row k mod 16 of half k / 16.
//
//   stage                               search step t   cost step k
//   issue (bank addresses)              t               C + k
//   read and bank rotation              t + 1           C + 1 + k
//   sample alignment                    t + 2           C + 2 + k
//   horizontal interpolation            t + 3           C + 3 + k
//   vertical interpolation, list 0      t + 4           C + 4 + k
//   vertical interpolation, list 1      t + 4           C + 5 + k
//   absolute differences, tree 16 to 8  t + 5
//   tree and accumulation               t + 6
//   store and six-way minimum           t + 7 (last step of each dy)
//   bi-average and |O - B|                              C + 6 + k
//   sum and accumulation of D                           C + 7 + k
//
//   operation                           16 lanes         8 lanes
//   minimum of each dy                  14, 22 .. 46     22, 38 .. 86
//   E(0, 0) stored, early stop known    30               54
//   neighbour costs, |num| and den      47               87
//   divider comparisons                 48               88
//   sx, sy, carry and fraction          49               89
//   list 1 row-pair issues              48, 49, 51 .. 63 88, 89, 91 .. 103,
//                                                        104, 105, 107 .. 119
//   original reads (data 2 slots later) 51, 53 .. 65     91, 93 .. 121
//   done                                71               127
//   start to done (DONE_LATENCY)        73 cycles        129 cycles
//
// A row pair is read in slot p, aligned in p + 2, interpolated in p + 3 and
// written into the row buffer in p + 4. The pairs cover both possible
// vertical carries, starting one column left of the integer position. The
// first pair is aligned in slot C + 2, after the carry and fraction are
// registered in C + 1, so the search's list 1 lanes serve the cost reads too.
// Only the vertical stage differs: it runs a cycle late from the row buffer,
// and list 0 is held a cycle to meet it.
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

  // Step fields. A search step is the vertical offset, the half (8 lanes
  // only) and the row, from the top bit down. A cost step counts the rows of
  // each half in turn from COST_FIRST.
  localparam int HALVES = row_halves(LANES);
  localparam int INTERVAL = cand_interval(LANES);
  localparam int SEARCH_END = search_steps(LANES);
  localparam int COST_FIRST = INTERVAL - cost_steps(LANES);
  localparam int STEP_W = $clog2(INTERVAL);
  localparam int COST_W = $clog2(cost_steps(LANES));
  localparam int OFFSET_LOW = 2 + HALVES;
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(INTERVAL - 1);

  // Only 16 and 8 lanes have a schedule.
  if ((LANES != 16) && (LANES != 8)) begin : g_lanes_check
    $error("cme_search_engine: LANES is %0d, and only 8 and 16 have a schedule", LANES);
  end

  function automatic logic [2:0] vertical_offset(input logic [STEP_W-1:0] step);
    return step[OFFSET_LOW+:3];
  endfunction

  function automatic logic search_half(input logic [STEP_W-1:0] step);
    return (HALVES == 2) && step[OFFSET_LOW-1];
  endfunction

  function automatic logic [COST_W-1:0] cost_index(input logic [STEP_W-1:0] step);
    return step[COST_W-1:0] - COST_W'(COST_FIRST);
  endfunction

  function automatic logic cost_half(input logic [STEP_W-1:0] step);
    logic [COST_W-1:0] index;

    index = cost_index(step);
    return (HALVES == 2) && index[COST_W-1];
  endfunction

  function automatic logic step_half(input logic [STEP_W-1:0] step);
    return (step < STEP_W'(SEARCH_END)) ? search_half(step) : cost_half(step);
  endfunction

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
  logic [STEP_W-1:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= STEP_W'(0);
      start_ready <= 1'b1;
    end else begin
      start_ready <= !start && (!active_q || (step_q[STEP_W-1:1] == LAST_STEP[STEP_W-1:1]));
      if (start) begin
        active_q <= 1'b1;
        step_q <= STEP_W'(0);
      end else if (active_q) begin
        active_q <= (step_q != LAST_STEP);
        step_q <= step_q + STEP_W'(1);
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
  logic [COST_W-1:0] cost_count;
  logic [3:0] cost_step;
  logic request_half;
  logic request0;
  logic request1;
  logic [5:0] row0;
  logic [3:0] word0;
  logic [5:0] row1;
  logic [6:0] column1;

  assign searching = active_q && (step_q < STEP_W'(SEARCH_END));
  assign costing = active_q && (step_q >= STEP_W'(COST_FIRST));
  assign cost_count = cost_index(step_q);
  assign cost_step = cost_count[3:0];

  // The half of the step in step_q is registered beside it at 8 lanes, so
  // that the bank addresses of half 1 do not wait for the phase decode.
  if (HALVES == 1) begin : g_whole_rows
    assign request_half = 1'b0;
  end else begin : g_half_rows
    logic half_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_q <= 1'b0;
      end else if (start) begin
        half_q <= 1'b0;
      end else if (active_q) begin
        half_q <= step_half(step_q + STEP_W'(1));
      end
    end

    assign request_half = half_q;
  end

  assign request0 = searching | costing;
  assign request1 = searching | (costing & ((cost_step == 4'd0) | cost_step[0]));

  // List 0 reads rows iy0 + r and r + 1 in the search and iy0 + k and k + 1
  // in the cost pass.
  assign row0 = p0y_q[9:4] + (searching ? {2'b00, step_q[2:0], 1'b0} : {2'b00, cost_step});

  // Half 1 reads eight columns, one bank word, further on than half 0.
  assign word0 = p0x_q[10:7] + {3'b000, request_half};

  // List 1 reads rows iy1 + dy + r and r + 1 from column ix1 - 2 in the
  // search. The cost pass reads pairs from row iy1 + dy, or one row higher
  // for an upward carry, and from column ix1 + dx - 1. Half 1 reads from
  // eight columns further on, and dx_index never reaches bit 3.
  always_comb begin
    if (searching) begin
      row1 = p1y_q[9:4] + {3'b000, vertical_offset(step_q)} + {2'b00, step_q[2:0], 1'b0} - 6'd2;
      column1 = p1x_q[10:4] - 7'd2 + {3'b000, request_half, 3'b000};
    end else begin
      row1 = p1y_q[9:4] + {3'b000, dy_index} + {2'b00, cost_step} + {5'b00000, cost_step[0]}
             - 6'd2 - {5'b00000, !p1y_q[3]};
      column1 = p1x_q[10:4] + {3'b000, request_half, dx_index} - 7'd3;
    end
  end

  // control that travels with each row step, named by the stage it serves
  logic issue_valid0_q;
  logic issue_valid1_q;
  logic [STEP_W-1:0] issue_step_q;
  logic [2:0] issue_offset0_q;
  logic [2:0] issue_offset1_q;
  logic [3:0] issue_fraction_x0_q;
  logic [3:0] issue_fraction_y0_q;

  logic read_valid0_q;
  logic read_valid1_q;
  logic [STEP_W-1:0] read_step_q;
  logic [2:0] read_offset0_q;
  logic [2:0] read_offset1_q;
  logic [3:0] read_fraction_x0_q;
  logic [3:0] read_fraction_y0_q;

  logic align_valid0_q;
  logic align_valid1_q;
  logic [STEP_W-1:0] align_step_q;
  logic [2:0] align_offset0_q;
  logic [2:0] align_offset1_q;
  logic [3:0] align_fraction_x0_q;
  logic [3:0] align_fraction_y0_q;

  logic horizontal_valid0_q;
  logic horizontal_valid1_q;
  logic [STEP_W-1:0] horizontal_step_q;
  logic [3:0] horizontal_fraction_y0_q;

  logic vertical_valid0_q;
  logic vertical_valid1_q;
  logic [STEP_W-1:0] vertical_step_q;

  logic predicted_valid_q;
  logic [STEP_W-1:0] predicted_step_q;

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

  function automatic logic is_search(input logic [STEP_W-1:0] step);
    return step < STEP_W'(SEARCH_END);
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
    .word    (word0),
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
    .first      (predicted_step_q[OFFSET_LOW-1:0] == '0),
    .last       (predicted_step_q[OFFSET_LOW-1:0] == '1),
    .offset_row (vertical_offset(predicted_step_q)),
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
  // step 2k is aligned and arrives for the bi-average of step 2k, once for
  // each half at 8 lanes.
  logic [2:0] cost_slot_q;
  logic [1:0] original_wait_q;
  logic [COST_W-1:0] align_cost_step;

  assign align_cost_step = cost_index(align_step_q);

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
      orig_rd <= align_valid0_q && !is_search(align_step_q) && !align_cost_step[0];
      original_wait_q <= {original_wait_q[0], orig_rd};
    end
  end

  always_ff @(posedge clk) begin
    orig_addr <= {cost_slot_q, align_cost_step[3:1]};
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
    .step             (cost_index(predicted_step_q)),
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
