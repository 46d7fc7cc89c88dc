module lde_lane
  import lde_pkg::*;
(
  input  logic                    clk,
  input  logic [29:0]             pixel,
  input  logic [5:0]              phase,
  input  logic [11:0]             low_level,
  input  logic signed [12:0]      level_step,
  input  logic                    full,
  input  logic [KNOTS-1:0][15:0]  decode_knot,
  input  logic [KNOTS-1:0][11:0]  front_knot,
  output logic [15:0]             peak,
  output logic [29:0]             front
);

  // color latency from decode output to the multiply, matching the reciprocal
  localparam int WAIT = 5;

  logic [2:0][15:0] linear;
  logic [2:0][15:0] linear_wait [WAIT];

  logic signed [18:0] weighted_step;
  logic [11:0] low_level_2;
  logic full_2;
  logic signed [13:0] interpolated;
  logic [11:0] back_level;

  logic [17:0] reciprocal;
  logic [3:0] shift;

  logic [2:0][24:0] upper_product;
  logic [2:0][24:0] lower_product;
  logic [3:0] shift_11;
  logic [2:0][33:0] product;
  logic [3:0] shift_12;
  logic [2:0][44:0] shifted;
  logic [2:0][27:0] scaled;
  logic [2:0][15:0] clipped;

  // decode
  for (genvar channel = 0; channel < 3; channel++) begin : g_decode
    lde_decode u_decode (
      .clk   (clk),
      .code  (pixel[10*channel +: 10]),
      .knot  (decode_knot),
      .level (linear[channel])
    );
  end

  // peak
  always_ff @(posedge clk) begin
    if (linear[2] >= linear[1] && linear[2] >= linear[0]) begin
      peak <= linear[2];
    end else if (linear[1] >= linear[0]) begin
      peak <= linear[1];
    end else begin
      peak <= linear[0];
    end
  end

  // back level at this pixel
  always_ff @(posedge clk) begin
    weighted_step <= level_step * signed'({1'b0, phase}) + 19'sd32;
    low_level_2 <= low_level;
    full_2 <= full;
  end

  assign interpolated = signed'({2'b00, low_level_2}) + 14'(weighted_step >>> 6);

  always_ff @(posedge clk) begin
    if (full_2) begin
      back_level <= 12'(FULL_LEVEL);
    end else begin
      back_level <= interpolated[11:0];
    end
  end

  lde_recip u_recip (
    .clk        (clk),
    .level      (back_level),
    .reciprocal (reciprocal),
    .shift      (shift)
  );

  // wait for the reciprocal
  always_ff @(posedge clk) begin
    linear_wait[0] <= linear;
    for (int stage = 1; stage < WAIT; stage++) begin
      linear_wait[stage] <= linear_wait[stage - 1];
    end
  end

  // scale by the reciprocal, product in two halves
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      upper_product[channel] <= linear_wait[WAIT - 1][channel] * reciprocal[17:9];
      lower_product[channel] <= linear_wait[WAIT - 1][channel] * reciprocal[8:0];
    end
    shift_11 <= shift;
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      product[channel] <= {upper_product[channel], 9'b0} + 34'(lower_product[channel]);
    end
    shift_12 <= shift_11;
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      shifted[channel] = 45'(product[channel]) << shift_12;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      scaled[channel] <= shifted[channel][44:17];
    end
  end

  // clip at full scale
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (scaled[channel][27:16] != 12'd0) begin
        clipped[channel] <= 16'hffff;
      end else begin
        clipped[channel] <= scaled[channel][15:0];
      end
    end
  end

  // front gamma
  for (genvar channel = 0; channel < 3; channel++) begin : g_encode
    lde_encode #(
      .INPUT_BITS (16)
    ) u_encode (
      .clk   (clk),
      .value (clipped[channel]),
      .knot  (front_knot),
      .code  (front[10*channel +: 10])
    );
  end

endmodule
