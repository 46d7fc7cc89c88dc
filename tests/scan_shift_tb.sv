`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;

  `include "chains.svh"

  localparam int CLOCKS = 3 * LONGEST;

  logic core_clk = 1'b1;
  logic ring_clk = 1'b1;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_frame_start = 1'b0;
  logic [119:0] rx_pixel = '0;
  logic mv_valid = 1'b0;
  logic [15:0] mv_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  wire front_valid;
  wire front_frame_start;
  wire [119:0] front_pixel;
  wire back_valid;
  wire back_frame_start;
  wire [9:0] back_pixel;
  wire mv_ready;
  wire ring_out_frame;
  wire [7:0] ring_out_data;
  wire [16:0] scan_out;

  lde dut (.*);

  // both shift clocks in phase, starting high so that the first edge is a falling one
  always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  bit pattern [CHAINS][CLOCKS];
  int errors = 0;
  int checked = 0;
  logic [31:0] state = 32'h1b873593;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("SCAN FAIL %0t ns: %s", $time, message);
  endtask

  // after shift clock i a flop at position k holds the bit sent on clock i - k
  task automatic expect_flop(input int chain, input int position, input bit inverted, input int clock,
                             input logic value);
    logic expected;
    expected = pattern[chain][clock - position] ^ inverted;
    checked++;
    if (value !== expected)
      fail($sformatf("chain %0d flop %0d holds %b after shift clock %0d, expected %b",
                     chain, position, value, clock, expected));
  endtask

  // the second third sends the complement of the first, so every flop holds both values
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      for (int clock = 0; clock < CLOCKS; clock++)
        pattern[chain][clock] = clock >= LONGEST && clock < 2 * LONGEST
                              ? !pattern[chain][clock - LONGEST] : next_bit();
  end

  int out_checked [CHAINS];

  // the reset ports stay asserted, since shift mode must hold every internal reset inactive
  initial begin
    for (int clock = 0; clock < CLOCKS; clock++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][clock];
      @(posedge core_clk);
      #(SHIFT_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock >= LENGTH[chain] - 1) begin
          if (scan_out[chain] !== (pattern[chain][clock - LENGTH[chain] + 1] ^ OUT_INVERTED[chain]))
            fail($sformatf("chain %0d scan_out %b after shift clock %0d, expected bit %0d of the pattern",
                           chain, scan_out[chain], clock, clock - LENGTH[chain] + 1));
          out_checked[chain]++;
        end else if (clock == LENGTH[chain] - 2 && scan_out[chain] !== 1'bx) begin
          fail($sformatf("chain %0d scan_out is %b after %0d clocks, before the first bit can arrive",
                         chain, scan_out[chain], clock + 1));
        end
      end
      if (clock == LONGEST - 1 || clock == 2 * LONGEST - 1)
        check_flops(clock);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d scan_out bits checked", chain, LENGTH[chain], out_checked[chain]);
    $display("%0d flop values checked", checked);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
