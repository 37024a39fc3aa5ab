// Ring host for the top-level testbench
`timescale 1ns / 1ps

module ring_host (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  int         cycle,
  input  longint     edge0_ps,
  input  longint     clk_period_ps,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int PRINT_LIMIT = 20;
  localparam int NODE_COUNT = 6;

  logic [63:0] frames[$];
  logic [63:0] in_flight[$];
  logic [63:0] current;
  logic [7:0]  returned[3];
  logic [1:0]  release_stages = 2'b00;
  logic        reset_seen = 1'b0;
  int          reset_edges = 0;
  int          next_frame = 0;
  int          position = 0;
  logic        current_lost = 1'b0;
  int          group_count = 0;
  int          checked = 0;
  int          lost = 0;
  int          errors = 0;
  int          total_errors = 0;
  bit          run_over = 1'b0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT || run_over)
      $display("ERROR ring cycle %0d: %s", cycle, message);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  // The clk cycle of a ring edge from the times of both, so that a ring edge on a clk edge counts that clk edge
  function automatic int clk_cycle();
    realtime now;
    now = $realtime;
    return int'((longint'(now * 1000.0) - edge0_ps) / clk_period_ps);
  endfunction

  // Frame bytes
  function automatic logic [7:0] frame_byte(logic [63:0] frame, int index);
    case (index)
      0: return frame[39:32];
      1: return frame[31:24];
      default: return frame[23:16];
    endcase
  endfunction

  // Flag bit 2 marks a frame that a reset must take off the ring
  function automatic void drop(logic [63:0] frame);
    lost++;
    if (!frame[2])
      fail($sformatf("frame %h lost to a reset", frame[39:16]));
  endfunction

  // Returned frame against the sent one
  function automatic void compare(logic [63:0] frame);
    logic [7:0] header;
    logic [7:0] expected_header;
    header = frame[39:32];
    expected_header = {header[7], header[6] | frame[1], header[5:3], header[2:0] - 3'(NODE_COUNT)};
    checked++;
    if (frame[2])
      fail($sformatf("frame %h came back, expected lost to a reset", frame[39:16]));
    if (returned[0] !== expected_header)
      fail($sformatf("frame %h came back with header %h, expected %h", frame[39:16], returned[0], expected_header));
    if (returned[1] !== frame[31:24])
      fail($sformatf("frame %h came back with address %h", frame[39:16], returned[1]));
    if (frame[0] && returned[2] !== frame[15:8])
      fail($sformatf("frame %h came back with data %h, expected %h", frame[39:16], returned[2], frame[15:8]));
  endfunction

  // Ring-side reset as the ports see it
  always @(negedge rst_n or negedge ring_rst_n)
    reset_seen = 1'b1;

  // Driver
  always @(posedge ring_clk) begin
    if (!(rst_n && ring_rst_n) || reset_seen)
      release_stages = 2'b00;
    else
      release_stages = {release_stages[0], 1'b1};
    reset_seen = 1'b0;
    if (!(rst_n && ring_rst_n))
      reset_edges++;

    // Frames are sent when due, reset or not: the ring side must ignore what it is given in reset.
    // Every frame in the ring and the one being sent are lost while the ring side is in reset.
    if (!release_stages[1]) begin
      while (in_flight.size() != 0)
        drop(in_flight.pop_front());
      if (position != 0)
        current_lost = 1'b1;
    end

    if (position != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame_byte(current, position);
      position++;
      if (position == 3) begin
        if (current_lost)
          drop(current);
        else
          in_flight.push_back(current);
        position = 0;
        current_lost = 1'b0;
      end
    end else if (next_frame < frames.size() && clk_cycle() >= int'(frames[next_frame][63:40])) begin
      current = frames[next_frame];
      current_lost = !release_stages[1];
      next_frame++;
      ring_in_valid <= 1'b1;
      ring_in_data <= frame_byte(current, 0);
      position = 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end
  end

  // Monitor and properties, from the second edge that sees a reset
  always @(negedge ring_clk) begin
    if (reset_edges >= 2) begin
      if (!(rst_n && ring_rst_n) || reset_seen || !release_stages[1]) begin
        assert (ring_out_valid === 1'b0)
        else fail("ring_out_valid is not low while the ring side is in reset");
        foreach (in_flight[i])
          drop(in_flight[i]);
        in_flight.delete();
        group_count = 0;
      end else begin
        assert (!$isunknown(ring_out_valid))
        else fail("ring_out_valid is unknown");
        if (ring_out_valid === 1'b1) begin
          returned[group_count] = ring_out_data;
          group_count++;
          if (group_count == 3) begin
            group_count = 0;
            if (in_flight.size() == 0)
              fail($sformatf("unexpected frame %h%h%h on ring_out", returned[0], returned[1], returned[2]));
            else
              compare(in_flight.pop_front());
          end
        end else if (group_count != 0) begin
          fail($sformatf("partial frame of %0d bytes on ring_out", group_count));
          group_count = 0;
        end
      end
    end
  end

  // Next case, while ring_clk is stopped: its frames and counts from the start and the ring input idle, with the
  // release of the ring side still followed across the pause
  function automatic void clear();
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    total_errors += errors;
    errors = 0;
    frames.delete();
    in_flight.delete();
    next_frame = 0;
    position = 0;
    current_lost = 1'b0;
    group_count = 0;
    reset_edges = 0;
    checked = 0;
    lost = 0;
    run_over = 1'b0;
  endfunction

  // End of a case
  function automatic void finish();
    if (next_frame < frames.size())
      fail($sformatf("%0d frames never sent, first due at cycle %0d", frames.size() - next_frame,
                     frames[next_frame][63:40]));
    if (position != 0)
      fail("last frame only partly sent");
    if (in_flight.size() != 0)
      fail($sformatf("%0d frames never came back, first %h", in_flight.size(), in_flight[0][39:16]));
  endfunction

endmodule
