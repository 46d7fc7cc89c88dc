module lde_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_n;
  logic capture;
  logic released;

  // shift mode keeps the flops out of reset so that they can shift
  assign reset_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
      released <= 1'b0;
    end else begin
      capture <= 1'b1;
      released <= capture;
    end
  end

  assign rst_n_out = released | test_mode;

endmodule
