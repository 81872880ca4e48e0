// Result stage of Cervera-ME: cost, best per block and result port
//
// The cost is formed in the cycle of the engine's done, and the next cycle
// compares it with the block's best so far and writes the result beat into
// the result FIFO, whose head is the res_data register. The sequencer's
// credits keep the FIFO from overflowing.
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

  // as many places as the sequencer has credits
  localparam int PLACES = 4;

  // cost
  logic invalid;
  logic [17:0] total;

  assign invalid = (meta_status != 5'd0);
  assign total = {2'b00, done_sad} + {1'b0, meta_rate_term};

  logic scored_q;
  logic [15:0] cost_q;
  logic [7:0] tag_q;
  logic [3:0] index_q;
  logic last_q;
  logic first_q;
  logic [4:0] status_q;
  logic [15:0] offsets_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scored_q <= 1'b0;
    end else begin
      scored_q <= done;
    end
  end

  always_ff @(posedge clk) begin
    cost_q <= (invalid || (total[17:16] != 2'b00)) ? 16'hffff : total[15:0];
    tag_q <= meta_tag;
    index_q <= meta_index;
    last_q <= meta_last;
    first_q <= meta_first;
    status_q <= meta_status;
    offsets_q <= invalid ? 16'd0 : {done_dx, done_dy, done_sx, done_sy};
  end

  // best per block
  logic valid;
  logic best_valid_q;
  logic [15:0] best_cost_q;
  logic [3:0] best_index_q;
  logic kept_valid;
  logic new_best;
  logic block_valid;
  logic [3:0] block_best;

  assign valid = (status_q == 5'd0);
  assign kept_valid = best_valid_q && !first_q;
  assign new_best = valid && (!kept_valid || (cost_q < best_cost_q));
  assign block_valid = new_best || kept_valid;
  assign block_best = new_best ? index_q : (kept_valid ? best_index_q : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
    end else if (scored_q) begin
      best_valid_q <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scored_q && new_best) begin
      best_cost_q <= cost_q;
      best_index_q <= index_q;
    end
  end

  // result beat
  logic [63:0] beat;

  assign beat = {tag_q, index_q, last_q, valid, status_q, cost_q, offsets_q,
                 last_q ? block_best : 4'd0, last_q && block_valid, 8'd0};

  // Result FIFO: the output register and three places behind it. The output
  // register is loaded through a clock gate, so that res_ready only reaches
  // the gate's enable and not a 64-bit select.
  localparam int STORE = PLACES - 1;

  logic res_valid_q;
  logic [63:0] res_data_q;
  logic res_clk;
  logic [1:0] stored_q;
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [63:0] entry [STORE];
  logic pop;
  logic take;
  logic from_store;
  logic to_store;

  assign res_valid = res_valid_q && rst_n;
  assign res_data = res_data_q;
  assign pop = res_valid && res_ready;
  assign credit_return = pop;
  assign take = !res_valid || res_ready;
  assign from_store = take && (stored_q != 2'd0);
  assign to_store = scored_q && !(take && (stored_q == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      stored_q <= 2'd0;
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
    end else begin
      res_valid_q <= !take || (stored_q != 2'd0) || scored_q;
      stored_q <= stored_q + {1'b0, to_store} - {1'b0, from_store};
      if (to_store) begin
        write_ptr_q <= (write_ptr_q == 2'(STORE - 1)) ? 2'd0 : write_ptr_q + 2'd1;
      end
      if (from_store) begin
        read_ptr_q <= (read_ptr_q == 2'(STORE - 1)) ? 2'd0 : read_ptr_q + 2'd1;
      end
    end
  end

  cme_clock_gate u_res_gate (
    .clk(clk),
    .enable(take && ((stored_q != 2'd0) || scored_q)),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_data_q <= (stored_q != 2'd0) ? entry[read_ptr_q] : beat;
  end

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic entry_clk;
    logic [63:0] beat_q;

    cme_clock_gate u_gate (
      .clk(clk),
      .enable(to_store && (write_ptr_q == i)),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= beat;
    end

    assign entry[i] = beat_q;
  end

  // the credits leave a place for every result
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(to_store && (stored_q == 2'(STORE)) && !from_store));

endmodule
