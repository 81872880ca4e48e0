// Two-row window read: bank addresses, then the bank rotation into row order
module cme_window_read #(
  parameter int SAMPLES = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request, one cycle before the issue
  input  logic request,
  input  logic [5:0] row,
  input  logic [3:0] word,

  // banks
  output logic [7:0] rd_en,
  output logic [7:0][6:0] rd_addr,
  input  logic [7:0][63:0] rd_data,

  // rows row and row + 1, from sample 8 * word on, one cycle after the issue
  output logic [1:0][SAMPLES-1:0][7:0] rows
);

  localparam int WORDS = (SAMPLES + 7) / 8;

  logic [2:0] first_bank;
  logic [7:0] next_en;
  logic [7:0][6:0] next_addr;
  logic [2:0] issue_bank_q;
  logic [2:0] data_bank_q;
  logic issue_valid_q;
  logic data_valid_q;

  // Word w + i of row y sits in bank (w + i + 4 * (y mod 2)) mod 8, and the
  // same word of row y + 1 four banks further on.
  assign first_bank = word[2:0] + {row[0], 2'b00};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] position;
    logic bank_half;
    logic [5:0] bank_row;

    assign position = 3'(b) - first_bank;
    assign bank_half = word[3] ^ (({1'b0, word[2:0]} + {2'b00, position[1:0]}) >= 4'd8);
    assign bank_row = row + {5'b00000, position[2]};
    assign next_addr[b] = {bank_row, bank_half};

    if (WORDS == 4) begin : g_all
      assign next_en[b] = request;
    end else begin : g_some
      assign next_en[b] = request & (position[1:0] < 2'(WORDS));
    end
  end

  // issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      issue_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      rd_en <= next_en;
      issue_valid_q <= request;
      data_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= next_addr;
    issue_bank_q <= first_bank;
    data_bank_q <= issue_bank_q;
  end

  // bank rotation
  logic rows_clk;

  cme_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  logic [WORDS-1:0][63:0] upper_word;
  logic [WORDS-1:0][63:0] lower_word;

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic [2:0] upper_bank;
    logic [2:0] lower_bank;

    assign upper_bank = data_bank_q + 3'(i);
    assign lower_bank = data_bank_q + 3'(i + 4);
    assign upper_word[i] = rd_data[upper_bank];
    assign lower_word[i] = rd_data[lower_bank];
  end

  always_ff @(posedge rows_clk) begin
    for (int s = 0; s < SAMPLES; s++) begin
      rows[0][s] <= upper_word[s/8][8*(s%8)+:8];
      rows[1][s] <= lower_word[s/8][8*(s%8)+:8];
    end
  end

endmodule
