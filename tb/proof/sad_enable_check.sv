// Proof harness for seed 4 mutant 93 of the review draws: the cost pass's SAD
// register loaded in every cycle, where the design loads it only with
// sum_valid_q.
//
// The SAD register has one reader, the result stage, through done_sad. So the
// mutant is the design with a second SAD register beside it, loaded in every
// cycle from the same sum, and a second result stage that reads it, as long
// as that stage returns the same credits to the sequencer in every cycle. The
// harness builds exactly that, and sad_enable_formal.sv states the claim and
// the lemmas that make it inductive.
module cme_sad_enable_check #(
  // 0 takes the running sum's restart at step 0 away from the second
  // register: a fault that the result port shows, for the damaged run
  parameter bit RESTART = 1'b1
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic job_valid,
  input  logic job_last,
  input  logic [255:0] job_data,
  input  logic res_ready,
  input  logic fill_clk,
  input  logic fill_rst_n,
  input  logic fill_tvalid,
  input  logic fill_tlast,
  input  logic fill_tdest,
  input  logic [127:0] fill_tdata,
  output logic reset_rule,
  output logic armed,
  output logic claim,
  output logic [16:0] lemma,
  output logic [7:0] reset_lemma,
  output logic res_valid_seen
);

  import cme_pkg::*;

  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic fill_tready;
  logic [15:0] scan_out;

  cervera_me dut (
    .core_clk, .core_rst_n, .job_valid, .job_last, .job_data, .job_ready,
    .res_valid, .res_data, .res_ready,
    .fill_clk, .fill_rst_n, .fill_tvalid, .fill_tlast, .fill_tdest, .fill_tdata, .fill_tready,
    .scan_en (1'b0), .scan_in (16'd0), .scan_out
  );

  // The mutant's SAD register. The design's next value is the running sum
  // plus the lanes of this step; the lanes are that value less the running
  // sum, so the mutant adds the same lanes to its own running sum.
  logic [COST_SUM_W-1:0] sad;
  logic [COST_SUM_W-1:0] sad_m;
  logic [COST_SUM_W-1:0] base;
  logic [COST_SUM_W-1:0] base_m;
  logic first;

  assign sad = dut.u_engine.u_cost.sad;
  assign first = dut.u_engine.u_cost.sum_first_q;
  assign base = first ? '0 : sad;
  assign base_m = (first && RESTART) ? '0 : sad_m;

  always_ff @(posedge core_clk) begin
    sad_m <= base_m + (dut.u_engine.u_cost.next_sad - base);
  end

  // the mutant's result stage
  logic res_valid_m;
  logic [63:0] res_data_m;
  logic credit_m;
  logic rst_n;

  assign rst_n = dut.core_reset_n;

  cme_result u_result_m (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .done           (dut.done),
    .done_dx        (dut.done_dx),
    .done_dy        (dut.done_dy),
    .done_sx        (dut.done_sx),
    .done_sy        (dut.done_sy),
    .done_sad       (sad_m),
    .meta_tag       (dut.meta_tag),
    .meta_index     (dut.meta_index),
    .meta_last      (dut.meta_last),
    .meta_first     (dut.meta_first),
    .meta_status    (dut.meta_status),
    .meta_rate_term (dut.meta_rate_term),
    .res_valid      (res_valid_m),
    .res_data       (res_data_m),
    .res_ready      (res_ready),
    .credit_return  (credit_m)
  );

  // The reset rule of the interface page (section Resets): core_rst_n low for
  // at least 16 cycles of core_clk. The history holds the last 17 samples,
  // all high before the first edge, and the input may rise only after 16 low
  // ones.
  logic [16:0] history_q = '1;

  always_ff @(posedge core_clk) begin
    history_q <= {history_q[15:0], core_rst_n};
  end

  assign reset_rule = !core_rst_n || history_q[0] || (history_q[15:0] == 16'd0);

  // From any start, the claim counts once the core reset has acted for four
  // cycles in a row: run_q counts the cycles of the reset so far.
  logic [4:0] run_q = '0;
  logic [1:0] age_q = '0;
  logic armed_q = 1'b0;

  always_ff @(posedge core_clk) begin
    run_q <= rst_n ? 5'd0 : ((run_q == 5'd16) ? 5'd16 : run_q + 5'd1);
    age_q <= (age_q >= 2'd2) ? 2'd2 : age_q + 2'd1;
    armed_q <= armed_q || (run_q == 5'd4);
  end

  assign armed = armed_q;

  // The claim: outside the core reset the mutant's result port equals the
  // design's, and its credits do in every cycle.
  assign claim = (credit_m == dut.credit_return)
              && (!rst_n || ((res_valid_m == res_valid) && (res_data_m == res_data)));

  // Lemmas. Steps 0 to 39 of a candidate are the search and 48 to 63 the
  // cost pass; a cost step after the first has its predecessor one stage
  // further down the engine's pipeline.
  function automatic logic follows(input logic valid, input logic [5:0] step,
                                   input logic valid_next, input logic [5:0] step_next);
    return !(valid && (step > 6'd48)) || (valid_next && (step_next >= 6'd48));
  endfunction

  function automatic logic kind(input logic valid, input logic [5:0] step);
    return !valid || (step < 6'(SEARCH_STEPS)) || (step >= 6'd48);
  endfunction

  logic step_valid;
  logic [3:0] step;
  logic sad_equal;
  logic cost_equal;
  logic beats_equal;

  assign step_valid = dut.u_engine.predicted_valid_q && (dut.u_engine.predicted_step_q >= 6'(SEARCH_STEPS));
  assign step = dut.u_engine.predicted_step_q[3:0];
  assign sad_equal = (sad_m == sad);
  assign cost_equal = (u_result_m.cost_q == dut.u_result.cost_q);
  assign beats_equal = (u_result_m.res_data_q == dut.u_result.res_data_q)
                    && (u_result_m.g_entry[0].beat_q == dut.u_result.g_entry[0].beat_q)
                    && (u_result_m.g_entry[1].beat_q == dut.u_result.g_entry[1].beat_q)
                    && (u_result_m.g_entry[2].beat_q == dut.u_result.g_entry[2].beat_q);

  assign lemma[0] = follows(dut.u_engine.active_q, dut.u_engine.step_q,
                            dut.u_engine.issue_valid0_q, dut.u_engine.issue_step_q);
  assign lemma[1] = follows(dut.u_engine.issue_valid0_q, dut.u_engine.issue_step_q,
                            dut.u_engine.read_valid0_q, dut.u_engine.read_step_q);
  assign lemma[2] = follows(dut.u_engine.read_valid0_q, dut.u_engine.read_step_q,
                            dut.u_engine.align_valid0_q, dut.u_engine.align_step_q);
  assign lemma[3] = follows(dut.u_engine.align_valid0_q, dut.u_engine.align_step_q,
                            dut.u_engine.horizontal_valid0_q, dut.u_engine.horizontal_step_q);
  assign lemma[4] = follows(dut.u_engine.horizontal_valid0_q, dut.u_engine.horizontal_step_q,
                            dut.u_engine.vertical_valid0_q, dut.u_engine.vertical_step_q);
  assign lemma[5] = follows(dut.u_engine.vertical_valid0_q, dut.u_engine.vertical_step_q,
                            dut.u_engine.predicted_valid_q, dut.u_engine.predicted_step_q);
  assign lemma[6] = kind(dut.u_engine.issue_valid0_q, dut.u_engine.issue_step_q)
                 && kind(dut.u_engine.read_valid0_q, dut.u_engine.read_step_q)
                 && kind(dut.u_engine.align_valid0_q, dut.u_engine.align_step_q)
                 && kind(dut.u_engine.horizontal_valid0_q, dut.u_engine.horizontal_step_q)
                 && kind(dut.u_engine.vertical_valid0_q, dut.u_engine.vertical_step_q)
                 && kind(dut.u_engine.predicted_valid_q, dut.u_engine.predicted_step_q);
  // so the cost steps reach the sum without a gap, and each run of them
  // starts at step 0, which restarts the sum
  assign lemma[7] = !(step_valid && (step != 4'd0)) || dut.u_engine.u_cost.average_valid_q;
  assign lemma[8] = !(dut.u_engine.u_cost.average_valid_q && (dut.u_engine.u_cost.average_step_q != 4'd0))
                 || dut.u_engine.u_cost.sum_valid_q;
  // the two SAD registers differ only between runs
  assign lemma[9] = !(dut.u_engine.u_cost.sum_valid_q && !first) || sad_equal;
  assign lemma[10] = !dut.done || sad_equal;
  // the result stages
  assign lemma[11] = !dut.u_result.scored_q || cost_equal;
  assign lemma[12] = (u_result_m.scored_q == dut.u_result.scored_q)
                  && (u_result_m.res_valid_q == dut.u_result.res_valid_q)
                  && (u_result_m.stored_q == dut.u_result.stored_q)
                  && (u_result_m.write_ptr_q == dut.u_result.write_ptr_q)
                  && (u_result_m.read_ptr_q == dut.u_result.read_ptr_q)
                  && (u_result_m.best_valid_q == dut.u_result.best_valid_q);
  assign lemma[13] = !dut.u_result.best_valid_q
                  || ((u_result_m.best_cost_q == dut.u_result.best_cost_q)
                      && (u_result_m.best_index_q == dut.u_result.best_index_q));
  assign lemma[14] = !rst_n || beats_equal;
  // the result stages' clock gates hold the same enables
  assign lemma[15] = (u_result_m.u_res_gate.u_icg.enable_latch == dut.u_result.u_res_gate.u_icg.enable_latch)
                  && (u_result_m.g_entry[0].u_gate.u_icg.enable_latch == dut.u_result.g_entry[0].u_gate.u_icg.enable_latch)
                  && (u_result_m.g_entry[1].u_gate.u_icg.enable_latch == dut.u_result.g_entry[1].u_gate.u_icg.enable_latch)
                  && (u_result_m.g_entry[2].u_gate.u_icg.enable_latch == dut.u_result.g_entry[2].u_gate.u_icg.enable_latch);
  // the stores' pointers stay on their three places
  assign lemma[16] = (dut.u_result.read_ptr_q != 2'd3) && (dut.u_result.write_ptr_q != 2'd3);
  // The reset. From the second edge on, the synchronizer holds the last two
  // samples, and low samples further back are cycles of the reset.
  assign reset_lemma[0] = (age_q < 2'd2)
                        || ((dut.u_core_rst_sync.stage_q == history_q[0]) && (dut.u_core_rst_sync.sync_q == history_q[1]));
  assign reset_lemma[1] = (age_q <= 2'd2) && (run_q <= 5'd16)
                        && ((age_q != 2'd0) || (history_q == '1))
                        && ((age_q != 2'd1) || (history_q[16:1] == '1));
  assign reset_lemma[2] = ((history_q[2] != 1'b0) || (run_q >= 5'd1))
                        && ((history_q[3:2] != 2'b00) || (run_q >= 5'd2))
                        && ((history_q[4:2] != 3'b000) || (run_q >= 5'd3));
  // After one cycle of the reset the result stages, the candidate entries
  // and the cost pass stand at their reset values; after two every entry
  // reads as no block; after three both costs are 65535; after four both
  // result registers and both stores hold the same beats.
  assign reset_lemma[3] = (run_q < 5'd1)
                        || ((dut.u_result.scored_q == 1'b0) && (dut.u_result.stored_q == 2'd0)
                            && (dut.u_result.best_valid_q == 1'b0)
                            && (u_result_m.scored_q == 1'b0) && (u_result_m.stored_q == 2'd0)
                            && (u_result_m.best_valid_q == 1'b0)
                            && (dut.u_seq.read_ptr_q == 1'b0) && (dut.u_seq.write_ptr_q == 1'b0)
                            && (dut.u_seq.in_use_q == 2'd0) && !dut.u_job.block_open_q
                            && !dut.u_engine.active_q && !dut.u_engine.issue_valid0_q && !dut.u_engine.read_valid0_q
                            && !dut.u_engine.align_valid0_q && !dut.u_engine.horizontal_valid0_q
                            && !dut.u_engine.vertical_valid0_q && !dut.u_engine.predicted_valid_q
                            && !dut.u_engine.u_cost.average_valid_q && !dut.u_engine.u_cost.sum_valid_q && !dut.done);
  assign reset_lemma[4] = (run_q < 5'd2) || dut.meta_status[0];
  assign reset_lemma[5] = (run_q < 5'd3) || cost_equal;
  assign reset_lemma[6] = (run_q < 5'd4) || beats_equal;
  assign reset_lemma[7] = !armed_q || (age_q == 2'd2);

  // a result offered after the two SAD registers have differed
  logic differed_q = 1'b0;

  always_ff @(posedge core_clk) begin
    differed_q <= differed_q || (armed_q && !sad_equal);
  end

  assign res_valid_seen = differed_q && rst_n && res_valid;

endmodule
