module lde_decode
  import lde_pkg::*;
(
  input  logic                    clk,
  input  logic [9:0]              code,
  input  logic [KNOTS-1:0][15:0]  knot,
  output logic [15:0]             level
);

  logic [3:0] segment;
  logic [6:0] fraction;

  logic [15:0] low_knot;
  logic [15:0] high_knot;
  logic [6:0] fraction_2;

  logic signed [16:0] step;
  logic [15:0] low_3;
  logic [6:0] fraction_3;

  logic signed [19:0] upper_product;
  logic signed [20:0] lower_product;
  logic [15:0] low_4;

  logic signed [24:0] sum;

  // segment and position within it, scaled to 7 bits
  always_comb begin
    if (code[9]) begin
      segment = {2'b11, code[8:7]};
      fraction = code[6:0];
    end else if (code[8:7] != 2'b00) begin
      segment = {1'b0, code[8:6]} + 4'd4;
      fraction = {code[5:0], 1'b0};
    end else if (code[6]) begin
      segment = 4'd5;
      fraction = {code[5:0], 1'b0};
    end else if (code[5]) begin
      segment = 4'd4;
      fraction = {code[4:0], 2'b0};
    end else if (code[4]) begin
      segment = 4'd3;
      fraction = {code[3:0], 3'b0};
    end else if (code[3]) begin
      segment = 4'd2;
      fraction = {code[2:0], 4'b0};
    end else begin
      segment = {3'b000, code[2]};
      fraction = {code[1:0], 5'b0};
    end
  end

  always_ff @(posedge clk) begin
    low_knot <= knot[segment];
    high_knot <= knot[segment + 5'd1];
    fraction_2 <= fraction;
  end

  always_ff @(posedge clk) begin
    step <= signed'({1'b0, high_knot}) - signed'({1'b0, low_knot});
    low_3 <= low_knot;
    fraction_3 <= fraction_2;
  end

  // product split in two halves to fit the clock
  always_ff @(posedge clk) begin
    upper_product <= step * signed'({1'b0, fraction_3[6:4]});
    lower_product <= step * signed'({1'b0, fraction_3[3:0]});
    low_4 <= low_3;
  end

  assign sum = signed'({2'b00, low_4, 7'b0}) + (25'(upper_product) <<< 4) + 25'(lower_product);

  always_ff @(posedge clk) begin
    level <= sum[22:7];
  end

endmodule
