// Testbench constants and helpers

`timescale 1ns/1ps

package rdet_tb_pkg;

  // Top registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_DWELL_K = 12'h002;
  localparam logic [11:0] REG_CONF_STEP = 12'h003;
  localparam logic [11:0] REG_CONF_LEVEL = 12'h004;
  localparam logic [11:0] REG_PRI_WINDOW = 12'h005;
  localparam logic [11:0] REG_SCAN_FLOOR = 12'h006;
  localparam logic [11:0] REG_SCAN_FRAC = 12'h007;
  localparam logic [11:0] REG_QUEUE_STATUS = 12'h008;
  localparam logic [11:0] REG_DWELL_COUNT = 12'h009;
  localparam logic [11:0] REG_FRAME_TIME = 12'h00A;
  localparam logic [11:0] REG_LATE_EVENTS = 12'h00B;
  localparam logic [11:0] REG_DWELL_SEL = 12'h00C;
  localparam logic [11:0] REG_DWELL_DATA = 12'h00D;
  localparam logic [11:0] REG_CHAN_STATE = 12'h010;
  localparam logic [11:0] REG_CHAN_ENABLE = 12'h011;
  localparam logic [11:0] REG_CHAN_INFO = 12'h020;

  // Partition registers, as offsets
  localparam logic [7:0] PART_CHAN_EN = 8'h00;
  localparam logic [7:0] PART_BIN_SHIFT = 8'h01;
  localparam logic [7:0] PART_DWELL_K = 8'h02;
  localparam logic [7:0] PART_PRI_EPOCH = 8'h03;
  localparam logic [7:0] PART_HIST_SEL = 8'h04;
  localparam logic [7:0] PART_HIST_DATA = 8'h05;
  localparam logic [7:0] PART_DESC_COUNT = 8'h06;
  localparam logic [7:0] PART_DROP_COUNT = 8'h07;
  localparam logic [7:0] PART_FILL = 8'h08;
  localparam logic [7:0] PART_DESC_SEL = 8'h09;
  localparam logic [7:0] PART_THRESH = 8'h10;
  localparam logic [7:0] PART_TEMPLATE = 8'h20;

  // Address windows
  localparam logic [11:0] PART_BASE = 12'h100;
  localparam logic [11:0] BROADCAST_BASE = 12'h500;
  localparam logic [11:0] UNMAPPED_BASE = 12'h600;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h5244_4554;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_1001;
  localparam logic [31:0] CONF_STEP_RESET = 32'h0001_0101;
  localparam logic [31:0] CONF_LEVEL_RESET = 32'h0000_0208;
  localparam logic [31:0] PRI_WINDOW_RESET = 32'h0004_3F00;
  localparam logic [31:0] THRESH_RESET = 32'h0000_3FFF;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Case file opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_FRAME = 8'h01;
  localparam logic [7:0] OP_GAP = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_TREADY = 8'h06;
  localparam logic [7:0] OP_FRAMES = 8'h07;
  localparam logic [7:0] OP_EXPECT_REPORT = 8'h10;

  // Sizes and limits
  localparam int CHANNELS = 16;
  localparam int TEMPLATES = rdet_pkg::TEMPLATES;
  localparam int CLEAR_WORDS = 512;
  localparam int FRAME_CYCLES = 12;
  localparam int REG_ACCESS_LIMIT = 12;
  localparam int FILTER_SETTLE_CYCLES = 40;
  localparam int SUPPRESS_FRAMES = 16;
  localparam int DESCRIPTOR_READ_FIRST = 12;
  localparam int DESCRIPTOR_READ_LAST = 18;
  localparam int DESCRIPTOR_SETTLE_CYCLES = 300;
  localparam real RESET_CORE_MIN_NS = 160.0;
  localparam real RESET_REG_MIN_NS = 160.0;
  localparam real RESET_TAP_MIN_NS = 100.0;

  // A request that waits over a core reset counts as launched after this core edge of the release
  localparam longint unsigned RESET_TAKE_EDGE = 8;
  localparam longint unsigned RESET_LEAVE_EDGES = 12;

  int unsigned failures;

  // Outputs are judged once the first reset has acted, since a reset that starts low sees no edge
  bit outputs_judged;

  // Report one mismatch
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic logic [11:0] part_address(int part, logic [7:0] offset);
    return PART_BASE + 12'(part) * 12'h100 + 12'(offset);
  endfunction

endpackage
