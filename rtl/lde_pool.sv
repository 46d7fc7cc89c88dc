module lde_pool
  import lde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                pk_valid,
  input  logic [16*LANES-1:0] pk_peak,
  input  logic [10:0]         pk_x,
  input  logic [11:0]         pk_y,
  input  logic                pk_pool,
  input  logic                pk_line_last,
  input  logic                pk_frame_last,
  input  logic                pk_frame_start,

  output logic                bank_select,
  output logic                bank_write,
  output logic [10:0]         bank_address,
  output logic [63:0]         bank_write_data,
  input  logic [63:0]         bank_read_data,

  output logic                pool_done,
  output logic [35:0]         frame_sum
);

  localparam int BLOCK_SHIFT = $clog2(32 / LANES);
  localparam int PAIRS = LANES / 2;

  // input register
  logic                    s1_valid;
  logic [LANES-1:0][11:0]  s1_level;
  logic                    s1_frame_start;
  logic                    s1_frame_last;
  logic                    s1_first_line;
  logic                    s1_block_start;
  logic                    s1_word_last;
  logic [1:0]              s1_field;
  logic [4:0]              s1_word;
  logic [6:0]              s1_block_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_level <= '0;
      s1_frame_start <= 1'b0;
      s1_frame_last <= 1'b0;
      s1_first_line <= 1'b0;
      s1_block_start <= 1'b0;
      s1_word_last <= 1'b0;
      s1_field <= '0;
      s1_word <= '0;
      s1_block_row <= '0;
    end else begin
      s1_valid <= pk_valid && pk_pool;
      if (pk_valid && pk_pool) begin
        for (int i = 0; i < LANES; i++) begin
          s1_level[i] <= pk_peak[16*i+4 +: 12];
        end
        s1_frame_start <= pk_frame_start;
        s1_frame_last <= pk_frame_last;
        s1_first_line <= (pk_y[4:0] == 5'd0);
        s1_block_start <= (pk_x[BLOCK_SHIFT-1:0] == '0);
        s1_word_last <= (&pk_x[BLOCK_SHIFT+1:0]) || pk_line_last;
        s1_field <= pk_x[BLOCK_SHIFT +: 2];
        s1_word <= 5'(pk_x >> (BLOCK_SHIFT + 2));
        s1_block_row <= pk_y[11:5];
      end
    end
  end

  // lane pairs and row base
  logic                    s2_valid;
  logic [PAIRS-1:0][11:0]  s2_pair_max;
  logic [PAIRS-1:0][12:0]  s2_pair_sum;
  logic                    s2_frame_start;
  logic                    s2_frame_last;
  logic                    s2_first_line;
  logic                    s2_block_start;
  logic                    s2_word_last;
  logic [1:0]              s2_field;
  logic [4:0]              s2_word;
  logic [10:0]             s2_row_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_pair_max <= '0;
      s2_pair_sum <= '0;
      s2_frame_start <= 1'b0;
      s2_frame_last <= 1'b0;
      s2_first_line <= 1'b0;
      s2_block_start <= 1'b0;
      s2_word_last <= 1'b0;
      s2_field <= '0;
      s2_word <= '0;
      s2_row_base <= '0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        for (int i = 0; i < PAIRS; i++) begin
          s2_pair_max[i] <= (s1_level[2*i] > s1_level[2*i+1]) ? s1_level[2*i] : s1_level[2*i+1];
          s2_pair_sum[i] <= {1'b0, s1_level[2*i]} + {1'b0, s1_level[2*i+1]};
        end
        s2_frame_start <= s1_frame_start;
        s2_frame_last <= s1_frame_last;
        s2_first_line <= s1_first_line;
        s2_block_start <= s1_block_start;
        s2_word_last <= s1_word_last;
        s2_field <= s1_field;
        s2_word <= s1_word;
        s2_row_base <= ({4'd0, s1_block_row} << 5) - ({4'd0, s1_block_row} << 1);
      end
    end
  end

  // clock peak, clock sum and word address
  logic [11:0] pair_max_all;
  logic [13:0] pair_sum_all;

  always_comb begin
    pair_max_all = s2_pair_max[0];
    pair_sum_all = {1'b0, s2_pair_sum[0]};
    for (int i = 1; i < PAIRS; i++) begin
      if (s2_pair_max[i] > pair_max_all) begin
        pair_max_all = s2_pair_max[i];
      end
      pair_sum_all = pair_sum_all + {1'b0, s2_pair_sum[i]};
    end
  end

  logic        s3_valid;
  logic [11:0] s3_level;
  logic [13:0] s3_sum;
  logic        s3_frame_start;
  logic        s3_frame_last;
  logic        s3_first_line;
  logic        s3_block_start;
  logic        s3_word_last;
  logic [1:0]  s3_field;
  logic [10:0] s3_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_level <= '0;
      s3_sum <= '0;
      s3_frame_start <= 1'b0;
      s3_frame_last <= 1'b0;
      s3_first_line <= 1'b0;
      s3_block_start <= 1'b0;
      s3_word_last <= 1'b0;
      s3_field <= '0;
      s3_address <= '0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_level <= pair_max_all;
        s3_sum <= pair_sum_all;
        s3_frame_start <= s2_frame_start;
        s3_frame_last <= s2_frame_last;
        s3_first_line <= s2_first_line;
        s3_block_start <= s2_block_start;
        s3_word_last <= s2_word_last;
        s3_field <= s2_field;
        s3_address <= s2_row_base + {6'd0, s2_word};
      end
    end
  end

  // block peaks of the open word
  logic [3:0][11:0] word_level;
  logic [3:0][11:0] word_level_next;

  always_comb begin
    word_level_next = word_level;
    if (s3_block_start || (s3_level > word_level[s3_field])) begin
      word_level_next[s3_field] = s3_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_level <= '0;
    end else if (s3_valid) begin
      word_level <= word_level_next;
    end
  end

  // frame sum
  logic [35:0] sum_total;
  logic [35:0] sum_next;

  assign sum_next = s3_frame_start ? {22'd0, s3_sum} : sum_total + {22'd0, s3_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_total <= '0;
      frame_sum <= '0;
    end else if (s3_valid) begin
      sum_total <= sum_next;
      if (s3_frame_last) begin
        frame_sum <= sum_next;
      end
    end
  end

  // closed word: write at once on a block row's first line, else read
  logic             s4_valid;
  logic [3:0][11:0] s4_level;
  logic             s4_first_line;
  logic             s4_frame_last;
  logic [10:0]      s4_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_level <= '0;
      s4_first_line <= 1'b0;
      s4_frame_last <= 1'b0;
      s4_address <= '0;
    end else begin
      s4_valid <= s3_valid && s3_word_last;
      if (s3_valid && s3_word_last) begin
        s4_level <= word_level_next;
        s4_first_line <= s3_first_line;
        s4_frame_last <= s3_frame_last;
        s4_address <= s3_address;
      end
    end
  end

  // merge with the stored peaks when the read returns
  logic             s5_merge;
  logic             s6_merge;
  logic [3:0][11:0] s5_level;
  logic [3:0][11:0] s6_level;
  logic [10:0]      s5_address;
  logic [10:0]      s6_address;
  logic             s5_frame_last;
  logic             s6_frame_last;
  logic             s7_write;
  logic [3:0][11:0] s7_level;
  logic [10:0]      s7_address;
  logic             s7_frame_last;
  logic             first_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_merge <= 1'b0;
      s6_merge <= 1'b0;
      s5_level <= '0;
      s6_level <= '0;
      s5_address <= '0;
      s6_address <= '0;
      s5_frame_last <= 1'b0;
      s6_frame_last <= 1'b0;
      first_done <= 1'b0;
    end else begin
      s5_merge <= s4_valid && !s4_first_line;
      s6_merge <= s5_merge;
      s5_level <= s4_level;
      s6_level <= s5_level;
      s5_address <= s4_address;
      s6_address <= s5_address;
      s5_frame_last <= s4_frame_last && !s4_first_line;
      s6_frame_last <= s5_frame_last;
      first_done <= s4_valid && s4_first_line && s4_frame_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_write <= 1'b0;
      s7_level <= '0;
      s7_address <= '0;
      s7_frame_last <= 1'b0;
    end else begin
      s7_write <= s6_merge;
      s7_frame_last <= s6_merge && s6_frame_last;
      if (s6_merge) begin
        s7_address <= s6_address;
        for (int i = 0; i < 4; i++) begin
          if (bank_read_data[16*i+4 +: 12] > s6_level[i]) begin
            s7_level[i] <= bank_read_data[16*i+4 +: 12];
          end else begin
            s7_level[i] <= s6_level[i];
          end
        end
      end
    end
  end

  // bank port
  always_comb begin
    bank_select = 1'b0;
    bank_write = 1'b0;
    bank_address = '0;
    bank_write_data = '0;
    if (s7_write) begin
      bank_select = 1'b1;
      bank_write = 1'b1;
      bank_address = s7_address;
      for (int i = 0; i < 4; i++) begin
        bank_write_data[16*i +: 16] = {s7_level[i], 4'd0};
      end
    end else if (s4_valid) begin
      bank_select = 1'b1;
      bank_write = s4_first_line;
      bank_address = s4_address;
      for (int i = 0; i < 4; i++) begin
        bank_write_data[16*i +: 16] = {s4_level[i], 4'd0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_done <= 1'b0;
    end else begin
      pool_done <= s7_frame_last || first_done;
    end
  end

endmodule
