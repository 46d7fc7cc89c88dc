module lde_recip (
  input  logic        clk,
  input  logic [11:0] level,
  output logic [17:0] reciprocal,
  output logic [3:0]  shift
);

  // quotient bits resolved before each divider stage, 3 a stage
  localparam int STAGES = 6;
  localparam int DONE [STAGES+1] = '{0, 3, 6, 9, 12, 15, 17};

  logic [3:0] leading_zeros;
  logic [11:0] normalized;

  logic [10:0] divisor [STAGES];
  logic [11:0] remainder [STAGES];
  logic [16:0] quotient [STAGES+1];
  logic [3:0] stage_shift [STAGES+1];

  // normalize
  always_comb begin
    leading_zeros = 4'd11;
    for (int bit_index = 0; bit_index <= 11; bit_index++) begin
      if (level[bit_index]) begin
        leading_zeros = 4'(11 - bit_index);
      end
    end
  end

  assign normalized = level << leading_zeros;

  // quotient bit 17 is always 1 and leaves 4095 - bn
  always_ff @(posedge clk) begin
    divisor[0] <= normalized[10:0];
    remainder[0] <= {1'b0, ~normalized[10:0]};
    stage_shift[0] <= leading_zeros;
  end

  assign quotient[0] = '0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [11:0] next_remainder;
    logic [16:0] next_quotient;

    always_comb begin
      logic [12:0] doubled;
      logic [12:0] difference;
      next_remainder = remainder[stage];
      next_quotient = quotient[stage];
      for (int step = DONE[stage]; step < DONE[stage + 1]; step++) begin
        doubled = {next_remainder, 1'b0};
        difference = doubled - {2'b01, divisor[stage]};
        next_quotient[16 - step] = ~difference[12];
        if (!difference[12]) begin
          next_remainder = difference[11:0];
        end else begin
          next_remainder = doubled[11:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      quotient[stage + 1][16 -: DONE[stage + 1]] <= next_quotient[16 -: DONE[stage + 1]];
      stage_shift[stage + 1] <= stage_shift[stage];
    end

    if (stage < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        divisor[stage + 1] <= divisor[stage];
        remainder[stage + 1] <= next_remainder;
      end
    end
  end

  assign reciprocal = {1'b1, quotient[STAGES]};
  assign shift = stage_shift[STAGES];

endmodule
