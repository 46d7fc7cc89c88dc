module lde_sram_sp #(
  parameter int WORDS = 512,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic select,
  input  logic write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0] write_data,
  output logic [BITS-1:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic write_enable;
  logic read_enable;

  assign write_enable = select & write;
  assign read_enable = select & ~write;

  // one macro per size, every branch under the same block name
  if (WORDS == 512 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(select),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(address),
      .A_DIN(write_data),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR({ADDRESS_BITS{1'b0}}),
      .A_BIST_DIN({BITS{1'b0}}),
      .A_BIST_BM({BITS{1'b0}})
    );
  end else if (WORDS == 512 && BITS == 16) begin : g_macro
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(select),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(address),
      .A_DIN(write_data),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR({ADDRESS_BITS{1'b0}}),
      .A_BIST_DIN({BITS{1'b0}}),
      .A_BIST_BM({BITS{1'b0}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(select),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(address),
      .A_DIN(write_data),
      .A_DLY(1'b1),
      .A_DOUT(read_data),
      .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR({ADDRESS_BITS{1'b0}}),
      .A_BIST_DIN({BITS{1'b0}}),
      .A_BIST_BM({BITS{1'b0}})
    );
  end

endmodule
