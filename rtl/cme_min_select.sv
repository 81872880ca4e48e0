// Running minimum of the search keys, one vertical offset (five costs) at a time
module cme_min_select (
  input  logic clk,
  input  logic rst_n,
  input  logic row_done,
  input  logic [2:0] done_row,
  input  logic [4:0][cme_pkg::SEARCH_SUM_W-1:0] row_sums,
  input  logic refine_en,
  output logic chosen,
  output logic [2:0] dx_index,
  output logic [2:0] dy_index,
  output logic [4:0] dx_select,
  output logic [4:0] dy_select
);

  import cme_pkg::*;

  localparam int KEY_W = SEARCH_SUM_W + 8;

  logic [KEY_W-1:0] best_key_q;
  logic [4:0][KEY_W-1:0] key;
  logic [4:0] wins;
  logic first_row;
  logic last_row;

  // key = cost * 256 + (|dx| + |dy|) * 32 + (dy + 2) * 5 + (dx + 2)
  function automatic logic [7:0] tie_break(input logic [2:0] dx_offset, input logic [2:0] dy_offset);
    logic [2:0] dx_distance;
    logic [2:0] dy_distance;

    dx_distance = (dx_offset >= 3'd2) ? dx_offset - 3'd2 : 3'd2 - dx_offset;
    dy_distance = (dy_offset >= 3'd2) ? dy_offset - 3'd2 : 3'd2 - dy_offset;
    return {3'({1'b0, dx_distance} + {1'b0, dy_distance}), 5'b00000}
           + 8'({5'b00000, dy_offset} * 8'd5) + {5'b00000, dx_offset};
  endfunction

  assign first_row = (done_row == 3'd0);
  assign last_row = (done_row == 3'd4);

  for (genvar i = 0; i < 5; i++) begin : g_key
    assign key[i] = {row_sums[i], tie_break(3'(i), done_row)};
  end

  // Every key against every other in parallel, so the six-way minimum takes
  // one comparator delay. Keys are unique, so at most one new key wins, and
  // none when the running best stays.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      wins[i] = first_row | (key[i] < best_key_q);
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          wins[i] = wins[i] & (key[i] < key[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (row_done && wins[i]) begin
        best_key_q <= key[i];
      end
    end
  end

  // With refine_en low the offset is (0, 0) whatever the costs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dx_index <= 3'd2;
      dy_index <= 3'd2;
      dx_select <= 5'b00100;
      dy_select <= 5'b00100;
      chosen <= 1'b0;
    end else begin
      chosen <= row_done & last_row;
      if (row_done && last_row && !refine_en) begin
        dx_index <= 3'd2;
        dy_index <= 3'd2;
        dx_select <= 5'b00100;
        dy_select <= 5'b00100;
      end else if (row_done && (wins != 5'b00000)) begin
        dx_select <= wins;
        dy_select <= 5'b00001 << done_row;
        dy_index <= done_row;
        for (int i = 0; i < 5; i++) begin
          if (wins[i]) begin
            dx_index <= 3'(i);
          end
        end
      end
    end
  end

endmodule
