// OSTIA-DDP top level with the input station, four partitions, score kernel, classification, events and rings
module ostia_ddp
  import ddp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sol,

  output logic [31:0] map_data,
  output logic        map_valid,
  output logic        map_sol,

  output logic [63:0] ev_data,
  output logic        ev_valid,
  input  logic        ev_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  // The top's own chains, scan_in[2:0], are stitched after the floorplan.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [14:0] scan_out
);

  logic                 core_rst_n;
  logic [TAPS-1:0]      tap_rst_n;
  logic                 ring_side_rst_n;

  logic                 commit_waiting;
  logic                 commit_restart;
  logic                 commit_taken;
  logic                 commit_switched;
  logic [7:0]           period;
  logic [8:0]           hole_threshold;
  logic [17:0]          spot_threshold;
  logic [23:0]          faint_threshold;
  logic [3:0]           event_minimum;

  logic [TAPS*16-1:0]   tap_data;
  logic [TAPS-1:0]      tap_valid;
  logic [TAPS-1:0]      tap_sol;
  logic [TAPS*4-1:0]    tap_ctrl;
  logic [TAPS*8-1:0]    score_data;
  logic [TAPS-1:0]      score_valid;
  logic [TAPS-1:0]      score_sol;
  logic                 line_start;
  logic                 line_apply;

  logic [23:0]          point;
  logic [55:0]          cluster_sum;
  logic [71:0]          area_sum;
  logic                 word_valid;
  logic                 word_sol;
  logic                 word_eol;
  logic                 word_newline;
  logic                 word_switch;
  logic                 map_eol;
  logic                 map_newline;
  logic [63:0]          area_magnitude;
  logic [7:0]           area_negative;
  logic [3:0]           map_minimum;

  logic [15:0]          lost_events;
  logic [15:0]          malformed_lines;
  logic [15:0]          lines;
  logic [4:0]           window_fill;
  logic [15:0]          filtered_events;

  logic [7:0]           front_ring_data;
  logic                 front_ring_valid;
  logic [7:0]           tap_ring_data [TAPS];
  logic                 tap_ring_valid [TAPS];

  // Resets
  ddp_reset_ctrl u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .tap_rst_n       (tap_rst_n),
    .ring_side_rst_n (ring_side_rst_n)
  );

  // Input station
  ddp_in_station u_station (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_sol         (pix_sol),
    .commit_waiting  (commit_waiting),
    .commit_restart  (commit_restart),
    .commit_period   (period),
    .commit_taken    (commit_taken),
    .tap_data        (tap_data),
    .tap_valid       (tap_valid),
    .tap_sol         (tap_sol),
    .tap_ctrl        (tap_ctrl),
    .line_start      (line_start),
    .line_apply      (line_apply),
    .malformed_lines (malformed_lines),
    .lines           (lines),
    .window_fill     (window_fill)
  );

  // Partitions
  ddp_tap u_tap0 (
    .clk            (clk),
    .rst_n          (tap_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .tap_data       (tap_data[15:0]),
    .tap_valid      (tap_valid[0]),
    .tap_sol        (tap_sol[0]),
    .tap_ctrl       (tap_ctrl[3:0]),
    .score_data     (score_data[7:0]),
    .score_valid    (score_valid[0]),
    .score_sol      (score_sol[0]),
    .ring_in_data   (front_ring_data),
    .ring_in_valid  (front_ring_valid),
    .ring_out_data  (tap_ring_data[0]),
    .ring_out_valid (tap_ring_valid[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  ddp_tap u_tap2 (
    .clk            (clk),
    .rst_n          (tap_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .tap_data       (tap_data[47:32]),
    .tap_valid      (tap_valid[2]),
    .tap_sol        (tap_sol[2]),
    .tap_ctrl       (tap_ctrl[11:8]),
    .score_data     (score_data[23:16]),
    .score_valid    (score_valid[2]),
    .score_sol      (score_sol[2]),
    .ring_in_data   (tap_ring_data[0]),
    .ring_in_valid  (tap_ring_valid[0]),
    .ring_out_data  (tap_ring_data[2]),
    .ring_out_valid (tap_ring_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  ddp_tap u_tap3 (
    .clk            (clk),
    .rst_n          (tap_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .tap_data       (tap_data[63:48]),
    .tap_valid      (tap_valid[3]),
    .tap_sol        (tap_sol[3]),
    .tap_ctrl       (tap_ctrl[15:12]),
    .score_data     (score_data[31:24]),
    .score_valid    (score_valid[3]),
    .score_sol      (score_sol[3]),
    .ring_in_data   (tap_ring_data[2]),
    .ring_in_valid  (tap_ring_valid[2]),
    .ring_out_data  (tap_ring_data[3]),
    .ring_out_valid (tap_ring_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:12]),
    .scan_out       (scan_out[14:12])
  );

  ddp_tap u_tap1 (
    .clk            (clk),
    .rst_n          (tap_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .tap_data       (tap_data[31:16]),
    .tap_valid      (tap_valid[1]),
    .tap_sol        (tap_sol[1]),
    .tap_ctrl       (tap_ctrl[7:4]),
    .score_data     (score_data[15:8]),
    .score_valid    (score_valid[1]),
    .score_sol      (score_sol[1]),
    .ring_in_data   (tap_ring_data[3]),
    .ring_in_valid  (tap_ring_valid[3]),
    .ring_out_data  (tap_ring_data[1]),
    .ring_out_valid (tap_ring_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  assign scan_out[2:0] = 3'b000;

  // Kernel
  ddp_kernel u_kernel (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .line_start   (line_start),
    .line_apply   (line_apply),
    .score_data   (score_data),
    .score_valid  (score_valid),
    .score_sol    (score_sol),
    .point        (point),
    .cluster_sum  (cluster_sum),
    .area_sum     (area_sum),
    .word_valid   (word_valid),
    .word_sol     (word_sol),
    .word_eol     (word_eol),
    .word_newline (word_newline),
    .word_switch  (word_switch)
  );

  // Classification
  ddp_classify u_classify (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hole_threshold  (hole_threshold),
    .spot_threshold  (spot_threshold),
    .faint_threshold (faint_threshold),
    .event_minimum   (event_minimum),
    .commit_switched (commit_switched),
    .point           (point),
    .cluster_sum     (cluster_sum),
    .area_sum        (area_sum),
    .word_valid      (word_valid),
    .word_sol        (word_sol),
    .word_eol        (word_eol),
    .word_newline    (word_newline),
    .word_switch     (word_switch),
    .map_data        (map_data),
    .map_valid       (map_valid),
    .map_sol         (map_sol),
    .map_eol         (map_eol),
    .map_newline     (map_newline),
    .area_magnitude  (area_magnitude),
    .area_negative   (area_negative),
    .map_minimum     (map_minimum)
  );

  // Events
  ddp_events u_events (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .map_data        (map_data),
    .map_valid       (map_valid),
    .map_sol         (map_sol),
    .map_eol         (map_eol),
    .map_newline     (map_newline),
    .area_magnitude  (area_magnitude),
    .area_negative   (area_negative),
    .map_minimum     (map_minimum),
    .ev_data         (ev_data),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .lost_events     (lost_events),
    .filtered_events (filtered_events)
  );

  // Configuration
  ddp_cfg u_cfg (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .front_out_data  (front_ring_data),
    .front_out_valid (front_ring_valid),
    .return_in_data  (tap_ring_data[1]),
    .return_in_valid (tap_ring_valid[1]),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .commit_taken    (commit_taken),
    .commit_switched (commit_switched),
    .commit_waiting  (commit_waiting),
    .commit_restart  (commit_restart),
    .period          (period),
    .hole_threshold  (hole_threshold),
    .spot_threshold  (spot_threshold),
    .faint_threshold (faint_threshold),
    .event_minimum   (event_minimum),
    .lost_events     (lost_events),
    .malformed_lines (malformed_lines),
    .lines           (lines),
    .window_fill     (window_fill),
    .filtered_events (filtered_events)
  );

endmodule
