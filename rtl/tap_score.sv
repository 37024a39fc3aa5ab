// Score of one sub-lane. The deviation d = 16*(x - BASE) - (v8 << SHIFT) is compared with the odd multiples of the
// interquartile range, iqr = (v12 - v4) << SHIFT. Because every multiple of iqr is a multiple of 2^SHIFT, the test
// 4*|d| >= (2k-1)*iqr is made as (4*|d| >> SHIFT) >= (2k-1)*(v12 - v4), which keeps the multiples narrow.
// The score, sign(d) times the number of tests met, is forced to 0 for words of lines without a full window.
module tap_score
  import ddp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [4:0]            stage_enable,
  input  logic                  word_scored,
  input  logic signed [8:0]     pixel_offset,
  input  logic [2:0]            shift,
  input  logic [2:0][8:0]       position,
  output logic [SCORE_BITS-1:0] score
);

  localparam int STEPS = 7;

  logic [4:0]                   stage_clk;
  logic [3:0][8:0]              offset_pipe;
  logic signed [13:0]           scaled_pixel;
  logic [13:0]                  scaled_median;
  logic [13:0]                  deviation;
  logic [12:0]                  deviation_flipped;
  logic                         negative;
  logic [12:0]                  magnitude;
  logic [8:0]                   spread;
  logic [STEPS-1:0][11:0]       threshold;
  logic                         negative_q;
  logic [12:0]                  magnitude_q;
  logic [2:0]                   shift_q;
  logic [STEPS-1:0][11:0]       threshold_q;
  logic [14:0]                  scaled_magnitude;
  logic [STEPS-1:0]             met;
  logic [2:0]                   steps;
  logic [SCORE_BITS-1:0]        signed_steps;

  for (genvar i = 0; i < 5; i++) begin : g_stage_clock
    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  // Pixel offset waits for the rank search
  always_ff @(posedge stage_clk[0]) begin
    offset_pipe[0] <= pixel_offset;
  end

  for (genvar i = 1; i < 4; i++) begin : g_offset_pipe
    always_ff @(posedge stage_clk[i]) begin
      offset_pipe[i] <= offset_pipe[i-1];
    end
  end

  // Deviation from the median
  assign scaled_pixel = 14'(signed'(offset_pipe[3])) <<< 4;
  assign scaled_median = 14'(position[1]) << shift;
  assign deviation = scaled_pixel - scaled_median;
  assign deviation_flipped = 13'(scaled_median - scaled_pixel);
  assign negative = deviation[13];
  assign magnitude = negative ? deviation_flipped : deviation[12:0];

  // Odd multiples of the unshifted interquartile range
  assign spread = position[2] - position[0];

  for (genvar k = 0; k < STEPS; k++) begin : g_threshold
    assign threshold[k] = 12'(spread) * 12'(2 * k + 1);
  end

  always_ff @(posedge stage_clk[4]) begin
    negative_q <= negative;
    magnitude_q <= magnitude;
    shift_q <= shift;
    threshold_q <= threshold;
  end

  // Steps of half the interquartile range
  assign scaled_magnitude = {magnitude_q, 2'b00} >> shift_q;

  for (genvar k = 0; k < STEPS; k++) begin : g_compare
    assign met[k] = scaled_magnitude >= 15'(threshold_q[k]);
  end

  assign steps[2] = met[3];
  assign steps[1] = (met[1] & ~met[3]) | met[5];
  assign steps[0] = (met[0] & ~met[1]) | (met[2] & ~met[3]) | (met[4] & ~met[5]) | met[6];
  assign signed_steps = negative_q ? -{1'b0, steps} : {1'b0, steps};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
    end else begin
      score <= word_scored ? signed_steps : '0;
    end
  end

endmodule
