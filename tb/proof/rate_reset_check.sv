// Proof harness for seed 2 mutant 108 of the eight-lane draws, where entry 3
// of the job port's rate table keeps no reset.
//
// The mutant differs from the design in that one register alone. A core
// reset clears lambda with the table, and lambda and the table are loaded
// together by beat 1 of a configuration packet, so the two entries can differ
// only while lambda is 0. The entry's one reader is the rate pipeline, whose
// term the sequencer takes three cycles after a start. The harness builds the
// mutant's entry beside the design and marks the pipeline's stages in which the
// mutant's values can differ, and rate_reset_formal.sv proves that the
// sequencer never takes a term from such a stage.
module cme_rate_reset_check #(
  parameter int LANES = 8,
  // 0 keeps the mutant's entry away from the configuration writes as well: a
  // fault that the ports show, for the damaged run
  parameter bit LOAD = 1'b1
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
  output logic [3:0] lemma,
  output logic [1:0] seen
);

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

  // the mutant's entry, on the design's configuration clock, without reset
  logic [7:0] rate3_m;

  always_ff @(posedge dut.u_job.config_clk) begin
    if (rst_n && LOAD) begin
      rate3_m <= dut.u_job.beat_q[31:24];
    end
  end

  // The mutant's rate pipeline. Its table sum can differ from the design's
  // only when the two entries differed a cycle earlier, and each part is
  // lambda_q times bits of that sum, so a part can differ only when lambda_q
  // is nonzero as well. The harness follows where they can differ.
  logic differ;
  logic differ_q;
  logic part_differ_q;
  logic term_differ_q;

  assign differ = (rate3_m != dut.u_job.rate_table_q[3]);

  always_ff @(posedge core_clk) begin
    differ_q <= differ;
    part_differ_q <= differ_q && (dut.u_job.lambda_q != 16'd0);
    term_differ_q <= part_differ_q;
  end

  // from any start, the claim counts once the core reset has acted
  logic armed_q = 1'b0;

  always_ff @(posedge core_clk) begin
    armed_q <= armed_q || !rst_n;
  end

  assign armed = armed_q;

  // The claim: the sequencer never takes a rate term from a stage in which
  // the mutant's can differ from the design's.
  assign claim = !(dut.u_seq.rate_wait_q[2] && term_differ_q);

  // Lemmas. The two entries differ only while lambda is 0. The held
  // candidate closes the job port, so no configuration beat is accepted or
  // loaded while a candidate waits, and the stages that the sequencer takes
  // after a start come from a lambda that did not change at the start.
  assign lemma[0] = (dut.u_job.lambda_q == 16'd0) || !differ;
  assign lemma[1] = !(dut.u_job.cand_q && dut.u_job.job_ready_q);
  assign lemma[2] = !(dut.u_job.cand_q && dut.u_job.beat_config_q);
  assign lemma[3] = !(dut.u_seq.rate_wait_q[1] && part_differ_q);

  // a term taken while the entries differ, and one with lambda nonzero after
  // they have differed
  logic differed_q = 1'b0;

  always_ff @(posedge core_clk) begin
    differed_q <= differed_q || (armed_q && rst_n && differ);
  end

  assign seen[0] = rst_n && differ && dut.u_seq.rate_wait_q[2];
  assign seen[1] = differed_q && rst_n && dut.u_seq.rate_wait_q[2] && (dut.u_job.lambda_q != 16'd0);

endmodule
