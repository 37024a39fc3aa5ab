// Register-ring node. Every byte passes on with one ring_clk cycle of delay, and every header leaves with its HOP
// decremented. A complete frame that arrives with HOP 0 and V clear belongs to this node: a write strobes
// reg_write with the data byte, and a read replaces the data byte with reg_read_data for reg_address.
// void_frame, looked at only while a header enters, sets V on that header and keeps the node off the frame.
module ddp_ring_node
  import ddp_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  input  logic       void_frame,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic [7:0] reg_address,
  output logic       reg_write,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data
);

  logic [1:0] byte_index;
  logic       frame_owned;
  logic       frame_write;
  logic       header_in;
  logic       address_in;
  logic       data_in;
  logic       header_owned;
  logic [7:0] header_out;
  logic [7:0] byte_out;

  // Framing
  assign header_in = in_valid && byte_index == 2'd0;
  assign address_in = in_valid && byte_index == 2'd1;
  assign data_in = in_valid && byte_index == 2'd2;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 2'd0;
    end else if (!in_valid || byte_index == 2'd2) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // Frame decode
  assign header_owned = in_data[RING_HOP_BITS-1:0] == '0 && !in_data[RING_VOID_BIT] && !void_frame;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_owned <= 1'b0;
      frame_write <= 1'b0;
    end else if (header_in) begin
      frame_owned <= header_owned;
      frame_write <= in_data[RING_WRITE_BIT];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_address <= 8'h00;
    end else if (address_in) begin
      reg_address <= in_data;
    end
  end

  // Register access
  assign reg_write = data_in && frame_owned && frame_write;
  assign reg_write_data = in_data;

  // Forwarding
  assign header_out = {in_data[7], in_data[RING_VOID_BIT] | void_frame, in_data[5:RING_HOP_BITS],
                       in_data[RING_HOP_BITS-1:0] - 1'b1};

  always_comb begin
    if (header_in) begin
      byte_out = header_out;
    end else if (data_in && frame_owned && !frame_write) begin
      byte_out = reg_read_data;
    end else begin
      byte_out = in_data & {8{in_valid}};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end else begin
      out_valid <= in_valid;
      out_data <= byte_out;
    end
  end

endmodule
