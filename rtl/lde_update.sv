module lde_update (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  input  logic request,
  input  logic [2:0] control_register,
  input  logic idle,
  input  logic frame_start,

  output logic load,
  output logic acknowledge,
  output logic loaded,
  output logic enable,
  output logic vector_enable,
  output logic display_off,
  output logic frame_enable
);

  logic request_seen;
  logic ring_ready;
  logic frame_taken;
  logic pending;
  logic [2:0] control_next;
  logic request_next;
  logic requested;
  logic take;

  // request toggle, cleared with the ring domain
  lde_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(request),
    .q(request_seen)
  );

  // the ring's release, seen in the core one clock after the toggle synchronizer leaves reset
  always_ff @(posedge clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_ready <= 1'b0;
    end else begin
      ring_ready <= 1'b1;
    end
  end

  // a request is taken into the control staging copy first, so that the frame that loads it knows its enable bit at its first pixel
  assign requested = ring_ready & ((request_seen != acknowledge) | ~loaded);
  assign take = requested & ~pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      control_next <= 3'b001;
      request_next <= 1'b0;
    end else if (!ring_ready) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
      control_next <= control_register;
      request_next <= request_seen;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  // at once while idle or before the first frame, else with the frame start
  assign load = requested & pending & (idle | ~frame_taken | frame_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
    end else if (frame_start) begin
      frame_taken <= 1'b1;
    end
  end

  // acknowledge is the request level; after a ring reset the cleared toggle is taken without a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      loaded <= 1'b0;
    end else if (!ring_ready) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= request_next;
      loaded <= 1'b1;
    end
  end

  // control shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      vector_enable <= 1'b0;
      display_off <= 1'b0;
    end else if (load) begin
      enable <= control_next[0];
      vector_enable <= control_next[1];
      display_off <= control_next[2];
    end
  end

  assign frame_enable = (requested & pending) ? control_next[0] : enable;

endmodule
