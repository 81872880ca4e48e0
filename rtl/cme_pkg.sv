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

  // candidate schedule at 16 lanes
  localparam int CAND_INTERVAL = 64;
  localparam int SEARCH_STEPS = 40;
  localparam int COST_STEPS = 16;
  localparam int ACCEPT_WINDOW = 14;

  // engine start to its done pulse
  localparam int DONE_LATENCY = 73;

  // search cost of one offset (8 rows) and cost pass sum (16 rows)
  localparam int SEARCH_SUM_W = 15;
  localparam int COST_SUM_W = 16;

  // job packet types
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_BLOCK = 4'd2;
  localparam logic [3:0] TYPE_CANDIDATE = 4'd3;

endpackage
