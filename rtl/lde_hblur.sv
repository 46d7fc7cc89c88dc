module lde_hblur
  import lde_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic [6:0]      width,
  input  logic [6:0]      rows,
  input  logic [4:0][7:0] blur,
  input  logic [13:0]     blocks,
  output logic            done,

  output logic            current_select,
  output logic [10:0]     current_address,
  input  logic [63:0]     current_read_data,

  output logic            even_select,
  output logic [9:0]      even_address,
  output logic            odd_select,
  output logic [9:0]      odd_address,
  output logic [63:0]     blur_write_data
);

  localparam int DEPTH = 4;

  logic [4:0] last_word;
  logic [1:0] last_field;

  assign last_word = width[6:2] - 5'(width[1:0] == 2'd0);
  assign last_field = width[1:0] - 2'd1;

  // word reader
  logic        reading;
  logic [4:0]  read_word;
  logic [6:0]  read_row;
  logic [10:0] read_row_base;
  logic [2:0]  fifo_count;
  logic [1:0]  in_flight;
  logic        read_issue;
  logic        read_row_last;
  logic [1:0]  arrive;
  logic [1:0]  arrive_last;

  assign read_row_last = (read_word == last_word);
  assign read_issue = reading && ({1'b0, fifo_count} + {2'b00, in_flight} < 4'(DEPTH));
  assign current_select = read_issue;
  assign current_address = read_row_base + {6'd0, read_word};
  assign in_flight = 2'(arrive[0]) + 2'(arrive[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_row <= '0;
      read_row_base <= '0;
      arrive <= '0;
      arrive_last <= '0;
    end else begin
      arrive <= {arrive[0], read_issue};
      arrive_last <= {arrive_last[0], read_row_last};
      if (start) begin
        reading <= 1'b1;
        read_word <= '0;
        read_row <= '0;
        read_row_base <= '0;
      end else if (read_issue) begin
        if (read_row_last) begin
          read_word <= '0;
          read_row <= read_row + 7'd1;
          read_row_base <= read_row_base + 11'd30;
          if (read_row == rows - 7'd1) begin
            reading <= 1'b0;
          end
        end else begin
          read_word <= read_word + 5'd1;
        end
      end
    end
  end

  // word queue and level stream
  logic [DEPTH-1:0][47:0] fifo_level;
  logic [DEPTH-1:0]       fifo_last;
  logic [1:0]             fifo_head;
  logic [1:0]             fifo_tail;
  logic [1:0]             level_index;
  logic                   level_available;
  logic [11:0]            level;
  logic                   level_take;
  logic                   word_pop;
  logic [47:0]            arrive_level;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      arrive_level[12*i +: 12] = current_read_data[16*i+4 +: 12];
    end
  end

  assign level_available = (fifo_count != 3'd0);
  assign level = fifo_level[fifo_head][12*level_index +: 12];
  assign word_pop = level_take && ((level_index == 2'd3) || (fifo_last[fifo_head] && (level_index == last_field)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_level <= '0;
      fifo_last <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      level_index <= '0;
    end else begin
      if (arrive[1]) begin
        fifo_level[fifo_tail] <= arrive_level;
        fifo_last[fifo_tail] <= arrive_last[1];
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (word_pop) begin
        fifo_head <= fifo_head + 2'd1;
        level_index <= '0;
      end else if (level_take) begin
        level_index <= level_index + 2'd1;
      end
      fifo_count <= fifo_count + 3'(arrive[1]) - 3'(word_pop);
    end
  end

  // nine-level window, stream order across rows
  logic [8:0][11:0] window;
  logic [8:4]       window_valid;
  logic [13:0]      levels_left;
  logic [13:0]      outputs_left;
  logic             active;
  logic             emit;
  logic             shift;
  logic             stream_empty;

  assign stream_empty = (levels_left == 14'd0);
  assign emit = active && window_valid[4];
  assign shift = active && (level_available || stream_empty);
  assign level_take = shift && !stream_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_valid <= '0;
      levels_left <= '0;
      outputs_left <= '0;
      active <= 1'b0;
    end else begin
      if (start) begin
        window_valid <= '0;
        levels_left <= blocks;
        outputs_left <= blocks;
        active <= 1'b1;
      end else begin
        if (emit) begin
          outputs_left <= outputs_left - 14'd1;
          if (outputs_left == 14'd1) begin
            active <= 1'b0;
          end
        end
        if (shift && !(emit && (outputs_left == 14'd1))) begin
          window[7:0] <= window[8:1];
          window_valid[7:4] <= window_valid[8:5];
          window[8] <= level;
          window_valid[8] <= !stream_empty;
          if (!stream_empty) begin
            levels_left <= levels_left - 14'd1;
          end
        end else if (emit) begin
          window_valid[4] <= 1'b0;
        end
      end
    end
  end

  // output position and edge clamps
  logic [6:0] out_column;
  logic [6:0] out_row;
  logic [6:0] columns_right;
  logic [2:0] room_left;
  logic [2:0] room_right;

  assign room_left = (out_column > 7'd4) ? 3'd4 : out_column[2:0];
  assign room_right = (columns_right > 7'd4) ? 3'd4 : columns_right[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_column <= '0;
      out_row <= '0;
      columns_right <= '0;
    end else if (start) begin
      out_column <= '0;
      out_row <= '0;
      columns_right <= width - 7'd1;
    end else if (emit) begin
      if (columns_right == 7'd0) begin
        out_column <= '0;
        out_row <= out_row + 7'd1;
        columns_right <= width - 7'd1;
      end else begin
        out_column <= out_column + 7'd1;
        columns_right <= columns_right - 7'd1;
      end
    end
  end

  // taps, folded
  logic [4:0][12:0] fold;
  logic [11:0]      tap_low;
  logic [11:0]      tap_high;

  always_comb begin
    fold[0] = {1'b0, window[4]};
    for (int k = 1; k <= 4; k++) begin
      tap_low = window[4 - k];
      tap_high = window[4 + k];
      for (int r = 0; r < k; r++) begin
        if (room_left == 3'(r)) begin
          tap_low = window[4 - r];
        end
        if (room_right == 3'(r)) begin
          tap_high = window[4 + r];
        end
      end
      fold[k] = {1'b0, tap_low} + {1'b0, tap_high};
    end
  end

  logic [4:0][12:0] b1_fold;
  logic             b1_valid;
  logic             b1_word_last;
  logic             b1_out_last;
  logic [1:0]       b1_field;
  logic             b1_odd;
  logic [9:0]       b1_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_fold <= '0;
      b1_valid <= 1'b0;
      b1_word_last <= 1'b0;
      b1_out_last <= 1'b0;
      b1_field <= '0;
      b1_odd <= 1'b0;
      b1_address <= '0;
    end else begin
      b1_valid <= emit;
      if (emit) begin
        b1_fold <= fold;
        b1_word_last <= (out_column[1:0] == 2'd3) || (columns_right == 7'd0);
        b1_out_last <= (outputs_left == 14'd1);
        b1_field <= out_column[1:0];
        b1_odd <= out_row[0];
        b1_address <= ({4'd0, out_row[6:1]} << 5) - ({4'd0, out_row[6:1]} << 1) + {5'd0, out_column[6:2]};
      end
    end
  end

  // products
  logic [4:0][20:0] b2_product;
  logic             b2_valid;
  logic             b2_word_last;
  logic             b2_out_last;
  logic [1:0]       b2_field;
  logic             b2_odd;
  logic [9:0]       b2_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_product <= '0;
      b2_valid <= 1'b0;
      b2_word_last <= 1'b0;
      b2_out_last <= 1'b0;
      b2_field <= '0;
      b2_odd <= 1'b0;
      b2_address <= '0;
    end else begin
      b2_valid <= b1_valid;
      b2_word_last <= b1_valid && b1_word_last;
      b2_out_last <= b1_valid && b1_out_last;
      b2_field <= b1_field;
      b2_odd <= b1_odd;
      b2_address <= b1_address;
      for (int k = 0; k < 5; k++) begin
        b2_product[k] <= b1_fold[k] * blur[k];
      end
    end
  end

  // partial sums
  logic [22:0] b3_sum_low;
  logic [22:0] b3_sum_high;
  logic        b3_valid;
  logic        b3_word_last;
  logic        b3_out_last;
  logic [1:0]  b3_field;
  logic        b3_odd;
  logic [9:0]  b3_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b3_sum_low <= '0;
      b3_sum_high <= '0;
      b3_valid <= 1'b0;
      b3_word_last <= 1'b0;
      b3_out_last <= 1'b0;
      b3_field <= '0;
      b3_odd <= 1'b0;
      b3_address <= '0;
    end else begin
      b3_valid <= b2_valid;
      b3_word_last <= b2_word_last;
      b3_out_last <= b2_out_last;
      b3_field <= b2_field;
      b3_odd <= b2_odd;
      b3_address <= b2_address;
      b3_sum_low <= 23'd128 + 23'(b2_product[0]) + 23'(b2_product[1]);
      b3_sum_high <= 23'(b2_product[2]) + 23'(b2_product[3]) + 23'(b2_product[4]);
    end
  end

  // sum and rounding
  logic [23:0] b4_sum;
  logic        b4_valid;
  logic        b4_word_last;
  logic        b4_out_last;
  logic [1:0]  b4_field;
  logic        b4_odd;
  logic [9:0]  b4_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b4_sum <= '0;
      b4_valid <= 1'b0;
      b4_word_last <= 1'b0;
      b4_out_last <= 1'b0;
      b4_field <= '0;
      b4_odd <= 1'b0;
      b4_address <= '0;
    end else begin
      b4_valid <= b3_valid;
      b4_word_last <= b3_word_last;
      b4_out_last <= b3_out_last;
      b4_field <= b3_field;
      b4_odd <= b3_odd;
      b4_address <= b3_address;
      b4_sum <= {1'b0, b3_sum_low} + {1'b0, b3_sum_high};
    end
  end

  // saturate, assemble the word and write
  logic [11:0] blurred;
  logic [63:0] out_word;
  logic [63:0] out_next;

  assign blurred = (b4_sum[23:20] != 4'd0) ? 12'd4095 : b4_sum[19:8];

  always_comb begin
    out_next = out_word;
    // a field is chosen by constant offsets, since a variable offset on the left becomes a shift by a negative amount in one reading of the RTL
    for (int field = 0; field < 4; field++) begin
      if (b4_field == 2'(field)) begin
        out_next[16*field +: 16] = {blurred, 4'd0};
      end
    end
  end

  logic       write_pending;
  logic       write_odd;
  logic [9:0] write_address;
  logic [63:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
      write_pending <= 1'b0;
      write_odd <= 1'b0;
      write_address <= '0;
      write_word <= '0;
      done <= 1'b0;
    end else begin
      if (b4_valid) begin
        out_word <= out_next;
      end
      write_pending <= b4_word_last;
      if (b4_word_last) begin
        write_odd <= b4_odd;
        write_address <= b4_address;
        write_word <= out_next;
      end
      done <= b4_out_last;
    end
  end

  assign even_select = write_pending && !write_odd;
  assign odd_select = write_pending && write_odd;
  assign even_address = write_address;
  assign odd_address = write_address;
  assign blur_write_data = write_word;

endmodule
