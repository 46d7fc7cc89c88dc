module lde_shadow
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] width,
  input  logic [11:0] height,
  input  logic [7:0] attack,
  input  logic [7:0] release_rate,
  input  logic [3:0] hold,
  input  logic [11:0] cut_threshold,
  input  logic [4:0][7:0] blur,
  input  logic [11:0] min_level,
  input  logic [KNOTS-1:0][15:0] decode_knot,
  input  logic [KNOTS-1:0][11:0] front_knot,
  input  logic [KNOTS-1:0][11:0] back_knot,

  output lde_cfg_t cfg
);

  localparam logic [KNOTS-1:0][15:0] DECODE_RESET = {
    16'd65535, 16'd48853, 16'd34802, 16'd23303, 16'd14263, 16'd10632,
    16'd7574, 16'd5072, 16'd3104, 16'd1648, 16'd676, 16'd147,
    16'd32, 16'd7, 16'd2, 16'd0, 16'd0
  };
  localparam logic [KNOTS-1:0][11:0] GAMMA_RESET = {
    12'd4092, 12'd3851, 12'd3590, 12'd3305, 12'd2986, 12'd2620,
    12'd2179, 12'd1590, 12'd1160, 12'd847, 12'd618, 12'd451,
    12'd329, 12'd240, 12'd175, 12'd128, 12'd0
  };
  localparam int MAX_HEIGHT = 2160;

  logic [6:0] width_used;
  logic [11:0] height_even;
  logic [11:0] height_used;
  logic [12:0] height_rounded;
  logic [11:0] min_level_used;

  // geometry limits
  always_comb begin
    if (width == 8'd0) begin
      width_used = 7'd1;
    end else if (width > 8'(MAP_COLS)) begin
      width_used = 7'(MAP_COLS);
    end else begin
      width_used = width[6:0];
    end
  end

  assign height_even = {height[11:1], 1'b0};

  always_comb begin
    if (height_even < 12'd2) begin
      height_used = 12'd2;
    end else if (height_even > 12'(MAX_HEIGHT)) begin
      height_used = 12'(MAX_HEIGHT);
    end else begin
      height_used = height_even;
    end
  end

  assign height_rounded = {1'b0, height_used} + 13'd31;
  assign min_level_used = (min_level == 12'd0) ? 12'd1 : min_level;

  // loaded on every edge of the shadow clock, which runs only for a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.width <= 7'(MAP_COLS);
      cfg.height <= 12'(MAX_HEIGHT);
      cfg.rows <= 7'(MAP_ROWS);
      cfg.attack <= 8'd64;
      cfg.release_rate <= 8'd16;
      cfg.hold <= 4'd4;
      cfg.cut_threshold <= 12'd256;
      cfg.blur <= {8'd4, 8'd14, 8'd30, 8'd50, 8'd60};
      cfg.min_level <= 12'd32;
      cfg.decode_knot <= DECODE_RESET;
      cfg.front_knot <= GAMMA_RESET;
      cfg.back_knot <= GAMMA_RESET;
    end else begin
      cfg.width <= width_used;
      cfg.height <= height_used;
      cfg.rows <= height_rounded[11:5];
      cfg.attack <= attack;
      cfg.release_rate <= release_rate;
      cfg.hold <= hold;
      cfg.cut_threshold <= cut_threshold;
      cfg.blur <= blur;
      cfg.min_level <= min_level_used;
      cfg.decode_knot <= decode_knot;
      cfg.front_knot <= front_knot;
      cfg.back_knot <= back_knot;
    end
  end

endmodule
