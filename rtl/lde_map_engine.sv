module lde_map_engine
  import lde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  lde_cfg_t            cfg,
  input  logic                vec_enable,
  input  logic                idle,

  input  logic                in_valid,
  input  logic                in_frame_start,
  input  logic [11:0]         in_y,
  input  logic                in_line_last,
  input  logic                in_frame_last,
  input  logic                in_pool,
  input  logic                frame_abort,

  input  logic                pk_valid,
  input  logic [16*LANES-1:0] pk_peak,
  input  logic [10:0]         pk_x,
  input  logic [11:0]         pk_y,
  input  logic                pk_pool,
  input  logic                pk_line_last,
  input  logic                pk_frame_last,
  input  logic                pk_frame_start,

  input  logic                mv_valid,
  input  logic [15:0]         mv_data,
  output logic                mv_ready,

  output logic                lb_wr_en,
  output logic                lb_wr_buf,
  output logic [7:0]          lb_wr_addr,
  output logic [23:0]         lb_wr_data,
  output logic                lb_row_ready,

  output logic                map_busy,
  output logic                map_ready
);

  typedef enum logic [2:0] {
    WAIT,
    DECIDE,
    FILTER,
    HBLUR,
    VBLUR,
    FILL
  } pass_t;

  logic clear;

  assign clear = idle;

  // settings held for the passes of one frame
  logic            pool_done;
  logic [35:0]     frame_sum;
  logic [6:0]      pass_width;
  logic [6:0]      pass_rows;
  logic [11:0]     pass_height;
  logic [7:0]      pass_attack;
  logic [7:0]      pass_release;
  logic [3:0]      pass_hold;
  logic [11:0]     pass_threshold;
  logic [4:0][7:0] pass_blur;
  logic [13:0]     pass_blocks;
  logic [12:0]     pass_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_width <= 7'd1;
      pass_rows <= 7'd1;
      pass_height <= 12'd2;
      pass_attack <= '0;
      pass_release <= '0;
      pass_hold <= '0;
      pass_threshold <= '0;
      pass_blur <= '0;
    end else if (pool_done) begin
      pass_width <= cfg.width;
      pass_rows <= cfg.rows;
      pass_height <= cfg.height;
      pass_attack <= cfg.attack;
      pass_release <= cfg.release_rate;
      pass_hold <= cfg.hold;
      pass_threshold <= cfg.cut_threshold;
      pass_blur <= cfg.blur;
    end
  end

  // vectors for the next frame wait from the last pooled pixel until the filter pass has read the field
  logic frame_closing;
  logic vectors_closed;

  assign frame_closing = in_valid && in_frame_last && in_pool;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vectors_closed <= 1'b0;
    end else if (frame_closing) begin
      vectors_closed <= 1'b1;
    end else if (pool_done) begin
      vectors_closed <= 1'b0;
    end
  end

  // pass sequencer
  pass_t      pass;
  logic [2:0] decide_step;
  logic       filter_start;
  logic       filter_done;
  logic       hblur_start;
  logic       hblur_done;
  logic       vblur_start;
  logic       vblur_done;
  logic       fill_start;
  logic       fill_done;

  assign filter_start = (pass == DECIDE) && (decide_step == 3'd4);
  assign hblur_start = filter_done;
  assign vblur_start = hblur_done;
  assign fill_start = vblur_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= WAIT;
      decide_step <= '0;
    end else begin
      case (pass)
        WAIT: begin
          if (pool_done) begin
            pass <= DECIDE;
            decide_step <= '0;
          end
        end
        DECIDE: begin
          decide_step <= decide_step + 3'd1;
          if (filter_start) begin
            pass <= FILTER;
          end
        end
        FILTER: begin
          if (filter_done) begin
            pass <= HBLUR;
          end
        end
        HBLUR: begin
          if (hblur_done) begin
            pass <= VBLUR;
          end
        end
        VBLUR: begin
          if (vblur_done) begin
            pass <= FILL;
          end
        end
        FILL: begin
          if (fill_done) begin
            pass <= WAIT;
          end
        end
        default: begin
          pass <= WAIT;
        end
      endcase
    end
  end

  // scene cut
  logic [35:0]        sum_now;
  logic [35:0]        sum_previous;
  logic [18:0]        area;
  logic [36:0]        sum_rise;
  logic [36:0]        sum_fall;
  logic [35:0]        change_size;
  logic [17:0]        limit_low;
  logic [17:0]        limit_middle;
  logic [18:0]        limit_high;
  logic [30:0]        limit;
  logic               change_over;
  logic               scene_cut;
  logic               previous_valid;
  logic [6:0]         map_width;
  logic [6:0]         map_rows;
  logic               frame_pooled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_now <= '0;
      sum_previous <= '0;
      area <= '0;
      pass_blocks <= '0;
      pass_words <= '0;
      sum_rise <= '0;
      sum_fall <= '0;
      change_size <= '0;
      limit_low <= '0;
      limit_middle <= '0;
      limit_high <= '0;
      limit <= '0;
      change_over <= 1'b0;
      scene_cut <= 1'b1;
      map_width <= '0;
      map_rows <= '0;
    end else begin
      if (pool_done) begin
        sum_now <= frame_sum;
      end
      area <= pass_width * pass_height;
      pass_blocks <= {7'd0, pass_width} * {7'd0, pass_rows};
      pass_words <= {8'd0, pass_width[6:2] + 5'(pass_width[1:0] != 2'd0)} * {6'd0, pass_rows};
      sum_rise <= {1'b0, sum_now} - {1'b0, sum_previous};
      sum_fall <= {1'b0, sum_previous} - {1'b0, sum_now};
      change_size <= sum_rise[36] ? sum_fall[35:0] : sum_rise[35:0];
      limit_low <= pass_threshold * area[5:0];
      limit_middle <= pass_threshold * area[11:6];
      limit_high <= pass_threshold * area[18:12];
      limit <= {13'd0, limit_low} + {7'd0, limit_middle, 6'd0} + {limit_high, 12'd0};
      change_over <= (change_size > {limit, 5'd0});
      // a map of another width or block-row count has no entries where the new blocks fetch
      if (filter_start) begin
        scene_cut <= !previous_valid || change_over || (pass_width != map_width) || (pass_rows != map_rows);
        sum_previous <= sum_now;
        map_width <= pass_width;
        map_rows <= pass_rows;
      end
    end
  end

  // map state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      frame_pooled <= 1'b0;
      map_busy <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      if (in_valid && in_frame_start) begin
        frame_pooled <= in_pool;
      end

      if (clear || (frame_abort && frame_pooled)) begin
        previous_valid <= 1'b0;
      end else if (fill_done) begin
        previous_valid <= 1'b1;
      end

      if (in_valid && in_frame_last && in_pool) begin
        map_busy <= 1'b1;
      end else if (fill_done) begin
        map_busy <= 1'b0;
      end

      if (clear) begin
        map_ready <= 1'b0;
      end else if (fill_done) begin
        map_ready <= 1'b1;
      end else if (in_valid && in_frame_start) begin
        map_ready <= 1'b0;
      end
    end
  end

  // bank roles swap once a frame's passes are done
  logic bank_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_current <= 1'b0;
    end else if (fill_done) begin
      bank_current <= !bank_current;
    end
  end

  // units
  logic        pool_select;
  logic        pool_write;
  logic [10:0] pool_address;
  logic [63:0] pool_write_data;
  logic [63:0] current_read_data;
  logic [63:0] previous_read_data;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  lde_pool #(
    .LANES(LANES)
  ) u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .pk_valid(pk_valid),
    .pk_peak(pk_peak),
    .pk_x(pk_x),
    .pk_y(pk_y),
    .pk_pool(pk_pool),
    .pk_line_last(pk_line_last),
    .pk_frame_last(pk_frame_last),
    .pk_frame_start(pk_frame_start),
    .bank_select(pool_select),
    .bank_write(pool_write),
    .bank_address(pool_address),
    .bank_write_data(pool_write_data),
    .bank_read_data(current_read_data),
    .pool_done(pool_done),
    .frame_sum(frame_sum)
  );

  logic        field_used;
  logic        vector_select;
  logic [8:0]  vector_address;
  logic [15:0] vector_read_data;

  lde_mv_loader u_mv_loader (
    .clk(clk),
    .rst_n(rst_n),
    .mv_valid(mv_valid),
    .mv_data(mv_data),
    .mv_ready(mv_ready),
    .clear(clear),
    .hold(vectors_closed || frame_closing || pool_done || (pass == DECIDE) || (pass == FILTER)),
    .pass_start(filter_start),
    .vec_enable(vec_enable),
    .field_used(field_used),
    .read_select(vector_select),
    .read_address(vector_address),
    .read_data(vector_read_data)
  );

  logic        filter_current_select;
  logic        filter_current_write;
  logic [10:0] filter_current_address;
  logic [63:0] filter_current_write_data;
  logic        filter_previous_select;
  logic [10:0] filter_previous_address;

  lde_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .start(filter_start),
    .width(pass_width),
    .rows(pass_rows),
    .attack(pass_attack),
    .release_rate(pass_release),
    .hold(pass_hold),
    .scene_cut(scene_cut),
    .field_used(field_used),
    .done(filter_done),
    .vector_select(vector_select),
    .vector_address(vector_address),
    .vector_read_data(vector_read_data),
    .current_select(filter_current_select),
    .current_write(filter_current_write),
    .current_address(filter_current_address),
    .current_write_data(filter_current_write_data),
    .current_read_data(current_read_data),
    .previous_select(filter_previous_select),
    .previous_address(filter_previous_address),
    .previous_read_data(previous_read_data)
  );

  logic        hblur_current_select;
  logic [10:0] hblur_current_address;
  logic        hblur_even_select;
  logic [9:0]  hblur_even_address;
  logic        hblur_odd_select;
  logic [9:0]  hblur_odd_address;
  logic [63:0] hblur_write_data;

  lde_hblur u_hblur (
    .clk(clk),
    .rst_n(rst_n),
    .start(hblur_start),
    .width(pass_width),
    .rows(pass_rows),
    .blur(pass_blur),
    .blocks(pass_blocks),
    .done(hblur_done),
    .current_select(hblur_current_select),
    .current_address(hblur_current_address),
    .current_read_data(current_read_data),
    .even_select(hblur_even_select),
    .even_address(hblur_even_address),
    .odd_select(hblur_odd_select),
    .odd_address(hblur_odd_address),
    .blur_write_data(hblur_write_data)
  );

  logic        vblur_even_select;
  logic        vblur_even_write;
  logic [9:0]  vblur_even_address;
  logic        vblur_odd_select;
  logic        vblur_odd_write;
  logic [9:0]  vblur_odd_address;
  logic [63:0] vblur_write_data;

  lde_vblur u_vblur (
    .clk(clk),
    .rst_n(rst_n),
    .start(vblur_start),
    .width(pass_width),
    .rows(pass_rows),
    .blur(pass_blur),
    .words(pass_words),
    .done(vblur_done),
    .even_select(vblur_even_select),
    .even_write(vblur_even_write),
    .even_address(vblur_even_address),
    .even_read_data(even_read_data),
    .odd_select(vblur_odd_select),
    .odd_write(vblur_odd_write),
    .odd_address(vblur_odd_address),
    .odd_read_data(odd_read_data),
    .blur_write_data(vblur_write_data)
  );

  logic        vinterp_even_select;
  logic [9:0]  vinterp_even_address;
  logic        vinterp_odd_select;
  logic [9:0]  vinterp_odd_address;

  lde_vinterp u_vinterp (
    .clk(clk),
    .rst_n(rst_n),
    .width(cfg.width),
    .rows(cfg.rows),
    .height(cfg.height),
    .min_level(cfg.min_level),
    .in_valid(in_valid),
    .in_frame_start(in_frame_start),
    .in_line_last(in_line_last),
    .in_y(in_y),
    .map_ready(map_ready),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .even_select(vinterp_even_select),
    .odd_select(vinterp_odd_select),
    .even_address(vinterp_even_address),
    .odd_address(vinterp_odd_address),
    .even_read_data(even_read_data),
    .odd_read_data(odd_read_data),
    .lb_wr_en(lb_wr_en),
    .lb_wr_buf(lb_wr_buf),
    .lb_wr_addr(lb_wr_addr),
    .lb_wr_data(lb_wr_data),
    .lb_row_ready(lb_row_ready)
  );

  // map bank requests by role
  logic        current_select;
  logic        current_write;
  logic [10:0] current_address;
  logic [63:0] current_write_data;

  always_comb begin
    case (pass)
      FILTER: begin
        current_select = filter_current_select;
        current_write = filter_current_write;
        current_address = filter_current_address;
        current_write_data = filter_current_write_data;
      end
      HBLUR: begin
        current_select = hblur_current_select;
        current_write = 1'b0;
        current_address = hblur_current_address;
        current_write_data = '0;
      end
      default: begin
        current_select = pool_select;
        current_write = pool_write;
        current_address = pool_address;
        current_write_data = pool_write_data;
      end
    endcase
  end

  logic [1:0]       bank_select;
  logic [1:0]       bank_write;
  logic [1:0][10:0] bank_address;
  logic             previous_select;

  assign previous_select = filter_previous_select && (pass == FILTER);

  always_comb begin
    if (bank_current) begin
      bank_select = {current_select, previous_select};
      bank_write = {current_write, 1'b0};
      bank_address = {current_address, filter_previous_address};
    end else begin
      bank_select = {previous_select, current_select};
      bank_write = {1'b0, current_write};
      bank_address = {filter_previous_address, current_address};
    end
  end

  // map bank macros
  logic [1:0][3:0]       bank_macro_select;
  logic [1:0][3:0][63:0] bank_macro_data;
  logic [1:0][3:0][63:0] bank_pin_data;
  logic [1:0][1:0]       bank_read_macro;
  logic [1:0][1:0]       bank_data_macro;
  logic [1:0][63:0]      bank_read_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 4; m++) begin
        bank_macro_select[b][m] = bank_select[b] && (bank_address[b][10:9] == 2'(m));
      end
    end
  end

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_bank0_0 (
    .clk(clk),
    .select(bank_macro_select[0][0]),
    .write(bank_write[0]),
    .address(bank_address[0][8:0]),
    .write_data(current_write_data),
    .read_data(bank_macro_data[0][0])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_bank0_1 (
    .clk(clk),
    .select(bank_macro_select[0][1]),
    .write(bank_write[0]),
    .address(bank_address[0][8:0]),
    .write_data(current_write_data),
    .read_data(bank_macro_data[0][1])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_bank0_2 (
    .clk(clk),
    .select(bank_macro_select[0][2]),
    .write(bank_write[0]),
    .address(bank_address[0][8:0]),
    .write_data(current_write_data),
    .read_data(bank_macro_data[0][2])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_bank0_3 (
    .clk(clk),
    .select(bank_macro_select[0][3]),
    .write(bank_write[0]),
    .address(bank_address[0][8:0]),
    .write_data(current_write_data),
    .read_data(bank_macro_data[0][3])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_bank1_0 (
    .clk(clk),
    .select(bank_macro_select[1][0]),
    .write(bank_write[1]),
    .address(bank_address[1][8:0]),
    .write_data(current_write_data),
    .read_data(bank_macro_data[1][0])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_bank1_1 (
    .clk(clk),
    .select(bank_macro_select[1][1]),
    .write(bank_write[1]),
    .address(bank_address[1][8:0]),
    .write_data(current_write_data),
    .read_data(bank_macro_data[1][1])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_bank1_2 (
    .clk(clk),
    .select(bank_macro_select[1][2]),
    .write(bank_write[1]),
    .address(bank_address[1][8:0]),
    .write_data(current_write_data),
    .read_data(bank_macro_data[1][2])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_bank1_3 (
    .clk(clk),
    .select(bank_macro_select[1][3]),
    .write(bank_write[1]),
    .address(bank_address[1][8:0]),
    .write_data(current_write_data),
    .read_data(bank_macro_data[1][3])
  );

  // blurred map requests
  logic        even_select;
  logic        even_write;
  logic [9:0]  even_address;
  logic        odd_select;
  logic        odd_write;
  logic [9:0]  odd_address;
  logic [63:0] blur_write_data;

  always_comb begin
    case (pass)
      HBLUR: begin
        even_select = hblur_even_select;
        even_write = 1'b1;
        even_address = hblur_even_address;
        odd_select = hblur_odd_select;
        odd_write = 1'b1;
        odd_address = hblur_odd_address;
        blur_write_data = hblur_write_data;
      end
      VBLUR: begin
        even_select = vblur_even_select;
        even_write = vblur_even_write;
        even_address = vblur_even_address;
        odd_select = vblur_odd_select;
        odd_write = vblur_odd_write;
        odd_address = vblur_odd_address;
        blur_write_data = vblur_write_data;
      end
      default: begin
        even_select = vinterp_even_select;
        even_write = 1'b0;
        even_address = vinterp_even_address;
        odd_select = vinterp_odd_select;
        odd_write = 1'b0;
        odd_address = vinterp_odd_address;
        blur_write_data = '0;
      end
    endcase
  end

  // blurred map macros, even rows and odd rows
  logic [1:0][1:0]       blur_macro_select;
  logic [1:0][1:0][63:0] blur_macro_data;
  logic [1:0][1:0][63:0] blur_pin_data;
  logic [1:0]            blur_read_macro;
  logic [1:0]            blur_data_macro;

  assign blur_macro_select[0] = {even_select && even_address[9], even_select && !even_address[9]};
  assign blur_macro_select[1] = {odd_select && odd_address[9], odd_select && !odd_address[9]};

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_blur_even0 (
    .clk(clk),
    .select(blur_macro_select[0][0]),
    .write(even_write),
    .address(even_address[8:0]),
    .write_data(blur_write_data),
    .read_data(blur_macro_data[0][0])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_blur_even1 (
    .clk(clk),
    .select(blur_macro_select[0][1]),
    .write(even_write),
    .address(even_address[8:0]),
    .write_data(blur_write_data),
    .read_data(blur_macro_data[0][1])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_blur_odd0 (
    .clk(clk),
    .select(blur_macro_select[1][0]),
    .write(odd_write),
    .address(odd_address[8:0]),
    .write_data(blur_write_data),
    .read_data(blur_macro_data[1][0])
  );

  lde_sram_sp #(
    .WORDS(512),
    .BITS(64)
  ) u_blur_odd1 (
    .clk(clk),
    .select(blur_macro_select[1][1]),
    .write(odd_write),
    .address(odd_address[8:0]),
    .write_data(blur_write_data),
    .read_data(blur_macro_data[1][1])
  );

  // read data registered at the macro pins, then steered by the macro read two clocks before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pin_data <= '0;
      blur_pin_data <= '0;
    end else begin
      bank_pin_data <= bank_macro_data;
      blur_pin_data <= blur_macro_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_macro <= '0;
      bank_data_macro <= '0;
      blur_read_macro <= '0;
      blur_data_macro <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_select[b] && !bank_write[b]) begin
          bank_read_macro[b] <= bank_address[b][10:9];
        end
      end
      if (even_select && !even_write) begin
        blur_read_macro[0] <= even_address[9];
      end
      if (odd_select && !odd_write) begin
        blur_read_macro[1] <= odd_address[9];
      end
      bank_data_macro <= bank_read_macro;
      blur_data_macro <= blur_read_macro;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read_data[b] = bank_pin_data[b][bank_data_macro[b]];
    end
    current_read_data = bank_read_data[bank_current];
    previous_read_data = bank_read_data[!bank_current];
    even_read_data = blur_pin_data[0][blur_data_macro[0]];
    odd_read_data = blur_pin_data[1][blur_data_macro[1]];
  end

endmodule
