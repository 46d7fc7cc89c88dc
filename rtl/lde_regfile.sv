module lde_regfile
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,

  input  logic access_write,
  input  logic [15:0] access_address,
  input  logic [7:0] access_data,
  output logic [7:0] read_data,

  output logic request,
  input  logic acknowledge,
  input  logic loaded,
  input  logic idle,
  input  logic [7:0] frame_count_gray,
  input  logic [7:0] overrun_count_gray,
  input  logic [7:0] geometry_error_gray,

  output logic [2:0] control,
  output logic [7:0] width,
  output logic [11:0] height,
  output logic [7:0] attack,
  output logic [7:0] release_rate,
  output logic [3:0] hold,
  output logic [11:0] cut_threshold,
  output logic [4:0][7:0] blur,
  output logic [11:0] min_level,
  output logic [KNOTS-1:0][15:0] decode_knot,
  output logic [KNOTS-1:0][11:0] front_knot,
  output logic [KNOTS-1:0][11:0] back_knot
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

  logic clear;
  logic held;
  logic rejected;
  logic acknowledge_seen;
  logic loaded_seen;
  logic idle_seen;
  logic [7:0] frame_count_seen;
  logic [7:0] overrun_count_seen;
  logic [7:0] geometry_error_seen;
  logic [7:0] frame_count;
  logic [7:0] overrun_count;
  logic [7:0] geometry_errors;
  logic pending;
  logic store;
  logic [7:0] page;
  logic [7:0] offset;
  logic [4:0] knot;
  logic [4:0] knot_read;
  logic knot_valid;
  logic high_byte;
  logic [7:0] table_data;

  // the file clears two ring clocks after the reset is seen, so a load that the core has already started reads still data
  always_ff @(posedge clk) begin
    clear <= ~rst_n;
  end

  // status from the core
  lde_sync #(.WIDTH(27)) u_status_sync (
    .clk(clk),
    .clear_n(core_rst_n),
    .d({acknowledge, loaded, idle, frame_count_gray, overrun_count_gray, geometry_error_gray}),
    .q({acknowledge_seen, loaded_seen, idle_seen, frame_count_seen, overrun_count_seen, geometry_error_seen})
  );

  // gray to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      frame_count[i] = ^(frame_count_seen >> i);
      overrun_count[i] = ^(overrun_count_seen >> i);
      geometry_errors[i] = ^(geometry_error_seen >> i);
    end
  end

  // hold from the update write, and from a core reset, until the core acknowledges
  assign pending = request ^ acknowledge_seen;
  assign held = pending | ~loaded_seen;
  assign store = access_write & ~held;

  // a core reset reaches the hold only through its synchronizer, so the hold and the write enables move only at a
  // ring edge; sampled at both edges, a change inside the second half of a clock fails
  hold_steady: assert property (@(edge clk) disable iff (!rst_n) !clk |-> $stable(held));
  store_steady: assert property (@(edge clk) disable iff (!rst_n) !clk |-> $stable(store));
  reject_steady: assert property (@(edge clk) disable iff (!rst_n) !clk |-> $stable(access_write & held));

  // address fields
  assign page = access_address[15:8];
  assign offset = access_address[7:0];
  assign knot = access_address[5:1];
  assign high_byte = access_address[0];
  assign knot_valid = (page == 8'h01) & (knot < 5'(KNOTS));
  assign knot_read = knot_valid ? knot : 5'd0;

  // write rejected while held
  always_ff @(posedge clk) begin
    if (clear) begin
      rejected <= 1'b0;
    end else if (access_write & held) begin
      rejected <= 1'b1;
    end else if (store & (page == 8'h00) & (offset == 8'h02) & access_data[1]) begin
      rejected <= 1'b0;
    end
  end

  // update request toggle
  always_ff @(posedge clk) begin
    if (clear) begin
      request <= 1'b0;
    end else if (store & (page == 8'h00) & (offset == 8'h01) & access_data[0]) begin
      request <= ~request;
    end
  end

  // control and settings
  always_ff @(posedge clk) begin
    if (clear) begin
      control <= 3'b001;
      width <= 8'd120;
      height <= 12'd2160;
      attack <= 8'd64;
      release_rate <= 8'd16;
      hold <= 4'd4;
      cut_threshold <= 12'd256;
      blur <= {8'd4, 8'd14, 8'd30, 8'd50, 8'd60};
      min_level <= 12'd32;
    end else if (store & (page == 8'h00)) begin
      case (offset)
        8'h00: control <= access_data[2:0];
        8'h10: width <= access_data;
        8'h11: height[7:0] <= access_data;
        8'h12: height[11:8] <= access_data[3:0];
        8'h20: attack <= access_data;
        8'h21: release_rate <= access_data;
        8'h22: hold <= access_data[3:0];
        8'h23: cut_threshold[7:0] <= access_data;
        8'h24: cut_threshold[11:8] <= access_data[3:0];
        8'h30: blur[0] <= access_data;
        8'h31: blur[1] <= access_data;
        8'h32: blur[2] <= access_data;
        8'h33: blur[3] <= access_data;
        8'h34: blur[4] <= access_data;
        8'h38: min_level[7:0] <= access_data;
        8'h39: min_level[11:8] <= access_data[3:0];
        default: ;
      endcase
    end
  end

  // knot tables
  always_ff @(posedge clk) begin
    if (clear) begin
      decode_knot <= DECODE_RESET;
      front_knot <= GAMMA_RESET;
      back_knot <= GAMMA_RESET;
    end else if (store & knot_valid) begin
      case ({offset[7:6], high_byte})
        3'b000: decode_knot[knot][7:0] <= access_data;
        3'b001: decode_knot[knot][15:8] <= access_data;
        3'b010: front_knot[knot][7:0] <= access_data;
        3'b011: front_knot[knot][11:8] <= access_data[3:0];
        3'b100: back_knot[knot][7:0] <= access_data;
        3'b101: back_knot[knot][11:8] <= access_data[3:0];
        default: ;
      endcase
    end
  end

  // read data
  always_comb begin
    case ({offset[7:6], high_byte})
      3'b000: table_data = decode_knot[knot_read][7:0];
      3'b001: table_data = decode_knot[knot_read][15:8];
      3'b010: table_data = front_knot[knot_read][7:0];
      3'b011: table_data = {4'h0, front_knot[knot_read][11:8]};
      3'b100: table_data = back_knot[knot_read][7:0];
      3'b101: table_data = {4'h0, back_knot[knot_read][11:8]};
      default: table_data = 8'h00;
    endcase
  end

  always_comb begin
    read_data = 8'h00;
    if (knot_valid) begin
      read_data = table_data;
    end else if (page == 8'h00) begin
      case (offset)
        8'h00: read_data = {5'd0, control};
        8'h01: read_data = {7'd0, pending};
        8'h02: read_data = {6'd0, rejected, idle_seen};
        8'h03: read_data = frame_count;
        8'h04: read_data = overrun_count;
        8'h05: read_data = geometry_errors;
        8'h10: read_data = width;
        8'h11: read_data = height[7:0];
        8'h12: read_data = {4'h0, height[11:8]};
        8'h20: read_data = attack;
        8'h21: read_data = release_rate;
        8'h22: read_data = {4'h0, hold};
        8'h23: read_data = cut_threshold[7:0];
        8'h24: read_data = {4'h0, cut_threshold[11:8]};
        8'h30: read_data = blur[0];
        8'h31: read_data = blur[1];
        8'h32: read_data = blur[2];
        8'h33: read_data = blur[3];
        8'h34: read_data = blur[4];
        8'h38: read_data = min_level[7:0];
        8'h39: read_data = {4'h0, min_level[11:8]};
        default: read_data = 8'h00;
      endcase
    end
  end

endmodule
