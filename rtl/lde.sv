module lde
  import lde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic rx_valid,
  input  logic rx_frame_start,
  input  logic [30*LANES-1:0] rx_pixel,

  output logic front_valid,
  output logic front_frame_start,
  output logic [30*LANES-1:0] front_pixel,
  output logic back_valid,
  output logic back_frame_start,
  output logic [9:0] back_pixel,

  input  logic mv_valid,
  input  logic [15:0] mv_data,
  output logic mv_ready,

  input  logic ring_in_frame,
  input  logic [7:0] ring_in_data,
  output logic ring_out_frame,
  output logic [7:0] ring_out_data,

  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  logic core_reset_n;
  logic ring_reset_n;
  logic ring_reset_core_n;
  logic core_reset_ring_n;
  logic dp_clk;
  logic shadow_clk;
  logic gate_enable;
  logic load;

  logic access_write;
  logic [15:0] access_address;
  logic [7:0] access_data;
  logic [7:0] read_data;
  logic request;
  logic acknowledge;
  logic loaded;
  logic [2:0] control;
  logic [7:0] width;
  logic [11:0] height;
  logic [7:0] attack;
  logic [7:0] release_rate;
  logic [3:0] hold;
  logic [11:0] cut_threshold;
  logic [4:0][7:0] blur;
  logic [11:0] min_level;
  logic [KNOTS-1:0][15:0] decode_knot;
  logic [KNOTS-1:0][11:0] front_knot;
  logic [KNOTS-1:0][11:0] back_knot;

  lde_cfg_t cfg;
  logic vector_enable;
  logic display_off;
  logic display_off_load;
  logic enable;
  logic idle;
  logic accepting;
  logic accepting_next;
  logic awake;
  logic lanes_busy;
  logic map_busy;
  logic map_ready;
  logic map_mv_ready;
  logic [7:0] frame_count_gray;
  logic [7:0] overrun_count_gray;
  logic [7:0] geometry_error_gray;

  logic in_valid;
  logic in_frame_start;
  logic [30*LANES-1:0] in_pixel;
  logic [10:0] in_x;
  logic [11:0] in_y;
  logic in_line_last;
  logic in_frame_last;
  logic in_full;
  logic in_pool;
  logic frame_abort;

  logic pk_valid;
  logic [16*LANES-1:0] pk_peak;
  logic [10:0] pk_x;
  logic [11:0] pk_y;
  logic pk_pool;
  logic pk_line_last;
  logic pk_frame_last;
  logic pk_frame_start;

  logic lb_wr_en;
  logic lb_wr_buf;
  logic [7:0] lb_wr_addr;
  logic [23:0] lb_wr_data;
  logic lb_row_ready;

  // resets of both domains, each also carried into the other through a synchronizer of the receiving clock
  lde_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(scan_en),
    .rst_n_out(core_reset_n)
  );

  lde_reset_carry u_ring_reset_core (
    .clk(core_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(scan_en),
    .rst_n_out(ring_reset_core_n)
  );

  lde_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(scan_en),
    .rst_n_out(ring_reset_n)
  );

  lde_reset_carry u_core_reset_ring (
    .clk(ring_clk),
    .rst_n_in(core_rst_n),
    .test_mode(scan_en),
    .rst_n_out(core_reset_ring_n)
  );

  // clock gates at the clock root
  lde_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(dp_clk)
  );

  lde_clock_gate u_shadow_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  // ring domain
  lde_ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data)
  );

  lde_regfile u_regfile (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .core_rst_n(core_reset_ring_n),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data),
    .request(request),
    .acknowledge(acknowledge),
    .loaded(loaded),
    .idle(idle),
    .frame_count_gray(frame_count_gray),
    .overrun_count_gray(overrun_count_gray),
    .geometry_error_gray(geometry_error_gray),
    .control(control),
    .width(width),
    .height(height),
    .attack(attack),
    .release_rate(release_rate),
    .hold(hold),
    .cut_threshold(cut_threshold),
    .blur(blur),
    .min_level(min_level),
    .decode_knot(decode_knot),
    .front_knot(front_knot),
    .back_knot(back_knot)
  );

  // core control on the ungated clock
  lde_update u_update (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ring_rst_n(ring_reset_core_n),
    .request(request),
    .control_register(control),
    .idle(idle),
    .accepting_next(accepting_next),
    .rx_valid(rx_valid),
    .rx_frame_start(rx_frame_start),
    .load(load),
    .acknowledge(acknowledge),
    .loaded(loaded),
    .enable(enable),
    .vector_enable(vector_enable),
    .display_off(display_off),
    .display_off_load(display_off_load)
  );

  lde_shadow u_shadow (
    .clk(shadow_clk),
    .rst_n(core_reset_n),
    .width(width),
    .height(height),
    .attack(attack),
    .release_rate(release_rate),
    .hold(hold),
    .cut_threshold(cut_threshold),
    .blur(blur),
    .min_level(min_level),
    .decode_knot(decode_knot),
    .front_knot(front_knot),
    .back_knot(back_knot),
    .cfg(cfg)
  );

  lde_idle u_idle (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .rx_valid(rx_valid),
    .frame_start(in_frame_start),
    .frame_last(in_frame_last),
    .display_off(display_off),
    .display_off_load(display_off_load),
    .lanes_busy(lanes_busy),
    .map_busy(map_busy),
    .idle(idle),
    .gate_enable(gate_enable),
    .accepting(accepting),
    .accepting_next(accepting_next),
    .awake(awake)
  );

  // datapath on the gated clock
  lde_input_stage #(
    .LANES(LANES)
  ) u_input (
    .clk(dp_clk),
    .rst_n(core_reset_n),
    .rx_valid(rx_valid),
    .rx_frame_start(rx_frame_start),
    .rx_pixel(rx_pixel),
    .width(cfg.width),
    .height(cfg.height),
    .frame_enable(enable),
    .map_ready(map_ready),
    .map_busy(map_busy),
    .accepting(accepting),
    .in_valid(in_valid),
    .in_frame_start(in_frame_start),
    .in_pixel(in_pixel),
    .in_x(in_x),
    .in_y(in_y),
    .in_line_last(in_line_last),
    .in_frame_last(in_frame_last),
    .in_full(in_full),
    .in_pool(in_pool),
    .frame_abort(frame_abort),
    .frame_count_gray(frame_count_gray),
    .overrun_count_gray(overrun_count_gray),
    .geometry_error_gray(geometry_error_gray)
  );

  lde_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk(dp_clk),
    .rst_n(core_reset_n),
    .in_valid(in_valid),
    .in_frame_start(in_frame_start),
    .in_pixel(in_pixel),
    .in_x(in_x),
    .in_y(in_y),
    .in_line_last(in_line_last),
    .in_frame_last(in_frame_last),
    .in_full(in_full),
    .in_pool(in_pool),
    .cfg(cfg),
    .lb_wr_en(lb_wr_en),
    .lb_wr_buf(lb_wr_buf),
    .lb_wr_addr(lb_wr_addr),
    .lb_wr_data(lb_wr_data),
    .lb_row_ready(lb_row_ready),
    .pk_valid(pk_valid),
    .pk_peak(pk_peak),
    .pk_x(pk_x),
    .pk_y(pk_y),
    .pk_pool(pk_pool),
    .pk_line_last(pk_line_last),
    .pk_frame_last(pk_frame_last),
    .pk_frame_start(pk_frame_start),
    .front_valid(front_valid),
    .front_frame_start(front_frame_start),
    .front_pixel(front_pixel),
    .back_valid(back_valid),
    .back_frame_start(back_frame_start),
    .back_pixel(back_pixel),
    .lanes_busy(lanes_busy)
  );

  lde_map_engine #(
    .LANES(LANES)
  ) u_map (
    .clk(dp_clk),
    .rst_n(core_reset_n),
    .cfg(cfg),
    .vec_enable(vector_enable),
    .idle(idle),
    .in_valid(in_valid),
    .in_frame_start(in_frame_start),
    .in_y(in_y),
    .in_line_last(in_line_last),
    .in_frame_last(in_frame_last),
    .in_pool(in_pool),
    .frame_abort(frame_abort),
    .pk_valid(pk_valid),
    .pk_peak(pk_peak),
    .pk_x(pk_x),
    .pk_y(pk_y),
    .pk_pool(pk_pool),
    .pk_line_last(pk_line_last),
    .pk_frame_last(pk_frame_last),
    .pk_frame_start(pk_frame_start),
    .mv_valid(mv_valid),
    .mv_data(mv_data),
    .mv_ready(map_mv_ready),
    .lb_wr_en(lb_wr_en),
    .lb_wr_buf(lb_wr_buf),
    .lb_wr_addr(lb_wr_addr),
    .lb_wr_data(lb_wr_data),
    .lb_row_ready(lb_row_ready),
    .map_busy(map_busy),
    .map_ready(map_ready)
  );

  // the vector port closes while the datapath clock is stopped
  assign mv_ready = map_mv_ready & awake;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
