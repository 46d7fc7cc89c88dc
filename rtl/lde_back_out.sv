module lde_back_out
  import lde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_frame_start,
  input  logic [10:0]             in_x,
  input  logic                    in_y_odd,
  input  logic                    in_full,
  input  logic                    width_odd,
  input  logic [11:0]             low_level,
  input  logic signed [12:0]      level_step,
  input  logic [KNOTS-1:0][11:0]  back_knot,
  output logic                    pixel_here,
  output logic                    word_last,
  output logic                    back_valid,
  output logic                    back_frame_start,
  output logic [9:0]              back_pixel,
  output logic                    busy
);

  // encode output to port register
  localparam int ENCODE_DONE = 8;
  localparam int CODE_WAIT = LATENCY - 1 - ENCODE_DONE;

  logic [3:0] position;
  logic [5:0] phase;

  logic signed [18:0] weighted_step;
  logic [11:0] low_level_2;
  logic full_2;
  logic signed [13:0] interpolated;
  logic [11:0] back_level;
  logic [9:0] code;
  logic [9:0] code_wait [CODE_WAIT];

  logic [LATENCY-3:0] valid_stage;
  logic [LATENCY-3:0] frame_start_stage;

  // back pixel X = (y mod 2) * 32W/LANES + n, low bits only
  assign position = {in_x[3] ^ (LANES == 4 && in_y_odd && width_odd), in_x[2:0]};
  assign pixel_here = in_valid && (LANES == 4 || !in_y_odd);
  assign word_last = position == 4'd7;

  // u = 4X + 34
  assign phase = {position, 2'b00} + 6'd34;

  // back level
  always_ff @(posedge clk) begin
    weighted_step <= level_step * signed'({1'b0, phase}) + 19'sd32;
    low_level_2 <= low_level;
    full_2 <= in_full;
  end

  assign interpolated = signed'({2'b00, low_level_2}) + 14'(weighted_step >>> 6);

  always_ff @(posedge clk) begin
    if (full_2) begin
      back_level <= 12'(FULL_LEVEL);
    end else begin
      back_level <= interpolated[11:0];
    end
  end

  // back gamma
  lde_encode #(
    .INPUT_BITS (12)
  ) u_encode (
    .clk   (clk),
    .value (back_level),
    .knot  (back_knot),
    .code  (code)
  );

  always_ff @(posedge clk) begin
    code_wait[0] <= code;
    for (int stage = 1; stage < CODE_WAIT; stage++) begin
      code_wait[stage] <= code_wait[stage - 1];
    end
  end

  // sideband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      frame_start_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-4:0], pixel_here};
      frame_start_stage <= {frame_start_stage[LATENCY-4:0], pixel_here && in_frame_start};
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
      back_frame_start <= 1'b0;
      back_pixel <= '0;
    end else begin
      back_valid <= valid_stage[LATENCY-3];
      back_frame_start <= frame_start_stage[LATENCY-3];
      if (valid_stage[LATENCY-3]) begin
        back_pixel <= code_wait[CODE_WAIT - 1];
      end else begin
        back_pixel <= '0;
      end
    end
  end

  assign busy = |valid_stage || back_valid;

endmodule
