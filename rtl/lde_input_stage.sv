module lde_input_stage
  import lde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic rx_valid,
  input  logic rx_frame_start,
  input  logic [30*LANES-1:0] rx_pixel,

  input  logic [6:0] width,
  input  logic [11:0] height,
  input  logic frame_enable,
  input  logic map_ready,
  input  logic map_busy,
  input  logic accepting,

  output logic in_valid,
  output logic in_frame_start,
  output logic [30*LANES-1:0] in_pixel,
  output logic [10:0] in_x,
  output logic [11:0] in_y,
  output logic in_line_last,
  output logic in_frame_last,
  output logic in_full,
  output logic in_pool,
  output logic frame_abort,

  output logic [7:0] frame_count_gray,
  output logic [7:0] overrun_count_gray,
  output logic [7:0] geometry_error_gray
);

  localparam int LINE_SHIFT = (LANES == 2) ? 4 : 3;

  logic valid_q;
  logic frame_start_q;
  logic in_frame;
  logic after_frame;
  logic surplus_counted;
  logic ended_early;
  logic frame_full;
  logic frame_pool;
  logic [10:0] x_count;
  logic [11:0] y_count;
  logic [10:0] last_x;
  logic [11:0] last_y;
  logic taken;
  logic cut_short;
  logic surplus;
  logic geometry_error;
  logic overrun;
  logic [7:0] frame_count;
  logic [7:0] overrun_count;
  logic [7:0] geometry_errors;
  logic [7:0] frame_count_next;
  logic [7:0] overrun_count_next;
  logic [7:0] geometry_errors_next;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
      frame_start_q <= rx_frame_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pixel <= '0;
    end else if (rx_valid) begin
      in_pixel <= rx_pixel;
    end
  end

  // pixel classification
  assign taken = valid_q & accepting;
  assign in_frame_start = taken & frame_start_q;
  assign in_valid = taken & (frame_start_q | in_frame);
  assign cut_short = in_frame_start & in_frame;
  assign surplus = taken & ~frame_start_q & ~in_frame & after_frame;
  assign overrun = in_frame_start & map_busy;
  assign frame_abort = cut_short | (in_frame & ~accepting);

  // position
  assign last_x = ({4'd0, width} << LINE_SHIFT) - 11'd1;
  assign last_y = height - 12'd1;
  assign in_x = frame_start_q ? 11'd0 : x_count;
  assign in_y = frame_start_q ? 12'd0 : y_count;
  assign in_line_last = in_valid & (in_x == last_x);
  assign in_frame_last = in_line_last & (in_y == last_y);

  // frame kind, decided at the frame start
  // a frame after one that ended early is safe, because the line-buffer readers restart only at a line end
  assign in_full = in_valid & (frame_start_q ? (~map_ready | map_busy | ~frame_enable | in_frame | ended_early) : frame_full);
  assign in_pool = in_valid & (frame_start_q ? ~map_busy : frame_pool);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_full <= 1'b1;
      frame_pool <= 1'b0;
    end else if (in_frame_start) begin
      frame_full <= in_full;
      frame_pool <= in_pool;
    end
  end

  // frame state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      after_frame <= 1'b0;
      x_count <= 11'd0;
      y_count <= 12'd0;
    end else if (!accepting) begin
      in_frame <= 1'b0;
      after_frame <= 1'b0;
    end else if (in_valid) begin
      in_frame <= ~in_frame_last;
      after_frame <= in_frame_last;
      if (in_line_last) begin
        x_count <= 11'd0;
        y_count <= in_y + 12'd1;
      end else begin
        x_count <= in_x + 11'd1;
        y_count <= in_y;
      end
    end
  end

  // a frame ended by idle or by a display-off load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_early <= 1'b0;
    end else if (in_frame_start) begin
      ended_early <= 1'b0;
    end else if (frame_abort) begin
      ended_early <= 1'b1;
    end
  end

  // surplus valid clocks count once a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surplus_counted <= 1'b0;
    end else if (in_frame_start) begin
      surplus_counted <= 1'b0;
    end else if (surplus) begin
      surplus_counted <= 1'b1;
    end
  end

  assign geometry_error = cut_short | (surplus & ~surplus_counted);

  // counts, carried to the ring in Gray code
  assign frame_count_next = frame_count + 8'(in_frame_start);
  assign overrun_count_next = overrun_count + 8'(overrun);
  assign geometry_errors_next = geometry_errors + 8'(geometry_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 8'd0;
      overrun_count <= 8'd0;
      geometry_errors <= 8'd0;
      frame_count_gray <= 8'd0;
      overrun_count_gray <= 8'd0;
      geometry_error_gray <= 8'd0;
    end else begin
      frame_count <= frame_count_next;
      overrun_count <= overrun_count_next;
      geometry_errors <= geometry_errors_next;
      frame_count_gray <= frame_count_next ^ (frame_count_next >> 1);
      overrun_count_gray <= overrun_count_next ^ (overrun_count_next >> 1);
      geometry_error_gray <= geometry_errors_next ^ (geometry_errors_next >> 1);
    end
  end

endmodule
