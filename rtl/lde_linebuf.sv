module lde_linebuf (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lb_wr_en,
  input  logic                   lb_wr_buf,
  input  logic [7:0]             lb_wr_addr,
  input  logic [23:0]            lb_wr_data,
  input  logic                   lane_request,
  input  logic                   lane_buffer,
  input  logic [7:0]             lane_address,
  output logic                   lane_grant,
  output logic                   lane_valid,
  output logic [23:0]            lane_data,
  input  logic                   back_request,
  input  logic                   back_buffer,
  input  logic [7:0]             back_address,
  output logic                   back_grant,
  output logic                   back_valid,
  output logic [23:0]            back_data,
  output logic [1:0][1:0][23:0]  start_word
);

  logic [1:0] select;
  logic [1:0] write;
  logic [1:0][7:0] address;
  logic [1:0][31:0] read_data;
  logic [1:0][23:0] read_word;

  logic lane_granted;
  logic lane_granted_buffer;
  logic lane_returning_buffer;
  logic back_granted;
  logic back_granted_buffer;
  logic back_returning_buffer;

  // port sharing: the writer never waits, then the lanes, then the back output
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      logic write_here;
      logic lane_here;
      logic back_here;
      write_here = lb_wr_en && lb_wr_buf == 1'(buffer);
      lane_here = lane_request && lane_buffer == 1'(buffer);
      back_here = back_request && back_buffer == 1'(buffer);
      select[buffer] = write_here || lane_here || back_here;
      write[buffer] = write_here;
      if (write_here) begin
        address[buffer] = lb_wr_addr;
      end else if (lane_here) begin
        address[buffer] = lane_address;
      end else begin
        address[buffer] = back_address;
      end
    end
  end

  assign lane_grant = lane_request && !write[lane_buffer];
  assign back_grant = back_request && !write[back_buffer] && !(lane_request && lane_buffer == back_buffer);

  lde_sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_line_buffer0 (
    .clk        (clk),
    .select     (select[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data ({8'b0, lb_wr_data}),
    .read_data  (read_data[0])
  );

  lde_sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_line_buffer1 (
    .clk        (clk),
    .select     (select[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data ({8'b0, lb_wr_data}),
    .read_data  (read_data[1])
  );

  // read data straight into flops at the macro pins
  always_ff @(posedge clk) begin
    read_word[0] <= read_data[0][23:0];
    read_word[1] <= read_data[1][23:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_granted <= 1'b0;
      lane_valid <= 1'b0;
      back_granted <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      lane_granted <= lane_grant;
      lane_valid <= lane_granted;
      back_granted <= back_grant;
      back_valid <= back_granted;
    end
  end

  always_ff @(posedge clk) begin
    lane_granted_buffer <= lane_buffer;
    lane_returning_buffer <= lane_granted_buffer;
    back_granted_buffer <= back_buffer;
    back_returning_buffer <= back_granted_buffer;
  end

  assign lane_data = read_word[lane_returning_buffer];
  assign back_data = read_word[back_returning_buffer];

  // words 0 and 1 of each buffer, kept from the writes for the start of a line
  always_ff @(posedge clk) begin
    if (lb_wr_en && lb_wr_addr[7:1] == 7'd0) begin
      start_word[lb_wr_buf][lb_wr_addr[0]] <= lb_wr_data;
    end
  end

endmodule
