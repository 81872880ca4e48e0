// Shared sizes and schedule of Cervera-ME
package cme_pkg;

  // window geometry
  localparam int WIN_COLS = 128;
  localparam int WIN_ROWS = 64;
  localparam int BANKS = 8;
  localparam int BANK_ADDR_W = 7;
  localparam int BANK_DATA_W = 64;

  // block queue
  localparam int QUEUE_ADDR_W = 6;
  localparam int QUEUE_DATA_W = 256;
  localparam int SLOTS = 8;

  // positions in 1/16 sample
  localparam int POS_X_W = 11;
  localparam int POS_Y_W = 10;

  // Candidate schedule by lane count. A row step covers a whole block row at
  // 16 lanes and half of one at 8, and the gap between the search and the
  // cost pass is 8 steps at both.
  function automatic int row_halves(input int lanes);
    return (lanes == 16) ? 1 : 2;
  endfunction

  function automatic int search_steps(input int lanes);
    return 40 * row_halves(lanes);
  endfunction

  function automatic int cost_steps(input int lanes);
    return 16 * row_halves(lanes);
  endfunction

  function automatic int cand_interval(input int lanes);
    return search_steps(lanes) + 8 + cost_steps(lanes);
  endfunction

  // engine start to its done pulse
  function automatic int done_latency(input int lanes);
    return cand_interval(lanes) + 9;
  endfunction

  localparam int ACCEPT_WINDOW = 14;

  // The 16-lane figures keep their names for the checks of the released block.
  localparam int CAND_INTERVAL = cand_interval(16);
  localparam int SEARCH_STEPS = search_steps(16);
  localparam int COST_STEPS = cost_steps(16);
  localparam int DONE_LATENCY = done_latency(16);

  // search cost of one offset (8 rows) and cost pass sum (16 rows)
  localparam int SEARCH_SUM_W = 15;
  localparam int COST_SUM_W = 16;

  // job packet types
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_BLOCK = 4'd2;
  localparam logic [3:0] TYPE_CANDIDATE = 4'd3;

endpackage
