// Error-surface sub-pel step of the chosen offset, and its carry for the cost pass
//
// In the cycle after the minimum we pick the chosen cost and its neighbours on
// each axis and form |num| / 8 and den. The next cycle compares 8 |num|
// against den times 1 to 8 in parallel, and the third turns the comparisons
// into the signed step and splits the refined position into the carry and
// the new fraction, which the cost pass needs at alignment and interpolation.
module cme_error_surface (
  input  logic clk,
  input  logic rst_n,
  input  logic chosen,
  input  logic [4:0] dx_select,
  input  logic [4:0] dy_select,
  input  logic [4:0][4:0][cme_pkg::SEARCH_SUM_W-1:0] sums,
  input  logic refine_en,
  input  logic subpel_en,
  input  logic [3:0] fraction_x,
  input  logic [3:0] fraction_y,
  output logic [4:0] sx,
  output logic [4:0] sy,
  output logic [1:0] column_shift,
  output logic row_shift,
  output logic [3:0] cost_fraction_x,
  output logic [3:0] cost_fraction_y
);

  import cme_pkg::*;

  localparam int W = SEARCH_SUM_W;

  logic surface_valid_q;
  logic divide_valid_q;

  // The chosen row and column of costs, by the one-hot offsets.
  logic [4:0][W-1:0] chosen_row;
  logic [4:0][W-1:0] chosen_column;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      chosen_row[i] = '0;
      chosen_column[i] = '0;
      for (int d = 0; d < 5; d++) begin
        chosen_row[i] = chosen_row[i] | ({W{dy_select[d]}} & sums[d][i]);
        chosen_column[i] = chosen_column[i] | ({W{dx_select[d]}} & sums[i][d]);
      end
    end
  end

  // Neighbours on each axis. An axis gets a step only from an interior
  // offset, so the edge offsets select nothing.
  logic [1:0] axis_valid;
  logic [1:0][2:0] centre;
  logic [1:0][4:0][W-1:0] line;
  logic [1:0][2:0][W-1:0] neighbours;

  assign centre[0] = dx_select[3:1];
  assign centre[1] = dy_select[3:1];
  assign line[0] = chosen_row;
  assign line[1] = chosen_column;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 3; n++) begin
        neighbours[a][n] = ({W{centre[a][0]}} & line[a][n])
                         | ({W{centre[a][1]}} & line[a][n+1])
                         | ({W{centre[a][2]}} & line[a][n+2]);
      end
    end
  end

  assign axis_valid[0] = refine_en & subpel_en & (centre[0] != 3'b000);
  assign axis_valid[1] = refine_en & subpel_en & (centre[1] != 3'b000);

  // num = 8 * (Em - Ep), den = Em + Ep - 2 * E0
  logic [1:0][W-1:0] magnitude_q;
  logic [1:0] negative_q;
  logic [1:0][W:0] denominator_q;
  logic [1:0] surface_axis_q;

  always_ff @(posedge clk) begin
    if (chosen) begin
      for (int a = 0; a < 2; a++) begin
        negative_q[a] <= neighbours[a][0] < neighbours[a][2];
        magnitude_q[a] <= (neighbours[a][0] < neighbours[a][2]) ? neighbours[a][2] - neighbours[a][0]
                                                                 : neighbours[a][0] - neighbours[a][2];
        denominator_q[a] <= {1'b0, neighbours[a][0]} + {1'b0, neighbours[a][2]}
                            - {neighbours[a][1], 1'b0};
        surface_axis_q[a] <= axis_valid[a];
      end
    end
  end

  // Divider. The chosen cost is the smallest, so |num| <= 8 * den and the
  // quotient is 0 to 8: one comparison for each possible value.
  logic [1:0][8:1] above_q;
  logic [1:0] zero_q;
  logic [1:0] divide_negative_q;
  logic [1:0] divide_axis_q;

  always_ff @(posedge clk) begin
    if (surface_valid_q) begin
      for (int a = 0; a < 2; a++) begin
        for (int k = 1; k <= 8; k++) begin
          above_q[a][k] <= {1'b0, magnitude_q[a], 3'b000} >= (W + 4)'(k) * (W + 4)'(denominator_q[a]);
        end
        zero_q[a] <= (denominator_q[a] == '0);
        divide_negative_q[a] <= negative_q[a];
        divide_axis_q[a] <= surface_axis_q[a];
      end
    end
  end

  // signed step and the refined fraction
  logic [1:0][4:0] step;
  logic [1:0][5:0] position;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [3:0] quotient;

      quotient = 4'd0;
      for (int k = 1; k <= 8; k++) begin
        if (above_q[a][k]) begin
          quotient = 4'(k);
        end
      end
      if (!divide_axis_q[a] || zero_q[a]) begin
        step[a] = 5'd0;
      end else if (divide_negative_q[a]) begin
        step[a] = 5'd0 - {1'b0, quotient};
      end else begin
        step[a] = {1'b0, quotient};
      end
    end
  end

  assign position[0] = {2'b00, fraction_x} + {step[0][4], step[0]};
  assign position[1] = {2'b00, fraction_y} + {step[1][4], step[1]};

  // The vertical carry goes down only from fraction 8 and up only below it,
  // so row_shift tells which of the two row pairs read for it is used.
  always_ff @(posedge clk) begin
    if (divide_valid_q) begin
      sx <= step[0];
      sy <= step[1];
      column_shift <= position[0][5:4] + 2'd1;
      row_shift <= fraction_y[3] ? (position[1][5:4] == 2'b01) : !position[1][5];
      cost_fraction_x <= position[0][3:0];
      cost_fraction_y <= position[1][3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surface_valid_q <= 1'b0;
      divide_valid_q <= 1'b0;
    end else begin
      surface_valid_q <= chosen;
      divide_valid_q <= surface_valid_q;
    end
  end

endmodule
