// Top ring nodes and the crossings into the core. The front node (hop 0) holds the global settings and the
// status, and from the moment a commit passes it until the core has applied the set it voids entering write
// frames. The return node (hop 5) takes the commit and requests it from the core by a four-phase handshake, and
// the status snapshot is requested the same way. The core copies a commit on the one clk edge that takes it and
// keeps the thresholds and EV_MIN in registers of its own until the classifier copies them.
module ddp_cfg
  import ddp_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  front_out_data,
  output logic        front_out_valid,
  input  logic [7:0]  return_in_data,
  input  logic        return_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        commit_taken,
  input  logic        commit_switched,
  output logic        commit_waiting,
  output logic        commit_restart,
  output logic [7:0]  period,
  output logic [8:0]  hole_threshold,
  output logic [17:0] spot_threshold,
  output logic [23:0] faint_threshold,
  output logic [3:0]  event_minimum,

  input  logic [15:0] lost_events,
  input  logic [15:0] malformed_lines,
  input  logic [15:0] lines,
  input  logic [4:0]  window_fill,
  input  logic [15:0] filtered_events
);

  localparam int SHADOWS = 11;
  localparam int SNAPSHOT_BYTES = 9;
  localparam logic [7:0] PERIOD_ADDRESS = 8'h01;
  localparam logic [7:0] MINIMUM_ADDRESS = 8'h0B;
  localparam logic [7:0] STATUS_ADDRESS = 8'h10;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h00;
  localparam logic [2:0] RETURN_HOP = 3'd5;
  localparam logic [2:0] FIRST_TAP_HOP = 3'd1;
  localparam logic [2:0] LAST_TAP_HOP = 3'd4;

  // Shadow order: PERIOD, HOLE_TH1..3, SPOT_TH1..3, FAINT_TH1..3, EV_MIN
  localparam logic [7:0] SHADOW_MASK [SHADOWS] = '{8'hFF, 8'h07, 8'h07, 8'h07, 8'h3F, 8'h3F, 8'h3F,
                                                   8'hFF, 8'hFF, 8'hFF, 8'h0F};
  localparam logic [7:0] SHADOW_DEFAULT [SHADOWS] = '{8'd0, 8'd5, 8'd6, 8'd7, 8'd20, 8'd30, 8'd40,
                                                      8'd60, 8'd90, 8'd120, 8'd0};
  localparam logic [54:0] SET_DEFAULT = {SHADOW_DEFAULT[10][3:0], SHADOW_DEFAULT[9], SHADOW_DEFAULT[8],
                                         SHADOW_DEFAULT[7], SHADOW_DEFAULT[6][5:0], SHADOW_DEFAULT[5][5:0],
                                         SHADOW_DEFAULT[4][5:0], SHADOW_DEFAULT[3][2:0], SHADOW_DEFAULT[2][2:0],
                                         SHADOW_DEFAULT[1][2:0]};

  logic [1:0]  byte_index;
  logic        header_in;
  logic        data_in;
  logic        front_void;
  logic        frame_live;
  logic        frame_write;
  logic        frame_dropped;
  logic        frame_locked;
  logic [2:0]  frame_hop;
  logic [7:0]  front_address;
  logic        front_write;
  logic [7:0]  front_write_data;
  logic [7:0]  front_read_data;
  logic        own_write;
  logic        status_write;
  logic        unmapped_write;
  logic        commit_passes;
  logic        bin_write_passes;

  logic        ring_started;
  logic        defaults_load;
  logic [7:0]  shadow [SHADOWS];
  logic [54:0] shadow_set;
  logic        commit_lock;
  logic        bins_written;
  logic        write_dropped;

  logic [7:0]  return_address;
  logic        return_write;
  // COMMIT uses bits 1:0 of the data byte.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  return_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  return_read_data;
  logic        commit_arrives;
  logic        commit_request;
  logic        commit_release;
  logic        restart_request;

  logic        snapshot_request;
  logic        snapshot_release;
  logic        snapshot_again;
  logic        snapshot_ready;

  logic [1:0]  ack_seen;
  logic [2:0]  request_seen;
  logic        ring_seen;
  logic        ring_seen_before;
  logic        commit_seen;
  logic        reset_commit;
  logic        reset_covers;
  logic        take_served;
  logic        commit_ready;
  logic        commit_taken_core;
  logic        commit_ack;
  logic        taken_clk;
  logic [54:0] taken_set;
  logic        snapshot_ack;
  logic        snapshot_load;
  logic        snapshot_clk;
  logic [52:0] snapshot;
  logic [15:0] filtered_snapshot;
  logic [SNAPSHOT_BYTES*8-1:0] snapshot_visible;

  // Front node
  ddp_ring_node u_front (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .void_frame     (front_void),
    .out_data       (front_out_data),
    .out_valid      (front_out_valid),
    .reg_address    (front_address),
    .reg_write      (front_write),
    .reg_write_data (front_write_data),
    .reg_read_data  (front_read_data)
  );

  // Frames passing the front node, followed here as well because the node keeps its frame position inside
  assign header_in = ring_in_valid && byte_index == 2'd0;
  assign data_in = ring_in_valid && byte_index == 2'd2;
  assign front_void = commit_lock && ring_in_data[RING_WRITE_BIT] && ring_in_data[RING_HOP_BITS-1:0] != '0;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 2'd0;
    end else if (!ring_in_valid || byte_index == 2'd2) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_live <= 1'b0;
      frame_write <= 1'b0;
      frame_dropped <= 1'b0;
      frame_locked <= 1'b0;
      frame_hop <= 3'd0;
    end else if (header_in) begin
      frame_live <= !ring_in_data[RING_VOID_BIT] && !front_void;
      frame_write <= ring_in_data[RING_WRITE_BIT];
      frame_dropped <= !ring_in_data[RING_VOID_BIT] && front_void;
      frame_locked <= commit_lock;
      frame_hop <= ring_in_data[RING_HOP_BITS-1:0];
    end
  end

  assign commit_passes = data_in && frame_live && frame_write && frame_hop == RETURN_HOP
                         && front_address == COMMIT_ADDRESS && ring_in_data[0];
  assign bin_write_passes = data_in && frame_live && frame_write && frame_hop >= FIRST_TAP_HOP
                            && frame_hop <= LAST_TAP_HOP
                            && (front_address == BASE_ADDRESS || front_address == SHIFT_ADDRESS);

  // Own writes: the node cannot see the address before the header leaves, so a locked write to a setting
  // is dropped here instead of voided.
  assign status_write = front_write && front_address == STATUS_ADDRESS;
  assign own_write = front_write && !frame_locked;

  // Writes to an address that the front node does not have
  assign unmapped_write = front_write && front_address != STATUS_ADDRESS
                          && (front_address < PERIOD_ADDRESS || front_address > MINIMUM_ADDRESS);

  // Ring side leaving reset. defaults_load is high only in the second cycle after the release.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_started <= 1'b0;
      defaults_load <= 1'b0;
    end else begin
      ring_started <= 1'b1;
      defaults_load <= !ring_started;
    end
  end

  // Shadow registers. They have no reset, since a ring reset can fall while the core copies them. A reset
  // withdraws the commit request at once, and the shadows take their defaults only after the release, long after
  // the core has stopped copying.
  for (genvar i = 0; i < SHADOWS; i++) begin : g_shadow
    always_ff @(posedge ring_clk) begin
      if (defaults_load) begin
        shadow[i] <= SHADOW_DEFAULT[i];
      end else if (own_write && front_address == PERIOD_ADDRESS + 8'(i)) begin
        shadow[i] <= front_write_data & SHADOW_MASK[i];
      end
    end
  end

  assign shadow_set = {shadow[10][3:0], shadow[9], shadow[8], shadow[7], shadow[6][5:0], shadow[5][5:0],
                       shadow[4][5:0], shadow[3][2:0], shadow[2][2:0], shadow[1][2:0]};

  // Dropped and unmapped writes, and BASE or SHIFT written since the last commit
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_dropped <= 1'b0;
      bins_written <= 1'b0;
    end else begin
      if ((data_in && (frame_dropped || (front_write && frame_locked && !status_write))) || unmapped_write) begin
        write_dropped <= 1'b1;
      end else if (status_write && front_write_data[2]) begin
        write_dropped <= 1'b0;
      end
      if (bin_write_passes) begin
        bins_written <= 1'b1;
      end else if (commit_arrives) begin
        bins_written <= 1'b0;
      end
    end
  end

  // Front node reads
  assign snapshot_visible = {filtered_snapshot, 3'd0, snapshot} & {SNAPSHOT_BYTES*8{snapshot_ready}};

  always_comb begin
    front_read_data = 8'h00;
    for (int i = 0; i < SHADOWS; i++) begin
      if (front_address == PERIOD_ADDRESS + 8'(i)) begin
        front_read_data = shadow[i];
      end
    end
    if (front_address == STATUS_ADDRESS) begin
      front_read_data = {5'd0, write_dropped, commit_lock, snapshot_ready};
    end
    for (int i = 0; i < SNAPSHOT_BYTES; i++) begin
      if (front_address == STATUS_ADDRESS + 8'(i + 1)) begin
        front_read_data = snapshot_visible[8*i+:8];
      end
    end
  end

  // Return node
  ddp_ring_node u_return (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_data        (return_in_data),
    .in_valid       (return_in_valid),
    .void_frame     (1'b0),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .reg_address    (return_address),
    .reg_write      (return_write),
    .reg_write_data (return_write_data),
    .reg_read_data  (return_read_data)
  );

  assign return_read_data = return_address == COMMIT_ADDRESS ? {7'd0, commit_lock} : 8'h00;
  assign commit_arrives = return_write && return_address == COMMIT_ADDRESS && return_write_data[0];

  // Commit handshake, ring side. A reset withdraws the request and leaves the commit pending. The default commit,
  // with a window restart, is requested on the edge that loads the defaults.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_lock <= 1'b1;
      commit_request <= 1'b0;
      commit_release <= 1'b0;
    end else begin
      if (commit_passes) begin
        commit_lock <= 1'b1;
      end else if (commit_release && !ack_seen[0]) begin
        commit_lock <= 1'b0;
      end
      if (defaults_load || commit_arrives) begin
        commit_request <= 1'b1;
      end else if (commit_request && ack_seen[0]) begin
        commit_request <= 1'b0;
      end
      if (commit_request && ack_seen[0]) begin
        commit_release <= 1'b1;
      end else if (!ack_seen[0]) begin
        commit_release <= 1'b0;
      end
    end
  end

  // Restart flag, held like the shadows
  always_ff @(posedge ring_clk) begin
    if (defaults_load) begin
      restart_request <= 1'b1;
    end else if (commit_arrives) begin
      restart_request <= return_write_data[1] || bins_written;
    end
  end

  // Snapshot handshake, ring side. A request during a handshake is served by a further one.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_release <= 1'b0;
      snapshot_again <= 1'b0;
      snapshot_ready <= 1'b0;
    end else begin
      if (status_write && front_write_data[0]) begin
        snapshot_ready <= 1'b0;
        if (snapshot_request || snapshot_release) begin
          snapshot_again <= 1'b1;
        end else begin
          snapshot_request <= 1'b1;
        end
      end else if (snapshot_request && ack_seen[1]) begin
        snapshot_request <= 1'b0;
        snapshot_release <= 1'b1;
        snapshot_ready <= !snapshot_again;
      end else if (snapshot_release && !ack_seen[1]) begin
        snapshot_release <= 1'b0;
        snapshot_request <= snapshot_again;
        snapshot_again <= 1'b0;
      end
    end
  end

  ddp_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({snapshot_ack, commit_ack}),
    .q     (ack_seen)
  );

  // Core side. The core sees a ring reset only through this synchroniser, as the withdrawn request and as the
  // ring side falling back into reset, and after the release the request of the default commit.
  ddp_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({ring_started, snapshot_request, commit_request}),
    .q     (request_seen)
  );

  // A request counts only while the ring side is seen out of reset. The two bits of a ring reset can resolve
  // on different edges, and a request seen for one edge after the ring side has gone must not be taken.
  assign ring_seen = request_seen[2];
  assign commit_seen = request_seen[0] && ring_seen;

  // The set is taken at a line start and acknowledged once the classifier has copied its thresholds, and only
  // while the request is still seen. After a core reset the first line start takes the defaults, which the core
  // holds already. They stand for the ring side's first request, the default commit of its own reset, which is
  // acknowledged once they are in force, until the core sees the ring side fall back into reset. The request of
  // that later reset is taken at a line start like any other.
  assign commit_waiting = reset_commit || (commit_seen && !commit_taken_core && !commit_ack && !reset_covers);
  assign commit_ready = commit_taken_core ? commit_switched && take_served : reset_covers && !reset_commit;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_commit <= 1'b1;
      reset_covers <= 1'b1;
      ring_seen_before <= 1'b0;
      take_served <= 1'b0;
      commit_taken_core <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      ring_seen_before <= ring_seen;
      if (commit_taken) begin
        reset_commit <= 1'b0;
      end
      if ((ring_seen_before && !ring_seen) || commit_ack) begin
        reset_covers <= 1'b0;
      end
      if (commit_taken) begin
        take_served <= commit_seen;
      end else if (!commit_seen) begin
        take_served <= 1'b0;
      end
      if (commit_taken) begin
        commit_taken_core <= 1'b1;
      end else if (commit_switched) begin
        commit_taken_core <= 1'b0;
      end
      if (commit_ready && commit_seen) begin
        commit_ack <= 1'b1;
      end else if (!request_seen[0]) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // Committed set. PERIOD and the restart flag go to the station, which copies them on the edge that takes the
  // commit, and the thresholds and EV_MIN are copied here on the same edge.
  assign period = reset_commit ? SHADOW_DEFAULT[0] : shadow[0];
  assign commit_restart = reset_commit || restart_request;

  ddp_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (commit_taken),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_set <= reset_commit ? SET_DEFAULT : shadow_set;
  end

  assign hole_threshold = taken_set[8:0];
  assign spot_threshold = taken_set[26:9];
  assign faint_threshold = taken_set[50:27];
  assign event_minimum = taken_set[54:51];

  // Status snapshot, loaded only on a request. The acknowledge follows the request, which either reset clears.
  assign snapshot_load = request_seen[1] && !snapshot_ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_seen[1];
    end
  end

  ddp_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {window_fill, lines, malformed_lines, lost_events};
    filtered_snapshot <= filtered_events;
  end

endmodule
