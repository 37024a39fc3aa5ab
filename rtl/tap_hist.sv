// Count memory of one sub-lane. A column's 80-bit count word is read in cycle 0 of its word and arrives in
// cycle 2, where the new count word is formed: a first line writes a single count at the new bin, a full line
// adds the new bin and removes the bin leaving the window, and any other sampled line only adds. The word is
// written back in cycle 3. The memories are held off during scan shift.
module tap_hist
  import ddp_pkg::*;
(
  input  logic                         clk,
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

  logic                              update_clk;
  logic                              read_enable;
  logic                              write_enable;
  logic [BINS-1:0][COUNT_BITS-1:0]   counts;
  logic [BINS-1:0][COUNT_BITS-1:0]   next_counts;
  logic [BINS-1:0][COUNT_BITS-1:0]   write_counts;
  logic [COUNT_WORD_BITS-1:0]        write_data;

  assign read_enable = count_read && !scan_en;
  assign write_enable = write_back && !scan_en;
  assign write_data = write_counts;

  // Memories
  ddp_sram_2p_256x32 u_count_low (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_word),
    .rd_data (count_word[31:0]),
    .wr_en   (write_enable),
    .wr_addr (write_word),
    .wr_data (write_data[31:0])
  );

  ddp_sram_2p_256x32 u_count_mid (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_word),
    .rd_data (count_word[63:32]),
    .wr_en   (write_enable),
    .wr_addr (write_word),
    .wr_data (write_data[63:32])
  );

  ddp_sram_2p_256x16 u_count_high (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_word),
    .rd_data (count_word[79:64]),
    .wr_en   (write_enable),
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

  ddp_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    write_counts <= next_counts;
  end

endmodule
