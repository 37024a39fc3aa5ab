// Event FIFO of 16 entries: 15 stored words behind the ev_data output register. An event that finds the FIFO
// full is dropped and counted, unless an event leaves in the same cycle. ev_ready arrives late from the DMA.
// Every enable and next state is therefore formed from the registers and the push for both of its levels, and
// ev_ready only selects between the two at the end.
module ddp_event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic [63:0] ev_data,
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [15:0] lost_events
);

  localparam int DEPTH = 15;
  localparam logic [3:0] LAST = 4'(DEPTH - 1);

  logic [63:0] storage [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored;
  logic        empty;
  logic        full;
  logic        available;
  logic        take_ready;
  logic        store_ready;
  logic        store_stall;
  logic        drop_stall;
  logic [3:0]  write_step;
  logic [3:0]  read_step;
  logic [3:0]  write_pointer_ready;
  logic [3:0]  write_pointer_stall;
  logic [3:0]  read_pointer_ready;
  logic [3:0]  stored_ready;
  logic [3:0]  stored_stall;
  logic        valid_stall;
  logic [15:0] lost_stall;
  logic        output_clk;

  // State
  assign empty = stored == 4'd0;
  assign full = ev_valid && stored == 4'(DEPTH);
  assign available = push || !empty;

  // Flow with ev_ready high
  // The output word, if any, leaves, so every push is taken and none is dropped.
  assign take_ready = !empty;
  assign store_ready = push && !empty;

  // Flow with ev_ready low
  // ev_valid is low only while nothing is stored, so no word leaves the storage. A push is stored behind the
  // held word or loads the empty output register.
  assign store_stall = push && ev_valid && !full;
  assign drop_stall = push && full;

  // Next state for each level
  assign write_step = write_pointer == LAST ? 4'd0 : write_pointer + 4'd1;
  assign read_step = read_pointer == LAST ? 4'd0 : read_pointer + 4'd1;
  assign write_pointer_ready = store_ready ? write_step : write_pointer;
  assign write_pointer_stall = store_stall ? write_step : write_pointer;
  assign read_pointer_ready = take_ready ? read_step : read_pointer;
  assign stored_ready = stored + 4'(store_ready) - 4'(take_ready);
  assign stored_stall = stored + 4'(store_stall);
  assign valid_stall = ev_valid || push;
  assign lost_stall = drop_stall && lost_events != 16'hFFFF ? lost_events + 16'd1 : lost_events;

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;
    logic        selected;

    assign selected = write_pointer == 4'(i);

    ddp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ev_ready ? store_ready && selected : store_stall && selected),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 4'd0;
    end else begin
      write_pointer <= ev_ready ? write_pointer_ready : write_pointer_stall;
      read_pointer <= ev_ready ? read_pointer_ready : read_pointer;
      stored <= ev_ready ? stored_ready : stored_stall;
    end
  end

  // Output register
  ddp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (ev_ready ? available : push && !ev_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The register loads only on a take, so the choice of word need not wait for ev_ready.
  always_ff @(posedge output_clk) begin
    ev_data <= stored != 4'd0 ? storage[read_pointer] : push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= ev_ready ? available : valid_stall;
    end
  end

  // Lost events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_events <= 16'd0;
    end else begin
      lost_events <= ev_ready ? lost_events : lost_stall;
    end
  end

endmodule
