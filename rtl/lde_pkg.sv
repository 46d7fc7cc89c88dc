package lde_pkg;

  // pipeline and map sizes
  localparam int LATENCY = 20;
  localparam int MAP_COLS = 120;
  localparam int MAP_ROWS = 68;
  localparam int WORDS_PER_ROW = 30;
  localparam int MAP_WORDS = 2040;
  localparam int REGIONS = 510;
  localparam int REGION_COLS = 30;
  localparam int KNOTS = 17;
  localparam int FULL_LEVEL = 4095;
  localparam logic [15:0] FIELD_MARKER = 16'h8000;

  // settings loaded into the core by an update
  typedef struct packed {
    logic [6:0] width;
    logic [11:0] height;
    logic [6:0] rows;
    logic [7:0] attack;
    logic [7:0] release_rate;
    logic [3:0] hold;
    logic [11:0] cut_threshold;
    logic [4:0][7:0] blur;
    logic [11:0] min_level;
    logic [KNOTS-1:0][15:0] decode_knot;
    logic [KNOTS-1:0][11:0] front_knot;
    logic [KNOTS-1:0][11:0] back_knot;
  } lde_cfg_t;

endpackage
