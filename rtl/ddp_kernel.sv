// Score kernel. Returned scores are written to one of two score-line memories while both stored rows are read
// two cycles ahead, and each cycle forms the column sums of one word, then 3x3 and 3x9 sums for the map word to
// its left. The station's line start runs a sequence of 257 slots that a new line cuts, and a length per stored
// row puts zero scores in place of any word that was not written.
module ddp_kernel
  import ddp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 line_start,
  input  logic                 line_apply,

  input  logic [TAPS*8-1:0]    score_data,
  input  logic [TAPS-1:0]      score_valid,
  input  logic [TAPS-1:0]      score_sol,

  output logic [23:0]          point,
  output logic [55:0]          cluster_sum,
  output logic [71:0]          area_sum,
  output logic                 word_valid,
  output logic                 word_sol,
  output logic                 word_eol,
  output logic                 word_newline,
  output logic                 word_switch
);

  // The station's line start reaches the read side after the partition latency, two cycles ahead of slot 0 at
  // the return register.
  localparam int LEAD = PARTITION_LATENCY;
  localparam logic [8:0] LAST_SLOT = 9'(LINE_WORDS);

  logic [LEAD-1:0]  start_chain;
  logic [LEAD-1:0]  apply_chain;

  logic             early_start;
  logic [8:0]       early_slot;
  logic             early_running;
  logic             early_target;
  logic             line_seen;
  logic             sequence_maps;
  logic [8:0]       row_length [2];

  logic [8:0]       read_slot;
  logic             read_running;
  logic             read_target;
  logic             read_maps;
  logic             reading;
  logic [8:0]       read_length [2];
  logic [8:0]       previous_length;
  logic             read_forward;
  logic             read_forward_older;
  logic [1:0]       read_forwarded;
  logic [1:0]       read_from_late;
  logic [1:0]       read_mask;
  logic [1:0]       read_enable;
  logic [1:0]       write_enable;
  logic [7:0]       read_address;
  logic [7:0]       write_address;

  logic             next_valid;
  logic             next_start;
  logic             next_apply;
  logic             next_maps;
  logic             next_target;
  logic [8:0]       next_number;
  logic [1:0]       next_mask;
  logic [1:0]       next_forwarded;
  logic [1:0]       next_from_late;
  logic             slot_valid;
  logic             slot_start;
  logic             slot_apply;
  logic             slot_maps;
  logic             slot_target;
  logic [8:0]       slot_number;
  logic [1:0]       slot_mask;
  logic [1:0]       slot_forwarded;
  logic [1:0]       slot_from_late;

  logic [TAPS*8-1:0] return_data;
  logic              return_valid;
  logic [31:0]       arriving;
  logic [31:0]       row_data [2];
  logic [31:0]       forward_early;
  logic [31:0]       forward_late;
  logic [31:0]       forward_word [2];
  logic [31:0]       stored [2];
  logic              forward_clk;

  logic              slot_map;
  logic              slot_sol;
  logic              slot_eol;
  logic              slot_newline;
  logic              slot_switch;

  logic signed [3:0] arrive_score [8];
  logic signed [3:0] row_score [2][8];
  logic signed [5:0] column_now [8];
  logic [2:0]        point_now [8];

  logic              column_clk;
  logic signed [5:0] column_word [8];
  logic signed [5:0] column_left [6];
  logic [23:0]       point_column;
  logic              column_valid;
  logic              column_map;
  logic              column_sol;
  logic              column_eol;
  logic              column_newline;
  logic              column_switch;

  logic signed [5:0] column_window [10];
  logic signed [6:0] cluster_now [8];
  logic              cluster_clk;
  logic signed [6:0] cluster_word [8];
  logic signed [6:0] cluster_left [6];
  logic [23:0]       point_cluster;
  logic [23:0]       point_previous;
  logic              cluster_valid;
  logic              cluster_map;
  logic              cluster_sol;
  logic              cluster_eol;
  logic              cluster_newline;
  logic              cluster_switch;

  logic signed [6:0] cluster_window [14];
  logic signed [8:0] area_now [8];
  logic              area_clk;

  // Line start ahead of the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_chain <= '0;
      apply_chain <= '0;
    end else begin
      start_chain <= {start_chain[LEAD-2:0], line_start};
      apply_chain <= {apply_chain[LEAD-2:0], line_apply};
    end
  end

  assign early_start = start_chain[LEAD-1];

  // Read side, two cycles ahead of the slot
  assign read_slot = early_start ? 9'd0 : early_slot;
  assign read_running = early_start || early_running;
  assign read_target = early_start ? !early_target : early_target;
  assign read_maps = early_start ? line_seen : sequence_maps;
  assign reading = read_running && read_slot < LAST_SLOT;

  // A line start fixes the length of the row that the cut sequence wrote.
  for (genvar i = 0; i < 2; i++) begin : g_length
    assign read_length[i] = early_start && early_target == 1'(i) ? early_slot : row_length[i];
    assign read_mask[i] = reading && read_slot < read_length[i];
    assign read_forwarded[i] = read_target == 1'(i) ? read_forward_older : read_forward;
    assign read_enable[i] = reading && !read_forwarded[i];
  end

  // A row of one or two words is still being written when the next line reads it, so its words are forwarded.
  assign previous_length = read_target ? read_length[0] : read_length[1];
  assign read_forward = reading && read_slot < previous_length && previous_length <= 9'd2;
  assign read_address = read_slot[7:0];

  // After two lines of one slot each, the older row's only word is written in the cycle of its read, so it is
  // forwarded too. It reaches the slot in the late forwarding register.
  assign read_forward_older = early_start && next_start && slot_start;

  for (genvar i = 0; i < 2; i++) begin : g_from_late
    assign read_from_late[i] = read_target == 1'(i) || previous_length == 9'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_slot <= 9'd0;
      early_running <= 1'b0;
      early_target <= 1'b0;
      line_seen <= 1'b0;
      sequence_maps <= 1'b0;
    end else begin
      early_slot <= read_running && read_slot != LAST_SLOT ? read_slot + 9'd1 : read_slot;
      early_running <= read_running && read_slot != LAST_SLOT;
      early_target <= read_target;
      line_seen <= line_seen || early_start;
      sequence_maps <= read_maps;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_length[0] <= 9'd0;
      row_length[1] <= 9'd0;
    end else if (early_start) begin
      row_length[early_target] <= early_slot;
    end
  end

  // Read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_start <= 1'b0;
      next_apply <= 1'b0;
      slot_valid <= 1'b0;
      slot_start <= 1'b0;
      slot_apply <= 1'b0;
    end else begin
      next_valid <= read_running;
      next_start <= early_start;
      next_apply <= apply_chain[LEAD-1];
      slot_valid <= next_valid;
      slot_start <= next_start;
      slot_apply <= next_apply;
      // The read address leads the write address, and a word written in its read cycle is forwarded instead, so
      // a read and a write of one word never meet.
      assert (!(read_enable[0] && write_enable[0] && read_address == write_address));
      assert (!(read_enable[1] && write_enable[1] && read_address == write_address));
    end
  end

  always_ff @(posedge clk) begin
    next_maps <= read_maps;
    next_target <= read_target;
    next_number <= read_slot;
    next_mask <= read_mask;
    next_forwarded <= read_forwarded;
    next_from_late <= read_from_late;
    slot_maps <= next_maps;
    slot_target <= next_target;
    slot_number <= next_number;
    slot_mask <= next_mask;
    slot_forwarded <= next_forwarded;
    slot_from_late <= next_from_late;
  end

  // Score return
  always_ff @(posedge clk) begin
    return_data <= score_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= score_valid[0];
      // Every partition returns its scores in the same cycle.
      assert (score_valid == {TAPS{score_valid[0]}} && score_sol == {TAPS{next_start}});
    end
  end

  assign arriving = return_valid ? return_data : 32'd0;

  // Score lines
  for (genvar i = 0; i < 2; i++) begin : g_write
    assign write_enable[i] = slot_valid && slot_number < LAST_SLOT && slot_target == 1'(i);
  end

  assign write_address = slot_number[7:0];

  ddp_sram_2p_256x32 u_row0 (
    .clk     (clk),
    .rd_en   (read_enable[0]),
    .rd_addr (read_address),
    .rd_data (row_data[0]),
    .wr_en   (write_enable[0]),
    .wr_addr (write_address),
    .wr_data (arriving)
  );

  ddp_sram_2p_256x32 u_row1 (
    .clk     (clk),
    .rd_en   (read_enable[1]),
    .rd_addr (read_address),
    .rd_data (row_data[1]),
    .wr_en   (write_enable[1]),
    .wr_addr (write_address),
    .wr_data (arriving)
  );

  // Forwarding of a short row
  ddp_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (early_start || next_start || slot_start),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_early <= arriving;
    forward_late <= forward_early;
  end

  // Stored rows, read or forwarded
  for (genvar i = 0; i < 2; i++) begin : g_stored
    assign forward_word[i] = slot_from_late[i] ? forward_late : forward_early;
    assign stored[i] = slot_forwarded[i] ? forward_word[i] : row_data[i] & {32{slot_mask[i]}};
  end

  // Slot controls
  assign slot_map = slot_valid && slot_maps && slot_number != 9'd0;
  assign slot_sol = slot_map && slot_number == 9'd1;
  assign slot_eol = slot_map && (slot_number == LAST_SLOT || next_start);
  assign slot_newline = slot_valid && slot_start;
  assign slot_switch = slot_valid && slot_start && slot_apply;

  // Column sums and the middle row. Only a positive point score can meet a hole threshold.
  for (genvar p = 0; p < 8; p++) begin : g_column
    logic signed [3:0] middle;

    assign arrive_score[p] = arriving[4*p+3:4*p];
    assign row_score[0][p] = stored[0][4*p+3:4*p];
    assign row_score[1][p] = stored[1][4*p+3:4*p];
    assign column_now[p] = 6'(arrive_score[p]) + 6'(row_score[0][p]) + 6'(row_score[1][p]);
    assign middle = slot_target ? row_score[0][p] : row_score[1][p];
    assign point_now[p] = middle[3] ? 3'd0 : middle[2:0];
  end

  // Column stage
  ddp_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int p = 0; p < 8; p++) begin
      column_word[p] <= column_now[p];
      point_column[3*p+:3] <= point_now[p];
    end
    // Columns left of the line are zero.
    for (int q = 0; q < 6; q++) begin
      column_left[q] <= slot_start ? 6'sd0 : column_word[q+2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_map <= 1'b0;
      column_sol <= 1'b0;
      column_eol <= 1'b0;
      column_newline <= 1'b0;
      column_switch <= 1'b0;
    end else begin
      column_valid <= slot_valid;
      column_map <= slot_map;
      column_sol <= slot_sol;
      column_eol <= slot_eol;
      column_newline <= slot_newline;
      column_switch <= slot_switch;
    end
  end

  // 3x3 sums of columns 8m-5 to 8m+2 for slot m
  for (genvar i = 0; i < 6; i++) begin : g_window_left
    assign column_window[i] = column_left[i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_window_right
    assign column_window[6+i] = column_word[i];
  end

  for (genvar q = 0; q < 8; q++) begin : g_cluster
    assign cluster_now[q] = 7'(column_window[q]) + 7'(column_window[q+1]) + 7'(column_window[q+2]);
  end

  // Cluster stage
  ddp_clock_gate u_cluster_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (cluster_clk)
  );

  always_ff @(posedge cluster_clk) begin
    for (int q = 0; q < 8; q++) begin
      cluster_word[q] <= cluster_now[q];
    end
    for (int q = 0; q < 6; q++) begin
      cluster_left[q] <= cluster_word[q+2];
    end
    point_cluster <= point_column;
    point_previous <= point_cluster;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
      cluster_map <= 1'b0;
      cluster_sol <= 1'b0;
      cluster_eol <= 1'b0;
      cluster_newline <= 1'b0;
      cluster_switch <= 1'b0;
    end else begin
      cluster_valid <= column_valid;
      cluster_map <= column_map;
      cluster_sol <= column_sol;
      cluster_eol <= column_eol;
      cluster_newline <= column_newline;
      cluster_switch <= column_switch;
    end
  end

  // 3x9 sums of map word m-1, columns 8m-8 to 8m-1
  for (genvar i = 0; i < 6; i++) begin : g_cluster_left
    assign cluster_window[i] = cluster_left[i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_cluster_right
    assign cluster_window[6+i] = cluster_word[i];
  end

  for (genvar q = 0; q < 8; q++) begin : g_area
    assign area_now[q] = 9'(cluster_window[q]) + 9'(cluster_window[q+3]) + 9'(cluster_window[q+6]);
  end

  // Area stage
  ddp_clock_gate u_area_gate (
    .clk         (clk),
    .enable      (cluster_valid),
    .test_enable (scan_en),
    .gated_clk   (area_clk)
  );

  always_ff @(posedge area_clk) begin
    for (int q = 0; q < 8; q++) begin
      area_sum[9*q+:9] <= area_now[q];
      cluster_sum[7*q+:7] <= cluster_window[q+3];
    end
    point <= point_previous;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sol <= 1'b0;
      word_eol <= 1'b0;
      word_newline <= 1'b0;
      word_switch <= 1'b0;
    end else begin
      word_valid <= cluster_map;
      word_sol <= cluster_sol;
      word_eol <= cluster_eol;
      word_newline <= cluster_newline;
      word_switch <= cluster_switch;
    end
  end

endmodule
