// Detector constants

package rdet_pkg;

  // Sizing
  localparam int TEMPLATES = 6;

  // Partition geometry
  localparam int PART_CHANNELS = 4;
  localparam int PARTITIONS = 4;
  localparam int CHANNELS = PART_CHANNELS * PARTITIONS;
  localparam int TAPS = 16;
  localparam int TAPS_PER_CYCLE = 8;
  localparam int FRAME_CYCLES = 12;

  // Word widths
  localparam int SAMPLE_BITS = 8;
  localparam int STAT_BITS = 14;
  localparam int TIME_BITS = 32;
  localparam int AMPLITUDE_BITS = 16;
  localparam int WIDTH_BITS = 12;

  // Memories
  localparam int RING_SLOTS = 128;
  localparam int HIST_BINS = 64;
  localparam int DWELL_SLOTS = 32;
  localparam int QUEUE_WORDS = 256;

  // Event kinds
  localparam logic [1:0] EVT_DESCRIPTOR = 2'd0;
  localparam logic [1:0] EVT_PRI = 2'd1;

endpackage
