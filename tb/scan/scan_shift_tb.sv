// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_ON_RING come from the chain description of the netlist under test.
  `include "scan_chains.svh"

  localparam realtime SHIFT_HALF_PERIOD = 20ns;
  localparam realtime RING_HALF_PERIOD = 20.1ns;
  localparam realtime RING_PHASE = 7.3ns;
  localparam int RESET_CYCLES = 4;
  localparam int PRINT_LIMIT = 5;

  // Clocks
  // Shift clock on clk and an asynchronous ring_clk, each chain shifted on its own clock
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #(SHIFT_HALF_PERIOD);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_PERIOD);
    end
  end

  // Shift mode for the whole run
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  ostia_ddp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_data       (64'd0),
    .pix_valid      (1'b0),
    .pix_sol        (1'b0),
    .map_data       (),
    .map_valid      (),
    .map_sol        (),
    .ev_data        (),
    .ev_valid       (),
    .ev_ready       (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  ddp_tap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tap_data       (16'd0),
    .tap_valid      (1'b0),
    .tap_sol        (1'b0),
    .tap_ctrl       (4'd0),
    .score_data     (),
    .score_valid    (),
    .score_sol      (),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Reset once, then hold both resets high
  // Any reset that still pulses during the shift (a missing test_mode bypass) corrupts the patterns.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  int unsigned seed = 1;
  int chains_done = 0;
  int chains_failed = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
  end

  // One shifter per chain
  // An alternating pattern and then a random one, each as long as the chain, go in back to back. From
  // the cycle after the chain is full, every bit at scan_out must be the bit shifted in exactly
  // CHAIN_LENGTH cycles before.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam int BITS = 2 * LENGTH;

    wire chain_clock = CHAIN_ON_RING[chain] ? ring_clk : clk;
    bit pattern [BITS];
    int mismatches = 0;
    int unsigned state;

    initial begin
      state = seed * 32'h9E37_79B9 + chain + 1;
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        if (bit_index < LENGTH) begin
          pattern[bit_index] = bit_index[0];
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[bit_index] = state[31];
        end
      end

      wait (rst_n && ring_rst_n);
      for (int cycle = 0; cycle < BITS + LENGTH; cycle++) begin
        @(negedge chain_clock);
        if (cycle >= LENGTH && scan_out[chain] !== pattern[cycle - LENGTH]) begin
          if (mismatches < PRINT_LIMIT) begin
            $display("chain %0d: bit %0d (%0s pattern) came out as %b, expected %b", chain, cycle - LENGTH,
                     cycle - LENGTH < LENGTH ? "alternating" : "random", scan_out[chain],
                     pattern[cycle - LENGTH]);
          end
          mismatches++;
        end
        if (cycle < BITS) begin
          scan_in[chain] = pattern[cycle];
        end
      end

      $display("SCAN chain %0d on %0s: length %0d, %0d bits checked, %0d mismatches", chain,
               CHAIN_ON_RING[chain] ? "ring_clk" : "clk", LENGTH, BITS, mismatches);
      if (mismatches != 0) begin
        chains_failed++;
      end
      chains_done++;
    end
  end

  // Verdict
  initial begin
    wait (chains_done == CHAINS);
    if (chains_failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", chains_failed, CHAINS);
    end
    $finish;
  end

endmodule
