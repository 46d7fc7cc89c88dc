`timescale 1ns/1ps

module gate_tb;

  localparam int LANES = 4;
  localparam int PIXEL_BITS = 30 * LANES;
  localparam int WORD_BITS = PIXEL_BITS + 1;
  localparam real CORE_PERIOD_NS = 7.8125;
  localparam real RING_HALF_NS = 18.5185;
  localparam real RESET_NS = 400.0;
  localparam real RESET_MIN_NS = 160.0;
  localparam int LATENCY = 20;
  localparam int PIXEL_CAPACITY = 1 << 15;
  localparam int FRAME_CAPACITY = 16;
  localparam int RING_CAPACITY = 1024;
  localparam int MV_CAPACITY = 4096;
  localparam int POLL_LIMIT = 200;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] UPDATE = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] FRAME_COUNT = 16'h0003;
  localparam logic [15:0] WIDTH = 16'h0010;
  localparam logic [15:0] HEIGHT = 16'h0011;
  localparam logic [7:0] DISPLAY_OFF = 8'h04;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic rx_valid = 1'b0;
  logic rx_frame_start = 1'b0;
  logic [PIXEL_BITS-1:0] rx_pixel = '0;
  logic mv_valid = 1'b0;
  logic [15:0] mv_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire front_valid;
  wire front_frame_start;
  wire [PIXEL_BITS-1:0] front_pixel;
  wire back_valid;
  wire back_frame_start;
  wire [9:0] back_pixel;
  wire mv_ready;
  wire ring_out_frame;
  wire [7:0] ring_out_data;
  wire [16:0] scan_out;

  lde dut (.*);

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #11.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // run control

  string test = "four_state";
  string folder = "tests/cases/workload/";
  string vcd = "";
  int window_clocks = 4096;
  int errors = 0;
  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("GATE FAIL %0.1f ns: %s", $realtime, message);
  endtask

  task automatic core_wait(input int clocks);
    repeat (clocks) @(negedge core_clk);
  endtask

  task automatic finish_run(input string name);
    if (errors == 0) begin
      $display("%s PASS", name);
    end else begin
      $display("%s FAIL: %0d errors", name, errors);
      $error("%s failed", name);
    end
    $finish;
  endtask

  // ring host, sending and reading on the falling edge

  logic [8:0] ring_queue [$];
  int packets_sent = 0;
  int packets_returned = 0;
  int packets_unacknowledged = 0;
  int return_position = 4;
  logic [7:0] return_data [$];

  always @(negedge ring_clk) begin
    if (ring_queue.size() != 0)
      {ring_in_frame, ring_in_data} <= ring_queue.pop_front();
    else
      {ring_in_frame, ring_in_data} <= 9'h000;
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && core_rst_n && ring_out_frame === 1'b1) begin
      return_position = 1;
      if (ring_out_data[6] !== 1'b1)
        packets_unacknowledged++;
    end else if (return_position < 4) begin
      if (return_position == 3) begin
        return_data.push_back(ring_out_data);
        packets_returned++;
      end
      return_position++;
    end
  end

  task automatic ring_send(input bit write, input logic [15:0] address, input logic [7:0] data);
    ring_queue.push_back({1'b1, write, 7'h00});
    ring_queue.push_back({1'b0, address[15:8]});
    ring_queue.push_back({1'b0, address[7:0]});
    ring_queue.push_back({1'b0, data});
    packets_sent++;
  endtask

  task automatic ring_settle();
    int clocks;
    clocks = 0;
    while (packets_returned < packets_sent && clocks < 100000) begin
      @(negedge ring_clk);
      clocks++;
    end
    if (packets_returned < packets_sent)
      fail($sformatf("%0d ring packets never came back", packets_sent - packets_returned));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [7:0] data);
    ring_settle();
    return_data.delete();
    ring_send(1'b0, address, 8'h00);
    ring_settle();
    data = return_data.size() != 0 ? return_data[$] : 8'hxx;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [7:0] data);
    ring_send(1'b1, address, data);
  endtask

  // the update is taken at once while no frame start has been seen, else at the next one
  task automatic update_wait();
    logic [7:0] value;
    int polls;
    ring_settle();
    polls = 0;
    do begin
      ring_read(UPDATE, value);
      polls++;
    end while (value !== 8'h00 && polls < POLL_LIMIT);
    if (value !== 8'h00)
      fail($sformatf("UPDATE still reads %h", value));
  endtask

  task automatic status_wait(input logic [7:0] expected, input string what);
    logic [7:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read(STATUS, value);
      polls++;
      core_wait(64);
    end while (value !== expected && polls < POLL_LIMIT);
    if (value !== expected)
      fail($sformatf("STATUS reads %h, not %h, %s", value, expected, what));
  endtask

  // pixel driver

  logic [WORD_BITS-1:0] rx_queue [$];
  longint valid_sent = 0;

  always @(negedge core_clk) begin
    logic [WORD_BITS-1:0] word;
    if (rx_queue.size() != 0) begin
      word = rx_queue.pop_front();
      rx_valid <= 1'b1;
      rx_frame_start <= word[PIXEL_BITS];
      rx_pixel <= word[PIXEL_BITS-1:0];
      valid_sent++;
    end else begin
      rx_valid <= 1'b0;
      rx_frame_start <= 1'b0;
      rx_pixel <= '0;
    end
  end

  task automatic rx_drain();
    while (rx_queue.size() != 0)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // vector stream driver; a word is taken when ready was high ahead of the edge

  logic [15:0] mv_queue [$];
  bit mv_ready_seen = 1'b0;
  int mv_taken = 0;

  always @(negedge core_clk) begin
    if (mv_valid && mv_ready_seen) begin
      void'(mv_queue.pop_front());
      mv_taken++;
    end
    mv_ready_seen = mv_ready === 1'b1;
    if (mv_queue.size() != 0) begin
      mv_valid <= 1'b1;
      mv_data <= mv_queue[0];
    end else begin
      mv_valid <= 1'b0;
      mv_data <= '0;
    end
  end

  // output monitor

  logic [WORD_BITS-1:0] front_expected [PIXEL_CAPACITY];
  logic [10:0] back_expected [PIXEL_CAPACITY];
  int front_expected_count = 0;
  int back_expected_count = 0;
  int front_seen = 0;
  int back_seen = 0;
  int front_mismatches = 0;
  int back_mismatches = 0;
  bit compare_outputs = 1'b0;
  bit outputs_quiet = 1'b0;
  int data_unknown = 0;

  always @(negedge core_clk) begin
    if (front_valid === 1'b1) begin
      if (compare_outputs && front_seen < front_expected_count
          && {front_frame_start, front_pixel} !== front_expected[front_seen]) begin
        front_mismatches++;
        if (front_mismatches <= 5)
          fail($sformatf("front word %0d is %h, expected %h", front_seen,
                         {front_frame_start, front_pixel}, front_expected[front_seen]));
      end
      if ($isunknown(front_pixel))
        data_unknown++;
      front_seen++;
    end
    if (back_valid === 1'b1) begin
      if (compare_outputs && back_seen < back_expected_count
          && {back_frame_start, back_pixel} !== back_expected[back_seen]) begin
        back_mismatches++;
        if (back_mismatches <= 5)
          fail($sformatf("back word %0d is %h, expected %h", back_seen,
                         {back_frame_start, back_pixel}, back_expected[back_seen]));
      end
      if ($isunknown(back_pixel))
        data_unknown++;
      back_seen++;
    end
    if (outputs_quiet && (front_valid !== 1'b0 || back_valid !== 1'b0))
      fail($sformatf("output while the block should be idle: front_valid %b back_valid %b",
                     front_valid, back_valid));
  end

  // no control output may be unknown once the resets have acted; scan_out is free in functional mode

  bit control_armed = 1'b0;
  int control_unknown = 0;

  task automatic check_controls(input string edge_name);
    if ($isunknown({front_valid, front_frame_start, back_valid, back_frame_start, mv_ready, ring_out_frame})) begin
      control_unknown++;
      if (control_unknown <= 10)
        fail($sformatf("unknown control output at the %s edge: front_valid %b front_frame_start %b back_valid %b back_frame_start %b mv_ready %b ring_out_frame %b",
                       edge_name, front_valid, front_frame_start, back_valid, back_frame_start, mv_ready,
                       ring_out_frame));
    end
  endtask

  always @(negedge core_clk)
    if (control_armed)
      check_controls("core");

  always @(negedge ring_clk)
    if (control_armed)
      check_controls("ring");

  // both resets together, longer than the minimum, with both clocks running

  task automatic reset_both();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    control_armed = 1'b1;
    #(RESET_NS - RESET_MIN_NS);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_wait(16);
  endtask

  // the four-state run: a small frame programmed over the ring, from an unknown start

  task automatic run_four_state();
    logic [7:0] value;
    int words;
    reset_both();

    ring_write(WIDTH, 8'd2);
    ring_write(HEIGHT, 8'd4);
    ring_write(HEIGHT + 16'd1, 8'd0);
    ring_write(CONTROL, 8'h03);
    ring_write(UPDATE, 8'h01);
    update_wait();
    ring_read(FRAME_COUNT, value);
    if (value !== 8'h00)
      fail($sformatf("FRAME_COUNT reads %h after the reset", value));

    mv_queue.push_back(16'h8000);
    for (int i = 0; i < 510; i++)
      mv_queue.push_back({8'($urandom_range(0, 2)), 8'($urandom_range(0, 2))});

    // two lines of 2 blocks are 16 clocks each at four lanes; four lines a frame
    words = 64;
    for (int frame = 0; frame < 3; frame++) begin
      for (int i = 0; i < words; i++) begin
        logic [PIXEL_BITS-1:0] pixels;
        for (int lane = 0; lane < 3 * LANES; lane++)
          pixels[10*lane +: 10] = 10'($urandom);
        rx_queue.push_back({i == 0, pixels});
      end
      rx_drain();
      core_wait(600);
    end
    ring_read(FRAME_COUNT, value);
    if (value !== 8'h03)
      fail($sformatf("FRAME_COUNT reads %h after three frames", value));

    if (front_seen != 3 * words)
      fail($sformatf("%0d front output clocks for %0d valid input clocks", front_seen, 3 * words));
    if (back_seen != 3 * words)
      fail($sformatf("%0d back output clocks, expected one on each of the %0d valid clocks", back_seen, 3 * words));
    if (mv_taken != 511)
      fail($sformatf("%0d of 511 vector words taken", mv_taken));
    if (packets_unacknowledged != 0)
      fail($sformatf("%0d ring packets came back without the acknowledge", packets_unacknowledged));
    $display("four-state: %0d front and %0d back output clocks, %0d vector words, %0d ring packets",
             front_seen, back_seen, mv_taken, packets_returned);
    $display("four-state: %0d control samples unknown, %0d output clocks with unknown pixel data",
             control_unknown, data_unknown);
    finish_run("FOUR STATE");
  endtask

  // the workload case of the model: pixels, ring writes and vectors by frame, with the expected outputs

  logic [31:0] case_info [8];
  logic [63:0] case_frames [FRAME_CAPACITY];
  logic [WORD_BITS-1:0] case_pixels [PIXEL_CAPACITY];
  logic [31:0] case_ring [RING_CAPACITY];
  logic [23:0] case_vectors [MV_CAPACITY];
  int frame_first [FRAME_CAPACITY + 1];
  int frame_count;
  int ring_count;
  int vector_count;
  int frame_started = 0;

  task automatic load_case();
    int words;
    int frame;
    $readmemh({folder, "info.hex"}, case_info);
    if ($isunknown(case_info[0]) || case_info[0] != LANES) begin
      fail($sformatf("case %s is not a %0d-lane case", folder, LANES));
      finish_run("GATE RUN");
    end
    frame_count = int'(case_info[3]);
    words = int'(case_info[4]);
    ring_count = int'(case_info[7]);
    $readmemh({folder, "frames.hex"}, case_frames, 0, frame_count - 1);
    $readmemh({folder, "pix.hex"}, case_pixels, 0, words - 1);
    $readmemh({folder, "front.hex"}, front_expected, 0, int'(case_info[5]) - 1);
    $readmemh({folder, "back.hex"}, back_expected, 0, int'(case_info[6]) - 1);
    if (ring_count > 0)
      $readmemh({folder, "ring.hex"}, case_ring, 0, ring_count - 1);
    front_expected_count = int'(case_info[5]);
    back_expected_count = int'(case_info[6]);
    vector_count = 0;
    for (int i = 0; i < MV_CAPACITY; i++)
      case_vectors[i] = 'x;
    $readmemh({folder, "mv.hex"}, case_vectors);
    while (vector_count < MV_CAPACITY && !$isunknown(case_vectors[vector_count]))
      vector_count++;
    frame = 0;
    for (int i = 0; i < words; i++) begin
      if (case_pixels[i][PIXEL_BITS]) begin
        frame_first[frame] = i;
        frame++;
      end
    end
    frame_first[frame] = words;
    if (frame != frame_count) begin
      fail($sformatf("case %s holds %0d frame starts for %0d frames", folder, frame, frame_count));
      finish_run("GATE RUN");
    end
  endtask

  task automatic case_writes(input int frame);
    for (int i = 0; i < ring_count; i++)
      if (int'(case_ring[i][31:24]) == frame)
        ring_write(case_ring[i][23:8], case_ring[i][7:0]);
  endtask

  task automatic case_frame_pixels(input int frame);
    for (int i = frame_first[frame]; i < frame_first[frame + 1]; i++)
      rx_queue.push_back(case_pixels[i]);
  endtask

  // vectors of a frame are offered once its first pixel has gone out
  always @(negedge core_clk)
    if (rx_valid && rx_frame_start)
      frame_started++;

  initial begin
    int next_vector;
    next_vector = 0;
    forever begin
      @(negedge core_clk);
      while (next_vector < vector_count && int'(case_vectors[next_vector][23:16]) < frame_started) begin
        mv_queue.push_back(case_vectors[next_vector][15:0]);
        next_vector++;
      end
    end
  end

  task automatic case_start();
    load_case();
    reset_both();
    compare_outputs = 1'b1;
    case_writes(0);
    update_wait();
  endtask

  // frames play back to back with the case's gaps; the writes for the next frame go out during this one
  task automatic case_play(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      ring_settle();
      core_wait(int'(case_frames[frame][55:32]));
      case_frame_pixels(frame);
      case_writes(frame + 1);
      rx_drain();
    end
  endtask

  task automatic window_open();
    $dumpfile(vcd);
    $dumpvars(2, dut);
    $display("window from %0.1f ns, core clock %0d", $realtime, core_cycle);
  endtask

  // the run ends with the window, so the activity file holds exactly the window
  task automatic window_close();
    $display("window to %0.1f ns, core clock %0d", $realtime, core_cycle);
    $dumpflush;
  endtask

  task automatic check_case_outputs(input int frames);
    int expected;
    expected = frame_first[frames];
    if (front_seen != expected)
      fail($sformatf("%0d front output clocks for the %0d valid input clocks of %0d frames",
                     front_seen, expected, frames));
    $display("outputs: %0d front and %0d back words compared with the model, %0d and %0d differ",
             front_seen, back_seen, front_mismatches, back_mismatches);
  endtask

  // full load: the active part of frame 2, a steady frame of moving content
  task automatic run_workload();
    case_start();
    case_play(0, 1);
    ring_settle();
    core_wait(int'(case_frames[2][55:32]));
    case_frame_pixels(2);
    case_writes(3);
    @(negedge core_clk);
    window_open();
    rx_drain();
    core_wait(LATENCY);
    window_close();
    check_case_outputs(3);
    finish_run("WORKLOAD");
  endtask

  // idle by absence: two frames set the frame period, then the input stops
  task automatic run_idle();
    case_start();
    case_play(0, 1);
    core_wait(LATENCY + 16);
    check_case_outputs(2);
    status_wait(8'h01, "after a frame period without input");
    ring_settle();
    core_wait(64);
    outputs_quiet = 1'b1;
    window_open();
    core_wait(window_clocks);
    window_close();
    finish_run("IDLE");
  endtask

  // display off while the input goes on, as in the display-off audio mode
  task automatic run_display_off();
    logic [7:0] control;
    case_start();
    control = 8'h01;
    for (int i = 0; i < ring_count; i++)
      if (case_ring[i][23:8] == CONTROL)
        control = case_ring[i][7:0];
    case_play(0, 0);
    ring_settle();
    core_wait(int'(case_frames[1][55:32]));
    case_frame_pixels(1);
    ring_write(CONTROL, control | DISPLAY_OFF);
    ring_write(UPDATE, 8'h01);
    rx_drain();
    core_wait(LATENCY + 1);
    compare_outputs = 1'b0;
    fork
      forever begin
        core_wait(int'(case_frames[2][55:32]));
        for (int frame = 2; frame < frame_count; frame++)
          case_frame_pixels(frame);
        rx_drain();
      end
    join_none
    status_wait(8'h01, "with display off");
    ring_settle();
    core_wait(64);
    outputs_quiet = 1'b1;
    window_open();
    core_wait(window_clocks);
    window_close();
    finish_run("DISPLAY OFF");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", folder));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("window_clocks=%d", window_clocks));
    if (test != "four_state" && vcd == "") begin
      fail("no +vcd= file for the activity window");
      finish_run("GATE RUN");
    end
    case (test)
      "four_state": run_four_state();
      "workload": run_workload();
      "idle": run_idle();
      "display_off": run_display_off();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run("GATE RUN");
      end
    endcase
  end

  initial begin
    #(20_000_000.0);
    fail("watchdog: the run took longer than 20 ms of simulated time");
    finish_run("GATE RUN");
  end

endmodule
