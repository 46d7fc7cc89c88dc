module lde_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  // the clear comes from a reset already synchronized to this clock, so it acts only at an edge
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      capture <= '0;
      q <= '0;
    end else begin
      capture <= d;
      q <= capture;
    end
  end

endmodule
