// Job packet parser, configuration and acceptance register of Cervera-ME
//
// Every accepted beat is first registered, with the few flags that the packet
// position tells at the input, and is decoded from that register. A candidate
// stays in the beat register until the sequencer starts it, and job_ready
// stays low meanwhile, so nothing overwrites it. The rate term is worked out
// from the held candidate in three register stages.
module cme_job_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // job port
  input  logic job_valid,
  input  logic job_last,
  input  logic [255:0] job_data,
  output logic job_ready,

  // sequencer side of the acceptance rule
  input  logic accept_ok,

  // block queue write side
  output logic wr_incoming,
  output logic wr_valid,
  output logic [cme_pkg::QUEUE_ADDR_W-1:0] wr_addr,
  output logic [cme_pkg::QUEUE_DATA_W-1:0] wr_data,
  input  logic wr_room,

  // held candidate
  output logic cand_valid,
  input  logic cand_start,
  output logic [cme_pkg::POS_X_W-1:0] cand_p0x,
  output logic [cme_pkg::POS_Y_W-1:0] cand_p0y,
  output logic [cme_pkg::POS_X_W-1:0] cand_p1x,
  output logic [cme_pkg::POS_Y_W-1:0] cand_p1y,
  output logic cand_refine_en,
  output logic cand_subpel_en,
  output logic [2:0] cand_slot,
  output logic [7:0] cand_tag,
  output logic [3:0] cand_index,
  output logic cand_last,
  output logic cand_first,
  output logic cand_no_block,
  output logic cand_short,
  output logic [16:0] cand_rate_term,

  // window swaps of a block header
  output logic [1:0] swap_req
);

  import cme_pkg::*;

  logic job_ready_q;
  logic accepted;
  logic header_now;
  logic candidate_now;
  logic swap_now;

  logic in_packet_q;
  logic expect_config_q;
  logic expect_data_q;
  logic [2:0] word_q;

  logic [255:0] beat_q;
  logic beat_clk;
  logic beat_header_q;
  logic beat_config_q;
  logic beat_data_q;
  logic beat_last_q;
  logic [2:0] beat_word_q;
  logic cand_q;

  logic config_header;
  logic block_header;

  // acceptance
  assign job_ready = job_ready_q && rst_n;
  assign accepted = job_valid && job_ready;
  assign header_now = !in_packet_q;
  assign candidate_now = accepted && header_now && (job_data[3:0] == TYPE_CANDIDATE);
  assign swap_now = accepted && header_now && (job_data[3:0] == TYPE_BLOCK) && (job_data[5:4] != 2'b00);
  assign wr_incoming = accepted && in_packet_q && expect_data_q;

  // A candidate or a swap header accepted now keeps the port closed until the
  // candidate has started or the window has been loaded again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready_q <= 1'b0;
    end else begin
      job_ready_q <= accept_ok && wr_room && !cand_q && !candidate_now && !swap_now;
    end
  end

  // packet position at the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      expect_config_q <= 1'b0;
      expect_data_q <= 1'b0;
      word_q <= 3'd0;
    end else if (accepted) begin
      in_packet_q <= !job_last;
      if (header_now) begin
        expect_config_q <= (job_data[3:0] == TYPE_CONFIG);
        expect_data_q <= (job_data[3:0] == TYPE_BLOCK);
        word_q <= 3'd0;
      end else begin
        expect_config_q <= 1'b0;
        expect_data_q <= expect_data_q && (word_q != 3'd7);
        word_q <= word_q + 3'd1;
      end
    end
  end

  // beat register
  cme_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accepted),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= job_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_header_q <= 1'b0;
      beat_config_q <= 1'b0;
      beat_data_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_word_q <= 3'd0;
      cand_q <= 1'b0;
    end else begin
      beat_header_q <= accepted && header_now;
      beat_config_q <= accepted && in_packet_q && expect_config_q;
      beat_data_q <= wr_incoming;
      beat_last_q <= job_last;
      beat_word_q <= word_q;
      cand_q <= candidate_now || (cand_q && !cand_start);
    end
  end

  assign config_header = beat_header_q && (beat_q[3:0] == TYPE_CONFIG);
  assign block_header = beat_header_q && (beat_q[3:0] == TYPE_BLOCK);

  // configuration, taken over together at beat 1
  logic [17:0] config_stage_q;
  logic config_clk;
  logic [15:0] lambda_q;
  logic refine_en_q;
  logic subpel_en_q;
  logic [7:0] rate_table_q [32];

  always_ff @(posedge clk) begin
    if (config_header) begin
      config_stage_q <= beat_q[33:16];
    end
  end

  cme_clock_gate u_config_gate (
    .clk(clk),
    .enable(beat_config_q),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      lambda_q <= 16'd0;
      refine_en_q <= 1'b1;
      subpel_en_q <= 1'b1;
      for (int i = 0; i < 32; i++) begin
        rate_table_q[i] <= 8'd0;
      end
    end else begin
      lambda_q <= config_stage_q[15:0];
      refine_en_q <= config_stage_q[16];
      subpel_en_q <= config_stage_q[17];
      for (int i = 0; i < 32; i++) begin
        rate_table_q[i] <= beat_q[8*i +: 8];
      end
    end
  end

  // open block
  logic block_open_q;
  logic [7:0] block_tag_q;
  logic [2:0] block_slot_q;
  logic block_short_q;
  logic block_first_q;
  logic [3:0] block_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open_q <= 1'b0;
      block_tag_q <= 8'd0;
      block_slot_q <= 3'd0;
      block_short_q <= 1'b0;
      block_first_q <= 1'b0;
      block_index_q <= 4'd0;
    end else if (block_header) begin
      block_open_q <= 1'b1;
      block_tag_q <= beat_q[23:16];
      block_slot_q <= beat_q[10:8];
      block_short_q <= beat_last_q;
      block_first_q <= 1'b1;
      block_index_q <= 4'd0;
    end else if (beat_data_q && beat_last_q && (beat_word_q != 3'd7)) begin
      block_short_q <= 1'b1;
    end else if (cand_start && block_open_q) begin
      block_open_q <= !beat_q[4];
      block_first_q <= 1'b0;
      block_index_q <= block_index_q + 4'd1;
    end
  end

  assign swap_req = block_header ? beat_q[5:4] : 2'b00;

  // block data toward the queue
  assign wr_valid = beat_data_q;
  assign wr_addr = {block_slot_q, beat_word_q};
  assign wr_data = beat_q;

  // held candidate
  assign cand_valid = cand_q;
  assign cand_p0x = beat_q[26:16];
  assign cand_p0y = beat_q[41:32];
  assign cand_p1x = beat_q[58:48];
  assign cand_p1y = beat_q[73:64];
  assign cand_refine_en = refine_en_q;
  assign cand_subpel_en = subpel_en_q;
  assign cand_slot = block_slot_q;
  assign cand_tag = block_open_q ? block_tag_q : 8'd0;
  assign cand_index = block_open_q ? block_index_q : 4'd0;
  assign cand_last = block_open_q && beat_q[4];
  assign cand_first = block_first_q;
  assign cand_no_block = !block_open_q;
  assign cand_short = block_open_q && block_short_q;

  // rate index, min(|v|, 31); for v < 0, |v| = ~v + 1
  function automatic logic [4:0] rate_index(input logic [15:0] mvd);
    logic [14:0] inverse;
    inverse = ~mvd[14:0];
    if (!mvd[15]) begin
      rate_index = (mvd[14:5] != 10'd0) ? 5'd31 : mvd[4:0];
    end else begin
      rate_index = ((inverse[14:5] != 10'd0) || (inverse[4:0] == 5'd31)) ? 5'd31 : inverse[4:0] + 5'd1;
    end
  endfunction

  // rate term, three stages
  logic [8:0] rate_q;
  logic [18:0] part_low_q;
  logic [18:0] part_middle_q;
  logic [18:0] part_high_q;
  logic [24:0] rate_sum;
  logic [16:0] rate_term_q;

  always_ff @(posedge clk) begin
    rate_q <= {1'b0, rate_table_q[rate_index(beat_q[95:80])]} + {1'b0, rate_table_q[rate_index(beat_q[111:96])]};
    part_low_q <= lambda_q * rate_q[2:0] + 19'd128;
    part_middle_q <= lambda_q * rate_q[5:3];
    part_high_q <= lambda_q * rate_q[8:6];
    rate_term_q <= 17'(rate_sum >> 8);
  end

  assign rate_sum = {6'd0, part_low_q} + {3'd0, part_middle_q, 3'd0} + {part_high_q, 6'd0};
  assign cand_rate_term = rate_term_q;

endmodule
