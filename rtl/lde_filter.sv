module lde_filter
  import lde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [6:0]  width,
  input  logic [6:0]  rows,
  input  logic [7:0]  attack,
  input  logic [7:0]  release_rate,
  input  logic [3:0]  hold,
  input  logic        scene_cut,
  input  logic        field_used,
  output logic        done,

  output logic        vector_select,
  output logic [8:0]  vector_address,
  input  logic [15:0] vector_read_data,

  output logic        current_select,
  output logic        current_write,
  output logic [10:0] current_address,
  output logic [63:0] current_write_data,
  input  logic [63:0] current_read_data,

  output logic        previous_select,
  output logic [10:0] previous_address,
  input  logic [63:0] previous_read_data
);

  // block sequencer
  logic       running;
  logic [6:0] column;
  logic [6:0] row;
  logic       word_first;
  logic       word_last;
  logic       block_last;
  logic       stall;
  logic       issue;
  logic [6:0] last_history;

  assign word_first = (column[1:0] == 2'd0);
  assign word_last = (column[1:0] == 2'd3) || (column == width - 7'd1);
  assign block_last = (column == width - 7'd1) && (row == rows - 7'd1);

  // the current word's read comes 4 clocks after issue and its write 11, so a word start
  // waits while a word end issued 7 clocks before would write in the read's clock
  assign stall = word_first && last_history[6];
  assign issue = running && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      column <= '0;
      row <= '0;
      last_history <= '0;
    end else begin
      last_history <= {last_history[5:0], issue && word_last};
      if (start) begin
        running <= 1'b1;
        column <= '0;
        row <= '0;
      end else if (issue) begin
        if (block_last) begin
          running <= 1'b0;
        end
        if (column == width - 7'd1) begin
          column <= '0;
          row <= row + 7'd1;
        end else begin
          column <= column + 7'd1;
        end
      end
    end
  end

  // vector read
  assign vector_select = issue && field_used;
  assign vector_address = 9'({2'd0, row[6:2]} * 9'd30 + {4'd0, column[6:2]});

  // block pipeline
  logic [9:0]  f1_valid;
  logic [9:0]  f1_word_last;
  logic [9:0]  f1_word_first;
  logic [10:0] f1_block_last;
  logic [6:0]  f1_column;
  logic [6:0]  f1_row;
  logic [6:0]  f2_column;
  logic [6:0]  f2_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= '0;
      f1_word_last <= '0;
      f1_word_first <= '0;
      f1_block_last <= '0;
      f1_column <= '0;
      f1_row <= '0;
      f2_column <= '0;
      f2_row <= '0;
    end else begin
      f1_valid <= {f1_valid[8:0], issue};
      f1_word_last <= {f1_word_last[8:0], issue && word_last};
      f1_word_first <= {f1_word_first[8:0], issue && word_first};
      f1_block_last <= {f1_block_last[9:0], issue && block_last};
      f1_column <= column;
      f1_row <= row;
      f2_column <= f1_column;
      f2_row <= f1_row;
    end
  end

  // source position, clamped to the map
  logic signed [8:0] vector_x;
  logic signed [8:0] vector_y;
  logic signed [8:0] source_x_raw;
  logic signed [8:0] source_y_raw;
  logic [6:0]        f3_source_x;
  logic [6:0]        f3_source_y;
  logic [6:0]        f3_column;
  logic [6:0]        f3_row;

  assign vector_x = field_used ? 9'(signed'(vector_read_data[7:0])) : 9'sd0;
  assign vector_y = field_used ? 9'(signed'(vector_read_data[15:8])) : 9'sd0;
  assign source_x_raw = signed'({2'b00, f2_column}) + vector_x;
  assign source_y_raw = signed'({2'b00, f2_row}) + vector_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_source_x <= '0;
      f3_source_y <= '0;
      f3_column <= '0;
      f3_row <= '0;
    end else begin
      f3_column <= f2_column;
      f3_row <= f2_row;
      if (source_x_raw < 0) begin
        f3_source_x <= '0;
      end else if (source_x_raw > signed'({2'b00, width - 7'd1})) begin
        f3_source_x <= width - 7'd1;
      end else begin
        f3_source_x <= source_x_raw[6:0];
      end
      if (source_y_raw < 0) begin
        f3_source_y <= '0;
      end else if (source_y_raw > signed'({2'b00, rows - 7'd1})) begin
        f3_source_y <= rows - 7'd1;
      end else begin
        f3_source_y <= source_y_raw[6:0];
      end
    end
  end

  // word addresses
  logic [10:0] f4_previous_address;
  logic [10:0] f4_current_address;
  logic [1:0]  f4_source_field;
  logic [1:0]  f4_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f4_previous_address <= '0;
      f4_current_address <= '0;
      f4_source_field <= '0;
      f4_field <= '0;
    end else begin
      f4_previous_address <= ({4'd0, f3_source_y} << 5) - ({4'd0, f3_source_y} << 1) + {6'd0, f3_source_x[6:2]};
      f4_current_address <= ({4'd0, f3_row} << 5) - ({4'd0, f3_row} << 1) + {6'd0, f3_column[6:2]};
      f4_source_field <= f3_source_x[1:0];
      f4_field <= f3_column[1:0];
    end
  end

  // reads of p and of (q, h)
  assign previous_select = f1_valid[3];
  assign previous_address = f4_previous_address;

  logic        write_pending;
  logic [10:0] write_address;
  logic [63:0] write_word;

  always_comb begin
    current_select = 1'b0;
    current_write = 1'b0;
    current_address = f4_current_address;
    current_write_data = write_word;
    if (write_pending) begin
      current_select = 1'b1;
      current_write = 1'b1;
      current_address = write_address;
    end else if (f1_word_first[3]) begin
      current_select = 1'b1;
    end
  end

  logic [1:0]  f5_source_field;
  logic [1:0]  f5_field;
  logic [10:0] f5_address;
  logic [1:0]  f6_source_field;
  logic [1:0]  f6_field;
  logic [10:0] f6_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f5_source_field <= '0;
      f5_field <= '0;
      f5_address <= '0;
      f6_source_field <= '0;
      f6_field <= '0;
      f6_address <= '0;
    end else begin
      f5_source_field <= f4_source_field;
      f5_field <= f4_field;
      f5_address <= f4_current_address;
      f6_source_field <= f5_source_field;
      f6_field <= f5_field;
      f6_address <= f5_address;
    end
  end

  // block levels from the read words
  logic [63:0] pooled_word;
  logic [63:0] pooled_hold;
  logic [11:0] f7_pooled;
  logic [11:0] f7_previous;
  logic [3:0]  f7_hold;
  logic [1:0]  f7_field;
  logic [10:0] f7_address;

  assign pooled_word = f1_word_first[5] ? current_read_data : pooled_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pooled_hold <= '0;
      f7_pooled <= '0;
      f7_previous <= '0;
      f7_hold <= '0;
      f7_field <= '0;
      f7_address <= '0;
    end else begin
      if (f1_word_first[5]) begin
        pooled_hold <= current_read_data;
      end
      f7_pooled <= pooled_word[16*f6_field+4 +: 12];
      f7_previous <= previous_read_data[16*f6_source_field+4 +: 12];
      f7_hold <= previous_read_data[16*f6_source_field +: 4];
      f7_field <= f6_field;
      f7_address <= f6_address;
    end
  end

  // p - q ahead of the case select
  logic [12:0] rise;
  logic [12:0] fall;

  assign rise = {1'b0, f7_pooled} - {1'b0, f7_previous};
  assign fall = {1'b0, f7_previous} - {1'b0, f7_pooled};

  logic [11:0] f8_pooled;
  logic [11:0] f8_previous;
  logic [3:0]  f8_hold;
  logic        f8_attack;
  logic        f8_rising;
  logic [11:0] f8_difference;
  logic [7:0]  f8_rate;
  logic [1:0]  f8_field;
  logic [10:0] f8_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f8_pooled <= '0;
      f8_previous <= '0;
      f8_hold <= '0;
      f8_attack <= 1'b0;
      f8_rising <= 1'b0;
      f8_difference <= '0;
      f8_rate <= '0;
      f8_field <= '0;
      f8_address <= '0;
    end else begin
      f8_pooled <= f7_pooled;
      f8_previous <= f7_previous;
      f8_hold <= f7_hold;
      f8_attack <= !rise[12];
      f8_rising <= !rise[12] && (rise[11:0] != 12'd0);
      f8_difference <= rise[12] ? fall[11:0] : rise[11:0];
      f8_rate <= rise[12] ? release_rate : attack;
      f8_field <= f7_field;
      f8_address <= f7_address;
    end
  end

  // rate product
  logic [19:0] f9_product;
  logic [11:0] f9_pooled;
  logic [11:0] f9_previous;
  logic [3:0]  f9_hold;
  logic        f9_attack;
  logic        f9_rising;
  logic [1:0]  f9_field;
  logic [10:0] f9_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f9_product <= '0;
      f9_pooled <= '0;
      f9_previous <= '0;
      f9_hold <= '0;
      f9_attack <= 1'b0;
      f9_rising <= 1'b0;
      f9_field <= '0;
      f9_address <= '0;
    end else begin
      f9_product <= f8_difference * f8_rate;
      f9_pooled <= f8_pooled;
      f9_previous <= f8_previous;
      f9_hold <= f8_hold;
      f9_attack <= f8_attack;
      f9_rising <= f8_rising;
      f9_field <= f8_field;
      f9_address <= f8_address;
    end
  end

  // case select
  logic [11:0] step;
  logic [11:0] level_next;
  logic [3:0]  hold_next;

  always_comb begin
    step = f9_product[19:8];
    if ((step == 12'd0) && (f9_rising || !f9_attack)) begin
      step = 12'd1;
    end
    if (scene_cut) begin
      level_next = f9_pooled;
      hold_next = 4'd0;
    end else if (f9_attack) begin
      level_next = f9_previous + step;
      hold_next = hold;
    end else if (f9_hold != 4'd0) begin
      level_next = f9_previous;
      hold_next = f9_hold - 4'd1;
    end else begin
      level_next = f9_previous - step;
      hold_next = 4'd0;
    end
  end

  logic [15:0] f10_block;
  logic [1:0]  f10_field;
  logic [10:0] f10_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f10_block <= '0;
      f10_field <= '0;
      f10_address <= '0;
    end else begin
      f10_block <= {level_next, hold_next};
      f10_field <= f9_field;
      f10_address <= f9_address;
    end
  end

  // word assembly and write
  logic [63:0] result_word;
  logic [63:0] result_next;

  always_comb begin
    result_next = result_word;
    // a field is chosen by constant offsets, since a variable offset on the left becomes a shift by a negative amount in one reading of the RTL
    for (int field = 0; field < 4; field++) begin
      if (f10_field == 2'(field)) begin
        result_next[16*field +: 16] = f10_block;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_word <= '0;
      write_pending <= 1'b0;
      write_address <= '0;
      write_word <= '0;
      done <= 1'b0;
    end else begin
      if (f1_valid[9]) begin
        result_word <= result_next;
      end
      write_pending <= f1_word_last[9];
      if (f1_word_last[9]) begin
        write_address <= f10_address;
        write_word <= result_next;
      end
      done <= f1_block_last[10];
    end
  end

endmodule
