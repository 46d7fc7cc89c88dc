module crossing_tb;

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

  // enables of the register file and of the shadow load, each to change only at an edge of its own clock
  // a change in the time step in which the enable's own domain's reset falls is allowed, since those registers
  // clear with it, and so is a change of the load with rx_valid or rx_frame_start, which it follows by design

  logic reject;
  bit armed = 0;
  int misses = 0;
  realtime armed_at = 0.0;
  realtime ring_edge_at = -1.0;
  realtime core_edge_at = -1.0;
  realtime ring_reset_at = -1.0;
  realtime core_reset_at = -1.0;
  realtime port_change_at = -1.0;

  assign reject = dut.u_regfile.access_write & dut.u_regfile.held;

  always @(posedge ring_clk)
    ring_edge_at = $realtime;

  always @(posedge core_clk)
    core_edge_at = $realtime;

  always @(negedge dut.ring_reset_n)
    ring_reset_at = $realtime;

  always @(negedge dut.core_reset_n)
    core_reset_at = $realtime;

  // edges, because Verilator takes a level list that the body does not read for combinational logic
  always @(posedge rx_valid or negedge rx_valid or posedge rx_frame_start or negedge rx_frame_start)
    port_change_at = $realtime;

  // the start state is unknown until both resets have been low together
  always @(core_rst_n or ring_rst_n)
    if (!core_rst_n && !ring_rst_n && !armed) begin
      armed = 1'b1;
      armed_at = $realtime;
    end

  task automatic enable_check(input string name, input bit ring, input realtime changed);
    bit allowed;
    if (!armed || changed <= armed_at)
      return;
    if (ring)
      allowed = changed == ring_edge_at || changed == ring_reset_at;
    else
      allowed = changed == core_edge_at || changed == core_reset_at || changed == port_change_at;
    if (allowed)
      return;
    misses++;
    if (misses <= 40)
      $display("BENCH FAIL %0.3f ns [%s] %s changed between edges of %s", changed, bench.step, name,
               ring ? "ring_clk" : "core_clk");
  endtask

  // a change is recorded by a nonblocking assignment and judged after it, once the time step's edges are recorded
  realtime store_changed = -1.0;
  realtime reject_changed = -1.0;
  realtime load_changed = -1.0;

  always @(dut.u_regfile.store)
    store_changed <= $realtime;

  always @(reject)
    reject_changed <= $realtime;

  always @(dut.u_update.load)
    load_changed <= $realtime;

  always @(store_changed)
    enable_check("u_regfile.store", 1'b1, store_changed);

  always @(reject_changed)
    enable_check("u_regfile.access_write & u_regfile.held", 1'b1, reject_changed);

  always @(load_changed)
    enable_check("u_update.load", 1'b0, load_changed);

  final
    if (misses > 40)
      $display("BENCH FAIL %0d enable changes between clock edges in all", misses);

endmodule
