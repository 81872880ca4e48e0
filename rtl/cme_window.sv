// One reference window: eight banks, read on core_clk, written on fill_clk.
// Every bank clock is gated with its own enable, so a bank sees an edge only
// when it is read or written.
module cme_window (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fill_clk,
  input  logic fill_rst_n,
  input  logic scan_en,

  // engine reads
  input  logic [7:0] rd_en,
  input  logic [7:0][6:0] rd_addr,
  output logic [7:0][63:0] rd_data,

  // fill writes, one even and one odd bank a beat
  input  logic wr_en,
  input  logic [1:0] wr_pair,
  input  logic [6:0] wr_addr,
  input  logic [127:0] wr_data
);

  for (genvar b = 0; b < cme_pkg::BANKS; b++) begin : u_bank
    logic write;
    logic read_clk;
    logic write_clk;

    assign write = wr_en & (wr_pair == 2'(b / 2));

    cme_clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (rd_en[b]),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    cme_clock_gate u_write_gate (
      .clk         (fill_clk),
      .enable      (write),
      .rst_n       (fill_rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    cme_sram_window_bank u_sram (
      .rclk    (read_clk),
      .wclk    (write_clk),
      .scan_en (scan_en),
      .ren     (rd_en[b]),
      .raddr   (rd_addr[b]),
      .rdata   (rd_data[b]),
      .wen     (write),
      .waddr   (wr_addr),
      .wdata   (wr_data[64*(b%2)+:64])
    );
  end

endmodule
