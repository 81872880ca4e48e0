// Proof harness for two lost resets of the review draws: seed 3 mutant 94,
// where average_valid_q of the cost pass keeps no reset, and seed 2 mutant
// 103, where read_valid1_q of the search engine keeps none.
//
// Each mutant differs from the design in that one register alone. Its
// readers take it only while the core reset is inactive:
// - average_valid_q: sum_valid_q's next value (0 in the reset) and the
//   enable of the difference stage's clock gate, which the reset opens
//   (cme_cost_pass, cme_clock_gate);
// - read_valid1_q: align_valid1_q's next value, 0 in the reset
//   (cme_search_engine).
// So if the mutant's register equals the design's in every cycle in which
// the reset is inactive, every other register of the mutant equals the
// design's in every cycle, and so do the ports. The harness builds each
// mutant's register beside the design, and lost_reset_formal.sv proves that
// equality.
module cme_lost_reset_check #(
  // 0 lets the second registers keep their value in the reset instead of
  // following the stage before them: faults that the ports show, for the
  // damaged run
  parameter bit FOLLOW = 1'b1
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
  output logic [1:0] claim,
  output logic [5:0] reset_lemma,
  output logic [1:0] seen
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

  logic rst_n;
  logic step_valid;

  assign rst_n = dut.core_reset_n;
  // the cost pass's step_valid, as the engine forms it
  assign step_valid = dut.u_engine.predicted_valid_q && (dut.u_engine.predicted_step_q >= 6'(SEARCH_STEPS));

  // the mutants' registers, loaded in every cycle, reset or not
  logic average_valid_m;
  logic read_valid1_m;

  always_ff @(posedge core_clk) begin
    if (FOLLOW || rst_n) begin
      average_valid_m <= step_valid;
      read_valid1_m <= dut.u_engine.issue_valid1_q;
    end
  end

  // The reset rule of the interface page (section Resets), as in
  // sad_enable_check.sv: the input rises only after 16 low samples.
  logic [16:0] history_q = '1;

  always_ff @(posedge core_clk) begin
    history_q <= {history_q[15:0], core_rst_n};
  end

  assign reset_rule = !core_rst_n || history_q[0] || (history_q[15:0] == 16'd0);

  // From any start, the claim counts once the core reset has acted for two
  // cycles in a row.
  logic [4:0] run_q = '0;
  logic [1:0] age_q = '0;
  logic armed_q = 1'b0;

  always_ff @(posedge core_clk) begin
    run_q <= rst_n ? 5'd0 : ((run_q == 5'd16) ? 5'd16 : run_q + 5'd1);
    age_q <= (age_q >= 2'd2) ? 2'd2 : age_q + 2'd1;
    armed_q <= armed_q || (run_q == 5'd2);
  end

  assign armed = armed_q;

  // The claims: outside the core reset each mutant's register equals the
  // design's.
  assign claim[0] = !rst_n || (average_valid_m == dut.u_engine.u_cost.average_valid_q);
  assign claim[1] = !rst_n || (read_valid1_m == dut.u_engine.read_valid1_q);

  // Lemmas on the reset, from the start: the synchronizer holds the last
  // two samples, low samples are cycles of the reset, and after one cycle of
  // it the stages before both registers are 0.
  assign reset_lemma[0] = (age_q < 2'd2)
                        || ((dut.u_core_rst_sync.stage_q == history_q[0]) && (dut.u_core_rst_sync.sync_q == history_q[1]));
  assign reset_lemma[1] = (age_q <= 2'd2) && (run_q <= 5'd16)
                        && ((age_q != 2'd0) || (history_q == '1))
                        && ((age_q != 2'd1) || (history_q[16:1] == '1));
  assign reset_lemma[2] = ((history_q[2] != 1'b0) || (run_q >= 5'd1))
                        && ((history_q[3:2] != 2'b00) || (run_q >= 5'd2));
  assign reset_lemma[3] = (run_q < 5'd1)
                        || (!dut.u_engine.predicted_valid_q && !dut.u_engine.issue_valid1_q);
  assign reset_lemma[4] = (run_q < 5'd2) || (!average_valid_m && !read_valid1_m);
  assign reset_lemma[5] = !armed_q || (age_q == 2'd2);

  // each design register at 1 outside the reset
  assign seen[0] = rst_n && dut.u_engine.u_cost.average_valid_q;
  assign seen[1] = rst_n && dut.u_engine.read_valid1_q;

endmodule
