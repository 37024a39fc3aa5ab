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
  logic                     write_deferred;
  logic                     waiting_clk;
  logic [BYTES-1:0][7:0]    waiting_indices;
  logic [8:0]               waiting_address;
  logic [BYTES-1:0][7:0]    write_data;
  logic [8:0]               write_target;
  logic                     memory_enable;
  logic                     memory_write;
  logic [8:0]               memory_address;

  // Memory access, held off in scan shift
  assign write_request = group_end || write_waiting;
  assign write_data = write_waiting ? waiting_indices : group_indices;
  assign write_target = write_waiting ? waiting_address : write_address;
  assign memory_enable = (history_read || write_request) && !scan_en;
  assign memory_write = write_request && !history_read;
  assign memory_address = history_read ? {read_slot, read_group} : write_target;

  // Waiting write
  // A group end that meets the next line's first read, or a write already waiting, waits one cycle in registers of
  // its own, since the group registers may take the next word at the end of that cycle. Only a line start one to
  // three cycles after the previous line's last word puts a read on a group end, and at most two group ends wait in
  // turn. Each lands in cycle 1 or 2 of the new line's word 0, before its first write and its next read.
  assign write_deferred = group_end && (history_read || write_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
    end else begin
      write_waiting <= write_deferred;
    end
  end

  ddp_clock_gate u_gate_waiting (
    .clk         (clk),
    .enable      (write_deferred),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_indices <= group_indices;
    waiting_address <= write_address;
  end

  ddp_sram_1p_512x64 u_sram (
    .clk     (clk),
    .en      (memory_enable),
    .wr_en   (memory_write),
    .addr    (memory_address),
    .wr_data (write_data),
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

  // Checks, out of reset
  // A simulator starts a register with an asynchronous reset from a random value when the reset is low from the
  // start, until the first clock edge; the check waits for the reset's release.

  // Waiting write check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_waiting && history_read));
    end
  end

endmodule
