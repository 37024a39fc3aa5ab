// Input registers, line framing and the partition's control pipeline, with a word every two cycles. The tap ports
// are registered as they arrive, and in the next cycle (cycle 0 of the word) the word index, the line's control
// bits, read with tap_sol, and the history slot are formed. The pipeline then carries each word's flags to the
// count, history, rank and score stages, bins the pixels in cycle 1, and delays valid and start of line by exactly
// eight cycles.
module tap_ingress
  import ddp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [PIXEL_BITS*SUBLANES-1:0]       tap_data,
  input  logic                                 tap_valid,
  input  logic                                 tap_sol,
  input  logic [3:0]                           tap_ctrl,
  input  logic [7:0]                           base,
  input  logic [2:0]                           shift,
  output logic                                 apply,
  output logic                                 count_read,
  output logic                                 history_read,
  output logic [WORD_INDEX_BITS-1:0]           read_word,
  output logic [SLOT_BITS-1:0]                 read_slot,
  output logic                                 update,
  output logic                                 update_first,
  output logic                                 update_full,
  output logic [WORD_INDEX_BITS-1:0]           update_word,
  output logic [SLOT_BITS-1:0]                 update_slot,
  output logic [SUBLANES-1:0][BIN_BITS-1:0]    pixel_bins,
  output logic [SUBLANES-1:0][8:0]             pixel_offsets,
  output logic                                 write_back,
  output logic [WORD_INDEX_BITS-1:0]           write_word,
  output logic                                 group_end,
  output logic [7:2]                           rank_enable,
  output logic [2:0]                           score_shift,
  output logic                                 score_valid,
  output logic                                 score_sol
);

  localparam int SAMPLE = 0;
  localparam int FIRST = 1;
  localparam int FULL = 2;
  localparam int APPLY = 3;

  logic [2:0]                              stage_clk;
  logic [8:0]                              valid_pipe;
  logic [8:1]                              start_pipe;

  logic [SUBLANES-1:0][PIXEL_BITS-1:0]     pixels;
  logic                                    sol;
  logic [3:0]                              control;
  logic                                    start;
  logic [WORD_INDEX_BITS-1:0]              word;
  logic [WORD_INDEX_BITS-1:0]              next_word;
  logic                                    sample;
  logic                                    first;
  logic                                    full;
  logic [FULL:SAMPLE]                      line_control;
  logic [SLOT_BITS-1:0]                    slot;
  logic [SLOT_BITS-1:0]                    line_slot;

  logic [SUBLANES-1:0][PIXEL_BITS-1:0]     pixels_1;
  logic [WORD_INDEX_BITS-1:0]              word_1;
  logic                                    sample_1;
  logic                                    first_1;
  logic                                    full_1;
  logic [SLOT_BITS-1:0]                    slot_1;
  logic [SUBLANES-1:0][8:0]                offset;
  logic [SUBLANES-1:0][BIN_BITS-1:0]       bin_index;

  logic                                    sample_2;
  logic                                    full_2;
  logic                                    last_2;
  logic [2:0]                              shift_2;

  logic                                    sample_3;
  logic                                    last_3;
  logic [7:3]                              full_pipe;
  logic [6:3][2:0]                         shift_pipe;

  // Clock gates of the port and early stages
  ddp_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  ddp_clock_gate u_gate_bin (
    .clk         (clk),
    .enable      (valid_pipe[0]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  ddp_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (valid_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  // Valid and start of line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], tap_valid};
      start_pipe <= {start_pipe[7:1], start};
    end
  end

  assign score_valid = valid_pipe[8];
  assign score_sol = start_pipe[8];

  // Port registers
  always_ff @(posedge stage_clk[0]) begin
    pixels <= tap_data;
    sol <= tap_sol;
    control <= tap_ctrl;
  end

  // Line framing
  assign start = valid_pipe[0] && sol;
  assign word = start ? '0 : next_word;
  assign sample = start ? control[SAMPLE] : line_control[SAMPLE];
  assign first = start ? control[FIRST] : line_control[FIRST];
  assign full = start ? control[FULL] : line_control[FULL];

  // A first line restarts the history at slot 0, any other sampled line takes the slot after the last one.
  always_comb begin
    if (!start) begin
      slot = line_slot;
    end else if (control[FIRST]) begin
      slot = '0;
    end else begin
      slot = line_slot + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else if (valid_pipe[0]) begin
      next_word <= word + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_control <= '0;
    end else if (start) begin
      line_control <= control[FULL:SAMPLE];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= '0;
    end else if (start && control[SAMPLE]) begin
      line_slot <= slot;
    end
  end

  assign apply = start && control[APPLY];
  assign count_read = valid_pipe[0] && (sample || full);
  assign history_read = valid_pipe[0] && sample && full && word[2:0] == 3'd0;
  assign read_word = word;
  assign read_slot = slot;

  // Cycle 0 to 1
  always_ff @(posedge stage_clk[1]) begin
    pixels_1 <= pixels;
    word_1 <= word;
    sample_1 <= sample;
    first_1 <= first;
    full_1 <= full;
    slot_1 <= slot;
  end

  // Bins
  for (genvar s = 0; s < SUBLANES; s++) begin : g_bin
    logic [PIXEL_BITS-1:0] scaled;

    assign offset[s] = {1'b0, pixels_1[s]} - {1'b0, base};
    assign scaled = offset[s][7:0] >> shift;

    always_comb begin
      if (offset[s][8]) begin
        bin_index[s] = '0;
      end else if (scaled > 8'd15) begin
        bin_index[s] = 4'd15;
      end else begin
        bin_index[s] = scaled[BIN_BITS-1:0];
      end
    end
  end

  // Cycle 1 to 2
  always_ff @(posedge stage_clk[2]) begin
    pixel_bins <= bin_index;
    pixel_offsets <= offset;
    update_word <= word_1;
    sample_2 <= sample_1;
    update_first <= first_1;
    full_2 <= full_1;
    update_slot <= slot_1;
    shift_2 <= shift;
  end

  assign update = valid_pipe[2] && sample_2;
  assign update_full = full_2;

  // The word is the last of its history group when the next one, due two cycles later in cycle 2, does not
  // continue the line.
  assign last_2 = update_word[2:0] == 3'd7 || !(valid_pipe[0] && !sol);

  // Cycle 2 to 3, narrow enough to go ungated
  always_ff @(posedge clk) begin
    write_word <= update_word;
    sample_3 <= sample_2;
    last_3 <= last_2;
    full_pipe <= {full_pipe[6:3], full_2};
    shift_pipe <= {shift_pipe[5:3], shift_2};
  end

  assign write_back = valid_pipe[3] && sample_3;
  assign group_end = valid_pipe[3] && sample_3 && last_3;

  // Rank and score stages
  assign rank_enable[2] = valid_pipe[2] && full_2;

  for (genvar c = 3; c <= 7; c++) begin : g_rank_enable
    assign rank_enable[c] = valid_pipe[c] && full_pipe[c];
  end

  assign score_shift = shift_pipe[6];

endmodule
