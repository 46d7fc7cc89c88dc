module lde_ring_node (
  input  logic clk,
  input  logic rst_n,

  input  logic ring_in_frame,
  input  logic [7:0] ring_in_data,
  output logic ring_out_frame,
  output logic [7:0] ring_out_data,

  output logic access_write,
  output logic [15:0] access_address,
  output logic [7:0] access_data,
  input  logic [7:0] read_data
);

  logic header_ack;
  logic [5:0] header_hop;
  logic header_serve;
  logic in_packet;
  logic [1:0] byte_index;
  logic serve;
  logic write;
  logic data_byte;
  logic [7:0] header_out;
  logic [7:0] data_out;

  // header decode
  assign header_ack = ring_in_data[6];
  assign header_hop = ring_in_data[5:0];
  assign header_serve = ~header_ack & (header_hop == 6'd0);

  always_comb begin
    if (header_ack) begin
      header_out = ring_in_data;
    end else if (header_serve) begin
      header_out = ring_in_data | 8'h40;
    end else begin
      header_out = {ring_in_data[7:6], header_hop - 6'd1};
    end
  end

  // data byte of a served read carries the register value
  assign data_byte = ~ring_in_frame & in_packet & (byte_index == 2'd3);
  assign data_out = (data_byte & serve & ~write) ? read_data : ring_in_data;

  // byte pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data <= ring_in_frame ? header_out : data_out;
    end
  end

  // packet position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      byte_index <= 2'd0;
      serve <= 1'b0;
      write <= 1'b0;
    end else if (ring_in_frame) begin
      in_packet <= 1'b1;
      byte_index <= 2'd1;
      serve <= header_serve;
      write <= ring_in_data[7];
    end else if (in_packet) begin
      in_packet <= (byte_index != 2'd3);
      byte_index <= byte_index + 2'd1;
    end
  end

  // address capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= 16'h0000;
    end else if (~ring_in_frame & in_packet & (byte_index == 2'd1)) begin
      access_address[15:8] <= ring_in_data;
    end else if (~ring_in_frame & in_packet & (byte_index == 2'd2)) begin
      access_address[7:0] <= ring_in_data;
    end
  end

  // register write, one ring clock after the data byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_data <= 8'h00;
    end else begin
      access_write <= data_byte & serve & write;
      if (data_byte) begin
        access_data <= ring_in_data;
      end
    end
  end

endmodule
