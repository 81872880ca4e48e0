// Fill port: takes window loads from the AXI4-Stream on fill_clk and writes
// them into the banks. Every accepted beat goes through one holding register,
// and the first beat of a load waits there (fill_tready low) until the window
// named by its fill_tdest is free, that is, until we see core_owns low and our
// own fill_loaded low. A load ends at fill_tlast or at beat 511, and raises
// fill_loaded with its bad bit after its last write.
module cme_fill_port (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,            // core reset, synchronized to clk
  input  logic scan_en,

  // AXI4-Stream
  input  logic fill_tvalid,
  input  logic fill_tlast,
  input  logic fill_tdest,
  input  logic [127:0] fill_tdata,
  output logic fill_tready,

  // ownership levels
  input  logic [1:0] core_owns,
  output logic [1:0] fill_loaded,
  output logic [1:0] fill_bad,

  // bank writes, shared by both windows
  output logic [1:0] wr_en,
  output logic [1:0] wr_pair,
  output logic [6:0] wr_addr,
  output logic [127:0] wr_data
);

  logic [1:0] owns_seen;
  logic ready_q;
  logic loading_q;
  logic dropping_q;
  logic write_q;
  logic last_q;
  logic bad_end_q;
  logic dest_q;
  logic [8:0] beat_q;
  logic [1:0] loaded_q;
  logic [1:0] bad_q;
  logic [127:0] hold_q;
  logic hold_clk;
  logic take;
  logic final_beat;
  logic load_end;
  logic free;

  // Reset to owned, so that a fill reset never opens a window in use.
  cme_sync_level #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_owns_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_owns),
    .q     (owns_seen)
  );

  assign fill_tready = ready_q & rst_n & core_rst_n;
  assign take = fill_tvalid & fill_tready;

  // end of load
  assign final_beat = loading_q & (beat_q == 9'd510);
  assign load_end = fill_tlast | final_beat;

  assign free = ~owns_seen[dest_q] & ~loaded_q[dest_q];

  // holding register
  cme_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= fill_tdata;
  end

  // load state
  always_ff @(posedge clk) begin
    // Either reset clears the whole load state, so that a core reset alone
    // brings it up from any power-up state; a load that it cuts is discarded,
    // and the next beat taken starts a new load.
    if (!rst_n || !core_rst_n) begin
      ready_q <= 1'b1;
      loading_q <= 1'b0;
      dropping_q <= 1'b0;
      write_q <= 1'b0;
      last_q <= 1'b0;
      bad_end_q <= 1'b0;
      dest_q <= 1'b0;
      beat_q <= '0;
    end else if (!ready_q) begin
      if (free) begin
        ready_q <= 1'b1;
        write_q <= 1'b1;
      end
    end else if (take) begin
      if (dropping_q) begin
        dropping_q <= ~fill_tlast;
        write_q <= 1'b0;
      end else if (loading_q) begin
        loading_q <= ~load_end;
        dropping_q <= final_beat & ~fill_tlast;
        write_q <= 1'b1;
        last_q <= load_end;
        bad_end_q <= ~(fill_tlast & final_beat);
        beat_q <= beat_q + 9'd1;
      end else begin
        ready_q <= 1'b0;
        loading_q <= ~fill_tlast;
        write_q <= 1'b0;
        last_q <= fill_tlast;
        bad_end_q <= 1'b1;
        dest_q <= fill_tdest;
        beat_q <= '0;
      end
    end else begin
      write_q <= 1'b0;
    end
  end

  // handshake toward the core
  for (genvar x = 0; x < 2; x++) begin : g_window
    always_ff @(posedge clk) begin
      if (!rst_n || !core_rst_n) begin
        loaded_q[x] <= 1'b0;
        bad_q[x] <= 1'b0;
      end else if (write_q && last_q && dest_q == x) begin
        loaded_q[x] <= 1'b1;
        bad_q[x] <= bad_end_q;
      end else if (owns_seen[x]) begin
        loaded_q[x] <= 1'b0;
      end
    end
  end

  assign fill_loaded = loaded_q;
  assign fill_bad = bad_q;

  // beat k: words 2(k mod 8) and 2(k mod 8)+1 of row k/8
  assign wr_en = {write_q & dest_q, write_q & ~dest_q};
  assign wr_pair = {beat_q[1] ^ beat_q[3], beat_q[0]};
  assign wr_addr = beat_q[8:2];
  assign wr_data = hold_q;

endmodule
