// Partition: per-column histograms, rank search and scores for one camera tap of two pixels per word.
module ddp_tap
  import ddp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             ring_clk,
  input  logic                             ring_rst_n,
  input  logic [PIXEL_BITS*SUBLANES-1:0]   tap_data,
  input  logic                             tap_valid,
  input  logic                             tap_sol,
  input  logic [3:0]                       tap_ctrl,
  output logic [SCORE_BITS*SUBLANES-1:0]   score_data,
  output logic                             score_valid,
  output logic                             score_sol,
  input  logic [7:0]                       ring_in_data,
  input  logic                             ring_in_valid,
  output logic [7:0]                       ring_out_data,
  output logic                             ring_out_valid,
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [2:0]                       scan_in,
  output logic [2:0]                       scan_out
);

  logic                                    apply;
  logic [7:0]                              base;
  logic [2:0]                              shift;
  logic                                    count_read;
  logic                                    history_read;
  logic [WORD_INDEX_BITS-1:0]              read_word;
  logic [SLOT_BITS-1:0]                    read_slot;
  logic                                    update;
  logic                                    update_first;
  logic                                    update_full;
  logic [WORD_INDEX_BITS-1:0]              update_word;
  logic [SLOT_BITS-1:0]                    update_slot;
  logic [SUBLANES-1:0][BIN_BITS-1:0]       new_bins;
  logic [SUBLANES-1:0][BIN_BITS-1:0]       old_bins;
  logic [SUBLANES-1:0][8:0]                pixel_offsets;
  logic                                    write_back;
  logic [WORD_INDEX_BITS-1:0]              write_word;
  logic                                    group_end;
  logic [7:2]                              rank_enable;
  logic [2:0]                              score_shift;
  logic [SUBLANES-1:0][COUNT_WORD_BITS-1:0] count_words;
  logic [SUBLANES-1:0][2:0][8:0]           positions;
  logic [SUBLANES-1:0][SCORE_BITS-1:0]     scores;

  // Scan chains are stitched in the layout.
  assign scan_out = 3'b000;

  tap_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tap_data      (tap_data),
    .tap_valid     (tap_valid),
    .tap_sol       (tap_sol),
    .tap_ctrl      (tap_ctrl),
    .base          (base),
    .shift         (shift),
    .apply         (apply),
    .count_read    (count_read),
    .history_read  (history_read),
    .read_word     (read_word),
    .read_slot     (read_slot),
    .update        (update),
    .update_first  (update_first),
    .update_full   (update_full),
    .update_word   (update_word),
    .update_slot   (update_slot),
    .pixel_bins    (new_bins),
    .pixel_offsets (pixel_offsets),
    .write_back    (write_back),
    .write_word    (write_word),
    .group_end     (group_end),
    .rank_enable   (rank_enable),
    .score_shift   (score_shift),
    .score_valid   (score_valid),
    .score_sol     (score_sol)
  );

  tap_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .history_read (history_read),
    .read_slot    (read_slot),
    .read_group   (read_word[7:3]),
    .update       (update),
    .update_full  (update_full),
    .update_word  (update_word),
    .update_slot  (update_slot),
    .new_bins     (new_bins),
    .group_end    (group_end),
    .old_bins     (old_bins)
  );

  tap_hist u_hist0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .count_read   (count_read),
    .read_word    (read_word),
    .update       (update),
    .update_first (update_first),
    .update_full  (update_full),
    .new_bin      (new_bins[0]),
    .old_bin      (old_bins[0]),
    .write_back   (write_back),
    .write_word   (write_word),
    .count_word   (count_words[0])
  );

  tap_hist u_hist1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .count_read   (count_read),
    .read_word    (read_word),
    .update       (update),
    .update_first (update_first),
    .update_full  (update_full),
    .new_bin      (new_bins[1]),
    .old_bin      (old_bins[1]),
    .write_back   (write_back),
    .write_word   (write_word),
    .count_word   (count_words[1])
  );

  tap_rank u_rank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (rank_enable[5:2]),
    .count_word   (count_words[0]),
    .position     (positions[0])
  );

  tap_rank u_rank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (rank_enable[5:2]),
    .count_word   (count_words[1]),
    .position     (positions[1])
  );

  tap_score u_score0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_enable (rank_enable[6:2]),
    .word_scored  (rank_enable[7]),
    .pixel_offset (pixel_offsets[0]),
    .shift        (score_shift),
    .position     (positions[0]),
    .score        (scores[0])
  );

  tap_score u_score1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_enable (rank_enable[6:2]),
    .word_scored  (rank_enable[7]),
    .pixel_offset (pixel_offsets[1]),
    .shift        (score_shift),
    .position     (positions[1]),
    .score        (scores[1])
  );

  assign score_data = scores;

  tap_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .apply          (apply),
    .base           (base),
    .shift          (shift)
  );

endmodule
