module lde_idle (
  input  logic clk,
  input  logic rst_n,

  input  logic rx_valid,
  input  logic frame_start,
  input  logic frame_last,
  input  logic display_off,
  input  logic display_off_load,
  input  logic lanes_busy,
  input  logic map_busy,

  output logic idle,
  output logic gate_enable,
  output logic accepting,
  output logic accepting_next,
  output logic awake
);

  localparam int COUNT_BITS = 23;
  localparam logic [COUNT_BITS-1:0] DEFAULT_PERIOD = 23'h400000;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = 23'h7fffff;
  localparam logic [3:0] DRAIN_CLOCKS = 4'd15;

  typedef enum logic [1:0] {
    RUN = 2'd0,
    DRAIN = 2'd1,
    SLEEP = 2'd2
  } idle_state_t;

  idle_state_t state;
  idle_state_t state_next;
  logic input_seen;
  logic display_off_before;
  logic [COUNT_BITS-1:0] since_start;
  logic [COUNT_BITS-1:0] period;
  logic [COUNT_BITS-1:0] quiet;
  logic [COUNT_BITS-1:0] limit;
  logic [1:0] starts;
  logic complete;
  logic [3:0] drain_count;
  logic quiet_too_long;
  logic drained;
  logic wake;
  logic gate_open;

  // input valid sampler, on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_seen <= 1'b0;
      display_off_before <= 1'b0;
    end else begin
      input_seen <= rx_valid;
      display_off_before <= display_off;
    end
  end

  // frame period of the last complete frame
  // a frame cut short is not measured, so that its short period cannot put the next blank to sleep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '0;
      period <= DEFAULT_PERIOD;
      starts <= 2'd0;
      complete <= 1'b0;
    end else if (state == SLEEP) begin
      since_start <= '0;
      starts <= 2'd0;
      complete <= 1'b0;
    end else if (frame_start) begin
      since_start <= COUNT_BITS'(1);
      complete <= 1'b0;
      if (complete) begin
        period <= since_start;
      end
      if (complete | (starts == 2'd0)) begin
        starts <= (starts == 2'd2) ? 2'd2 : starts + 2'd1;
      end
    end else begin
      if (frame_last) begin
        complete <= 1'b1;
      end
      if (since_start != COUNT_MAX) begin
        since_start <= since_start + COUNT_BITS'(1);
      end
    end
  end

  assign limit = (starts == 2'd2) ? period : DEFAULT_PERIOD;

  // clocks without valid input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (input_seen | (state == SLEEP)) begin
      quiet <= '0;
    end else if (quiet != COUNT_MAX) begin
      quiet <= quiet + COUNT_BITS'(1);
    end
  end

  // the count runs a clock behind the port, so a period ends only with no valid input in this clock or the last
  assign quiet_too_long = (quiet >= limit) & ~rx_valid & ~input_seen;

  // the drain waits a few clocks past the lanes so that the last pooled write can start the passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 4'd0;
    end else if ((state != DRAIN) | lanes_busy | map_busy) begin
      drain_count <= 4'd0;
    end else if (drain_count != DRAIN_CLOCKS) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  assign drained = (drain_count == DRAIN_CLOCKS);
  // valid input wakes the block in the clock that it arrives, so that the gate passes the edge that registers it
  assign wake = ~display_off & (rx_valid | display_off_before);

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (display_off | quiet_too_long) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wake) begin
          state_next = RUN;
        end else if (drained) begin
          state_next = SLEEP;
        end
      end
      SLEEP: begin
        if (wake) begin
          state_next = RUN;
        end
      end
      default: state_next = RUN;
    endcase
  end

  // the root gate closes one clock after idle rises, so the datapath takes one edge with idle set
  // idle has a register of its own because it crosses to the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      gate_open <= 1'b1;
      accepting <= 1'b0;
      awake <= 1'b0;
      idle <= 1'b0;
    end else begin
      state <= state_next;
      idle <= (state_next == SLEEP);
      gate_open <= (state != SLEEP) | (state_next != SLEEP);
      accepting <= accepting_next & ~display_off_load;
      awake <= (state != SLEEP) & (state_next != SLEEP);
    end
  end

  assign gate_enable = gate_open | (state_next != SLEEP);
  assign accepting_next = (state_next == RUN);

endmodule
