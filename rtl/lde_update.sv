module lde_update (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  input  logic request,
  input  logic [2:0] control_register,
  input  logic idle,
  input  logic accepting_next,
  input  logic rx_valid,
  input  logic rx_frame_start,

  output logic load,
  output logic acknowledge,
  output logic loaded,
  output logic enable,
  output logic vector_enable,
  output logic display_off,
  output logic display_off_load
);

  logic request_seen;
  logic ring_ready;
  logic requested;
  logic frame_start_next;
  logic frame_taken;

  // request toggle, cleared with the ring domain
  lde_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .clear_n(ring_rst_n),
    .d(request),
    .q(request_seen)
  );

  // the ring's release, seen in the core one clock after the toggle synchronizer leaves its clear
  always_ff @(posedge clk) begin
    ring_ready <= ring_rst_n;
  end

  assign requested = ring_ready & ((request_seen != acknowledge) | ~loaded);

  // a ring reset reaches the load only through its synchronizer, so the load's term from the ring moves only at a
  // core edge; sampled at both edges, a change inside the second half of a clock fails
  ready_steady: assert property (@(edge clk) disable iff (!rst_n) !clk |-> $stable(ring_ready));
  request_steady: assert property (@(edge clk) disable iff (!rst_n) !clk |-> $stable(requested));

  // the load for a frame start is taken from the port in the clock before the input register, because the lanes read the tables with the first pixel
  // the first load after a core reset waits for no frame start
  assign frame_start_next = rx_valid & rx_frame_start & accepting_next;
  assign load = requested & (idle | ~frame_taken | frame_start_next | ~loaded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
    end else if (frame_start_next) begin
      frame_taken <= 1'b1;
    end
  end

  // the acknowledge is the request level, and after a ring reset the cleared toggle is taken without a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      loaded <= 1'b0;
    end else if (!ring_ready) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= request_seen;
      loaded <= 1'b1;
    end
  end

  // a frame start that loads display off is not taken
  assign display_off_load = load & control_register[2];

  // control shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      vector_enable <= 1'b0;
      display_off <= 1'b0;
    end else if (load) begin
      enable <= control_register[0];
      vector_enable <= control_register[1];
      display_off <= control_register[2];
    end
  end

endmodule
