module lde_vinterp
  import lde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [6:0]  width,
  input  logic [6:0]  rows,
  input  logic [11:0] height,
  input  logic [11:0] min_level,

  input  logic        in_valid,
  input  logic        in_frame_start,
  input  logic        in_line_last,
  input  logic [11:0] in_y,
  input  logic        map_ready,

  input  logic        fill_start,
  output logic        fill_done,

  output logic        even_select,
  output logic        odd_select,
  output logic [9:0]  even_address,
  output logic [9:0]  odd_address,
  input  logic [63:0] even_read_data,
  input  logic [63:0] odd_read_data,

  output logic        lb_wr_en,
  output logic        lb_wr_buf,
  output logic [7:0]  lb_wr_addr,
  output logic [23:0] lb_wr_data,
  output logic        lb_row_ready
);

  // line starts of a frame that uses the map
  logic after_line_last;
  logic frame_uses_map;
  logic line_start;
  logic row_due;
  logic [12:0] next_line_pair;

  assign line_start = in_valid && (in_frame_start || after_line_last);
  assign next_line_pair = {1'b0, in_y} + 13'd2;
  assign row_due = line_start && !in_y[0] && (next_line_pair < {1'b0, height}) && (in_frame_start ? map_ready : frame_uses_map);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_line_last <= 1'b0;
      frame_uses_map <= 1'b0;
    end else begin
      if (in_valid) begin
        after_line_last <= in_line_last;
      end
      if (in_valid && in_frame_start) begin
        frame_uses_map <= map_ready;
      end
    end
  end

  // row setup
  logic        setup_row;
  logic        setup_fill;
  logic [10:0] job_row;
  logic        setup_position;
  logic        setup_fill_position;
  logic signed [12:0] position;
  logic        setup_base;
  logic        setup_fill_base;
  logic [6:0]  upper_row;
  logic [4:0]  fraction;
  logic [7:0]  position_row;

  assign position_row = position[12:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_row <= 1'b0;
      setup_fill <= 1'b0;
      job_row <= '0;
      setup_position <= 1'b0;
      setup_fill_position <= 1'b0;
      position <= '0;
      setup_base <= 1'b0;
      setup_fill_base <= 1'b0;
      upper_row <= '0;
      fraction <= '0;
    end else begin
      setup_row <= row_due || fill_start;
      setup_fill <= fill_start;
      if (fill_start) begin
        job_row <= '0;
      end else if (row_due) begin
        job_row <= in_y[11:1] + 11'd1;
      end

      setup_position <= setup_row;
      setup_fill_position <= setup_fill;
      position <= signed'({1'b0, job_row, 1'b0}) - 13'sd15;

      setup_base <= setup_position;
      setup_fill_base <= setup_fill_position;
      if (position < 0) begin
        upper_row <= '0;
        fraction <= '0;
      end else if (position_row >= {1'b0, rows - 7'd1}) begin
        upper_row <= rows - 7'd1;
        fraction <= '0;
      end else begin
        upper_row <= position_row[6:0];
        fraction <= position[4:0];
      end
    end
  end

  // column loop
  logic        running;
  logic        running_fill;
  logic        buffer;
  logic [6:0]  column;
  logic [9:0]  even_base;
  logic [9:0]  odd_base;
  logic        upper_odd;
  logic        blend;
  logic [4:0]  weight;
  logic        column_last;

  assign column_last = (column == width - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      running_fill <= 1'b0;
      buffer <= 1'b0;
      column <= '0;
      even_base <= '0;
      odd_base <= '0;
      upper_odd <= 1'b0;
      blend <= 1'b0;
      weight <= '0;
    end else begin
      if (setup_base) begin
        running <= 1'b1;
        running_fill <= setup_fill_base;
        buffer <= job_row[0];
        column <= '0;
        odd_base <= ({4'd0, upper_row[6:1]} << 5) - ({4'd0, upper_row[6:1]} << 1);
        even_base <= ({4'd0, upper_row[6:1]} << 5) - ({4'd0, upper_row[6:1]} << 1) + (upper_row[0] ? 10'd30 : 10'd0);
        upper_odd <= upper_row[0];
        blend <= (fraction != 5'd0);
        weight <= fraction;
      end else if (running) begin
        if (column_last) begin
          running <= 1'b0;
        end
        column <= column + 7'd1;
      end
    end
  end

  assign even_select = running && (!upper_odd || blend);
  assign odd_select = running && (upper_odd || blend);
  assign even_address = even_base + {5'd0, column[6:2]};
  assign odd_address = odd_base + {5'd0, column[6:2]};

  // column pipeline
  logic [1:0] c1_valid;
  logic [1:0] c1_last;
  logic [1:0] c1_first;
  logic [3:0] c1_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= '0;
      c1_last <= '0;
      c1_first <= '0;
      c1_field <= '0;
    end else begin
      c1_valid <= {c1_valid[0], running};
      c1_last <= {c1_last[0], running && column_last};
      c1_first <= {c1_first[0], running && (column == 7'd0)};
      c1_field <= {c1_field[1:0], column[1:0]};
    end
  end

  logic [11:0] even_level;
  logic [11:0] odd_level;
  logic [11:0] c3_upper;
  logic [11:0] c3_lower;
  logic        c3_valid;
  logic        c3_last;
  logic        c3_first;

  assign even_level = even_read_data[16*c1_field[3:2]+4 +: 12];
  assign odd_level = odd_read_data[16*c1_field[3:2]+4 +: 12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_upper <= '0;
      c3_lower <= '0;
      c3_valid <= 1'b0;
      c3_last <= 1'b0;
      c3_first <= 1'b0;
    end else begin
      c3_valid <= c1_valid[1];
      c3_last <= c1_last[1];
      c3_first <= c1_first[1];
      if (c1_valid[1]) begin
        c3_upper <= upper_odd ? odd_level : even_level;
        if (blend) begin
          c3_lower <= upper_odd ? even_level : odd_level;
        end else begin
          c3_lower <= upper_odd ? odd_level : even_level;
        end
      end
    end
  end

  // blend of the two rows
  logic signed [18:0] c4_slope;
  logic [11:0]        c4_upper;
  logic               c4_valid;
  logic               c4_last;
  logic               c4_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_slope <= '0;
      c4_upper <= '0;
      c4_valid <= 1'b0;
      c4_last <= 1'b0;
      c4_first <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c4_last <= c3_last;
      c4_first <= c3_first;
      c4_upper <= c3_upper;
      c4_slope <= (signed'({1'b0, c3_lower}) - signed'({1'b0, c3_upper})) * signed'({1'b0, weight});
    end
  end

  // rounding
  logic signed [18:0] blended;
  logic [11:0]        c5_blended;
  logic               c5_valid;
  logic               c5_last;
  logic               c5_first;

  assign blended = (signed'({2'b00, c4_upper, 5'd0}) + c4_slope + 19'sd16) >>> 5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c5_blended <= '0;
      c5_valid <= 1'b0;
      c5_last <= 1'b0;
      c5_first <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
      c5_last <= c4_last;
      c5_first <= c4_first;
      c5_blended <= blended[11:0];
    end
  end

  // clamp to the minimum level
  logic [11:0] floor_level;
  logic [11:0] level;
  logic [11:0] c6_level;
  logic [11:0] c6_previous;
  logic        c6_valid;
  logic        c6_last;
  logic        c6_first;

  assign floor_level = (min_level == 12'd0) ? 12'd1 : min_level;
  assign level = (c5_blended < floor_level) ? floor_level : c5_blended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c6_level <= '0;
      c6_previous <= '0;
      c6_valid <= 1'b0;
      c6_last <= 1'b0;
      c6_first <= 1'b0;
    end else begin
      c6_valid <= c5_valid;
      c6_last <= c5_last;
      c6_first <= c5_first;
      if (c5_valid) begin
        c6_level <= level;
        c6_previous <= c5_first ? level : c6_level;
      end
    end
  end

  // line-buffer words, with the closing word W after the last column
  logic       closing;
  logic [7:0] word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      word_index <= '0;
      lb_row_ready <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      closing <= c6_valid && c6_last;
      if (c6_valid) begin
        word_index <= c6_first ? 8'd1 : word_index + 8'd1;
      end
      lb_row_ready <= closing;
      fill_done <= closing && running_fill;
    end
  end

  assign lb_wr_en = c6_valid || closing;
  assign lb_wr_buf = buffer;
  assign lb_wr_addr = c6_first ? 8'd0 : word_index;
  assign lb_wr_data = closing ? {c6_level, c6_level} : {c6_level, c6_previous};

endmodule
