module lde_vblur
  import lde_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic [6:0]      width,
  input  logic [6:0]      rows,
  input  logic [4:0][7:0] blur,
  input  logic [12:0]     words,
  output logic            done,

  output logic            even_select,
  output logic            even_write,
  output logic [9:0]      even_address,
  input  logic [63:0]     even_read_data,
  output logic            odd_select,
  output logic            odd_write,
  output logic [9:0]      odd_address,
  input  logic [63:0]     odd_read_data,
  output logic [63:0]     blur_write_data
);

  localparam int DEPTH = 4;

  logic [4:0] last_group;
  logic [1:0] last_field;

  assign last_group = width[6:2] - 5'(width[1:0] == 2'd0);
  assign last_field = width[1:0] - 2'd1;

  // write port state, set by the output stage below
  logic        write_pending;
  logic        write_odd;
  logic [9:0]  write_address;
  logic [63:0] write_word;

  // word reader, column-group order
  logic        reading;
  logic [4:0]  read_group;
  logic [6:0]  read_row;
  logic [9:0]  read_pair_base;
  logic [9:0]  read_address;
  logic [2:0]  fifo_count;
  logic [1:0]  in_flight;
  logic        read_clash;
  logic        read_issue;
  logic [1:0]  arrive;
  logic [1:0]  arrive_odd;

  assign read_address = read_pair_base + {5'd0, read_group};

  // a read waits while the output stage writes a row of the same parity
  assign read_clash = write_pending && (write_odd == read_row[0]);
  assign read_issue = reading && !read_clash && ({1'b0, fifo_count} + {2'b00, in_flight} < 4'(DEPTH));
  assign in_flight = 2'(arrive[0]) + 2'(arrive[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_group <= '0;
      read_row <= '0;
      read_pair_base <= '0;
      arrive <= '0;
      arrive_odd <= '0;
    end else begin
      arrive <= {arrive[0], read_issue};
      arrive_odd <= {arrive_odd[0], read_row[0]};
      if (start) begin
        reading <= 1'b1;
        read_group <= '0;
        read_row <= '0;
        read_pair_base <= '0;
      end else if (read_issue) begin
        if (read_row == rows - 7'd1) begin
          read_row <= '0;
          read_pair_base <= '0;
          read_group <= read_group + 5'd1;
          if (read_group == last_group) begin
            reading <= 1'b0;
          end
        end else begin
          read_row <= read_row + 7'd1;
          if (read_row[0]) begin
            read_pair_base <= read_pair_base + 10'd30;
          end
        end
      end
    end
  end

  // word queue
  logic [DEPTH-1:0][47:0] fifo_word;
  logic [1:0]             fifo_head;
  logic [1:0]             fifo_tail;
  logic [63:0]            arrive_data;
  logic [47:0]            arrive_level;
  logic                   word_available;
  logic                   word_take;

  assign arrive_data = arrive_odd[1] ? odd_read_data : even_read_data;
  assign word_available = (fifo_count != 3'd0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      arrive_level[12*i +: 12] = arrive_data[16*i+4 +: 12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_word <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (arrive[1]) begin
        fifo_word[fifo_tail] <= arrive_level;
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (word_take) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(arrive[1]) - 3'(word_take);
    end
  end

  // nine-word window of rows
  logic [8:0][47:0] window;
  logic [8:4]       window_valid;
  logic [12:0]      words_left;
  logic [12:0]      outputs_left;
  logic             active;
  logic [1:0]       block;
  logic [1:0]       block_last;
  logic             emit;
  logic             emit_last;
  logic             shift;
  logic             stream_empty;
  logic [4:0]       out_group;
  logic [6:0]       out_row;

  assign block_last = (out_group == last_group) ? last_field : 2'd3;
  assign stream_empty = (words_left == 13'd0);
  assign emit = active && window_valid[4];
  assign emit_last = emit && (block == block_last);
  assign shift = active && (!window_valid[4] || emit_last) && (word_available || stream_empty) && !(emit_last && (outputs_left == 13'd1));
  assign word_take = shift && !stream_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_valid <= '0;
      words_left <= '0;
      outputs_left <= '0;
      active <= 1'b0;
      block <= '0;
    end else begin
      if (start) begin
        window_valid <= '0;
        words_left <= words;
        outputs_left <= words;
        active <= 1'b1;
        block <= '0;
      end else begin
        if (emit_last) begin
          block <= '0;
          outputs_left <= outputs_left - 13'd1;
          if (outputs_left == 13'd1) begin
            active <= 1'b0;
          end
        end else if (emit) begin
          block <= block + 2'd1;
        end
        if (shift) begin
          window[7:0] <= window[8:1];
          window_valid[7:4] <= window_valid[8:5];
          window[8] <= fifo_word[fifo_head];
          window_valid[8] <= !stream_empty;
          if (!stream_empty) begin
            words_left <= words_left - 13'd1;
          end
        end else if (emit_last) begin
          window_valid[4] <= 1'b0;
        end
      end
    end
  end

  // output position and edge clamps
  logic [6:0] rows_below;
  logic [2:0] room_down;
  logic [2:0] room_up;

  assign room_down = (out_row > 7'd4) ? 3'd4 : out_row[2:0];
  assign room_up = (rows_below > 7'd4) ? 3'd4 : rows_below[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_group <= '0;
      out_row <= '0;
      rows_below <= '0;
    end else if (start) begin
      out_group <= '0;
      out_row <= '0;
      rows_below <= rows - 7'd1;
    end else if (emit_last) begin
      if (rows_below == 7'd0) begin
        out_row <= '0;
        out_group <= out_group + 5'd1;
        rows_below <= rows - 7'd1;
      end else begin
        out_row <= out_row + 7'd1;
        rows_below <= rows_below - 7'd1;
      end
    end
  end

  // taps of the current column, folded
  logic [8:0][11:0] column_level;
  logic [4:0][12:0] fold;
  logic [11:0]      tap_low;
  logic [11:0]      tap_high;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      column_level[i] = window[i][12*block +: 12];
    end
    fold[0] = {1'b0, column_level[4]};
    for (int k = 1; k <= 4; k++) begin
      tap_low = column_level[4 - k];
      tap_high = column_level[4 + k];
      for (int r = 0; r < k; r++) begin
        if (room_down == 3'(r)) begin
          tap_low = column_level[4 - r];
        end
        if (room_up == 3'(r)) begin
          tap_high = column_level[4 + r];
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
        b1_word_last <= emit_last;
        b1_out_last <= emit_last && (outputs_left == 13'd1);
        b1_field <= block;
        b1_odd <= out_row[0];
        b1_address <= ({4'd0, out_row[6:1]} << 5) - ({4'd0, out_row[6:1]} << 1) + {5'd0, out_group};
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

  // saturate, assemble the word and write it back in place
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

  // memory ports
  assign even_select = (read_issue && !read_row[0]) || (write_pending && !write_odd);
  assign even_write = write_pending && !write_odd;
  assign even_address = (write_pending && !write_odd) ? write_address : read_address;
  assign odd_select = (read_issue && read_row[0]) || (write_pending && write_odd);
  assign odd_write = write_pending && write_odd;
  assign odd_address = (write_pending && write_odd) ? write_address : read_address;
  assign blur_write_data = write_word;

endmodule
