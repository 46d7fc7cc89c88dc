module lde_tb;

  localparam int LANES = 4;

  logic                core_clk;
  logic                core_rst_n;
  logic                ring_clk;
  logic                ring_rst_n;
  logic                rx_valid;
  logic                rx_frame_start;
  logic [30*LANES-1:0] rx_pixel;
  logic                front_valid;
  logic                front_frame_start;
  logic [30*LANES-1:0] front_pixel;
  logic                back_valid;
  logic                back_frame_start;
  logic [9:0]          back_pixel;
  logic                mv_valid;
  logic [15:0]         mv_data;
  logic                mv_ready;
  logic                ring_in_frame;
  logic [7:0]          ring_in_data;
  logic                ring_out_frame;
  logic [7:0]          ring_out_data;
  logic                scan_en;
  logic [16:0]         scan_in;
  logic [16:0]         scan_out;

  lde dut (.*);

  lde_bench bench (.*);

endmodule
