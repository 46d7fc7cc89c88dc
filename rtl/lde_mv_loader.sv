module lde_mv_loader
  import lde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mv_valid,
  input  logic [15:0] mv_data,
  output logic        mv_ready,

  input  logic        clear,
  input  logic        hold,
  input  logic        pass_start,
  input  logic        vec_enable,
  output logic        field_used,

  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data
);

  // taken word
  logic        word_valid;
  logic [15:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= mv_valid && mv_ready && !clear;
      if (mv_valid && mv_ready) begin
        word <= mv_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mv_ready <= 1'b0;
    end else begin
      mv_ready <= !hold;
    end
  end

  // field state
  logic       field_open;
  logic       field_complete;
  logic [8:0] write_address;
  logic       write_enable;

  assign write_enable = word_valid && field_open && (word != FIELD_MARKER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_open <= 1'b0;
      field_complete <= 1'b0;
      write_address <= '0;
      field_used <= 1'b0;
    end else if (clear) begin
      field_open <= 1'b0;
      field_complete <= 1'b0;
      write_address <= '0;
      field_used <= 1'b0;
    end else begin
      if (word_valid && (word == FIELD_MARKER)) begin
        field_open <= 1'b1;
        field_complete <= 1'b0;
        write_address <= '0;
      end else if (write_enable) begin
        write_address <= write_address + 9'd1;
        if (write_address == 9'(REGIONS - 1)) begin
          field_open <= 1'b0;
          field_complete <= 1'b1;
        end
      end
      if (pass_start) begin
        field_used <= field_complete && vec_enable;
        field_complete <= 1'b0;
      end
    end
  end

  // vector memory
  logic        memory_select;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [15:0] memory_read_data;

  assign memory_select = read_select || write_enable;
  assign memory_write = !read_select;
  assign memory_address = read_select ? read_address : write_address;

  lde_sram_sp #(
    .WORDS(512),
    .BITS(16)
  ) u_mv_mem (
    .clk(clk),
    .select(memory_select),
    .write(memory_write),
    .address(memory_address),
    .write_data(word),
    .read_data(memory_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_read_data;
    end
  end

endmodule
