module lde_encode
  import lde_pkg::*;
#(
  parameter int INPUT_BITS = 16
) (
  input  logic                    clk,
  input  logic [INPUT_BITS-1:0]   value,
  input  logic [KNOTS-1:0][11:0]  knot,
  output logic [9:0]              code
);

  // the back table is the front table on a level 16 times smaller
  logic [15:0] level;
  logic [3:0] segment;
  logic [12:0] fraction;

  logic [11:0] low_knot;
  logic [11:0] high_knot;
  logic [12:0] fraction_2;

  logic signed [12:0] step;
  logic [12:0] rounded_low;
  logic [12:0] fraction_3;

  logic signed [19:0] upper_product;
  logic signed [20:0] lower_product;
  logic [12:0] rounded_low_4;

  logic signed [27:0] sum;
  logic [12:0] rounded;

  assign level = 16'(value) << (16 - INPUT_BITS);

  // segment and position within it, scaled to 13 bits
  always_comb begin
    segment = 4'd0;
    fraction = {level[4:0], 8'b0};
    if (level[15:13] != 3'b000) begin
      segment = {1'b1, level[15:13]};
      fraction = level[12:0];
    end else begin
      for (int bit_index = 5; bit_index <= 12; bit_index++) begin
        if (level[bit_index]) begin
          segment = 4'(bit_index - 4);
          fraction = 13'(level & ((16'd1 << bit_index) - 16'd1)) << (13 - bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    low_knot <= knot[segment];
    high_knot <= knot[segment + 5'd1];
    fraction_2 <= fraction;
  end

  always_ff @(posedge clk) begin
    step <= signed'({1'b0, high_knot}) - signed'({1'b0, low_knot});
    rounded_low <= {1'b0, low_knot} + 13'd2;
    fraction_3 <= fraction_2;
  end

  // product split in two halves to fit the clock
  always_ff @(posedge clk) begin
    upper_product <= step * signed'({1'b0, fraction_3[12:7]});
    lower_product <= step * signed'({1'b0, fraction_3[6:0]});
    rounded_low_4 <= rounded_low;
  end

  assign sum = signed'({2'b00, rounded_low_4, 13'b0}) + (28'(upper_product) <<< 7) + 28'(lower_product);

  always_ff @(posedge clk) begin
    rounded <= sum[25:13];
  end

  // (e + 2) >> 2, clipped to 1023
  always_ff @(posedge clk) begin
    if (rounded[12]) begin
      code <= 10'd1023;
    end else begin
      code <= rounded[11:2];
    end
  end

endmodule
