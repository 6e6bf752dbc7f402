// Sizes, word formats and register addresses of the trigger block
package pot_pkg;

  // sizing
  parameter int LANES = 6;
  parameter int PLANES = 6;
  parameter int MID_PLANES = 4;
  parameter int SEARCH_CLUSTERS = 32;
  parameter int HALF_WORDS = 128;

  // field widths
  parameter int COL_W = 8;
  parameter int ROW_W = 8;
  parameter int TOT_W = 4;
  parameter int BID_W = 12;
  parameter int ORBIT_W = 12;
  parameter int KEY_W = ORBIT_W + BID_W;
  parameter int POS_W = 9;
  parameter int INDEX_W = 5;
  parameter int HALF_ADDR_W = 7;
  parameter int COUNT_W = 16;
  parameter int QUALITY_W = 6;
  parameter int PATTERN_W = 6;
  parameter int COEF_W = 8;
  parameter int FIT_W = 11;
  parameter int TOTAL_W = 64;

  parameter logic [COL_W-1:0] EOE_CODE = 8'hFF;
  parameter int DEFAULT_ORBIT = 3564;

  // hit word on the ports
  typedef struct packed {
    logic [COL_W-1:0] column;
    logic [ROW_W-1:0] row;
    logic [TOT_W-1:0] tot;
    logic [BID_W-1:0] bid;
  } hit_word_t;

  // end-of-event word on the ports
  typedef struct packed {
    logic [COL_W-1:0] code;
    logic [ORBIT_W-1:0] orbit;
    logic [BID_W-1:0] bid;
  } eoe_word_t;

  // cluster word in the stores
  typedef struct packed {
    logic [1:0] spare;
    logic [3:0] size;
    logic [7:0] tot_sum;
    logic [POS_W-1:0] y;
    logic [POS_W-1:0] x;
  } cluster_word_t;

  // output word types
  parameter logic [1:0] WORD_TRACK = 2'b01;
  parameter logic [1:0] WORD_FLAG = 2'b10;
  parameter logic [1:0] WORD_CLOSE = 2'b11;

  typedef struct packed {
    logic [1:0] kind;
    logic [PATTERN_W-1:0] pattern;
    logic [BID_W-1:0] bid;
    logic signed [FIT_W-1:0] slope_x;
    logic signed [FIT_W-1:0] intercept_x;
    logic signed [FIT_W-1:0] slope_y;
    logic signed [FIT_W-1:0] intercept_y;
  } track_word_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [ORBIT_W-1:0] orbit;
    logic [BID_W-1:0] bid;
    logic [3:0] flags;
    logic damaged;
    logic [16:0] hit_sum;
    logic [15:0] cluster_sum;
  } flag_word_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [ORBIT_W-1:0] orbit;
    logic [BID_W-1:0] bid;
    logic damaged;
    logic [PLANES-1:0] present;
    logic [7:0] tracks;
    logic [7:0] seeds;
    logic [14:0] unsearched;
  } close_word_t;

  // settings as the units read them
  typedef struct packed {
    logic [TOT_W-1:0] tot_min;
    logic [2:0] min_hits;
    logic [7:0] seed_x;
    logic [7:0] seed_y;
    logic [MID_PLANES-1:0][7:0] weight;
    logic [MID_PLANES-1:0][7:0] window_x;
    logic [MID_PLANES-1:0][7:0] window_y;
    logic [19:0] event_hits;
    logic [19:0] event_clusters;
    logic [31:0] window_hits;
    logic [31:0] window_clusters;
    logic [8:0] shower_window;
    logic [ORBIT_W-1:0] orbit_length;
  } config_t;

  // one event as event_control forms it
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic damaged;
    logic [PLANES-1:0] present;
    logic [PLANES-1:0] half;
    logic [PLANES-1:0][HALF_ADDR_W:0] clusters;
    logic [14:0] unsearched;
  } event_t;

  // seed loaded into a lane
  typedef struct packed {
    logic [INDEX_W-1:0] i0;
    logic [POS_W-1:0] x0;
    logic [POS_W-1:0] y0;
    logic [INDEX_W-1:0] i5;
    logic [POS_W-1:0] x5;
    logic [POS_W-1:0] y5;
  } seed_t;

  // one middle-plane cluster on the broadcast bus
  typedef struct packed {
    logic valid;
    logic [INDEX_W-1:0] index;
    logic [POS_W-1:0] x;
    logic [POS_W-1:0] y;
  } bcast_t;

  // a lane's result at the end of a pass
  typedef struct packed {
    logic valid;
    logic [QUALITY_W-1:0] quality;
    logic [MID_PLANES-1:0] hit;
    logic [INDEX_W-1:0] i0;
    logic [INDEX_W-1:0] i5;
    logic [MID_PLANES-1:0][INDEX_W-1:0] index;
    logic [PLANES-1:0][POS_W-1:0] x;
    logic [PLANES-1:0][POS_W-1:0] y;
  } tracklet_t;

  // pass and end-of-event token, as it travels from the seed unit to the fitter
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic damaged;
    logic [PLANES-1:0] present;
    logic [7:0] seeds;
    logic [14:0] unsearched;
    logic first;
    logic last;
  } pass_info_t;

  // register map, byte addresses
  parameter logic [11:0] REG_ID = 12'h000;
  parameter logic [11:0] REG_CONTROL = 12'h004;
  parameter logic [11:0] REG_SEED_WINDOW = 12'h010;
  parameter logic [11:0] REG_WEIGHTS = 12'h014;
  parameter logic [11:0] REG_WINDOW_X = 12'h018;
  parameter logic [11:0] REG_WINDOW_Y = 12'h01C;
  parameter logic [11:0] REG_EVENT_HITS = 12'h020;
  parameter logic [11:0] REG_EVENT_CLUSTERS = 12'h024;
  parameter logic [11:0] REG_WINDOW_HITS = 12'h028;
  parameter logic [11:0] REG_WINDOW_CLUSTERS = 12'h02C;
  parameter logic [11:0] REG_SHOWER_WINDOW = 12'h030;
  parameter logic [11:0] REG_EVENT_COUNT = 12'h040;
  parameter logic [11:0] REG_DAMAGED_COUNT = 12'h044;
  parameter logic [11:0] REG_TRACK_COUNT = 12'h048;
  parameter logic [11:0] REG_UNSEARCHED_COUNT = 12'h04C;
  parameter logic [11:0] REG_FLAG_COUNT = 12'h050;
  parameter logic [11:0] COEF_BASE = 12'h800;

  parameter logic [31:0] BLOCK_ID = 32'h504F_5401;

endpackage
