module lde_reset_carry (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic capture;
  logic released;

  // the other domain's reset is synchronized on assertion as well as release, so it reaches this domain only at an edge
  always_ff @(posedge clk) begin
    capture <= rst_n_in;
    released <= capture;
  end

  assign rst_n_out = released | test_mode;

endmodule
