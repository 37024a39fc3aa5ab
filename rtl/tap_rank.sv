// Rank search for one sub-lane. From the count word as read, two stages form the cumulative counts C[b], a third
// finds for ranks 4, 8 and 12 the lowest bin q with C[q] >= r, with F = C[q-1] and n[q] = C[q] - F, and a fourth
// interpolates inside that bin through a quotient table. Each rank leaves as v = 16*q + floor(16*(r-F)/n[q]), its
// place in 1/16 of a bin, four cycles after the count word.
module tap_rank
  import ddp_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [3:0]                          stage_enable,
  input  logic [COUNT_WORD_BITS-1:0]          count_word,
  output logic [2:0][8:0]                     position
);

  localparam int RANKS = 3;

  typedef logic [4:0] fraction_table_t [256];

  // Quotient table, indexed by {r-F, n[q]} with 16 written as 0
  function automatic fraction_table_t fraction_table();
    fraction_table_t result;
    for (int offset = 1; offset <= 16; offset++) begin
      for (int size = 1; size <= 16; size++) begin
        if (offset <= size) begin
          result[(offset % 16) * 16 + size % 16] = 5'((16 * offset) / size);
        end else begin
          result[(offset % 16) * 16 + size % 16] = 5'd16;
        end
      end
    end
    return result;
  endfunction

  localparam fraction_table_t FRACTION = fraction_table();

  logic [3:0]                        stage_clk;
  logic [BINS-1:0][COUNT_BITS-1:0]   counts;
  logic [BINS-1:0][COUNT_BITS-1:0]   quad_prefix;
  logic [BINS-1:0][COUNT_BITS-1:0]   quad_prefix_q;
  logic [BINS-1:0][COUNT_BITS-1:0]   cumulative;
  logic [BINS-1:0][COUNT_BITS-1:0]   cumulative_q;
  logic [RANKS-1:0][BIN_BITS-1:0]    bin;
  logic [RANKS-1:0][3:0]             offset;
  logic [RANKS-1:0][3:0]             size;
  logic [RANKS-1:0][BIN_BITS-1:0]    bin_q;
  logic [RANKS-1:0][3:0]             offset_q;
  logic [RANKS-1:0][3:0]             size_q;
  logic [RANKS-1:0][8:0]             place;

  for (genvar i = 0; i < 4; i++) begin : g_stage_clock
    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  assign counts = count_word;

  // Prefix sums within each group of four bins
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    logic [COUNT_BITS-1:0] pair_low;
    logic [COUNT_BITS-1:0] pair_high;

    assign pair_low = counts[4*quad] + counts[4*quad+1];
    assign pair_high = counts[4*quad+2] + counts[4*quad+3];
    assign quad_prefix[4*quad] = counts[4*quad];
    assign quad_prefix[4*quad+1] = pair_low;
    assign quad_prefix[4*quad+2] = pair_low + counts[4*quad+2];
    assign quad_prefix[4*quad+3] = pair_low + pair_high;
  end

  always_ff @(posedge stage_clk[0]) begin
    quad_prefix_q <= quad_prefix;
  end

  // Cumulative counts
  for (genvar b = 0; b < 4; b++) begin : g_cumulative
    logic [COUNT_BITS-1:0] lower_half;
    logic [COUNT_BITS-1:0] third_quad;

    assign lower_half = quad_prefix_q[3] + quad_prefix_q[7];
    assign third_quad = quad_prefix_q[11] + quad_prefix_q[12+b];
    assign cumulative[b] = quad_prefix_q[b];
    assign cumulative[4+b] = quad_prefix_q[3] + quad_prefix_q[4+b];
    assign cumulative[8+b] = lower_half + quad_prefix_q[8+b];
    assign cumulative[12+b] = lower_half + third_quad;
  end

  always_ff @(posedge stage_clk[1]) begin
    cumulative_q <= cumulative;
  end

  // Bin search per rank
  for (genvar r = 0; r < RANKS; r++) begin : g_search
    localparam logic [COUNT_BITS-1:0] RANK = COUNT_BITS'(4 * (r + 1));

    logic [BINS-1:0]       reached;
    logic [BINS-1:0]       found;
    logic [COUNT_BITS-1:0] below;
    logic [COUNT_BITS-1:0] upto;

    for (genvar b = 0; b < BINS; b++) begin : g_bin
      assign reached[b] = cumulative_q[b] >= RANK;
    end

    assign found = reached & ~(reached << 1);

    always_comb begin
      bin[r] = '0;
      below = '0;
      upto = '0;
      for (int b = 0; b < BINS; b++) begin
        bin[r] = bin[r] | (found[b] ? BIN_BITS'(b) : '0);
        upto = upto | (found[b] ? cumulative_q[b] : '0);
        if (b > 0) begin
          below = below | (found[b] ? cumulative_q[b-1] : '0);
        end
      end
    end

    assign offset[r] = 4'(RANK - below);
    assign size[r] = 4'(upto - below);
  end

  always_ff @(posedge stage_clk[2]) begin
    bin_q <= bin;
    offset_q <= offset;
    size_q <= size;
  end

  // Interpolation inside the bin
  for (genvar r = 0; r < RANKS; r++) begin : g_place
    assign place[r] = {1'b0, bin_q[r], 4'b0000} + 9'(FRACTION[{offset_q[r], size_q[r]}]);
  end

  always_ff @(posedge stage_clk[3]) begin
    position <= place;
  end

endmodule
