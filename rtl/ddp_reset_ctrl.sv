// Core and ring reset synchronisers and the core reset stages towards the partitions
module ddp_reset_ctrl
  import ddp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            test_mode,
  output logic            core_rst_n,
  output logic [TAPS-1:0] tap_rst_n,
  output logic            ring_side_rst_n
);

  logic            core_sync_n;
  logic            core_stage;
  logic [TAPS:0]   release_stages;
  logic            either_rst_n;

  // Core reset synchroniser
  ddp_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  // Two stages towards every partition and the top's own logic
  always_ff @(posedge clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      core_stage <= 1'b0;
    end else begin
      core_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      release_stages <= '0;
    end else begin
      release_stages <= {(TAPS+1){core_stage}};
    end
  end

  // The bypass sits at each destination so that scan shift through these stages never pulses a reset.
  assign tap_rst_n = test_mode ? {TAPS{rst_n}} : release_stages[TAPS-1:0];
  assign core_rst_n = test_mode ? rst_n : release_stages[TAPS];

  // Ring side, reset by either reset
  assign either_rst_n = rst_n & ring_rst_n;

  ddp_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

endmodule
