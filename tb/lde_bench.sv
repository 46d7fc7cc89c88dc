module lde_bench #(
  parameter int LANES = 4
) (
  output logic                core_clk,
  output logic                core_rst_n,
  output logic                ring_clk,
  output logic                ring_rst_n,
  output logic                rx_valid,
  output logic                rx_frame_start,
  output logic [30*LANES-1:0] rx_pixel,
  input  logic                front_valid,
  input  logic                front_frame_start,
  input  logic [30*LANES-1:0] front_pixel,
  input  logic                back_valid,
  input  logic                back_frame_start,
  input  logic [9:0]          back_pixel,
  output logic                mv_valid,
  output logic [15:0]         mv_data,
  input  logic                mv_ready,
  output logic                ring_in_frame,
  output logic [7:0]          ring_in_data,
  input  logic                ring_out_frame,
  input  logic [7:0]          ring_out_data,
  output logic                scan_en,
  output logic [16:0]         scan_in,
  input  logic [16:0]         scan_out
);

  localparam int PIXEL_BITS = 30 * LANES;
  localparam int WORD_BITS = PIXEL_BITS + 1;
  localparam int LATENCY = 20;
  localparam int PIXEL_CAPACITY = 1 << 17;
  localparam int FRAME_CAPACITY = 256;
  localparam int RING_CAPACITY = 4096;
  localparam int MV_CAPACITY = 1 << 15;
  localparam int PACKET_SLOTS = 4096;
  localparam int NO_PERIOD = 1 << 22;
  localparam real RING_HALF_NS = 18.5185;
  localparam real RESET_MIN_NS = 160.0;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] UPDATE = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] FRAME_COUNT = 16'h0003;
  localparam logic [15:0] OVERRUN_COUNT = 16'h0004;
  localparam logic [15:0] GEOMETRY_ERRORS = 16'h0005;
  localparam logic [15:0] WIDTH = 16'h0010;
  localparam logic [15:0] HEIGHT = 16'h0011;
  localparam logic [15:0] DECODE_KNOT = 16'h0100;
  localparam logic [15:0] FRONT_KNOT = 16'h0140;
  localparam logic [15:0] BACK_KNOT = 16'h0180;
  localparam logic [15:0] REGISTER_END = 16'h0200;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [PIXEL_BITS-1:0] pixels_t;

  // run control

  string test_name;
  string step = "start";
  int unsigned seed;
  real core_period_ns;
  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, step, message);
    else if (errors == 41)
      $display("BENCH FAIL further failures are counted but not shown");
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in test %s", errors, test_name);
    $finish;
  endtask

  function automatic pixels_t random_pixels();
    pixels_t value;
    for (int i = 0; i < PIXEL_BITS; i += 30)
      value[i +: 30] = 30'($urandom);
    return value;
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.8125;
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(11.3);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // main-thread steps land just after the edge so that every driver has already run
  task automatic core_tick();
    @(negedge core_clk);
    #(0.01);
  endtask

  task automatic core_wait(input int clocks);
    repeat (clocks) core_tick();
  endtask

  task automatic ring_tick();
    @(negedge ring_clk);
    #(0.01);
  endtask

  task automatic ring_wait_clocks(input int clocks);
    repeat (clocks) ring_tick();
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(negedge core_clk)
    scan_in <= 17'($urandom);

  // register map

  int decode_reset [17] = '{0, 0, 2, 7, 32, 147, 676, 1648, 3104, 5072, 7574, 10632, 14263,
                            23303, 34802, 48853, 65535};
  int gamma_reset [17] = '{0, 128, 175, 240, 329, 451, 618, 847, 1160, 1590, 2179, 2620, 2986,
                           3305, 3590, 3851, 4092};

  function automatic bit reg_mapped(input logic [15:0] address);
    return address <= GEOMETRY_ERRORS
        || (address >= 16'h0010 && address <= 16'h0012)
        || (address >= 16'h0020 && address <= 16'h0026)
        || (address >= 16'h0030 && address <= 16'h0034)
        || address == 16'h0038 || address == 16'h0039
        || (address >= 16'h0100 && address <= 16'h0121)
        || (address >= 16'h0140 && address <= 16'h0161)
        || (address >= 16'h0180 && address <= 16'h01a1);
  endfunction

  // bits that a write stores and a read returns, for the plain read-write registers
  function automatic logic [7:0] reg_mask(input logic [15:0] address);
    if (address == CONTROL)
      return 8'h07;
    if (address == 16'h0012 || address == 16'h0022 || address == 16'h0024 || address == 16'h0039)
      return 8'h0f;
    if (address == 16'h0010 || address == 16'h0011 || address == 16'h0020 || address == 16'h0021
        || address == 16'h0023 || address == 16'h0038)
      return 8'hff;
    if (address >= 16'h0030 && address <= 16'h0034)
      return 8'hff;
    if (address >= 16'h0100 && address <= 16'h0121)
      return 8'hff;
    if ((address >= 16'h0140 && address <= 16'h0161) || (address >= 16'h0180 && address <= 16'h01a1))
      return address[0] ? 8'h0f : 8'hff;
    return 8'h00;
  endfunction

  function automatic logic [7:0] reg_reset(input logic [15:0] address);
    int knot;
    case (address)
      16'h0000: return 8'h01;
      16'h0010: return 8'd120;
      16'h0011: return 8'h70;
      16'h0012: return 8'h08;
      16'h0020: return 8'd64;
      16'h0021: return 8'd16;
      16'h0022: return 8'd4;
      16'h0024: return 8'h01;
      16'h0030: return 8'd60;
      16'h0031: return 8'd50;
      16'h0032: return 8'd30;
      16'h0033: return 8'd14;
      16'h0034: return 8'd4;
      16'h0038: return 8'd32;
      default: ;
    endcase
    if (address >= 16'h0100 && address <= 16'h0121) begin
      knot = int'(address - 16'h0100) >> 1;
      return address[0] ? 8'(decode_reset[knot] >> 8) : 8'(decode_reset[knot]);
    end
    if (address >= 16'h0140 && address <= 16'h0161) begin
      knot = int'(address - 16'h0140) >> 1;
      return address[0] ? 8'(gamma_reset[knot] >> 8) : 8'(gamma_reset[knot]);
    end
    if (address >= 16'h0180 && address <= 16'h01a1) begin
      knot = int'(address - 16'h0180) >> 1;
      return address[0] ? 8'(gamma_reset[knot] >> 8) : 8'(gamma_reset[knot]);
    end
    return 8'h00;
  endfunction

  function automatic int width_used(input logic [7:0] value);
    if (value == 0)
      return 1;
    if (value > 120)
      return 120;
    return int'(value);
  endfunction

  function automatic int height_used(input logic [7:0] low, input logic [7:0] high);
    int value;
    value = int'({high[3:0], low}) & ~1;
    if (value < 2)
      return 2;
    if (value > 2160)
      return 2160;
    return value;
  endfunction

  // pass bound of the specification, in clocks after the frame's last valid clock
  function automatic int pass_bound(input int width, input int height);
    return 3 * width * ((height + 31) / 32) + 400;
  endfunction

  // table evaluation for frames with the back level at full scale

  int knot_decode [3][17];
  int knot_front [3][17];
  int knot_back [3][17];
  logic [9:0] front_table [3][1024];
  logic [9:0] back_full [3];

  function automatic int decode_start(input int segment);
    if (segment >= 16) return 1024;
    if (segment <= 1) return 4 * segment;
    if (segment <= 5) return 1 << (segment + 1);
    if (segment <= 11) return 128 + 64 * (segment - 6);
    return 512 + 128 * (segment - 12);
  endfunction

  function automatic int decode_shift(input int segment);
    if (segment <= 1) return 2;
    if (segment <= 5) return segment + 1;
    if (segment <= 11) return 6;
    return 7;
  endfunction

  function automatic int front_start(input int segment);
    if (segment >= 16) return 65536;
    if (segment == 0) return 0;
    if (segment == 1) return 32;
    if (segment <= 8) return 1 << (segment + 4);
    return 8192 * (segment - 8);
  endfunction

  function automatic int front_shift(input int segment);
    if (segment <= 1) return 5;
    if (segment <= 8) return segment + 4;
    return 13;
  endfunction

  function automatic int back_start(input int segment);
    if (segment >= 16) return 4096;
    if (segment == 0) return 0;
    if (segment == 1) return 2;
    if (segment <= 8) return 1 << segment;
    return 512 * (segment - 8);
  endfunction

  function automatic int back_shift(input int segment);
    if (segment <= 1) return 1;
    if (segment <= 8) return segment;
    return 9;
  endfunction

  function automatic int gamma_code(input int quarter);
    if (quarter < 0)
      return 0;
    if (((quarter + 2) >> 2) > 1023)
      return 1023;
    return (quarter + 2) >> 2;
  endfunction

  function automatic int decode_level(input int set, input int code);
    int segment;
    segment = 15;
    while (decode_start(segment) > code)
      segment--;
    return knot_decode[set][segment]
         + (((knot_decode[set][segment+1] - knot_decode[set][segment]) * (code - decode_start(segment)))
            >>> decode_shift(segment));
  endfunction

  function automatic int front_code(input int set, input int level);
    int segment;
    segment = 15;
    while (front_start(segment) > level)
      segment--;
    return gamma_code(knot_front[set][segment]
         + (((knot_front[set][segment+1] - knot_front[set][segment]) * (level - front_start(segment)))
            >>> front_shift(segment)));
  endfunction

  function automatic int back_code(input int set, input int level);
    int segment;
    segment = 15;
    while (back_start(segment) > level)
      segment--;
    return gamma_code(knot_back[set][segment]
         + (((knot_back[set][segment+1] - knot_back[set][segment]) * (level - back_start(segment)))
            >>> back_shift(segment)));
  endfunction

  function automatic pixels_t table_front(input int set, input pixels_t pixels);
    pixels_t value;
    for (int channel = 0; channel < 3 * LANES; channel++)
      value[10*channel +: 10] = front_table[set][pixels[10*channel +: 10]];
    return value;
  endfunction

  task automatic build_set(input int set);
    for (int code = 0; code < 1024; code++)
      front_table[set][code] = 10'(front_code(set, decode_level(set, code)));
    back_full[set] = 10'(back_code(set, 4095));
  endtask

  // set 0 is the reset configuration, sets 1 and 2 are the alternates of the reset tests
  task automatic build_tables();
    for (int k = 0; k <= 16; k++) begin
      knot_decode[0][k] = decode_reset[k];
      knot_front[0][k] = gamma_reset[k];
      knot_back[0][k] = gamma_reset[k];
      knot_decode[1][k] = decode_start(k) * 64 > 65535 ? 65535 : decode_start(k) * 64;
      knot_decode[2][k] = 65535 - knot_decode[1][k];
      knot_front[1][k] = (front_start(k) >> 4) > 4092 ? 4092 : (front_start(k) >> 4);
      knot_front[2][k] = 4092 - gamma_reset[k];
      knot_back[1][k] = 200 * k;
      knot_back[2][k] = 4092 - 150 * k;
    end
    for (int set = 0; set < 3; set++)
      build_set(set);
  endtask

  // output monitor

  typedef enum logic [1:0] {OUT_FREE, OUT_CASE, OUT_QUIET, OUT_TABLE} out_mode_t;

  out_mode_t out_mode = OUT_FREE;
  bit monitor_armed = 0;
  bit core_reset_hit = 0;
  bit idle_expected = 0;
  bit mv_high_expected = 0;
  bit measure_on = 0;
  logic [1:0] input_control [64];
  pixels_t input_pixels [64];
  int latency_measured = -1;
  longint front_clocks = 0;
  longint valid_input_clocks = 0;
  longint mv_low_clocks = 0;
  int mv_high_misses = 0;

  word_t front_expected [PIXEL_CAPACITY];
  logic [10:0] back_expected [PIXEL_CAPACITY];
  int front_count = 0;
  int back_count = 0;
  int front_index = 0;
  int back_index = 0;
  int output_frame = -1;
  int output_position = 0;

  int table_allowed = 0;
  int table_candidates = 0;
  int table_last = 0;
  int table_old = 0;
  int table_new = 0;
  bit table_open = 0;
  int table_frames = 0;
  int table_position = 0;

  always @(negedge core_rst_n)
    core_reset_hit = 1'b1;

  task automatic table_close();
    if (table_open) begin
      table_last = table_candidates;
      table_frames++;
      if (table_candidates == (1 << table_new) && table_new != table_old)
        table_allowed = table_allowed & ~(1 << table_old);
    end
    table_open = 1'b0;
  endtask

  // safe frame after a frame that ended early

  // A frame ended early if it gave fewer front clocks than the smallest geometry written since
  // power-on. With tables written since, a safe frame is only known to give one back code and one
  // front code for each input code.
  int least_width = 120;
  int least_height = 2160;
  bit height_low_written [256];
  bit height_high_written [16];
  bit tables_written = 0;
  int early_outputs = 0;
  int early_previous = 0;
  bit early_after = 0;
  int early_misses = 0;
  int early_frames = 0;
  bit early_back_seen = 0;
  logic [9:0] early_back = '0;
  int early_code [1024];

  task automatic least_reset();
    least_width = 120;
    least_height = 2160;
    foreach (height_low_written[i])
      height_low_written[i] = 1'b0;
    foreach (height_high_written[i])
      height_high_written[i] = 1'b0;
    height_low_written[8'(2160)] = 1'b1;
    height_high_written[4'(2160 >> 8)] = 1'b1;
    tables_written = 1'b0;
  endtask

  task automatic least_write(input logic [15:0] address, input logic [7:0] data);
    if (address == WIDTH && width_used(data) < least_width)
      least_width = width_used(data);
    if (address == HEIGHT || address == 16'h0012) begin
      if (address == HEIGHT)
        height_low_written[data] = 1'b1;
      else
        height_high_written[data[3:0]] = 1'b1;
      for (int low = 0; low < 256; low++)
        for (int high = 0; high < 16; high++)
          if (height_low_written[low] && height_high_written[high] && height_used(8'(low), 8'(high)) < least_height)
            least_height = height_used(8'(low), 8'(high));
    end
    if (address >= DECODE_KNOT && address < REGISTER_END && reg_mask(address) != 0
        && (data & reg_mask(address)) != reg_reset(address))
      tables_written = 1'b1;
  endtask

  task automatic early_miss(input int slot_in, input string what);
    early_misses++;
    if (early_misses <= 3)
      fail($sformatf("%s in front clock %0d of a frame after one that ended after %0d front clocks, fewer than the %0d of the smallest geometry written: front %h back %h for input %h, a safe frame gives front %h back %h",
                     what, early_outputs - 1, early_previous, 32 * least_width * least_height / LANES,
                     front_pixel, back_pixel, input_pixels[slot_in], table_front(0, input_pixels[slot_in]),
                     back_full[0]));
  endtask

  task automatic check_after_early_end(input bit in_reset, input int slot_in);
    logic [9:0] code;
    logic [9:0] shown;
    if (in_reset) begin
      early_outputs = 0;
      early_after = 1'b0;
      return;
    end
    if (!front_valid)
      return;
    if (front_frame_start) begin
      early_after = early_outputs > 0 && early_outputs < 32 * least_width * least_height / LANES;
      early_previous = early_outputs;
      early_outputs = 0;
      early_misses = 0;
      early_back_seen = 1'b0;
      if (early_after) begin
        early_frames++;
        foreach (early_code[i])
          early_code[i] = -1;
      end
    end
    early_outputs++;
    if (!early_after)
      return;

    if (!tables_written) begin
      if (front_pixel != table_front(0, input_pixels[slot_in]) || (back_valid && back_pixel != back_full[0]))
        early_miss(slot_in, "not a safe frame");
      return;
    end
    for (int channel = 0; channel < 3 * LANES; channel++) begin
      code = input_pixels[slot_in][10*channel +: 10];
      shown = front_pixel[10*channel +: 10];
      if (early_code[code] < 0)
        early_code[code] = int'(shown);
      else if (early_code[code] != int'(shown))
        early_miss(slot_in, $sformatf("input code %0d gives front codes %0d and %0d", code, early_code[code], shown));
    end
    if (back_valid) begin
      if (!early_back_seen)
        early_back = back_pixel;
      else if (back_pixel != early_back)
        early_miss(slot_in, $sformatf("back codes %0d and %0d", early_back, back_pixel));
      early_back_seen = 1'b1;
    end
  endtask

  task automatic check_outputs(input int slot_now, input int slot_in);
    bit in_reset;
    logic [1:0] source;
    in_reset = !core_rst_n || core_reset_hit;

    if (in_reset && (front_valid || back_valid || mv_ready))
      fail($sformatf("outputs during core reset: front_valid %b back_valid %b mv_ready %b",
                     front_valid, back_valid, mv_ready));
    if (!front_valid && front_pixel != '0)
      fail($sformatf("front_pixel %h while front_valid is low", front_pixel));
    if (!back_valid && back_pixel != '0)
      fail($sformatf("back_pixel %h while back_valid is low", back_pixel));
    if (idle_expected && (front_valid || back_valid || mv_ready))
      fail($sformatf("block reported idle but front_valid %b back_valid %b mv_ready %b",
                     front_valid, back_valid, mv_ready));
    if (mv_high_expected && !in_reset && !mv_ready) begin
      mv_high_misses++;
      if (mv_high_misses <= 3)
        fail("mv_ready low inside a frame that starts after the map passes have ended");
    end
    if (!mv_ready && !in_reset)
      mv_low_clocks++;

    if (measure_on && input_control[slot_now][1])
      valid_input_clocks++;

    if (front_valid) begin
      if (measure_on)
        front_clocks++;
      source = input_control[slot_in];
      if (!source[1])
        fail($sformatf("front output with no valid input %0d clocks before", LATENCY));
      else if (front_frame_start != source[0])
        fail($sformatf("front_frame_start %b but the input %0d clocks before had frame start %b",
                       front_frame_start, LATENCY, source[0]));
      if (front_frame_start && latency_measured < 0) begin
        for (int k = 0; k < 64; k++) begin
          if (input_control[(slot_now - k + 64) % 64] == 2'b11) begin
            latency_measured = k + 1;
            break;
          end
        end
      end
      if (front_frame_start && !(back_valid && back_frame_start))
        fail("front_frame_start without back_valid and back_frame_start in the same clock");
    end
    if (back_valid && !front_valid)
      fail("back_valid without front_valid: back pixels must leave with the front at the same latency");
    if (back_valid && back_frame_start && !front_frame_start)
      fail("back_frame_start away from the front frame start");
    if (LANES == 4 && front_valid && !back_valid)
      fail("front_valid without back_valid: with four lanes every valid clock carries a back pixel");

    case (out_mode)
      OUT_QUIET: begin
        if (front_valid || back_valid)
          fail($sformatf("output from input that the block must not take, %0d clocks after the last frame start was driven",
                         core_cycle - rx_start_last));
      end
      OUT_CASE: begin
        if (front_valid) begin
          if (front_index >= front_count)
            fail($sformatf("front output %0d beyond the %0d expected", front_index, front_count));
          else begin
            if (front_expected[front_index][PIXEL_BITS]) begin
              output_frame++;
              output_position = 0;
            end
            if (LANES == 2 && back_valid != ((output_position / (16 * int'(case_info[1]))) % 2 == 0))
              fail($sformatf("back_valid %b in line %0d of a frame: with two lanes back rows go out in even lines",
                             back_valid, output_position / (16 * int'(case_info[1]))));
            if ({front_frame_start, front_pixel} !== front_expected[front_index])
              fail($sformatf("front word %0d (output frame %0d, clock %0d): got %h expected %h",
                             front_index, output_frame, output_position,
                             {front_frame_start, front_pixel}, front_expected[front_index]));
            output_position++;
          end
          front_index++;
        end
        if (back_valid) begin
          if (back_index >= back_count)
            fail($sformatf("back output %0d beyond the %0d expected", back_index, back_count));
          else if ({back_frame_start, back_pixel} !== back_expected[back_index])
            fail($sformatf("back word %0d: got %h expected %h", back_index,
                           {back_frame_start, back_pixel}, back_expected[back_index]));
          back_index++;
        end
      end
      OUT_TABLE: begin
        if (front_valid) begin
          if (front_frame_start) begin
            table_close();
            table_candidates = table_allowed;
            table_open = 1'b1;
            table_position = 0;
          end
          if (!table_open)
            fail("front output before any frame start");
          else if (table_candidates != 0) begin
            for (int set = 0; set < 3; set++) begin
              if (table_candidates[set]
                  && (front_pixel != table_front(set, input_pixels[slot_in])
                      || back_pixel != back_full[set]))
                table_candidates[set] = 1'b0;
            end
            if (table_candidates == 0)
              fail($sformatf("output clock %0d of a frame agrees with none of the configurations %b still allowed: front %h back %h, input %h, configuration 0 gives %h, 1 gives %h, 2 gives %h",
                             table_position, 3'(table_allowed), front_pixel, back_pixel, input_pixels[slot_in],
                             table_front(0, input_pixels[slot_in]), table_front(1, input_pixels[slot_in]),
                             table_front(2, input_pixels[slot_in])));
          end
          table_position++;
        end
      end
      default: ;
    endcase
  endtask

  always @(negedge core_clk) begin
    int slot_now;
    int slot_in;
    slot_now = int'(core_cycle % 64);
    slot_in = int'((core_cycle + 64 - (LATENCY - 1)) % 64);
    input_control[slot_now] = {rx_valid, rx_frame_start};
    input_pixels[slot_now] = rx_pixel;
    if (monitor_armed) begin
      check_outputs(slot_now, slot_in);
      check_after_early_end(!core_rst_n || core_reset_hit, slot_in);
    end
    core_reset_hit = 1'b0;
  end

  // pixel driver

  typedef struct packed {
    logic  valid;
    logic  case_start;
    logic  mv_high;
    word_t word;
  } rx_entry_t;

  rx_entry_t rx_queue [$];
  bit rx_stalls = 0;
  bit rx_junk = 1;
  bit rx_hold = 0;
  bit rx_in_frame = 0;
  int rx_stall_run = 0;
  int rx_invalid_run = 0;
  int rx_case_frames = 0;
  longint rx_start_last = -1;
  longint rx_start_previous = -1;

  always @(negedge core_clk) begin
    rx_entry_t entry;
    bit stall;
    stall = 1'b0;
    entry = '0;
    if (rx_queue.size() != 0 && !rx_hold && rx_stalls && rx_in_frame && rx_queue[0].valid
        && !rx_queue[0].word[PIXEL_BITS] && rx_stall_run < 3 && $urandom_range(7) == 0)
      stall = 1'b1;
    if (rx_queue.size() != 0 && !rx_hold && !stall) begin
      entry = rx_queue.pop_front();
      rx_stall_run = 0;
    end else if (stall)
      rx_stall_run++;

    if (entry.valid) begin
      rx_valid <= 1'b1;
      rx_frame_start <= entry.word[PIXEL_BITS];
      rx_pixel <= entry.word[PIXEL_BITS-1:0];
      rx_invalid_run = 0;
      rx_in_frame = 1'b1;
      mv_high_expected = entry.mv_high;
      if (entry.word[PIXEL_BITS]) begin
        rx_start_previous = rx_start_last;
        rx_start_last = core_cycle;
        if (entry.case_start)
          rx_case_frames++;
      end
    end else begin
      rx_valid <= 1'b0;
      rx_frame_start <= rx_junk ? 1'($urandom) : 1'b0;
      rx_pixel <= rx_junk ? random_pixels() : '0;
      rx_invalid_run++;
      if (!stall) begin
        rx_in_frame = 1'b0;
        mv_high_expected = 1'b0;
      end
    end
  end

  function automatic int frame_period();
    if (rx_start_previous < 0)
      return NO_PERIOD;
    return int'(rx_start_last - rx_start_previous);
  endfunction

  task automatic forget_period();
    rx_start_last = -1;
    rx_start_previous = -1;
  endtask

  task automatic push_invalid(input int clocks);
    rx_entry_t entry;
    entry = '0;
    repeat (clocks) rx_queue.push_back(entry);
  endtask

  task automatic push_word(input word_t word, input bit case_start, input bit mv_high);
    rx_entry_t entry;
    entry.valid = 1'b1;
    entry.case_start = case_start;
    entry.mv_high = mv_high;
    entry.word = word;
    rx_queue.push_back(entry);
  endtask

  task automatic push_random_frame(input int clocks);
    for (int i = 0; i < clocks; i++)
      push_word({i == 0, random_pixels()}, 1'b0, 1'b0);
  endtask

  task automatic rx_drain();
    while (rx_queue.size() != 0)
      core_tick();
  endtask

  // vector stream driver

  logic [23:0] mv_words [MV_CAPACITY];
  int mv_count = 0;
  int mv_next = 0;
  bit mv_enable = 0;
  bit mv_gaps = 0;
  int mv_junk = 0;
  bit mv_ready_seen = 0;
  bit mv_reset_hit = 0;
  bit mv_offer_junk = 0;
  int mv_frames_open = 0;

  always @(negedge core_rst_n)
    mv_reset_hit = 1'b1;

  always @(negedge core_clk) begin
    bit taken;
    taken = mv_valid && mv_ready_seen && !mv_reset_hit;
    mv_reset_hit = 1'b0;
    if (taken) begin
      if (mv_offer_junk)
        mv_junk--;
      else
        mv_next++;
    end
    mv_ready_seen = mv_ready;
    if (mv_valid && !taken && (mv_offer_junk ? mv_junk > 0 : mv_enable)) begin
    end else if (mv_junk > 0) begin
      mv_offer_junk = 1'b1;
      mv_valid <= 1'b1;
      mv_data <= {1'b0, 15'($urandom)};
    end else if (mv_enable && mv_next < mv_count && int'(mv_words[mv_next][23:16]) < mv_frames_open
                 && (!mv_gaps || $urandom_range(3) != 0)) begin
      mv_offer_junk = 1'b0;
      mv_valid <= 1'b1;
      mv_data <= mv_words[mv_next][15:0];
    end else begin
      mv_offer_junk = 1'b0;
      mv_valid <= 1'b0;
      mv_data <= 16'($urandom);
    end
    mv_frames_open = rx_case_frames;
  end

  // ring: host, upstream node, block, downstream node, host

  logic [8:0] host_queue [$];
  int host_queue_tag [$];
  int host_queue_position [$];
  bit host_hold = 0;
  bit ring_junk = 1;
  int sent_tag = -1;
  int sent_position = 0;
  logic [8:0] packet_return [PACKET_SLOTS][4];
  bit packet_done [PACKET_SLOTS];
  int packet_last [PACKET_SLOTS];
  int packet_next = 0;

  int node_position [2] = '{4, 4};
  bit node_serve [2];
  bit node_write [2];
  logic [15:0] node_address [2];
  logic [7:0] node_register [2][4];

  // bench nodes hold four registers at addresses 0 to 3
  function automatic logic [8:0] node_step(input int node, input logic [8:0] symbol);
    logic [8:0] result;
    result = symbol;
    if (symbol[8]) begin
      node_position[node] = 1;
      node_serve[node] = 1'b0;
      if (!symbol[6]) begin
        if (symbol[5:0] != 0)
          result = {1'b1, symbol[7:0] - 8'd1};
        else begin
          result = {1'b1, symbol[7:0] | 8'h40};
          node_serve[node] = 1'b1;
          node_write[node] = symbol[7];
        end
      end
    end else if (node_position[node] == 1) begin
      node_address[node][15:8] = symbol[7:0];
      node_position[node] = 2;
    end else if (node_position[node] == 2) begin
      node_address[node][7:0] = symbol[7:0];
      node_position[node] = 3;
    end else if (node_position[node] == 3) begin
      node_position[node] = 4;
      if (node_serve[node]) begin
        if (node_write[node]) begin
          if (node_address[node] < 4)
            node_register[node][node_address[node][1:0]] = symbol[7:0];
        end else
          result = {1'b0, node_address[node] < 4 ? node_register[node][node_address[node][1:0]] : 8'h00};
      end
    end
    return result;
  endfunction

  // reference of the block's node, with its reset window
  bit ring_armed = 0;
  bit ring_reset_hit = 0;
  bit reference_live = 0;
  bit reference_zero_only = 1;
  int reference_wait = 0;
  int reference_position = 4;
  bit reference_serve = 0;
  bit reference_write = 0;
  logic [15:0] reference_address = '0;
  int candidate_position = 4;
  bit candidate_serve = 0;
  bit candidate_write = 0;
  logic [15:0] candidate_address = '0;
  logic [8:0] reference_expected = '0;
  bit reference_free = 0;
  bit candidate_update = 0;
  bit candidate_written = 0;
  real update_served_time = 0.0;
  int update_served_count = 0;
  real write_served_time = 0.0;
  int write_served_count = 0;
  int ring_mismatches = 0;

  always @(negedge ring_rst_n)
    ring_reset_hit = 1'b1;

  task automatic ring_mismatch(input string message);
    ring_mismatches++;
    if (ring_mismatches <= 10)
      fail(message);
  endtask

  task automatic reference_commit();
    reference_position = candidate_position;
    reference_serve = candidate_serve;
    reference_write = candidate_write;
    reference_address = candidate_address;
    if (candidate_update) begin
      update_served_time = $realtime + RING_HALF_NS;
      update_served_count++;
    end
    if (candidate_written) begin
      write_served_time = $realtime + RING_HALF_NS;
      write_served_count++;
    end
  endtask

  task automatic ring_check(input logic [8:0] observed);
    bit agrees;
    if (!ring_rst_n || ring_reset_hit) begin
      if (observed != '0)
        ring_mismatch($sformatf("ring output %h during ring reset", observed));
      reference_live = 1'b0;
      reference_zero_only = 1'b1;
      reference_wait = 0;
      reference_position = 4;
      ring_reset_hit = 1'b0;
      return;
    end
    agrees = reference_free ? observed[8] == 1'b0 : observed == reference_expected;
    if (reference_live) begin
      if (!agrees)
        ring_mismatch($sformatf("ring output %h, expected %h", observed, reference_expected));
    end else if (reference_zero_only) begin
      if (observed != '0)
        ring_mismatch($sformatf("ring output %h in the first clock after ring reset release", observed));
      reference_zero_only = 1'b0;
    end else begin
      reference_wait++;
      if (observed != '0 && agrees) begin
        reference_live = 1'b1;
        reference_commit();
      end else if (observed != '0)
        ring_mismatch($sformatf("ring output %h after reset release, expected %h or 0",
                                observed, reference_expected));
      else if (reference_wait >= 4)
        reference_live = 1'b1;
    end
  endtask

  task automatic ring_predict(input logic [8:0] symbol);
    logic [15:0] address;
    candidate_position = reference_position;
    candidate_serve = reference_serve;
    candidate_write = reference_write;
    candidate_address = reference_address;
    candidate_update = 1'b0;
    candidate_written = 1'b0;
    reference_expected = symbol;
    reference_free = 1'b0;
    if (!ring_rst_n) begin
      reference_expected = '0;
      return;
    end
    if (symbol[8]) begin
      candidate_position = 1;
      candidate_serve = 1'b0;
      if (!symbol[6]) begin
        if (symbol[5:0] != 0)
          reference_expected = {1'b1, symbol[7:0] - 8'd1};
        else begin
          reference_expected = {1'b1, symbol[7:0] | 8'h40};
          candidate_serve = 1'b1;
          candidate_write = symbol[7];
        end
      end
    end else if (reference_position == 1) begin
      candidate_address[15:8] = symbol[7:0];
      candidate_position = 2;
    end else if (reference_position == 2) begin
      candidate_address[7:0] = symbol[7:0];
      candidate_position = 3;
    end else if (reference_position == 3) begin
      candidate_position = 4;
      address = reference_address;
      candidate_written = reference_serve && reference_write;
      if (reference_serve) begin
        if (reference_write)
          candidate_update = address == UPDATE && symbol[0];
        else if (!reg_mapped(address) || address == 16'h0025 || address == 16'h0026)
          reference_expected = '0;
        else
          reference_free = 1'b1;
      end
    end
    if (reference_live)
      reference_commit();
  endtask

  always @(negedge ring_clk) begin
    logic [8:0] observed;
    logic [8:0] returned;
    logic [8:0] outgoing;
    logic [8:0] incoming;
    int tag;
    int position;
    observed = {ring_out_frame, ring_out_data};
    if (ring_armed)
      ring_check(observed);
    returned = node_step(1, observed);
    if (sent_tag >= 0) begin
      packet_return[sent_tag][sent_position] = returned;
      if (sent_position == packet_last[sent_tag])
        packet_done[sent_tag] = 1'b1;
    end
    if (host_queue.size() != 0 && !host_hold) begin
      outgoing = host_queue.pop_front();
      tag = host_queue_tag.pop_front();
      position = host_queue_position.pop_front();
    end else begin
      outgoing = {1'b0, ring_junk ? 8'($urandom) : 8'h00};
      tag = -1;
      position = 0;
    end
    sent_tag = tag;
    sent_position = position;
    incoming = node_step(0, outgoing);
    ring_in_frame <= incoming[8];
    ring_in_data <= incoming[7:0];
    if (ring_armed)
      ring_predict(incoming);
  end

  // ring transactions

  function automatic logic [7:0] header(input bit write, input int hop);
    return {write, 1'b0, 6'(hop)};
  endfunction

  task automatic ring_send(input logic [7:0] head, input logic [15:0] address, input logic [7:0] data,
                           input int length, output int tag);
    logic [8:0] symbols [4];
    tag = packet_next;
    packet_next = (packet_next + 1) % PACKET_SLOTS;
    if (head[7] && !head[6] && head[5:0] == 6'd1 && length == 4)
      least_write(address, data);
    packet_done[tag] = 1'b0;
    packet_last[tag] = length - 1;
    for (int i = 0; i < 4; i++)
      packet_return[tag][i] = '0;
    symbols[0] = {1'b1, head};
    symbols[1] = {1'b0, address[15:8]};
    symbols[2] = {1'b0, address[7:0]};
    symbols[3] = {1'b0, data};
    for (int i = 0; i < length; i++) begin
      host_queue.push_back(symbols[i]);
      host_queue_tag.push_back(tag);
      host_queue_position.push_back(i);
    end
  endtask

  task automatic ring_wait(input int tag);
    int clocks;
    clocks = 0;
    while (!packet_done[tag]) begin
      ring_tick();
      clocks++;
      if (clocks > 20000) begin
        fail("ring packet never came back");
        break;
      end
    end
  endtask

  // ring requests run in one server process, so that their bodies are built once
  bit ring_go = 0;
  bit ring_op_burst = 0;
  bit ring_op_write = 0;
  logic [15:0] ring_op_address;
  logic [7:0] ring_op_data;
  logic [7:0] ring_op_result;
  bit ring_op_served = 0;
  logic [15:0] burst_address [$];
  logic [7:0] burst_data [$];

  always begin
    int tag;
    int tags [$];
    wait (ring_go);
    if (ring_op_burst) begin
      tags.delete();
      for (int i = 0; i < burst_address.size(); i++) begin
        ring_send(header(1'b1, 1), burst_address[i], burst_data[i], 4, tag);
        tags.push_back(tag);
      end
      for (int i = 0; i < tags.size(); i++) begin
        ring_wait(tags[i]);
        if (packet_return[tags[i]][0] != {1'b1, 1'b1, 1'b1, 6'd0}
            || packet_return[tags[i]][3] != {1'b0, burst_data[i]})
          fail($sformatf("write of %h to %h came back as %h ... %h", burst_data[i], burst_address[i],
                         packet_return[tags[i]][0], packet_return[tags[i]][3]));
      end
      burst_address.delete();
      burst_data.delete();
    end else begin
      ring_send(header(ring_op_write, 1), ring_op_address, ring_op_write ? ring_op_data : 8'($urandom), 4, tag);
      ring_wait(tag);
      ring_op_served = packet_return[tag][0] == {1'b1, ring_op_write, 1'b1, 6'd0};
      ring_op_result = packet_return[tag][3][7:0];
      if (!ring_op_served)
        fail($sformatf("%s of %h came back with header %h", ring_op_write ? "write" : "read", ring_op_address,
                       packet_return[tag][0]));
      else if (packet_return[tag][1] != {1'b0, ring_op_address[15:8]}
               || packet_return[tag][2] != {1'b0, ring_op_address[7:0]}
               || (ring_op_write && packet_return[tag][3] != {1'b0, ring_op_data}))
        fail($sformatf("packet for %h came back changed: %h %h %h", ring_op_address, packet_return[tag][1],
                       packet_return[tag][2], packet_return[tag][3]));
    end
    ring_go = 1'b0;
  end

  task automatic ring_request();
    if (ring_go)
      fail("bench error: overlapping ring requests");
    ring_go = 1'b1;
    wait (!ring_go);
  endtask

  // one packet for the block, one hop downstream of the host
  task automatic dut_access(input bit write, input logic [15:0] address, input logic [7:0] data,
                            output logic [7:0] result, output bit served);
    ring_op_burst = 1'b0;
    ring_op_write = write;
    ring_op_address = address;
    ring_op_data = data;
    ring_request();
    result = ring_op_result;
    served = ring_op_served;
  endtask

  task automatic dut_write(input logic [15:0] address, input logic [7:0] data);
    logic [7:0] unused;
    bit served;
    dut_access(1'b1, address, data, unused, served);
  endtask

  task automatic dut_read(input logic [15:0] address, output logic [7:0] data);
    bit served;
    dut_access(1'b0, address, 8'h00, data, served);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    dut_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic burst_write();
    ring_op_burst = 1'b1;
    ring_request();
  endtask

  task automatic read_status(output logic [7:0] value);
    dut_read(STATUS, value);
  endtask

  // register file as the bench expects it

  logic [7:0] reg_file [512];
  logic [7:0] reg_target [512];
  bit update_pending = 0;
  bit rejected_expected = 0;
  bit block_running = 0;
  bit block_idle = 0;
  longint update_cycle = 0;

  task automatic reg_model_reset();
    for (int a = 0; a < 512; a++) begin
      reg_file[a] = reg_reset(16'(a));
      reg_target[a] = reg_reset(16'(a));
    end
    update_pending = 1'b0;
    rejected_expected = 1'b0;
  endtask

  // a write as the block should treat it, given the hold of a pending update
  task automatic model_write(input logic [15:0] address, input logic [7:0] data);
    logic [7:0] mask;
    if (update_pending) begin
      rejected_expected = 1'b1;
      return;
    end
    if (address == UPDATE) begin
      if (data[0]) begin
        update_cycle = core_cycle;
        if (block_running && !block_idle)
          update_pending = 1'b1;
      end
      return;
    end
    if (address == STATUS) begin
      if (data[1])
        rejected_expected = 1'b0;
      return;
    end
    mask = reg_mask(address);
    if (address < REGISTER_END && mask != 0) begin
      reg_file[address] = data & mask;
      reg_target[address] = data & mask;
    end
  endtask

  task automatic wait_update_clear(input string what);
    logic [7:0] value;
    int polls;
    polls = 0;
    forever begin
      dut_read(UPDATE, value);
      if (!value[0])
        break;
      polls++;
      if (polls > 3000) begin
        fail($sformatf("UPDATE still pending: %s", what));
        break;
      end
      ring_wait_clocks(4);
    end
    update_pending = 1'b0;
  endtask

  task automatic wait_status_idle(input bit level, input int polls_allowed, input string what);
    logic [7:0] value;
    int polls;
    polls = 0;
    forever begin
      read_status(value);
      if (value[0] == level)
        break;
      polls++;
      if (polls > polls_allowed) begin
        fail($sformatf("STATUS idle never read %0d: %s", level, what));
        break;
      end
      ring_wait_clocks(4);
    end
  endtask

  task automatic check_rejected(input string what);
    logic [7:0] value;
    read_status(value);
    if (value[1] !== rejected_expected)
      fail($sformatf("STATUS write-rejected bit %b, expected %b: %s", value[1], rejected_expected, what));
  endtask

  task automatic clear_rejected();
    logic [7:0] value;
    dut_write(STATUS, 8'h02);
    rejected_expected = 1'b0;
    read_status(value);
    if (value[1])
      fail("STATUS write-rejected bit still set after writing 1 to clear it");
  endtask

  // every register that holds data, at its reset value
  task automatic check_all_registers(input bit core_too, input string what);
    for (int a = 0; a < REGISTER_END; a++) begin
      if (reg_mapped(16'(a)) && (reg_mask(16'(a)) != 0 || a == 16'h0025 || a == 16'h0026))
        expect_read(16'(a), reg_reset(16'(a)), what);
    end
    expect_read(UPDATE, 8'h00, what);
    if (core_too) begin
      expect_read(STATUS, 8'h00, what);
      expect_read(FRAME_COUNT, 8'h00, what);
      expect_read(OVERRUN_COUNT, 8'h00, what);
      expect_read(GEOMETRY_ERRORS, 8'h00, what);
    end
  endtask

  task automatic check_some_registers(input string what);
    logic [15:0] sample [12] = '{CONTROL, WIDTH, HEIGHT, 16'h0012, 16'h0020, 16'h0024, 16'h0030,
                                 16'h0038, 16'h0109, 16'h010a, 16'h0160, 16'h0183};
    foreach (sample[i])
      expect_read(sample[i], reg_reset(sample[i]), what);
    expect_read(UPDATE, 8'h00, what);
  endtask

  // resets

  task automatic random_phase();
    #(real'($urandom_range(1, 3700)) / 100.0);
  endtask

  task automatic power_on(input real length_ns);
    ring_junk = 1'b1;
    random_phase();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    least_reset();
    #(1.0);
    monitor_armed = 1'b1;
    ring_armed = 1'b1;
    #(length_ns - 1.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    block_running = 1'b0;
    block_idle = 1'b0;
    reg_model_reset();
    forget_period();
    ring_wait_clocks(24);
  endtask

  // case files

  string case_name;
  logic [31:0] case_info [8];
  logic [63:0] case_frames [FRAME_CAPACITY];
  word_t case_pixels [PIXEL_CAPACITY];
  logic [31:0] case_ring [RING_CAPACITY];
  int case_frame_count = 0;
  int case_pixel_count = 0;
  int case_ring_count = 0;
  int frame_first [FRAME_CAPACITY + 1];
  int frame_kind [FRAME_CAPACITY];
  int frame_gap [FRAME_CAPACITY];
  int frame_cut [FRAME_CAPACITY];
  int frame_surplus [FRAME_CAPACITY];
  int frame_width [FRAME_CAPACITY];
  int frame_height [FRAME_CAPACITY];
  int frame_actual_gap [FRAME_CAPACITY];
  bit frame_loads [FRAME_CAPACITY];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    int starts;
    ok = 1'b0;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (case_info[i])
      case_info[i] = '0;
    if (!file_exists({folder, "info.hex"})) begin
      fail($sformatf("case %s is missing", name));
      return;
    end
    $readmemh({folder, "info.hex"}, case_info);
    if (int'(case_info[0]) != LANES) begin
      fail($sformatf("case %s is for %0d lanes, the bench has %0d", name, case_info[0], LANES));
      return;
    end
    case_frame_count = int'(case_info[3]);
    case_pixel_count = int'(case_info[4]);
    front_count = int'(case_info[5]);
    back_count = int'(case_info[6]);
    case_ring_count = int'(case_info[7]);
    if (case_frame_count < 1 || case_frame_count > FRAME_CAPACITY || case_pixel_count > PIXEL_CAPACITY
        || front_count > PIXEL_CAPACITY || back_count > PIXEL_CAPACITY || case_ring_count > RING_CAPACITY) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    $readmemh({folder, "frames.hex"}, case_frames, 0, case_frame_count - 1);
    $readmemh({folder, "pix.hex"}, case_pixels, 0, case_pixel_count - 1);
    if (front_count > 0)
      $readmemh({folder, "front.hex"}, front_expected, 0, front_count - 1);
    if (back_count > 0)
      $readmemh({folder, "back.hex"}, back_expected, 0, back_count - 1);
    if (case_ring_count > 0)
      $readmemh({folder, "ring.hex"}, case_ring, 0, case_ring_count - 1);
    for (int i = 0; i < MV_CAPACITY; i++)
      mv_words[i] = '1;
    if (!file_exists({folder, "mv.hex"})) begin
      fail($sformatf("case %s has no mv.hex", name));
      return;
    end
    $readmemh({folder, "mv.hex"}, mv_words);
    mv_count = 0;
    while (mv_count < MV_CAPACITY && mv_words[mv_count] !== '1)
      mv_count++;
    for (int i = 1; i < mv_count; i++)
      if (mv_words[i][23:16] < mv_words[i-1][23:16])
        fail($sformatf("case %s: vector words out of frame order at %0d", name, i));
    for (int i = 1; i < case_ring_count; i++)
      if (case_ring[i][31:24] < case_ring[i-1][31:24])
        fail($sformatf("case %s: ring writes out of frame order at %0d", name, i));

    starts = 0;
    for (int i = 0; i < case_pixel_count; i++) begin
      if (case_pixels[i][PIXEL_BITS]) begin
        if (starts < FRAME_CAPACITY)
          frame_first[starts] = i;
        starts++;
      end
    end
    if (starts != case_frame_count || !case_pixels[0][PIXEL_BITS]) begin
      fail($sformatf("case %s: %0d frame starts in pix.hex for %0d frames", name, starts, case_frame_count));
      return;
    end
    frame_first[case_frame_count] = case_pixel_count;
    for (int f = 0; f < case_frame_count; f++) begin
      frame_loads[f] = 1'b0;
      frame_kind[f] = int'(case_frames[f][63:56]);
      frame_gap[f] = int'(case_frames[f][55:32]);
      frame_cut[f] = int'(case_frames[f][31:16]);
      frame_surplus[f] = int'(case_frames[f][15:0]);
    end
    ok = 1'b1;
  endtask

  bit writer_busy = 0;
  bit restore_needed = 0;
  int hook_video = -1;
  int hook_packets = -1;
  int hook_update = -1;
  int hooks_done = 0;

  // the case's writes before one frame, in order, as the block should take them
  task automatic case_writes(input int frame, output bit has_update);
    bit any;
    any = 1'b0;
    has_update = 1'b0;
    for (int i = 0; i < case_ring_count; i++) begin
      if (int'(case_ring[i][31:24]) == frame) begin
        burst_address.push_back(case_ring[i][23:8]);
        burst_data.push_back(case_ring[i][7:0]);
        if (!update_pending && case_ring[i][23:8] == UPDATE && case_ring[i][0])
          has_update = 1'b1;
        model_write(case_ring[i][23:8], case_ring[i][7:0]);
        any = 1'b1;
      end
    end
    if (!any)
      return;
    burst_write();
    if (has_update) begin
      update_cycle = core_cycle;
      frame_loads[frame] = 1'b1;
    end
    check_rejected($sformatf("after the writes before frame %0d", frame));
  endtask

  task automatic restore_registers();
    for (int a = 0; a < REGISTER_END; a++) begin
      if (reg_mask(16'(a)) != 0 && reg_target[a] != reg_reset(16'(a))) begin
        burst_address.push_back(16'(a));
        burst_data.push_back(reg_target[a]);
        reg_file[a] = reg_target[a];
      end
    end
    if (burst_address.size() != 0)
      burst_write();
    restore_needed = 1'b0;
  endtask

  task automatic case_writer(input int frame);
    bit loaded;
    while (rx_case_frames < frame)
      core_tick();
    if (update_pending)
      wait_update_clear($sformatf("the update before frame %0d was never loaded", frame - 1));
    if (restore_needed)
      restore_registers();
    case_writes(frame, loaded);
    writer_busy = 1'b0;
  endtask

  task automatic shadow_geometry(input int frame);
    frame_width[frame] = width_used(reg_file[WIDTH]);
    frame_height[frame] = height_used(reg_file[HEIGHT], reg_file[16'h0012]);
  endtask

  task automatic case_begin(input bit restore);
    bit loaded;
    step = {case_name, " setup"};
    out_mode = OUT_FREE;
    mv_enable = 1'b0;
    front_index = 0;
    back_index = 0;
    output_frame = -1;
    mv_next = 0;
    rx_case_frames = 0;
    mv_frames_open = 0;
    mv_high_misses = 0;
    if (restore) begin
      for (int a = 0; a < REGISTER_END; a++) begin
        if (reg_mask(16'(a)) != 0) begin
          burst_address.push_back(16'(a));
          burst_data.push_back(reg_reset(16'(a)));
          reg_file[a] = reg_reset(16'(a));
          reg_target[a] = reg_reset(16'(a));
        end
      end
      burst_write();
    end
    case_writes(0, loaded);
    if (restore && !loaded) begin
      dut_write(UPDATE, 8'h01);
      model_write(UPDATE, 8'h01);
    end
    wait_update_clear("the first load after reset");
    shadow_geometry(0);
    core_wait(64);
    out_mode = OUT_CASE;
    mv_enable = 1'b1;
  endtask

  task automatic case_end(input bit counters);
    int overruns;
    int geometry;
    rx_drain();
    core_wait(LATENCY + 40);
    if (front_index != front_count)
      fail($sformatf("%0d front words out of %0d expected", front_index, front_count));
    if (back_index != back_count)
      fail($sformatf("%0d back words out of %0d expected", back_index, back_count));
    if (mv_next != mv_count)
      fail($sformatf("%0d vector words taken out of %0d", mv_next, mv_count));
    mv_enable = 1'b0;
    if (counters) begin
      overruns = 0;
      geometry = 0;
      for (int f = 0; f < case_frame_count; f++) begin
        if (frame_kind[f] == 1)
          overruns++;
        if (frame_cut[f] != 0 || frame_surplus[f] != 0)
          geometry++;
      end
      expect_read(FRAME_COUNT, 8'(case_frame_count), "frame starts taken");
      expect_read(OVERRUN_COUNT, 8'(overruns), "overrun frames");
      expect_read(GEOMETRY_ERRORS, 8'(geometry), "frames cut short or with surplus clocks");
    end
    out_mode = OUT_FREE;
  endtask

  task automatic wait_idle_by_absence(input int frame);
    int period;
    period = frame_period();
    if (period >= NO_PERIOD)
      fail($sformatf("frame %0d should follow idle, but fewer than two frame starts were taken", frame));
    while (rx_invalid_run < period + 100)
      core_tick();
    wait_status_idle(1'b1, 400, $sformatf("no input before frame %0d", frame));
    block_idle = 1'b1;
    idle_expected = 1'b1;
  endtask

  bit filler_on = 0;

  // display off set with the input running, then cleared while idle
  task automatic display_off_cycle(input int frame, input int filler_clocks);
    logic [7:0] control;
    control = reg_file[CONTROL];
    dut_write(CONTROL, control | 8'h04);
    dut_write(UPDATE, 8'h01);
    update_pending = 1'b1;
    core_wait(64);
    out_mode = OUT_QUIET;
    filler_on = 1'b1;
    fork
      while (filler_on) begin
        if (rx_queue.size() < filler_clocks) begin
          push_invalid(8);
          push_random_frame(filler_clocks);
        end
        core_tick();
      end
    join_none
    wait_status_idle(1'b1, 1000, $sformatf("display off set before frame %0d", frame));
    update_pending = 1'b0;
    block_idle = 1'b1;
    expect_read(UPDATE, 8'h00, "display-off update loaded");
    idle_expected = 1'b1;
    core_wait(2 * filler_clocks);
    filler_on = 1'b0;
    core_tick();
    rx_drain();
    core_wait(4);
    idle_expected = 1'b0;
    dut_write(CONTROL, control);
    dut_write(UPDATE, 8'h01);
    wait_update_clear("display-off clear while idle");
    wait_status_idle(1'b0, 400, "display off cleared by an update");
    block_idle = 1'b0;
    core_wait(LATENCY + 8);
    out_mode = OUT_CASE;
  endtask

  // ring reset alone in mid-traffic, with a packet in the first ring clock after it
  task automatic ring_reset_alone(input int situation, input real length_ns);
    logic [7:0] value;
    int probe;
    int traffic [$];
    int tag;
    string what;
    what = situation == 0 ? "ring reset during video" : situation == 1 ? "ring reset during ring packets"
         : situation == 2 ? "ring reset in mid-update" : "ring reset between frames";
    step = {case_name, " ", what};
    if (situation == 2) begin
      dut_write(UPDATE, 8'h01);
      expect_read(UPDATE, 8'h01, "update pending before the ring reset");
    end
    if (situation == 1) begin
      for (int i = 0; i < 6; i++) begin
        ring_send(header(1'b0, 1), 16'(i == 0 ? CONTROL : WIDTH + i), 8'($urandom), 4, tag);
        traffic.push_back(tag);
        ring_send(header(1'b1, 2), 16'(i % 4), 8'($urandom), 4, tag);
        traffic.push_back(tag);
      end
      ring_wait_clocks(5);
    end
    random_phase();
    ring_rst_n = 1'b0;
    host_hold = 1'b1;
    ring_send(header(1'b0, 1), CONTROL, 8'h5a, 4, probe);
    #(length_ns);
    ring_tick();
    host_hold = 1'b0;
    ring_tick();
    ring_rst_n = 1'b1;
    ring_wait(probe);
    if (packet_return[probe][0][8]) begin
      if (packet_return[probe][0] != {1'b1, 8'h40} || packet_return[probe][3] != {1'b0, 8'h01})
        fail($sformatf("read in the first ring clock after reset came back %h .. %h",
                       packet_return[probe][0], packet_return[probe][3]));
    end
    foreach (traffic[i])
      ring_wait(traffic[i]);
    ring_wait_clocks(8);
    for (int a = 0; a < 512; a++)
      reg_file[a] = reg_reset(16'(a));
    update_pending = 1'b0;
    rejected_expected = 1'b0;
    check_some_registers(what);
    expect_read(STATUS, 8'h00, what);
    restore_needed = 1'b1;
    hooks_done++;
  endtask

  task automatic case_play_body(input int first, input int last);
    int kind;
    int words;
    int pixels;
    int period;
    int needed;
    bit high;
    bit loaded;
    longint mv_low_mark;
    for (int f = first; f <= last; f++) begin
      kind = frame_kind[f];
      words = frame_first[f+1] - frame_first[f];
      pixels = words - frame_surplus[f];
      step = $sformatf("%s frame %0d", case_name, f);
      if (f > first) begin
        if (kind == 1) begin
          while (writer_busy && rx_queue.size() != 0)
            core_tick();
          if (writer_busy)
            fail($sformatf("ring writes before overrun frame %0d were not done in time", f));
          while (writer_busy)
            core_tick();
          if (rx_queue.size() == 0) begin
            if (rx_invalid_run > frame_gap[f])
              fail($sformatf("frame %0d: exact gap of %0d clocks missed", f, frame_gap[f]));
            push_invalid(frame_gap[f] - rx_invalid_run);
          end else
            push_invalid(frame_gap[f]);
          frame_actual_gap[f] = frame_gap[f];
        end else begin
          rx_drain();
          core_wait(2);
          mv_low_mark = mv_low_clocks;
          for (int i = 0; i < mv_count; i++)
            if (int'(mv_words[i][23:16]) == f - 1 && i >= mv_next) begin
              fail($sformatf("vector words of frame %0d not taken by the frame's last valid clock", f - 1));
              break;
            end
          if (hook_packets == f - 1) begin
            while (writer_busy)
              core_tick();
            ring_reset_alone(1, 200.0);
          end
          if (hook_update == f - 1) begin
            while (writer_busy)
              core_tick();
            ring_reset_alone(2, 200.0);
          end
          if (kind == 2) begin
            while (writer_busy)
              core_tick();
            wait_idle_by_absence(f);
            if (update_pending)
              wait_update_clear("a pending update when the block went idle");
            forget_period();
            case_writes(f, loaded);
            if (loaded)
              wait_update_clear("an update while idle");
            frame_loads[f] = 1'b1;
          end
          if (kind == 3) begin
            while (writer_busy)
              core_tick();
            display_off_cycle(f, frame_first[f] - frame_first[f-1] - frame_surplus[f-1]);
            forget_period();
            frame_loads[f] = 1'b1;
          end
          period = frame_period();
          needed = frame_gap[f];
          while (writer_busy || rx_invalid_run < needed
                 || (frame_loads[f] && core_cycle < update_cycle + 64))
            core_tick();
          if (kind == 0 && rx_invalid_run > frame_gap[f] && rx_invalid_run + 16 >= period)
            fail($sformatf("frame %0d: the bench needed %0d idle clocks, near the frame period %0d",
                           f, rx_invalid_run, period));
          frame_actual_gap[f] = rx_invalid_run;
          if (frame_kind[f-1] == 0 && frame_cut[f-1] == 0 && frame_surplus[f-1] == 0
              && rx_invalid_run >= pass_bound(frame_width[f-1], frame_height[f-1])
              && mv_low_clocks - mv_low_mark < frame_width[f-1] * ((frame_height[f-1] + 31) / 32))
            fail($sformatf("mv_ready low for %0d clocks after frame %0d, less than its filter pass",
                           mv_low_clocks - mv_low_mark, f - 1));
          idle_expected = 1'b0;
        end
        frame_width[f] = frame_loads[f] ? width_used(reg_file[WIDTH]) : frame_width[f-1];
        frame_height[f] = frame_loads[f] ? height_used(reg_file[HEIGHT], reg_file[16'h0012]) : frame_height[f-1];
      end else
        frame_actual_gap[f] = frame_gap[f];
      high = kind == 0 && (f == 0 || (frame_kind[f-1] != 1 && frame_kind[f-1] != 2
              && (frame_cut[f-1] != 0 || frame_actual_gap[f] >= pass_bound(frame_width[f-1], frame_height[f-1]))));
      for (int i = 0; i < words; i++)
        push_word(case_pixels[frame_first[f] + i], i == 0, high && i < pixels);
      block_running = 1'b1;
      block_idle = 1'b0;
      if (f < last) begin
        writer_busy = 1'b1;
        fork
          begin
            automatic int target = f + 1;
            if (frame_kind[target] == 2 || frame_kind[target] == 3)
              writer_busy = 1'b0;
            else
              case_writer(target);
          end
        join_none
      end
      if (hook_video == f) begin
        while (writer_busy)
          core_tick();
        while (rx_queue.size() > words / 2)
          core_tick();
        ring_reset_alone(0, 200.0);
      end
    end
  endtask

  bit play_go = 0;
  int play_first = 0;
  int play_last = 0;

  always begin
    wait (play_go);
    case_play_body(play_first, play_last);
    play_go = 1'b0;
  end

  task automatic case_play(input int first, input int last);
    play_first = first;
    play_last = last;
    play_go = 1'b1;
    wait (!play_go);
  endtask

  // tests

  task automatic test_case(input string name, input bit stalls, input bit gaps, input bit workload);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    power_on(200.0);
    rx_stalls = stalls;
    mv_gaps = gaps;
    rx_junk = !workload;
    case_begin(1'b0);
    measure_on = workload;
    case_play(0, case_frame_count - 1);
    case_end(name != "idle");
    measure_on = 1'b0;
    if (name == "update")
      short_gap_update();
    if (workload) begin
      if (valid_input_clocks == 0)
        fail("no valid input clocks in the workload");
      else
        $display("FIGURE front_pixels_per_kclk %0d", front_clocks * LANES * 1000 / valid_input_clocks);
      if (latency_measured < 0)
        fail("latency not measured");
      else
        $display("FIGURE latency_clocks %0d", latency_measured);
    end
  endtask

  // core reset alone in three situations, each followed by a full replay of the case
  task automatic core_reset_alone(input int situation);
    logic [7:0] width_before;
    int traffic [$];
    int tag;
    real length_ns;
    string what;
    what = situation == 0 ? "core reset during video" : situation == 1 ? "core reset during ring packets"
         : "core reset in mid-update";
    step = what;
    out_mode = OUT_FREE;
    mv_enable = 1'b0;
    for (int f = 0; f < 2; f++) begin
      push_invalid(frame_gap[f]);
      for (int i = frame_first[f]; i < frame_first[f+1]; i++)
        push_word(case_pixels[i], 1'b0, 1'b0);
    end
    if (situation == 0) begin
      while (rx_queue.size() > (frame_first[2] - frame_first[1]) / 2)
        core_tick();
    end else begin
      rx_drain();
      core_wait(100);
    end
    if (situation == 2) begin
      dut_write(UPDATE, 8'h01);
      expect_read(UPDATE, 8'h01, "update pending before the core reset");
    end
    if (situation == 1) begin
      for (int i = 0; i < 12; i++) begin
        ring_send(header(1'b0, 1), 16'(16'h0100 + i), 8'($urandom), 4, tag);
        traffic.push_back(tag);
        ring_send(header(1'b1, 1), 16'(16'h0100 + i), reg_file[16'h0100 + i], 4, tag);
        traffic.push_back(tag);
      end
      ring_wait_clocks(10);
    end

    width_before = reg_file[WIDTH];
    random_phase();
    core_rst_n = 1'b0;
    rx_hold = 1'b1;
    rx_queue.delete();
    length_ns = 700.0 + real'($urandom_range(0, 300));
    fork
      #(length_ns);
      begin
        ring_wait_clocks(3);
        foreach (traffic[i])
          ring_wait(traffic[i]);
        ring_wait_clocks(3);
        expect_read(FRAME_COUNT, 8'h00, {what, ": frame count during the reset"});
        dut_write(WIDTH, width_before ^ 8'h55);
      end
    join
    push_random_frame(48);
    mv_junk = 12;
    core_tick();
    rx_hold = 1'b0;
    out_mode = OUT_QUIET;
    core_tick();
    core_rst_n = 1'b1;
    block_running = 1'b0;
    block_idle = 1'b0;
    forget_period();
    update_pending = 1'b0;
    core_wait(8);
    if (!mv_ready)
      fail("mv_ready still low 8 clocks after the core reset ended");
    rx_drain();
    core_wait(LATENCY + 8);
    ring_wait_clocks(24);
    expect_read(UPDATE, 8'h00, {what, ": the first load after the reset"});
    expect_read(WIDTH, width_before, {what, ": write during the core reset"});
    rejected_expected = 1'b1;
    check_rejected({what, ": write during the core reset"});
    clear_rejected();
    expect_read(FRAME_COUNT, 8'h00, {what, ": frame start in the first clock after the reset"});
    if (mv_junk != 0)
      fail("vector words offered after the core reset were not taken");
    mv_junk = 0;
    case_begin(1'b1);
    case_play(0, case_frame_count - 1);
    case_end(1'b0);
    expect_read(FRAME_COUNT, 8'(case_frame_count), {what, ": frame starts after the reset"});
  endtask

  task automatic test_reset_core();
    bit ok;
    load_case("reset_frames", ok);
    if (!ok)
      return;
    power_on(200.0);
    case_begin(1'b0);
    case_play(0, case_frame_count - 1);
    case_end(1'b1);
    for (int situation = 0; situation < 3; situation++)
      core_reset_alone(situation);
  endtask

  task automatic test_reset_ring();
    bit ok;
    load_case("levels", ok);
    if (!ok)
      return;
    if (case_frame_count < 5) begin
      fail("the ring reset test needs a case of five frames");
      return;
    end
    power_on(200.0);
    hook_video = 1;
    hook_packets = 2;
    hook_update = 3;
    case_begin(1'b0);
    case_play(0, case_frame_count - 1);
    case_end(1'b1);
    if (hooks_done != 3)
      fail($sformatf("%0d of 3 ring resets were applied", hooks_done));
    hook_video = -1;
    hook_packets = -1;
    hook_update = -1;

    step = "ring reset after the case";
    ring_reset_alone(3, RESET_MIN_NS);
    dut_write(WIDTH, 8'd4);
    dut_write(UPDATE, 8'h01);
    expect_read(UPDATE, 8'h01, "update pending after a ring reset");
    push_invalid(16);
    push_random_frame(64);
    rx_drain();
    wait_update_clear("update after a ring reset");
    expect_read(WIDTH, 8'd4, "write after a ring reset");
    ring_reset_alone(3, RESET_MIN_NS);
    check_all_registers(1'b0, "register file after a ring reset");
  endtask

  // reset-test configurations: tables of set 1 or 2, one block wide, two lines, enable clear
  task automatic write_table_set(input int set);
    burst_address.push_back(CONTROL);
    burst_data.push_back(8'h00);
    burst_address.push_back(WIDTH);
    burst_data.push_back(8'd1);
    burst_address.push_back(HEIGHT);
    burst_data.push_back(8'd2);
    burst_address.push_back(16'h0012);
    burst_data.push_back(8'd0);
    for (int k = 0; k <= 16; k++) begin
      burst_address.push_back(16'(DECODE_KNOT + 2 * k));
      burst_data.push_back(8'(knot_decode[set][k]));
      burst_address.push_back(16'(DECODE_KNOT + 2 * k + 1));
      burst_data.push_back(8'(knot_decode[set][k] >> 8));
      burst_address.push_back(16'(FRONT_KNOT + 2 * k));
      burst_data.push_back(8'(knot_front[set][k]));
      burst_address.push_back(16'(FRONT_KNOT + 2 * k + 1));
      burst_data.push_back(8'(knot_front[set][k] >> 8));
      burst_address.push_back(16'(BACK_KNOT + 2 * k));
      burst_data.push_back(8'(knot_back[set][k]));
      burst_address.push_back(16'(BACK_KNOT + 2 * k + 1));
      burst_data.push_back(8'(knot_back[set][k] >> 8));
    end
    burst_write();
  endtask

  bit generator_on = 0;
  int generator_gap_min = 24;
  int generator_gap_max = 30;

  // short frames with every decode segment start in them, gaps that vary by less than a frame so it never goes idle
  task automatic table_generator();
    word_t word;
    int clocks;
    int codes [17];
    clocks = 64 / LANES;
    for (int s = 0; s < 16; s++)
      codes[s] = decode_start(s);
    codes[16] = 1023;
    while (generator_on) begin
      if (rx_queue.size() < 4) begin
        push_invalid($urandom_range(generator_gap_min, generator_gap_max));
        for (int i = 0; i < clocks; i++) begin
          word = {i == 0, random_pixels()};
          for (int channel = 0; channel < 3 * LANES; channel++)
            if (i * 3 * LANES + channel < 17)
              word[10*channel +: 10] = 10'(codes[i * 3 * LANES + channel]);
          push_word(word, 1'b0, 1'b0);
        end
      end
      core_tick();
    end
  endtask

  task automatic generator_start();
    generator_on = 1'b1;
    fork
      table_generator();
    join_none
  endtask

  task automatic generator_stop();
    generator_on = 1'b0;
    core_tick();
    rx_drain();
    core_wait(LATENCY + 8);
  endtask

  task automatic wait_table_frames(input int frames);
    int start;
    start = table_frames;
    while (table_frames < start + frames)
      core_tick();
  endtask

  function automatic int single_set(input int candidates);
    for (int set = 0; set < 3; set++)
      if (candidates == (1 << set))
        return set;
    return -1;
  endfunction

  // a table load at a frame start that follows the previous frame by fewer clocks than the pipeline
  task automatic short_gap_update();
    step = "update between frames closer than the pipeline";
    out_mode = OUT_TABLE;
    table_open = 1'b0;
    table_old = 1;
    table_new = 1;
    table_allowed = 2;
    write_table_set(1);
    dut_write(UPDATE, 8'h01);
    generator_gap_min = 24;
    generator_gap_max = 30;
    generator_on = 1'b1;
    fork
      table_generator();
    join_none
    wait_update_clear("load of the short-gap test");
    wait_table_frames(3);
    generator_gap_min = 3;
    generator_gap_max = 6;
    wait_table_frames(2);
    for (int i = 0; i < 6; i++) begin
      table_old = table_new;
      table_new = table_old == 1 ? 2 : 1;
      write_table_set(table_new);
      table_allowed = (1 << table_old) | (1 << table_new);
      dut_write(UPDATE, 8'h01);
      wait_update_clear("load between close frames");
      wait_table_frames(3);
      table_allowed = 1 << table_new;
    end
    generator_on = 1'b0;
    rx_drain();
    core_wait(LATENCY + 8);
    out_mode = OUT_FREE;
  endtask

  // resets at minimum length in every clock of an update handshake
  task automatic test_reset_min();
    int current;
    int other;
    int steps;
    int stride;
    real offset;
    real target;
    logic [7:0] value;
    if (!$value$plusargs("steps=%d", steps))
      steps = 80;
    if (!$value$plusargs("stride=%d", stride))
      stride = 1;
    step = "power-on reset from a random state";
    power_on(RESET_MIN_NS);
    check_all_registers(1'b1, "after both resets at minimum length");
    out_mode = OUT_TABLE;
    table_allowed = 1;
    table_old = 0;
    table_new = 0;
    table_open = 1'b0;
    generator_on = 1'b1;
    fork
      table_generator();
    join_none
    wait_table_frames(3);
    step = "first load";
    table_new = 1;
    table_allowed = 3;
    write_table_set(1);
    dut_write(UPDATE, 8'h01);
    wait_update_clear("first load of the reset test");
    wait_table_frames(3);
    current = single_set(table_last);
    if (current != 1)
      fail($sformatf("frames after the first load match configurations %b", 3'(table_last)));
    current = 1;
    table_allowed = 2;
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < steps; i++) begin
        offset = real'(i * stride) * core_period_ns + real'($urandom_range(0, 100)) / 100.0;
        step = $sformatf("%s reset %0.1f ns into an update",
                         kind == 0 ? "ring" : kind == 1 ? "core" : "both", offset);
        other = current == 1 ? 2 : 1;
        write_table_set(other);
        table_old = current;
        table_new = other;
        table_allowed = (1 << current) | (1 << other);
        begin
          int tag;
          int served_before;
          served_before = update_served_count;
          ring_send(header(1'b1, 1), UPDATE, 8'h01, 4, tag);
          while (update_served_count == served_before)
            #(1.0);
          target = update_served_time + offset;
          if (target > $realtime)
            #(target - $realtime);
          if (kind != 1)
            ring_rst_n = 1'b0;
          if (kind != 0) begin
            core_rst_n = 1'b0;
            table_close();
            table_allowed = kind == 1 ? 1 << other : 1;
          end
          #(RESET_MIN_NS);
          core_rst_n = 1'b1;
          ring_rst_n = 1'b1;
          ring_wait(tag);
        end
        ring_wait_clocks(12);
        if (kind == 0) begin
          expect_read(CONTROL, 8'h01, "register file after a ring reset");
          expect_read(16'h0109, reg_reset(16'h0109), "register file after a ring reset");
        end else begin
          ring_wait_clocks(16);
          dut_write(STATUS, 8'h02);
        end
        expect_read(UPDATE, 8'h00, "no update left pending after the reset");
        wait_table_frames(3);
        current = single_set(table_last);
        if (current < 0 || (kind == 0 && current == 0) || (kind == 1 && current != other)
            || (kind == 2 && current != 0)) begin
          fail($sformatf("frames after the reset match configurations %b (old %0d, new %0d)",
                         3'(table_last), table_old, table_new));
          if (current < 0)
            current = other;
        end
        table_old = current;
        table_new = current;
        table_allowed = 1 << current;
        if (current == 0) begin
          other = 1;
          write_table_set(other);
          table_new = other;
          table_allowed = 1 | (1 << other);
          dut_write(UPDATE, 8'h01);
          wait_update_clear("load after both resets");
          wait_table_frames(3);
          current = single_set(table_last);
          if (current != other)
            fail($sformatf("frames after a load match configurations %b", 3'(table_last)));
          current = other;
          table_old = current;
          table_allowed = 1 << current;
        end
      end
    end
    generator_on = 1'b0;
    rx_drain();
    core_wait(LATENCY + 8);
  endtask

  // ring protocol: neighbours, acknowledged packets, reads, unmapped addresses and holds
  task automatic test_ring();
    logic [15:0] unmapped [14] = '{16'h0006, 16'h000f, 16'h0013, 16'h0027, 16'h002f, 16'h0035, 16'h0037,
                                   16'h003a, 16'h0122, 16'h013f, 16'h0162, 16'h01a2, 16'h8000, 16'hffff};
    logic [7:0] value;
    logic [7:0] data;
    int tag;
    int tags [$];
    step = "reset values";
    power_on(200.0);
    check_all_registers(1'b1, "after reset");

    step = "write and read every register";
    for (int a = 0; a < REGISTER_END; a++) begin
      if (reg_mask(16'(a)) != 0) begin
        data = 8'($urandom);
        burst_address.push_back(16'(a));
        burst_data.push_back(data);
        reg_file[a] = data & reg_mask(16'(a));
      end
    end
    burst_write();
    for (int a = 0; a < REGISTER_END; a++)
      if (reg_mask(16'(a)) != 0)
        expect_read(16'(a), reg_file[a], "read back");

    step = "unmapped and read-only addresses";
    foreach (unmapped[i]) begin
      dut_write(unmapped[i], 8'($urandom) | 8'h01);
      expect_read(unmapped[i], 8'h00, "unmapped address");
    end
    for (int i = 0; i < 8; i++) begin
      data = 8'($urandom);
      dut_write({4'h0, 4'($urandom_range(2, 15)), 8'($urandom)}, data);
    end
    dut_write(16'h0025, 8'hff);
    dut_write(16'h0026, 8'hff);
    expect_read(16'h0025, 8'h00, "reserved register");
    expect_read(16'h0026, 8'h00, "reserved register");
    dut_write(FRAME_COUNT, 8'h33);
    dut_write(OVERRUN_COUNT, 8'h44);
    dut_write(GEOMETRY_ERRORS, 8'h55);
    expect_read(FRAME_COUNT, 8'h00, "read-only count");
    expect_read(OVERRUN_COUNT, 8'h00, "read-only count");
    expect_read(GEOMETRY_ERRORS, 8'h00, "read-only count");
    dut_write(UPDATE, 8'hfe);
    expect_read(UPDATE, 8'h00, "UPDATE written with bit 0 clear");
    for (int a = 0; a < REGISTER_END; a++)
      if (reg_mask(16'(a)) != 0)
        expect_read(16'(a), reg_file[a], "after unmapped writes");

    step = "packets for other nodes";
    for (int i = 0; i < 4; i++) begin
      ring_send(header(1'b1, 0), 16'(i), 8'(16 * i + 1), 4, tag);
      tags.push_back(tag);
      ring_send(header(1'b1, 2), 16'(i), 8'(16 * i + 2), 4, tag);
      tags.push_back(tag);
      ring_send(header(1'b1, 0), WIDTH, 8'(16 * i + 3), 4, tag);
      tags.push_back(tag);
      ring_send(header(1'b1, 2), CONTROL, 8'h06, 4, tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      ring_wait(tags[i]);
      if (packet_return[tags[i]][0] != {1'b1, 8'hc0})
        fail($sformatf("write for a neighbour came back with header %h", packet_return[tags[i]][0]));
    end
    tags.delete();
    for (int i = 0; i < 4; i++) begin
      ring_send(header(1'b0, 0), 16'(i), 8'h00, 4, tag);
      tags.push_back(tag);
      ring_send(header(1'b0, 2), 16'(i), 8'h00, 4, tag);
      tags.push_back(tag);
    end
    for (int i = 0; i < 4; i++) begin
      ring_wait(tags[2 * i]);
      ring_wait(tags[2 * i + 1]);
      if (packet_return[tags[2 * i]][3] != {1'b0, 8'(16 * i + 1)})
        fail($sformatf("read from the upstream node came back %h", packet_return[tags[2 * i]][3]));
      if (packet_return[tags[2 * i + 1]][3] != {1'b0, node_register[1][i]})
        fail($sformatf("read from the downstream node came back %h", packet_return[tags[2 * i + 1]][3]));
    end
    tags.delete();
    ring_send(header(1'b1, 5), CONTROL, 8'h07, 4, tag);
    ring_wait(tag);
    if (packet_return[tag][0] != {1'b1, 8'h82})
      fail($sformatf("packet beyond the ring came back with header %h", packet_return[tag][0]));
    ring_send({1'b1, 1'b1, 6'd1}, WIDTH, 8'h11, 4, tag);
    ring_wait(tag);
    if (packet_return[tag][0] != {1'b1, 8'hc1})
      fail($sformatf("acknowledged packet came back with header %h", packet_return[tag][0]));
    ring_send({1'b0, 1'b1, 6'd0}, WIDTH, 8'h22, 4, tag);
    ring_wait(tag);
    if (packet_return[tag][0] != {1'b1, 8'h40} || packet_return[tag][3] != {1'b0, 8'h22})
      fail("acknowledged read came back changed");
    ring_send({1'b0, 1'b1, 6'd9}, CONTROL, 8'h33, 4, tag);
    ring_wait(tag);
    if (packet_return[tag][0] != {1'b1, 8'h49} || packet_return[tag][3] != {1'b0, 8'h33})
      fail("acknowledged packet with a hop count came back changed");

    step = "abandoned packets";
    ring_send(header(1'b1, 1), 16'h0020, 8'h00, 2, tag);
    ring_send(header(1'b1, 1), 16'h0021, 8'h00, 3, tag);
    ring_send(header(1'b0, 1), 16'h0020, 8'h00, 4, tag);
    ring_wait(tag);
    for (int a = 0; a < REGISTER_END; a++)
      if (reg_mask(16'(a)) != 0)
        expect_read(16'(a), reg_file[a], "after packets for other nodes");

    step = "update hold";
    ring_junk = 1'b0;
    for (int a = 0; a < REGISTER_END; a++) begin
      if (reg_mask(16'(a)) != 0) begin
        burst_address.push_back(16'(a));
        burst_data.push_back(reg_reset(16'(a)));
        reg_file[a] = reg_reset(16'(a));
      end
    end
    burst_write();
    ring_junk = 1'b1;
    dut_write(UPDATE, 8'h01);
    wait_update_clear("update before any frame start");
    out_mode = OUT_TABLE;
    table_allowed = 1;
    table_old = 0;
    table_new = 0;
    push_invalid(4);
    push_random_frame(20);
    rx_drain();
    core_wait(LATENCY + 4);
    dut_write(WIDTH, 8'd7);
    dut_write(UPDATE, 8'h01);
    expect_read(UPDATE, 8'h01, "update pending while a frame runs");
    dut_write(WIDTH, 8'd9);
    expect_read(WIDTH, 8'd7, "write during a hold");
    read_status(value);
    if (!value[1])
      fail("STATUS write-rejected bit not set by a write during a hold");
    dut_write(UPDATE, 8'h01);
    dut_write(CONTROL, 8'h06);
    expect_read(CONTROL, 8'h01, "write during a hold");
    push_invalid(4);
    push_random_frame(20);
    rx_drain();
    wait_update_clear("update at a frame start");
    core_wait(LATENCY + 4);
    expect_read(FRAME_COUNT, 8'h02, "two frame starts");
    expect_read(GEOMETRY_ERRORS, 8'h01, "first frame cut short");
    dut_write(STATUS, 8'h00);
    dut_write(STATUS, 8'h01);
    read_status(value);
    if (!value[1])
      fail("STATUS write-rejected bit cleared by a write without bit 1");
    dut_write(STATUS, 8'h02);
    read_status(value);
    if (value[1])
      fail("STATUS write-rejected bit not cleared by writing 1");
    dut_write(WIDTH, 8'd9);
    expect_read(WIDTH, 8'd9, "write after the hold");

    // a clearing write to STATUS is rejected too, so it sets the bit that it would clear
    step = "STATUS written during a hold";
    dut_write(UPDATE, 8'h01);
    expect_read(UPDATE, 8'h01, "update pending while a frame runs");
    dut_write(STATUS, 8'h02);
    read_status(value);
    if (!value[1])
      fail("STATUS write-rejected bit not set by a write of 1 to it during a hold");
    dut_write(STATUS, 8'h02);
    read_status(value);
    if (!value[1])
      fail("STATUS write-rejected bit cleared by a second write of 1 to it during a hold");
    push_invalid(4);
    push_random_frame(20);
    rx_drain();
    wait_update_clear("update at a frame start");
    read_status(value);
    if (!value[1])
      fail("STATUS write-rejected bit lost when the hold ended");
    clear_rejected();

    step = "0x0025 written during a hold";
    dut_write(UPDATE, 8'h01);
    expect_read(UPDATE, 8'h01, "update pending while a frame runs");
    dut_write(16'h0025, reg_file[16'h0025] ^ 8'h5a);
    read_status(value);
    if (!value[1])
      fail("STATUS write-rejected bit not set by a write to 0x0025 during a hold");
    expect_read(16'h0025, reg_file[16'h0025], "0x0025 written during a hold");
    push_invalid(4);
    push_random_frame(20);
    rx_drain();
    wait_update_clear("update at a frame start");
    expect_read(16'h0025, reg_file[16'h0025], "0x0025 after the hold");
    clear_rejected();
    expect_read(FRAME_COUNT, 8'h04, "four frame starts");
    out_mode = OUT_FREE;
  endtask

  // both resets with the ring released after the core, and a frame start taken between the releases

  real core_edge_time = 0.0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  // start_choice 0 puts the frame start at the first edge that the core takes, 1 at the last before the ring's release has crossed, 2 between
  task automatic late_ring_round(input real ring_delay_ns, input int start_choice);
    real period;
    real core_release;
    real ring_release;
    real first_edge;
    real start_time;
    int ring_edge;
    int start_edge;
    logic [7:0] value;
    logic [7:0] status;

    step = $sformatf("both resets, ring released %0.0f ns after the core", ring_delay_ns);
    generator_stop();
    out_mode = OUT_TABLE;
    table_open = 1'b0;
    table_old = 0;
    table_new = 0;
    table_allowed = 1;
    front_clocks = 0;
    valid_input_clocks = 0;
    measure_on = 1'b1;

    random_phase();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);

    // edge 0 is the first core edge after the core's release and ring_edge the first after the ring's
    @(posedge core_clk);
    first_edge = $realtime;
    @(posedge core_clk);
    period = $realtime - first_edge;
    #(0.5 + real'($urandom_range(0, 600)) / 100.0);
    core_release = $realtime;
    first_edge = core_edge_time + period;
    ring_release = core_release + ring_delay_ns;
    ring_edge = 0;
    while (first_edge + ring_edge * period < ring_release)
      ring_edge++;
    if (first_edge + ring_edge * period - ring_release < 0.3) begin
      ring_release = ring_release + 0.6;
      ring_edge++;
    end else if (ring_edge > 0 && ring_release - (first_edge + (ring_edge - 1) * period) < 0.3)
      ring_release = ring_release + 0.6;

    // the core takes pixels from edge 2, and the ring's release reaches the core at edge ring_edge + 2 at the earliest
    if (start_choice == 0)
      start_edge = 2;
    else if (start_choice == 1)
      start_edge = ring_edge + 2;
    else
      start_edge = $urandom_range(2, ring_edge + 2);
    start_time = first_edge + (start_edge - 1) * period + 1.0;

    core_rst_n = 1'b1;
    block_running = 1'b0;
    block_idle = 1'b0;
    reg_model_reset();
    forget_period();
    fork
      begin
        #(ring_release - core_release);
        ring_rst_n = 1'b1;
      end
      begin
        #(start_time - core_release);
        push_random_frame(16);
      end
    join
    ring_wait_clocks(24);
    rx_drain();
    core_wait(LATENCY + 8);
    step = $sformatf("both resets, ring released %0.1f ns after the core, frame start taken %0.1f ns after the core",
                     ring_release - core_release, start_time - 1.0 + period - core_release);

    expect_read(FRAME_COUNT, 8'h01, "frame start taken between the releases");
    expect_read(UPDATE, 8'h00, "UPDATE after both resets");
    expect_read(STATUS, 8'h00, "STATUS after both resets");

    value = 8'd64 ^ 8'($urandom_range(1, 255));
    dut_write(16'h0020, value);
    expect_read(16'h0020, value, "write after both resets");
    read_status(status);
    if (status[1])
      fail("a write after both resets was rejected (STATUS bit 1)");
    dut_write(16'h0020, 8'd64);

    write_table_set(1);
    expect_read(WIDTH, 8'd1, "table set written after both resets");
    expect_read(16'h0113, 8'(knot_decode[1][9] >> 8), "table set written after both resets");
    dut_write(UPDATE, 8'h01);
    expect_read(UPDATE, 8'h01, "update written after a frame start, pending until the next one");
    table_new = 1;
    table_allowed = 3;
    generator_start();
    wait_update_clear("update after both resets");
    wait_table_frames(3);
    if (single_set(table_last) != 1)
      fail($sformatf("frames after the update match configurations %b, not the written set 1", 3'(table_last)));
    read_status(status);
    if (status[1])
      fail("STATUS write-rejected bit set by the writes after both resets");
    generator_stop();
    measure_on = 1'b0;
    if (front_clocks != valid_input_clocks)
      fail($sformatf("%0d front output clocks for %0d valid input clocks", front_clocks, valid_input_clocks));
  endtask

  task automatic test_reset_late_ring();
    real delays [12] = '{4.0, 9.0, 15.0, 22.0, 30.0, 45.0, 60.0, 90.0, 130.0, 180.0, 240.0, 300.0};
    power_on(200.0);
    rx_stalls = 1'b0;
    rx_junk = 1'b1;
    generator_gap_min = 24;
    generator_gap_max = 30;
    foreach (delays[i]) begin
      late_ring_round(delays[i], 1);
      if (delays[i] >= 45.0)
        late_ring_round(delays[i], i % 2 == 0 ? 0 : 2);
    end
    out_mode = OUT_FREE;
  endtask

  // frames of one peak level: each block holds a pixel at LEVEL_CODE and none above it, so the map is flat

  localparam int LEVEL_CODE = 700;
  localparam int IDLE_GAP = 1400;

  int level_back = 4095;
  logic [9:0] level_table [1024];
  logic [9:0] level_back_code;

  function automatic int scaled_level(input int linear, input int level);
    int shift;
    longint normal;
    longint reciprocal;
    longint product;
    shift = 0;
    while (shift < 11 && ((level << shift) & 2048) == 0)
      shift++;
    normal = longint'(level << shift);
    reciprocal = (longint'(4095) << 17) / normal;
    product = ((longint'(linear) * reciprocal) << shift) >> 17;
    return product > 65535 ? 65535 : int'(product);
  endfunction

  // reset tables and minimum level
  task automatic build_level();
    level_back = decode_level(0, LEVEL_CODE) >> 4;
    if (level_back < 32)
      level_back = 32;
    for (int code = 0; code < 1024; code++)
      level_table[code] = 10'(front_code(0, scaled_level(decode_level(0, code), level_back)));
    level_back_code = 10'(back_code(0, level_back));
  endtask

  function automatic pixels_t level_front(input pixels_t pixels);
    pixels_t value;
    for (int channel = 0; channel < 3 * LANES; channel++)
      value[10*channel +: 10] = level_table[pixels[10*channel +: 10]];
    return value;
  endfunction

  task automatic push_level_frame(input int width, input int height);
    word_t word;
    int line_clocks;
    int block_clocks;
    line_clocks = 32 * width / LANES;
    block_clocks = 32 / LANES;
    for (int i = 0; i < line_clocks * height; i++) begin
      word = '0;
      word[PIXEL_BITS] = i == 0;
      for (int channel = 0; channel < 3 * LANES; channel++)
        word[10*channel +: 10] = 10'($urandom_range(0, LEVEL_CODE));
      if ((i % line_clocks) % block_clocks == 0 && (i / line_clocks) % 32 == 0)
        word[29:20] = 10'(LEVEL_CODE);
      push_word(word, 1'b0, 1'b0);
    end
  endtask

  // each front frame is classed as safe (bit 0) or the flat map's (bit 1) by its pixels
  bit level_on = 0;
  bit level_open = 0;
  int level_count = 0;
  bit level_safe = 0;
  bit level_normal = 0;
  bit level_mv_before = 0;
  longint level_last_valid = 0;
  longint level_mv_fall = -1;
  longint level_mv_rise = -1;
  int level_frames = 0;
  longint level_in_start [$];
  longint level_in_gap [$];
  longint level_out_start [$];
  int level_out_clocks [$];
  int level_out_kind [$];

  task automatic level_close();
    if (level_open) begin
      level_out_clocks.push_back(level_count);
      level_out_kind.push_back(int'({level_normal, level_safe}));
    end
    level_open = 1'b0;
  endtask

  always @(negedge core_clk) begin
    pixels_t source;
    if (level_on) begin
      if (rx_valid && rx_frame_start) begin
        level_frames++;
        level_in_start.push_back(core_cycle);
        level_in_gap.push_back(core_cycle - level_last_valid);
      end
      if (rx_valid)
        level_last_valid = core_cycle;
      if (level_mv_before && !mv_ready)
        level_mv_fall = core_cycle;
      if (!level_mv_before && mv_ready)
        level_mv_rise = core_cycle;
      if (front_valid && front_frame_start) begin
        level_close();
        level_open = 1'b1;
        level_count = 0;
        level_safe = 1'b1;
        level_normal = 1'b1;
        level_out_start.push_back(core_cycle);
      end
      if (front_valid && !level_open)
        fail("front output before any front frame start");
      else if (front_valid) begin
        source = input_pixels[int'((core_cycle + 64 - (LATENCY - 1)) % 64)];
        if (front_pixel != table_front(0, source) || back_pixel != back_full[0])
          level_safe = 1'b0;
        if (front_pixel != level_front(source) || back_pixel != level_back_code)
          level_normal = 1'b0;
        level_count++;
      end
    end
    level_mv_before = mv_ready;
  end

  function automatic string kind_name(input int kind);
    if (kind == 1)
      return "a safe frame";
    if (kind == 2)
      return "a normal frame";
    if (kind == 3)
      return "a normal or safe frame";
    return "neither a safe frame nor one of the map";
  endfunction

  // allowed[f] is the kind that the rule gives input frame f of the round
  task automatic level_round_check(input int allowed [$], input int frame_clocks, input string what);
    int matched;
    int found;
    level_close();
    if (level_in_start.size() != allowed.size())
      fail($sformatf("%s: %0d frame starts driven, the bench meant %0d", what, level_in_start.size(), allowed.size()));
    matched = 0;
    foreach (level_in_start[f]) begin
      found = -1;
      foreach (level_out_start[o])
        if (level_out_start[o] == level_in_start[f] + LATENCY - 1)
          found = o;
      if (found < 0)
        fail($sformatf("%s: the frame starting %0d clocks after the last valid clock gave no front output",
                       what, level_in_gap[f]));
      else begin
        matched++;
        if (level_out_clocks[found] != frame_clocks)
          fail($sformatf("%s: the frame starting %0d clocks after the last valid clock gave %0d front clocks for %0d valid input clocks",
                         what, level_in_gap[f], level_out_clocks[found], frame_clocks));
        else if (f < allowed.size() && (level_out_kind[found] & allowed[f]) == 0)
          fail($sformatf("%s: the frame starting %0d clocks after the last valid clock is %s, the rule gives %s",
                         what, level_in_gap[f], kind_name(level_out_kind[found]), kind_name(allowed[f])));
      end
    end
    if (matched != level_out_start.size())
      fail($sformatf("%s: %0d front frames for %0d matched frame starts", what, level_out_start.size(), matched));
    level_in_start.delete();
    level_in_gap.delete();
    level_out_start.delete();
    level_out_clocks.delete();
    level_out_kind.delete();
  endtask

  // gaps are clocks from the previous frame's last valid clock to the frame start, the first one long enough for idle
  task automatic edge_warmup(input int width, input int height, input int gaps [$]);
    foreach (gaps[i]) begin
      push_invalid(gaps[i] - 1);
      push_level_frame(width, height);
    end
  endtask

  // a round without a frame start after the warm-up frames gives the clock at which idle is declared
  task automatic edge_calibrate(input int width, input int height, input int gaps [$], input int kinds [$],
                                input int period, output int idle_offset, input string what);
    logic [7:0] status;
    int frame_clocks;
    frame_clocks = 32 * width / LANES * height;
    edge_warmup(width, height, gaps);
    push_invalid(period + 1200);
    while (rx_queue.size() > 400)
      core_tick();
    idle_offset = int'(level_mv_fall - level_last_valid);
    if (level_mv_fall < level_last_valid || level_mv_rise > level_mv_fall || mv_ready)
      fail($sformatf("%s: mv_ready not low %0d clocks after the last valid clock", what,
                     core_cycle - level_last_valid));
    else if (idle_offset + 1 < period)
      fail($sformatf("%s: idle declared %0d clocks after the last valid clock, within the frame period of %0d",
                     what, idle_offset, period));
    read_status(status);
    if (!status[0])
      fail($sformatf("%s: STATUS idle bit clear %0d clocks after the last valid clock", what,
                     core_cycle - level_last_valid));
    rx_drain();
    core_wait(LATENCY + 8);
    level_round_check(kinds, frame_clocks, what);
  endtask

  // a test frame after the warm-up frames at every gap from first to last, judged against the clock at which idle is declared
  task automatic edge_sweep(input int width, input int height, input int gaps [$], input int kinds [$],
                            input int first, input int last, input int idle_offset, input int pass_end,
                            input string what);
    int frame_clocks;
    int kind;
    int allowed [$];
    frame_clocks = 32 * width / LANES * height;
    for (int gap = first; gap <= last; gap++) begin
      // one clock either side of the idle clock may go either way
      if (gap >= idle_offset + 2)
        kind = 1;
      else if (gap < idle_offset && gap >= pass_end)
        kind = 2;
      else
        kind = 3;
      allowed = kinds;
      allowed.push_back(kind);
      edge_warmup(width, height, gaps);
      push_invalid(gap - 1);
      push_level_frame(width, height);
      rx_drain();
      core_wait(LATENCY + 8);
      level_round_check(allowed, frame_clocks, $sformatf("%s, test frame %0d clocks after the last valid clock", what, gap));
    end
  endtask

  task automatic test_idle_edge();
    int gaps [$];
    int kinds [$];
    int idle_offset;
    int period;
    int bound;
    power_on(200.0);
    rx_stalls = 1'b0;
    rx_junk = 1'b1;
    out_mode = OUT_FREE;
    mv_enable = 1'b0;
    build_level();
    dut_write(WIDTH, 8'd2);
    dut_write(HEIGHT, 8'd2);
    dut_write(16'h0012, 8'd0);
    dut_write(UPDATE, 8'h01);
    wait_update_clear("geometry of the idle test");
    reg_file[WIDTH] = 8'd2;
    reg_file[HEIGHT] = 8'd2;
    reg_file[16'h0012] = 8'd0;
    level_on = 1'b1;
    level_last_valid = core_cycle;

    // frames of 32 clocks with a 600-clock blank, so the frame period is 632
    step = "idle edge, frame period 632";
    period = 632;
    bound = pass_bound(2, 2);
    gaps = '{IDLE_GAP, 601, 601, 601};
    kinds = '{3, 2, 2, 2};
    edge_calibrate(2, 2, gaps, kinds, period, idle_offset, "frame period 632, no frame start after the blank");
    edge_calibrate(2, 2, gaps, kinds, period, idle_offset, "frame period 632, no frame start after the blank");
    edge_sweep(2, 2, gaps, kinds, period - 2, idle_offset + 6, idle_offset, bound, "frame period 632");

    // an overrun frame 40 clocks after a pooled frame and the next frame 12 clocks after it give a period of 43,
    // shorter than the passes that follow the last frame
    step = "idle edge, frame period 43 with the passes running";
    period = 43;
    gaps = '{IDLE_GAP, 40, 12};
    kinds = '{3, 3, 3};
    edge_calibrate(2, 2, gaps, kinds, period, idle_offset, "frame period 43, no frame start after the blank");
    if (idle_offset < period + 30)
      fail($sformatf("bench setup: idle declared %0d clocks after the last valid clock, so the passes did not outlast the period of %0d",
                     idle_offset, period));
    edge_sweep(2, 2, gaps, kinds, period - 2, idle_offset + 6, idle_offset, bound, "frame period 43");

    level_on = 1'b0;
    out_mode = OUT_FREE;
    step = "idle edge, counts";
    expect_read(FRAME_COUNT, 8'(level_frames), "every frame start of the idle-edge rounds taken");
    expect_read(GEOMETRY_ERRORS, 8'h00, "no frame of the idle-edge rounds cut short or followed by surplus clocks");
  endtask

  // a core reset while a write is served, and a ring reset in the clock of a shadow load

  // the write's data byte is registered at write_served_time, and the phases cover that ring clock and the next
  task automatic cross_core_reset(input int round);
    real phases [12] = '{1.0, 4.5, 8.0, 11.5, 15.0, 18.5, 22.0, 25.5, 29.0, 32.5, 36.0, 55.0};
    logic [15:0] address;
    logic [7:0] previous;
    logic [7:0] written;
    logic [7:0] value;
    logic [7:0] status;
    int knot;
    int served;
    int tag;
    knot = (5 * round + 2) % 17;
    address = 16'(DECODE_KNOT + 2 * knot + round % 2);
    previous = round % 2 ? 8'(knot_decode[1][knot] >> 8) : 8'(knot_decode[1][knot]);
    written = ~previous;
    step = $sformatf("core reset %0.1f ns into the write of %h", phases[round], address);
    for (int k = 0; k <= 16; k++) begin
      knot_decode[2][k] = knot_decode[1][k];
      knot_front[2][k] = knot_front[1][k];
      knot_back[2][k] = knot_back[1][k];
    end
    if (round % 2)
      knot_decode[2][knot][15:8] = written;
    else
      knot_decode[2][knot][7:0] = written;
    build_set(2);

    generator_stop();
    served = write_served_count;
    ring_send(header(1'b1, 1), address, written, 4, tag);
    while (write_served_count == served)
      #(1.0);
    #(write_served_time + phases[round] - $realtime);
    core_rst_n = 1'b0;
    table_close();
    #(RESET_MIN_NS + 40.0);
    core_rst_n = 1'b1;
    block_running = 1'b0;
    block_idle = 1'b0;
    forget_period();
    ring_wait(tag);
    ring_wait_clocks(24);

    dut_read(address, value);
    read_status(status);
    if (value === previous) begin
      if (!status[1])
        fail($sformatf("write of %h to %h neither stored nor reported in STATUS bit 1", written, address));
    end else if (value === written) begin
      if (status[1])
        fail($sformatf("write of %h to %h stored and also reported as rejected", written, address));
      knot_decode[1][knot] = knot_decode[2][knot];
      build_set(1);
    end else
      fail($sformatf("write of %h over %h at %h left %h", written, previous, address, value));
    if (status[1])
      clear_rejected();
    expect_read(UPDATE, 8'h00, "first load after a core reset");

    // the core loaded the file at once after the release, so the frames use what the file holds
    table_old = 1;
    table_new = 1;
    table_allowed = 2;
    generator_start();
    wait_table_frames(3);
    if (table_last != 2)
      fail($sformatf("frames after the core reset match configurations %b, not the file's", 3'(table_last)));
  endtask

  // the load is taken in the clock of the first frame start at the port after the request has crossed,
  // and most phases fall before that clock's edge, where the frame start at the port holds the load enable high
  task automatic cross_ring_reset(input int round, inout int current);
    real phases [10] = '{0.3, 0.8, 1.3, 1.8, 2.3, 2.8, 3.3, 3.7, 4.6, 6.5};
    logic [7:0] status;
    real served_time;
    int served;
    int tag;
    int other;
    int now_set;
    other = current == 1 ? 2 : 1;
    step = $sformatf("ring reset %0.1f ns into the clock of a shadow load", phases[round]);
    write_table_set(other);
    table_old = current;
    table_new = other;
    table_allowed = (1 << current) | (1 << other);

    // the write goes out just after a frame start, so the next one is a frame period away
    wait (!(rx_valid && rx_frame_start));
    wait (rx_valid && rx_frame_start);
    served = update_served_count;
    ring_send(header(1'b1, 1), UPDATE, 8'h01, 4, tag);
    while (update_served_count == served)
      #(1.0);
    served_time = update_served_time;
    wait (!(rx_valid && rx_frame_start));
    wait (rx_valid && rx_frame_start);
    if ($realtime < served_time + 2.0 * 2.0 * RING_HALF_NS + 4.0 * core_period_ns)
      fail($sformatf("bench setup: frame start %0.1f ns after the UPDATE write, before its request has crossed",
                     $realtime - served_time));
    #(phases[round]);
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 40.0);
    ring_rst_n = 1'b1;
    ring_wait(tag);
    ring_wait_clocks(12);

    for (int a = 0; a < 512; a++)
      reg_file[a] = reg_reset(16'(a));
    expect_read(CONTROL, 8'h01, "register file after a ring reset");
    expect_read(16'h0109, reg_reset(16'h0109), "register file after a ring reset");
    expect_read(UPDATE, 8'h00, "no update pending after a ring reset");
    read_status(status);
    if (status != 8'h00)
      fail($sformatf("STATUS %h after a ring reset with the video running", status));
    wait_table_frames(3);
    now_set = single_set(table_last);
    if (now_set != current && now_set != other)
      fail($sformatf("frames after the ring reset match configurations %b (before %0d, loading %0d)",
                     3'(table_last), current, other));
    else
      current = now_set;
    table_old = current;
    table_new = current;
    table_allowed = 1 << current;
  endtask

  task automatic test_reset_cross();
    int current;
    power_on(200.0);
    rx_stalls = 1'b0;
    rx_junk = 1'b1;
    out_mode = OUT_FREE;
    generator_gap_min = 24;
    generator_gap_max = 30;
    build_tables();
    write_table_set(1);
    dut_write(UPDATE, 8'h01);
    wait_update_clear("load of the reset-crossing test");
    out_mode = OUT_TABLE;
    table_open = 1'b0;
    table_old = 1;
    table_new = 1;
    table_allowed = 2;
    generator_start();
    wait_table_frames(2);
    for (int round = 0; round < 12; round++)
      cross_core_reset(round);

    // frames 120 clocks apart, so that an update written after one frame start waits for the next
    step = "load before the ring resets";
    generator_stop();
    build_tables();
    write_table_set(1);
    dut_write(UPDATE, 8'h01);
    table_allowed = 3;
    generator_gap_min = 100;
    generator_gap_max = 104;
    generator_start();
    wait_update_clear("load before the ring resets");
    wait_table_frames(3);
    table_old = 1;
    table_new = 1;
    table_allowed = 2;
    current = 1;
    for (int round = 0; round < 10; round++)
      cross_ring_reset(round, current);
    generator_stop();
    out_mode = OUT_FREE;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload", "idle", "mv_edges", "overrun", "geometry", "levels", "update", "lanes2", "map_rows",
      "cut_overrun", "geometry_change":
        test_case(name, name != "workload" && name != "overrun" && name != "cut_overrun",
                  name == "mv_edges" || name == "overrun" || name == "update",
                  name == "workload");
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "ring": test_ring();
      "reset_late_ring": test_reset_late_ring();
      "idle_edge": test_idle_edge();
      "reset_cross": test_reset_cross();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run

  initial begin
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_valid = 1'b0;
    rx_frame_start = 1'b0;
    rx_pixel = '0;
    mv_valid = 1'b0;
    mv_data = '0;
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    build_tables();
    reg_model_reset();

    // tests separated by commas run one after the other, each from its own power-on reset
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    $display("%0d frames after frames that ended early were held to the safe-frame check", early_frames);
    core_wait(8);
    finish_run();
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 20000.0;
    #(limit_us * 1000.0);
    fail("watchdog: the test did not finish");
    finish_run();
  end

endmodule
