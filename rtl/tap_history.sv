// Bin-index history in the single-port memory, one word per column group (16 columns, eight words) and slot. On a
// full sampled line a group's word is read in cycle 0 of its first word, and each word swaps in its two new indices
// in cycle 2 while handing the leaving ones to the count update. The word is written back in cycle 3 of the last
// word the line delivers in the group, so columns not reached keep their old indices.
module tap_history
  import ddp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                history_read,
  input  logic [SLOT_BITS-1:0]                read_slot,
  input  logic [GROUP_BITS-1:0]               read_group,
  input  logic                                update,
  input  logic                                update_full,
  input  logic [WORD_INDEX_BITS-1:0]          update_word,
  input  logic [SLOT_BITS-1:0]                update_slot,
  input  logic [SUBLANES-1:0][BIN_BITS-1:0]   new_bins,
  input  logic                                group_end,
  output logic [SUBLANES-1:0][BIN_BITS-1:0]   old_bins
);

  localparam int BYTES = GROUP_WORDS;

  logic [BYTES-1:0]         byte_clk;
  logic [BYTES-1:0][7:0]    read_bytes;
  logic [BYTES-1:0][7:0]    group_indices;
  logic [2:0]               word_in_group;
  logic [8:0]               write_address;
  logic                     write_request;
  logic                     write_waiting;
  logic                     memory_enable;
  logic                     memory_write;
  logic [8:0]               memory_address;

  // Memory access, held off in scan shift
  assign write_request = group_end || write_waiting;
  assign memory_enable = (history_read || write_request) && !scan_en;
  assign memory_write = write_request && !history_read;
  assign memory_address = history_read ? {read_slot, read_group} : write_address;

  // A write that meets the read of the next line's first group waits one cycle. Only full sampled lines read, and a
  // sampled line of fewer than four words restarts the window, so the cycle after such a read is always free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
    end else begin
      write_waiting <= write_request && history_read;
    end
  end

  ddp_sram_1p_512x64 u_sram (
    .clk     (clk),
    .en      (memory_enable),
    .wr_en   (memory_write),
    .addr    (memory_address),
    .wr_data (group_indices),
    .rd_data (read_bytes)
  );

  // Group assembly
  assign word_in_group = update_word[2:0];

  for (genvar i = 0; i < BYTES; i++) begin : g_byte
    logic       load;
    logic [7:0] indices;

    if (i == 0) begin : g_first
      assign load = update && word_in_group == 3'd0;

      always_ff @(posedge byte_clk[i]) begin
        indices <= new_bins;
      end
    end else begin : g_other
      assign load = update && (word_in_group == 3'(i) || (word_in_group == 3'd0 && update_full));

      always_ff @(posedge byte_clk[i]) begin
        indices <= word_in_group == 3'(i) ? new_bins : read_bytes[i];
      end
    end

    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (byte_clk[i])
    );

    assign group_indices[i] = indices;
  end

  always_ff @(posedge byte_clk[0]) begin
    write_address <= {update_slot, update_word[7:3]};
  end

  // Leaving indices
  assign old_bins = word_in_group == 3'd0 ? read_bytes[0] : group_indices[word_in_group];

endmodule
