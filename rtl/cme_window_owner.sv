// Core side of the window hand-over. A window goes from empty to taken when
// we see fill_loaded high (core_owns rises and the bad bit is captured), to
// ready when we see fill_loaded fall again, and back to empty on release_req.
// A fill reset drops win_ready of both windows at once and releases both as
// soon as the engine has stopped reading.
module cme_window_owner (
  input  logic clk,
  input  logic rst_n,
  input  logic fill_rst_n,            // fill reset, synchronized to clk

  // ownership levels
  input  logic [1:0] fill_loaded,
  input  logic [1:0] fill_bad,
  output logic [1:0] core_owns,

  // sequencer and engine
  output logic [1:0] win_ready,
  output logic [1:0] win_bad,
  input  logic [1:0] release_req,
  input  logic reading
);

  logic [1:0] loaded_seen;
  logic [1:0] owns_q;
  logic [1:0] ready_q;
  logic [1:0] bad_q;
  logic flush_q;
  logic flush;
  logic drop_both;

  cme_sync_level #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fill_loaded),
    .q     (loaded_seen)
  );

  // Release one cycle after the fill reset is first seen at the earliest,
  // because a candidate started in that cycle raises reading only then.
  assign flush = ~fill_rst_n | flush_q;
  assign drop_both = flush_q & ~reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= ~fill_rst_n | (flush_q & reading);
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owns_q[x] <= 1'b0;
        ready_q[x] <= 1'b0;
        bad_q[x] <= 1'b0;
      end else if (flush) begin
        ready_q[x] <= 1'b0;
        if (drop_both) begin
          owns_q[x] <= 1'b0;
        end
      end else if (!owns_q[x]) begin
        if (loaded_seen[x]) begin
          owns_q[x] <= 1'b1;
          bad_q[x] <= fill_bad[x];
        end
      end else if (!ready_q[x]) begin
        if (!loaded_seen[x]) begin
          ready_q[x] <= 1'b1;
        end
      end else if (release_req[x]) begin
        owns_q[x] <= 1'b0;
        ready_q[x] <= 1'b0;
      end
    end
  end

  assign core_owns = owns_q;
  assign win_ready = ready_q & {2{fill_rst_n}};
  assign win_bad = bad_q;

endmodule
