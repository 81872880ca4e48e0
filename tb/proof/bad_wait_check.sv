// Proof harness for seed 2 mutant 14 of the eight-lane draws, where the
// window owner's bad_q[1] inverts itself in every cycle in which list 1's
// window waits for its load.
//
// The load's bad bit overwrites the register when the window is taken, so the
// mutant's register equals the design's whenever the window is owned. Its one
// reader is the sequencer, whose free entry follows it in every cycle and is
// frozen by a start, and a start needs both windows ready. The result stage
// takes the entry at the head of the queue at the engine's done, so the
// harness also proves that a done comes only while a started candidate heads
// the queue, from the stages that carry the last cost step of a candidate.
// bad_wait_formal.sv states the claim and the lemmas.
module cme_bad_wait_check #(
  parameter int LANES = 8,
  // 0 lets the mutant's register invert itself also while the window is
  // owned but not yet ready: a fault that the ports show, for the damaged run
  parameter bit HOLD = 1'b1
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
  output logic armed,
  output logic claim,
  output logic [1:0] owner_lemma,
  output logic [4:0] engine_lemma,
  output logic [1:0] entry_lemma,
  output logic [1:0] seen
);

  import cme_pkg::*;

  localparam int INTERVAL = cand_interval(LANES);
  localparam int STEP_W = $clog2(INTERVAL);
  localparam int SEARCH_END = search_steps(LANES);
  localparam int COST_FIRST = INTERVAL - cost_steps(LANES);
  localparam int COST_W = $clog2(cost_steps(LANES));
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(INTERVAL - 1);

  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic fill_tready;
  logic [15:0] scan_out;

  cervera_me #(
    .LANES (LANES)
  ) dut (
    .core_clk, .core_rst_n, .job_valid, .job_last, .job_data, .job_ready,
    .res_valid, .res_data, .res_ready,
    .fill_clk, .fill_rst_n, .fill_tvalid, .fill_tlast, .fill_tdest, .fill_tdata, .fill_tready,
    .scan_en (1'b0), .scan_in (16'd0), .scan_out
  );

  logic rst_n;

  assign rst_n = dut.core_reset_n;

  // the mutant's register, by the owner's branches for list 1
  logic bad_m;
  logic owns;
  logic ready;

  assign owns = dut.u_owner.owns_q[1];
  assign ready = dut.u_owner.ready_q[1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bad_m <= 1'b0;
    end else if (dut.u_owner.flush) begin
      bad_m <= bad_m;
    end else if (!owns) begin
      bad_m <= dut.u_owner.loaded_seen[1] ? dut.fill_bad[1] : !bad_m;
    end else if (!ready && !HOLD) begin
      bad_m <= !bad_m;
    end
  end

  // the mutant's bad_l1 bit of the sequencer's two entries, written as the
  // sequencer writes them, and of the result stage's status register
  logic [1:0] entry_bad_m;
  logic status_bad_m;
  logic in_use_two;
  logic in_use_any;
  logic head;

  assign in_use_two = (dut.u_seq.in_use_q == 2'd2);
  assign in_use_any = (dut.u_seq.in_use_q != 2'd0);
  assign head = dut.u_seq.read_ptr_q;

  always_ff @(posedge core_clk) begin
    if (!in_use_two) begin
      entry_bad_m[dut.u_seq.write_ptr_q] <= bad_m;
    end
    status_bad_m <= entry_bad_m[head];
  end

  // from any start, the claim counts once the core reset has acted
  logic armed_q = 1'b0;

  always_ff @(posedge core_clk) begin
    armed_q <= armed_q || !rst_n;
  end

  assign armed = armed_q;

  // The claim: the result stage scores a candidate with the mutant's bad_l1
  // bit equal to the design's.
  assign claim = !dut.u_result.scored_q || (status_bad_m == dut.u_result.status_q[4]);

  // The owner: a ready window is owned, and an owned window holds the same
  // bad bit in both.
  assign owner_lemma[0] = !ready || owns;
  assign owner_lemma[1] = !owns || (bad_m == dut.u_owner.bad_q[1]);

  // The engine. tail marks the stage that holds the last cost step of a
  // candidate, from the issue to the done, and counts as one candidate in
  // flight besides the one that active_q counts.
  function automatic logic at_last(input logic valid, input logic [STEP_W-1:0] step);
    return valid && (step == LAST_STEP);
  endfunction

  function automatic logic kind(input logic valid, input logic [STEP_W-1:0] step);
    return !valid || (step < STEP_W'(SEARCH_END)) || ((step >= STEP_W'(COST_FIRST)) && (step <= LAST_STEP));
  endfunction

  logic [8:0] tail;
  logic gap;

  assign tail[0] = at_last(dut.u_engine.issue_valid0_q, dut.u_engine.issue_step_q);
  assign tail[1] = at_last(dut.u_engine.read_valid0_q, dut.u_engine.read_step_q);
  assign tail[2] = at_last(dut.u_engine.align_valid0_q, dut.u_engine.align_step_q);
  assign tail[3] = at_last(dut.u_engine.horizontal_valid0_q, dut.u_engine.horizontal_step_q);
  assign tail[4] = at_last(dut.u_engine.vertical_valid0_q, dut.u_engine.vertical_step_q);
  assign tail[5] = at_last(dut.u_engine.predicted_valid_q, dut.u_engine.predicted_step_q);
  assign tail[6] = dut.u_engine.u_cost.average_valid_q
                && (dut.u_engine.u_cost.average_step_q == COST_W'(cost_steps(LANES) - 1));
  assign tail[7] = dut.u_engine.u_cost.sum_valid_q && dut.u_engine.u_cost.sum_last_q;
  assign tail[8] = dut.done;

  // a tail j stages down leaves the active candidate at step j at most
  always_comb begin
    gap = 1'b1;
    for (int j = 0; j < 9; j++) begin
      if (tail[j] && dut.u_engine.active_q && (dut.u_engine.step_q > STEP_W'(j))) gap = 1'b0;
    end
  end

  assign engine_lemma[0] = (dut.u_seq.in_use_q == {1'b0, dut.u_engine.active_q} + {1'b0, |tail});
  assign engine_lemma[1] = ((tail & (tail - 9'd1)) == 9'd0) && gap;
  assign engine_lemma[2] = !dut.u_engine.active_q
                        || ((dut.u_engine.step_q <= LAST_STEP)
                            && (!dut.u_engine.start_ready || (dut.u_engine.step_q == LAST_STEP)));
  assign engine_lemma[3] = kind(dut.u_engine.issue_valid0_q, dut.u_engine.issue_step_q)
                        && kind(dut.u_engine.read_valid0_q, dut.u_engine.read_step_q)
                        && kind(dut.u_engine.align_valid0_q, dut.u_engine.align_step_q)
                        && kind(dut.u_engine.horizontal_valid0_q, dut.u_engine.horizontal_step_q)
                        && kind(dut.u_engine.vertical_valid0_q, dut.u_engine.vertical_step_q)
                        && kind(dut.u_engine.predicted_valid_q, dut.u_engine.predicted_step_q);
  assign engine_lemma[4] = ((dut.u_seq.write_ptr_q ^ dut.u_seq.read_ptr_q) == dut.u_seq.in_use_q[0]);

  // the entries of the candidates in flight
  logic [1:0] entry_bad;

  assign entry_bad = {dut.u_seq.entry_status[1][4], dut.u_seq.entry_status[0][4]};
  assign entry_lemma[0] = !in_use_any || (entry_bad_m[head] == entry_bad[head]);
  assign entry_lemma[1] = !in_use_two || (entry_bad_m[!head] == entry_bad[!head]);

  // the two registers differ while the window waits, and a candidate is
  // scored after they have
  logic differed_q = 1'b0;

  always_ff @(posedge core_clk) begin
    differed_q <= differed_q || (armed_q && rst_n && (bad_m != dut.u_owner.bad_q[1]));
  end

  assign seen[0] = rst_n && !in_use_two && (bad_m != dut.u_owner.bad_q[1]);
  assign seen[1] = differed_q && rst_n && dut.u_result.scored_q;

endmodule
