// Block queue of Cervera-ME: write buffer in front of the original-block SRAM
//
// Block beats arrive at full rate in the acceptance window, while the engine's
// cost pass reads the single-port SRAM every other cycle. We park up to four
// beats and write them in the cycles without a read, and a read always wins.
// A read reaches the SRAM from registers one cycle after orig_rd, so its data
// is on orig_data exactly two cycles after orig_rd.
module cme_block_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // writes from the job port
  input  logic wr_incoming,
  input  logic wr_valid,
  input  logic [cme_pkg::QUEUE_ADDR_W-1:0] wr_addr,
  input  logic [cme_pkg::QUEUE_DATA_W-1:0] wr_data,
  output logic wr_room,

  // reads of the search engine
  input  logic orig_rd,
  input  logic [cme_pkg::QUEUE_ADDR_W-1:0] orig_addr,
  output logic [cme_pkg::QUEUE_DATA_W-1:0] orig_data
);

  import cme_pkg::*;

  localparam int DEPTH = 4;

  logic [2:0] count_q;
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [QUEUE_ADDR_W-1:0] entry_addr [DEPTH];
  logic [QUEUE_DATA_W-1:0] entry_data [DEPTH];

  logic buffer_empty;
  logic write_now;
  logic bypass;
  logic push;
  logic pop;
  logic [2:0] count_next;
  logic [QUEUE_ADDR_W-1:0] head_addr;
  logic [QUEUE_DATA_W-1:0] head_data;

  logic ram_ce_q;
  logic ram_we_q;
  logic [QUEUE_ADDR_W-1:0] ram_addr_q;
  logic [QUEUE_DATA_W-1:0] ram_wdata_q;
  logic ram_wdata_clk;
  logic ram_clk;

  // write scheduling
  assign buffer_empty = (count_q == 3'd0);
  assign write_now = !orig_rd && (wr_valid || !buffer_empty);
  assign bypass = write_now && buffer_empty;
  assign push = wr_valid && !bypass;
  assign pop = write_now && !buffer_empty;
  assign count_next = count_q + {2'b00, push} - {2'b00, pop};
  assign head_addr = buffer_empty ? wr_addr : entry_addr[read_ptr_q];
  assign head_data = buffer_empty ? wr_data : entry_data[read_ptr_q];

  // Room for a beat accepted next cycle, which reaches us one cycle later.
  // A read now means no read next cycle, so one beat is sure to leave then.
  always_comb begin
    if (orig_rd) begin
      wr_room = !((count_next == 3'd4) && wr_incoming);
    end else begin
      wr_room = (count_next < 3'd3) || ((count_next == 3'd3) && !wr_incoming);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 3'd0;
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
    end else begin
      count_q <= count_next;
      write_ptr_q <= write_ptr_q + {1'b0, push};
      read_ptr_q <= read_ptr_q + {1'b0, pop};
    end
  end

  // buffer entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [QUEUE_ADDR_W-1:0] addr_q;
    logic [QUEUE_DATA_W-1:0] data_q;

    cme_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_ptr_q == i)),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= wr_addr;
      data_q <= wr_data;
    end

    assign entry_addr[i] = addr_q;
    assign entry_data[i] = data_q;
  end

  // SRAM port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= orig_rd || write_now;
      ram_we_q <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr_q <= orig_rd ? orig_addr : head_addr;
  end

  cme_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_now),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gated_clk(ram_wdata_clk)
  );

  always_ff @(posedge ram_wdata_clk) begin
    ram_wdata_q <= head_data;
  end

  // The macro draws its clock power on every edge, with or without an
  // access, so its clock runs only in the cycles in which ce is high.
  cme_clock_gate u_ram_gate (
    .clk(clk),
    .enable(ram_ce_q),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  cme_sram_block_queue u_sram (
    .clk(ram_clk),
    .scan_en(scan_en),
    .ce(ram_ce_q),
    .we(ram_we_q),
    .addr(ram_addr_q),
    .wdata(ram_wdata_q),
    .rdata(orig_data)
  );

  // the engine leaves every other cycle to the writes
  read_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(orig_rd && ram_ce_q && !ram_we_q));

endmodule
