//------------------------------------------------------------------------------
// ipe_pkg.sv
// Widths, records and packet layouts of the engine
//------------------------------------------------------------------------------

package ipe_pkg;

  // Sizes
  localparam int PRICE_W     = 32;
  localparam int QTY_W       = 22;
  localparam int LEG_W       = 6;
  localparam int NUM_LEGS    = 64;
  localparam int INDEX_W     = 8;
  localparam int LANE_W      = 3;
  localparam int STRAT_W     = 11;
  localparam int DATA_W      = 160;
  localparam int FANOUT_AW   = 10;
  localparam int ENTRIES     = 5;
  localparam int CLEAR_CYCLES = 256;

  // Ingress and egress packet types, bits [159:156]
  localparam logic [3:0] PKT_BOOK        = 4'h1;
  localparam logic [3:0] PKT_CONFIG      = 4'h2;
  localparam logic [3:0] PKT_STATUS      = 4'h3;
  localparam logic [3:0] PKT_IMPLIED_IN  = 4'h4;
  localparam logic [3:0] PKT_IMPLIED_OUT = 4'h5;

  // Configuration tables, bits [155:152] of a configuration write
  localparam logic [3:0] CFG_DEFINITION  = 4'h0;
  localparam logic [3:0] CFG_FANOUT      = 4'h1;
  localparam logic [3:0] CFG_LEG_TABLE   = 4'h2;

  // Status items, bits [155:152] of a status request
  localparam logic [3:0] STS_COUNTERS_A  = 4'h0;
  localparam logic [3:0] STS_COUNTERS_B  = 4'h1;
  localparam logic [3:0] STS_BEST_BID    = 4'h2;
  localparam logic [3:0] STS_BEST_OFFER  = 4'h3;
  localparam logic [3:0] STS_LEG_TABLE   = 4'h4;

  // Price levels
  typedef logic signed [PRICE_W-1:0] price_t;
  typedef logic [QTY_W-1:0]          qty_t;

  // A level with a quantity of zero is empty, whatever its price.
  typedef struct packed {
    qty_t   qty;
    price_t price;
  } level_t;

  typedef struct packed {
    level_t offer;
    level_t bid;
  } book_t;

  typedef struct packed {
    logic [LEG_W-1:0]   origin;
    logic [STRAT_W-1:0] source;
    level_t             level;
  } implied_level_t;

  typedef struct packed {
    implied_level_t offer;
    implied_level_t bid;
  } implied_book_t;

  typedef struct packed {
    logic [1:0] generation;
    level_t     level;
  } out_level_t;

  // Memory words
  typedef struct packed {
    logic [5:0]    reserved;
    implied_book_t implied;
    book_t         real_book;
  } leg_record_t;

  typedef struct packed {
    logic [35:0] reserved;
    out_level_t  out_offer;
    out_level_t  out_bid;
    book_t       real_book;
  } strat_record_t;

  typedef struct packed {
    logic [22:0]      reserved;
    qty_t             qty_cap;
    logic [1:0]       kind;
    logic             enable;
    logic [1:0]       ratio_b_m1;
    logic [1:0]       ratio_a_m1;
    logic [LEG_W-1:0] leg_b;
    logic [LEG_W-1:0] leg_a;
  } strat_def_t;

  typedef struct packed {
    logic               valid;
    logic [LANE_W-1:0]  lane;
    logic [INDEX_W-1:0] index;
  } fanout_entry_t;

  typedef struct packed {
    logic [2:0]          reserved;
    logic                last;
    fanout_entry_t [4:0] entry;
  } fanout_word_t;

  typedef struct packed {
    logic                 valid;
    logic [FANOUT_AW-1:0] start;
  } leg_entry_t;

  // Egress quote slots, two to a beat
  typedef struct packed {
    logic             valid;
    logic [1:0]       generation;
    logic             side;
    logic [LEG_W-1:0] leg;
    level_t           level;
  } in_quote_t;

  typedef struct packed {
    logic [2:0]         reserved;
    logic               valid;
    logic [1:0]         generation;
    logic               side;
    logic [STRAT_W-1:0] strategy;
    level_t             level;
  } out_quote_t;

  // Hub to lane
  typedef struct packed {
    logic               strat_update;
    logic               rescan;
    logic [INDEX_W-1:0] index;
    logic [LEG_W-1:0]   walk_leg;
    book_t              strat_book;
  } dispatch_t;

  typedef struct packed {
    logic             full;
    logic [LEG_W-1:0] leg;
    leg_record_t      record;
  } broadcast_t;

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    strat_def_t         definition;
  } def_write_t;

  // Lane to hub
  typedef struct packed {
    logic [1:0]         generation;
    logic               side;
    logic [INDEX_W-1:0] index;
    level_t             level;
  } lane_quote_t;

  typedef struct packed {
    logic               side;
    logic [LEG_W-1:0]   leg;
    logic [LEG_W-1:0]   origin;
    logic [INDEX_W-1:0] index;
    level_t             level;
  } candidate_t;

  // Queue depths behind the credit links
  localparam int DISPATCH_DEPTH  = 16;
  localparam int UPDATE_DEPTH    = 1;
  localparam int QUOTE_DEPTH     = 8;
  localparam int CANDIDATE_DEPTH = 8;

endpackage
