// Count memory of one sub-lane on single-port macros, with a word every two cycles. A column's 80-bit count word
// is read in cycle 0 of its word and arrives in cycle 2, where the new count word is formed: a first line writes a
// single count at the new bin, a full line adds the new bin and removes the bin leaving the window, and any other
// sampled line only adds. The word is written back in cycle 3, between two reads, to those macros whose slice holds
// a count that changes (a first line writes all three); a write-back that meets a read waits one cycle.
module tap_hist
  import ddp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         count_read,
  input  logic [WORD_INDEX_BITS-1:0]   read_word,
  input  logic                         update,
  input  logic                         update_first,
  input  logic                         update_full,
  input  logic [BIN_BITS-1:0]          new_bin,
  input  logic [BIN_BITS-1:0]          old_bin,
  input  logic                         write_back,
  input  logic [WORD_INDEX_BITS-1:0]   write_word,
  output logic [COUNT_WORD_BITS-1:0]   count_word
);

  localparam int MACROS = 3;

  logic                              update_clk;
  logic                              read_enable;
  logic                              write_waiting;
  logic                              write_request;
  logic [MACROS-1:0]                 write_enable;
  logic [BINS-1:0][COUNT_BITS-1:0]   counts;
  logic [BINS-1:0][COUNT_BITS-1:0]   next_counts;
  logic [BINS-1:0][COUNT_BITS-1:0]   write_counts;
  logic [COUNT_WORD_BITS-1:0]        write_data;
  logic [BINS-1:0]                   changed;
  logic [MACROS-1:0]                 slice_changed;
  logic [MACROS-1:0]                 write_slices;

  // Memory access, held off in scan shift
  assign read_enable = count_read && !scan_en;
  assign write_request = (write_back || write_waiting) && !read_enable && !scan_en;
  assign write_data = write_counts;

  for (genvar m = 0; m < MACROS; m++) begin : g_write_enable
    assign write_enable[m] = write_request && write_slices[m];
  end

  // Only a line start three cycles after the previous line's last word puts a read on a write-back. The read goes
  // first, and the write follows in the new word's cycle 1 with the word, data and slices it had, since the new
  // word reaches those registers only at the end of its cycle 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
    end else begin
      write_waiting <= write_back && read_enable;
    end
  end

  // Memories
  ddp_sram_1p_256x32 u_count_low (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_word),
    .rd_data (count_word[31:0]),
    .wr_en   (write_enable[0]),
    .wr_addr (write_word),
    .wr_data (write_data[31:0])
  );

  ddp_sram_1p_256x32 u_count_mid (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_word),
    .rd_data (count_word[63:32]),
    .wr_en   (write_enable[1]),
    .wr_addr (write_word),
    .wr_data (write_data[63:32])
  );

  ddp_sram_1p_256x16 u_count_high (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_word),
    .rd_data (count_word[79:64]),
    .wr_en   (write_enable[2]),
    .wr_addr (write_word),
    .wr_data (write_data[79:64])
  );

  // Count update
  assign counts = count_word;

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic add;
    logic remove;

    assign add = new_bin == BIN_BITS'(b);
    assign remove = update_full && old_bin == BIN_BITS'(b);
    assign changed[b] = add != remove;

    always_comb begin
      if (update_first) begin
        next_counts[b] = COUNT_BITS'(add);
      end else if (add && !remove) begin
        next_counts[b] = counts[b] + 1'b1;
      end else if (remove && !add) begin
        next_counts[b] = counts[b] - 1'b1;
      end else begin
        next_counts[b] = counts[b];
      end
    end
  end

  // Changed slices
  // Bins 6 and 12 straddle two macros and count for both.
  assign slice_changed[0] = update_first || |changed[6:0];
  assign slice_changed[1] = update_first || |changed[12:6];
  assign slice_changed[2] = update_first || |changed[15:12];

  ddp_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    write_counts <= next_counts;
    write_slices <= slice_changed;
  end

  // Checks, out of reset
  // A simulator starts a register with an asynchronous reset from a random value when the reset is low from the
  // start, until the first clock edge; the checks wait for the reset's release.

  // Waiting write check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_waiting && (write_back || read_enable)));
    end
  end

  // Suppressed write check
  // A macro left unwritten must still hold the word as read in cycle 0. Write-backs come at least WORD_CYCLES
  // apart, so the only ones that can land between that read and this write-back are those issued two and three
  // cycles before it: the previous word's, of another address, and after a line start the previous line's last
  // word, of the same address only if that line had one word. The restart rule leaves the line after a one-word
  // sampled line either without count accesses or a first line, which writes every macro.
  logic [2:0]                        recent_writes;
  logic [2:0][WORD_INDEX_BITS-1:0]   recent_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_writes <= '0;
    end else begin
      recent_writes <= {recent_writes[1:0], write_back && !scan_en};
    end
  end

  always_ff @(posedge clk) begin
    recent_words <= {recent_words[1:0], write_word};
    if (rst_n && write_back && !scan_en && write_slices != '1) begin
      for (int i = ddp_cadence_pkg::WORD_CYCLES - 1; i < 3; i++) begin
        assert (!(recent_writes[i] && recent_words[i] == write_word));
      end
    end
  end

  // Count range check
  // A count taken below 0 wraps to 31, so the one bound finds both faults.
  always_ff @(posedge clk) begin
    if (rst_n && write_back && !scan_en) begin
      for (int b = 0; b < BINS; b++) begin
        assert (write_counts[b] <= COUNT_BITS'(WINDOW_LINES));
      end
    end
  end

endmodule
