module lde_lanes
  import lde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_frame_start,
  input  logic [30*LANES-1:0]    in_pixel,
  input  logic [10:0]            in_x,
  input  logic [11:0]            in_y,
  input  logic                   in_line_last,
  input  logic                   in_frame_last,
  input  logic                   in_full,
  input  logic                   in_pool,
  input  lde_cfg_t               cfg,
  input  logic                   lb_wr_en,
  input  logic                   lb_wr_buf,
  input  logic [7:0]             lb_wr_addr,
  input  logic [23:0]            lb_wr_data,
  input  logic                   lb_row_ready,
  output logic                   pk_valid,
  output logic [16*LANES-1:0]    pk_peak,
  output logic [10:0]            pk_x,
  output logic [11:0]            pk_y,
  output logic                   pk_pool,
  output logic                   pk_line_last,
  output logic                   pk_frame_last,
  output logic                   pk_frame_start,
  output logic                   front_valid,
  output logic                   front_frame_start,
  output logic [30*LANES-1:0]    front_pixel,
  output logic                   back_valid,
  output logic                   back_frame_start,
  output logic [9:0]             back_pixel,
  output logic                   lanes_busy
);

  localparam int CLOCKS_PER_WORD = 32 / LANES;
  localparam int PEAK_STAGE = 6;
  localparam int FRONT_TABLE_STAGE = 11;
  localparam int BACK_TABLE_STAGE = 0;

  logic [1:0][1:0][23:0] start_word;

  logic lane_request;
  logic [7:0] lane_request_address;
  logic lane_grant;
  logic lane_return;
  logic [23:0] lane_data;
  logic lane_expect;
  logic lane_waiting;
  logic lane_buffer;
  logic [7:0] lane_address;
  logic [11:0] lane_low;
  logic signed [12:0] lane_step;
  logic [23:0] lane_next;
  logic lane_restart;
  logic lane_advance;
  logic lane_load;
  logic lane_load_buffer;

  logic back_request;
  logic [7:0] back_request_address;
  logic back_grant;
  logic back_return;
  logic [23:0] back_data;
  logic back_expect;
  logic back_waiting;
  logic back_buffer;
  logic [7:0] back_address;
  logic [11:0] back_low;
  logic signed [12:0] back_step;
  logic [23:0] back_next;
  logic back_restart;
  logic back_advance;
  logic back_load;
  logic back_load_buffer;
  logic back_here;
  logic back_word_last;
  logic back_busy;

  logic [LANES-1:0][15:0] peak;
  logic [LANES-1:0][29:0] front;
  logic [KNOTS-1:0][11:0] front_table;
  logic [KNOTS-1:0][11:0] back_table;

  logic [LATENCY-3:0] valid_stage;
  logic [LATENCY-3:0] frame_start_stage;
  logic [10:0] x_stage [PEAK_STAGE-1];
  logic [11:0] y_stage [PEAK_STAGE-1];
  logic [PEAK_STAGE-2:0] pool_stage;
  logic [PEAK_STAGE-2:0] line_last_stage;
  logic [PEAK_STAGE-2:0] frame_last_stage;
  logic [PEAK_STAGE-2:0] pk_frame_start_stage;

  lde_linebuf u_linebuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .lb_wr_en     (lb_wr_en),
    .lb_wr_buf    (lb_wr_buf),
    .lb_wr_addr   (lb_wr_addr),
    .lb_wr_data   (lb_wr_data),
    .lane_request (lane_request),
    .lane_buffer  (lane_buffer),
    .lane_address (lane_request_address),
    .lane_grant   (lane_grant),
    .lane_valid   (lane_return),
    .lane_data    (lane_data),
    .back_request (back_request),
    .back_buffer  (back_buffer),
    .back_address (back_request_address),
    .back_grant   (back_grant),
    .back_valid   (back_return),
    .back_data    (back_data),
    .start_word   (start_word)
  );

  // lane reader: word j for the pixels in clock 1, word j + 1 prefetched
  assign lane_restart = in_valid && in_line_last;
  assign lane_advance = in_valid && !in_line_last && in_x % 11'(CLOCKS_PER_WORD) == 11'(CLOCKS_PER_WORD / 2 - 1);
  assign lane_load = lane_restart || (lane_waiting && !in_valid);

  always_comb begin
    if (!lane_restart) begin
      lane_load_buffer = lane_buffer;
    end else if (in_frame_last) begin
      lane_load_buffer = 1'b0;
    end else begin
      lane_load_buffer = in_y[1] ^ in_y[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_waiting <= 1'b0;
      lane_buffer <= 1'b0;
      lane_address <= '0;
      lane_request <= 1'b0;
      lane_request_address <= '0;
      lane_expect <= 1'b0;
    end else begin
      lane_waiting <= lane_load;
      lane_buffer <= lane_load_buffer;
      if (lane_load) begin
        lane_address <= '0;
        lane_request <= 1'b0;
        lane_expect <= 1'b0;
      end else begin
        if (lane_advance) begin
          lane_address <= lane_address + 8'd1;
          lane_request <= 1'b1;
          lane_request_address <= lane_address + 8'd2;
        end else if (lane_grant) begin
          lane_request <= 1'b0;
        end
        if (lane_grant) begin
          lane_expect <= 1'b1;
        end else if (lane_return) begin
          lane_expect <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_low <= start_word[lane_load_buffer][0][11:0];
      lane_step <= signed'({1'b0, start_word[lane_load_buffer][0][23:12]}) - signed'({1'b0, start_word[lane_load_buffer][0][11:0]});
      lane_next <= start_word[lane_load_buffer][1];
    end else begin
      if (lane_advance) begin
        lane_low <= lane_next[11:0];
        lane_step <= signed'({1'b0, lane_next[23:12]}) - signed'({1'b0, lane_next[11:0]});
      end
      if (lane_expect && lane_return) begin
        lane_next <= lane_data;
      end
    end
  end

  // back reader: a back row runs on through lines 2Y and 2Y + 1
  assign back_restart = in_valid && in_line_last && in_y[0];
  assign back_advance = back_here && back_word_last && !back_restart;
  assign back_load = back_restart || (back_waiting && !in_valid);

  always_comb begin
    if (!back_restart) begin
      back_load_buffer = back_buffer;
    end else if (in_frame_last) begin
      back_load_buffer = 1'b0;
    end else begin
      back_load_buffer = !in_y[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_waiting <= 1'b0;
      back_buffer <= 1'b0;
      back_address <= '0;
      back_request <= 1'b0;
      back_request_address <= '0;
      back_expect <= 1'b0;
    end else begin
      back_waiting <= back_load;
      back_buffer <= back_load_buffer;
      if (back_load) begin
        back_address <= '0;
        back_request <= 1'b0;
        back_expect <= 1'b0;
      end else begin
        if (back_advance) begin
          back_address <= back_address + 8'd1;
          back_request <= 1'b1;
          back_request_address <= back_address + 8'd2;
        end else if (back_grant) begin
          back_request <= 1'b0;
        end
        if (back_grant) begin
          back_expect <= 1'b1;
        end else if (back_return) begin
          back_expect <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_load) begin
      back_low <= start_word[back_load_buffer][0][11:0];
      back_step <= signed'({1'b0, start_word[back_load_buffer][0][23:12]}) - signed'({1'b0, start_word[back_load_buffer][0][11:0]});
      back_next <= start_word[back_load_buffer][1];
    end else begin
      if (back_advance) begin
        back_low <= back_next[11:0];
        back_step <= signed'({1'b0, back_next[23:12]}) - signed'({1'b0, back_next[11:0]});
      end
      if (back_expect && back_return) begin
        back_next <= back_data;
      end
    end
  end

  // gamma tables of the frame in each gamma stage
  // a frame start's load reaches a gamma stage with that frame's first pixel, so the previous frame's last pixels keep its tables
  always_ff @(posedge clk) begin
    if (frame_start_stage[FRONT_TABLE_STAGE]) begin
      front_table <= cfg.front_knot;
    end
    if (frame_start_stage[BACK_TABLE_STAGE]) begin
      back_table <= cfg.back_knot;
    end
  end

  // pixel lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] column;
    logic [5:0] phase;

    // u = 2x + 33
    assign column = 5'(in_x * LANES + lane);
    assign phase = {column, 1'b0} + 6'd33;

    lde_lane u_lane (
      .clk         (clk),
      .pixel       (in_pixel[30*lane +: 30]),
      .phase       (phase),
      .low_level   (lane_low),
      .level_step  (lane_step),
      .full        (in_full),
      .decode_knot (cfg.decode_knot),
      .front_knot  (front_table),
      .peak        (peak[lane]),
      .front       (front[lane])
    );
  end

  lde_back_out #(
    .LANES (LANES)
  ) u_back_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_frame_start   (in_frame_start),
    .in_x             (in_x),
    .in_y_odd         (in_y[0]),
    .in_full          (in_full),
    .width_odd        (cfg.width[0]),
    .low_level        (back_low),
    .level_step       (back_step),
    .back_knot        (back_table),
    .pixel_here       (back_here),
    .word_last        (back_word_last),
    .back_valid       (back_valid),
    .back_frame_start (back_frame_start),
    .back_pixel       (back_pixel),
    .busy             (back_busy)
  );

  // sideband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      frame_start_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-4:0], in_valid};
      frame_start_stage <= {frame_start_stage[LATENCY-4:0], in_valid && in_frame_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_stage <= '0;
      line_last_stage <= '0;
      frame_last_stage <= '0;
      pk_frame_start_stage <= '0;
    end else begin
      pool_stage <= {pool_stage[PEAK_STAGE-3:0], in_pool};
      line_last_stage <= {line_last_stage[PEAK_STAGE-3:0], in_line_last};
      frame_last_stage <= {frame_last_stage[PEAK_STAGE-3:0], in_frame_last};
      pk_frame_start_stage <= {pk_frame_start_stage[PEAK_STAGE-3:0], in_frame_start};
    end
  end

  always_ff @(posedge clk) begin
    x_stage[0] <= in_x;
    y_stage[0] <= in_y;
    for (int stage = 1; stage < PEAK_STAGE - 1; stage++) begin
      x_stage[stage] <= x_stage[stage - 1];
      y_stage[stage] <= y_stage[stage - 1];
    end
  end

  // peak interface
  assign pk_valid = valid_stage[PEAK_STAGE - 2];
  assign pk_peak = peak;
  assign pk_x = x_stage[PEAK_STAGE - 2];
  assign pk_y = y_stage[PEAK_STAGE - 2];
  assign pk_pool = pool_stage[PEAK_STAGE - 2];
  assign pk_line_last = line_last_stage[PEAK_STAGE - 2];
  assign pk_frame_last = frame_last_stage[PEAK_STAGE - 2];
  assign pk_frame_start = pk_frame_start_stage[PEAK_STAGE - 2];

  // front port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_frame_start <= 1'b0;
      front_pixel <= '0;
    end else begin
      front_valid <= valid_stage[LATENCY-3];
      front_frame_start <= frame_start_stage[LATENCY-3];
      if (valid_stage[LATENCY-3]) begin
        front_pixel <= front;
      end else begin
        front_pixel <= '0;
      end
    end
  end

  assign lanes_busy = in_valid || |valid_stage || front_valid || back_busy || lane_request || lane_expect || back_request || back_expect;

endmodule
