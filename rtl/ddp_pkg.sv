// Shared parameters of OSTIA-DDP
package ddp_pkg;

  // Sizing
  localparam int SUBLANES = 2;
  localparam int TAPS = 4;
  localparam int PIXEL_BITS = 8;
  localparam int SCORE_BITS = 4;
  localparam int LINE_WORDS = 256;
  localparam int WORD_INDEX_BITS = 8;

  // Histogram
  localparam int BINS = 16;
  localparam int BIN_BITS = 4;
  localparam int COUNT_BITS = 5;
  localparam int COUNT_WORD_BITS = BINS * COUNT_BITS;
  localparam int WINDOW_LINES = 16;
  localparam int SLOT_BITS = 4;
  localparam int GROUP_WORDS = 16 / SUBLANES;
  localparam int GROUP_BITS = 5;

  // Partition
  localparam int PARTITION_LATENCY = 8;
  localparam logic [7:0] BASE_DEFAULT = 8'd0;
  localparam logic [2:0] SHIFT_DEFAULT = 3'd4;
  localparam logic [2:0] SHIFT_MAX = 3'd4;
  localparam logic [7:0] BASE_ADDRESS = 8'h00;
  localparam logic [7:0] SHIFT_ADDRESS = 8'h01;

  // Ring header
  localparam int RING_WRITE_BIT = 7;
  localparam int RING_VOID_BIT = 6;
  localparam int RING_HOP_BITS = 3;

endpackage
