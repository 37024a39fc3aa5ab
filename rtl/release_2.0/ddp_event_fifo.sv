// Event FIFO of 16 entries: 15 stored words behind the ev_data output register. An event that finds the FIFO
// full is dropped and counted, unless an event leaves in the same cycle.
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
  logic        pop;
  logic        full;
  logic        accept;
  logic        drop;
  logic        refill;
  logic        take_stored;
  logic        take_direct;
  logic        store;
  logic        output_clk;

  // Flow
  assign pop = ev_valid && ev_ready;
  assign full = ev_valid && stored == 4'(DEPTH);
  assign accept = push && (!full || pop);
  assign drop = push && full && !pop;
  assign refill = !ev_valid || pop;
  assign take_stored = refill && stored != 4'd0;
  assign take_direct = refill && stored == 4'd0 && push;
  assign store = accept && !take_direct;

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    ddp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && write_pointer == 4'(i)),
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
      if (store) begin
        write_pointer <= write_pointer == LAST ? 4'd0 : write_pointer + 4'd1;
      end
      if (take_stored) begin
        read_pointer <= read_pointer == LAST ? 4'd0 : read_pointer + 4'd1;
      end
      stored <= stored + 4'(store) - 4'(take_stored);
    end
  end

  // Output register
  ddp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take_stored || take_direct),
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
    end else if (refill) begin
      ev_valid <= take_stored || take_direct;
    end
  end

  // Lost events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_events <= 16'd0;
    end else if (drop && lost_events != 16'hFFFF) begin
      lost_events <= lost_events + 16'd1;
    end
  end

endmodule
