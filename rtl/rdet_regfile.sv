// Top register file

module rdet_regfile
  import rdet_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,

  // Access from the bridge
  input  logic                            start,
  input  logic                            wr,
  input  logic [11:0]                     addr,
  input  logic [31:0]                     wdata,
  output logic                            ready,
  output logic                            done,
  output logic [31:0]                     rdata,

  // Partition configuration masters
  output logic [PARTITIONS-1:0]           cfg_start,
  input  logic [PARTITIONS-1:0]           cfg_done,
  input  logic [PARTITIONS-1:0]           cfg_wr,
  input  logic [PARTITIONS-1:0][7:0]      cfg_addr,
  input  logic [PARTITIONS-1:0][31:0]     cfg_wdata,
  input  logic [PARTITIONS-1:0][31:0]     cfg_rdata,

  // Settings
  output logic [4:0]                      dwell_k,
  output logic [7:0]                      pri_step,
  output logic [7:0]                      scan_step,
  output logic [7:0]                      leak,
  output logic [7:0]                      raise_level,
  output logic [7:0]                      clear_level,
  output logic [5:0]                      bin_lo,
  output logic [5:0]                      bin_hi,
  output logic [15:0]                     min_count,
  output logic [31:0]                     scan_floor,
  output logic [7:0]                      scan_frac,

  // Channel enables
  output logic [CHANNELS-1:0]             chan_enable,
  output logic [CHANNELS-1:0]             chan_enable_set,
  output logic [PARTITIONS-1:0]           part_enabled,

  // Status
  input  logic                            clear_ready,
  input  logic                            bist_active,
  input  logic [8:0]                      queue_words,
  input  logic [31:0]                     dwell_count,
  input  logic [TIME_BITS-1:0]            frame_time,
  input  logic [15:0]                     late_events,
  input  logic [CHANNELS-1:0]             detected,
  input  logic [CHANNELS-1:0]             reported,

  // Dwell record and channel values
  output logic [8:0]                      dwell_sel,
  output logic                            dwell_read,
  input  logic                            dwell_read_done,
  input  logic [31:0]                     dwell_data,
  output logic [3:0]                      info_sel,
  input  logic [31:0]                     info_data
);

  // Address map
  localparam logic [3:0] REGION_TOP = 4'h0;
  localparam logic [3:0] REGION_BROADCAST = 4'h5;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_DWELL_K = 8'h02;
  localparam logic [7:0] ADDR_CONF_STEP = 8'h03;
  localparam logic [7:0] ADDR_CONF_LEVEL = 8'h04;
  localparam logic [7:0] ADDR_PRI_WINDOW = 8'h05;
  localparam logic [7:0] ADDR_SCAN_FLOOR = 8'h06;
  localparam logic [7:0] ADDR_SCAN_FRAC = 8'h07;
  localparam logic [7:0] ADDR_QUEUE_STATUS = 8'h08;
  localparam logic [7:0] ADDR_DWELL_COUNT = 8'h09;
  localparam logic [7:0] ADDR_FRAME_TIME = 8'h0A;
  localparam logic [7:0] ADDR_LATE_EVENTS = 8'h0B;
  localparam logic [7:0] ADDR_DWELL_SEL = 8'h0C;
  localparam logic [7:0] ADDR_DWELL_DATA = 8'h0D;
  localparam logic [7:0] ADDR_CHAN_STATE = 8'h10;
  localparam logic [7:0] ADDR_CHAN_ENABLE = 8'h11;
  localparam logic [3:0] ADDR_CHAN_INFO = 4'h2;
  localparam logic [7:0] ADDR_CHAN_EN = 8'h00;
  localparam logic [31:0] BLOCK_ID = 32'h5244_4554;

  // Dwell length limits
  localparam logic [4:0] DWELL_K_MIN = 5'd12;
  localparam logic [4:0] DWELL_K_MAX = 5'd24;

  logic [7:0] offset;
  logic top_hit;
  logic broadcast;
  logic [PARTITIONS-1:0] part_hit;
  logic top_write;
  logic read_dwell;
  logic read_info;
  logic immediate;
  logic [PARTITIONS-1:0] cfg_wait;
  logic [PARTITIONS-1:0] cfg_wait_next;
  logic dwell_wait;
  logic dwell_wait_next;
  logic info_wait;
  logic busy;
  logic busy_next;
  logic [31:0] top_rdata;
  logic [PARTITIONS-1:0] cfg_read_done;
  logic [PARTITIONS-1:0] enable_write;
  logic [31:0] part_rdata;

  // Decode the address
  assign offset = addr[7:0];
  assign top_hit = addr[11:8] == REGION_TOP;
  assign broadcast = addr[11:8] == REGION_BROADCAST;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_decode
    assign part_hit[p] = addr[11:8] == 4'(p + 1);
    assign cfg_start[p] = start && (part_hit[p] || (broadcast && wr));
  end

  assign top_write = start && wr && top_hit;
  assign read_dwell = top_hit && !wr && offset == ADDR_DWELL_DATA;
  assign read_info = top_hit && !wr && offset[7:4] == ADDR_CHAN_INFO;
  assign immediate = !(read_dwell || read_info || cfg_start != '0);

  // Track what the access waits for
  assign cfg_wait_next = (cfg_wait | cfg_start) & ~cfg_done;
  assign dwell_wait_next = (dwell_wait || (start && read_dwell)) && !dwell_read_done;
  assign busy = cfg_wait != '0 || dwell_wait || info_wait;
  assign busy_next = cfg_wait_next != '0 || dwell_wait_next || (start && read_info);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wait <= '0;
      dwell_wait <= 1'b0;
      dwell_read <= 1'b0;
      info_wait <= 1'b0;
    end else begin
      cfg_wait <= cfg_wait_next;
      dwell_wait <= dwell_wait_next;
      dwell_read <= start && read_dwell;
      info_wait <= start && read_info;
    end
  end

  assign ready = !busy && !done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (start && immediate) || (busy && !busy_next);
    end
  end

  // Select a channel's values for the next cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      info_sel <= '0;
    end else if (start && read_info) begin
      info_sel <= offset[3:0];
    end
  end

  // Read the top registers
  always_comb begin
    top_rdata = '0;
    case (offset)
      ADDR_ID:           top_rdata = BLOCK_ID;
      ADDR_STATUS:       top_rdata[1:0] = {bist_active, clear_ready};
      ADDR_DWELL_K:      top_rdata[4:0] = dwell_k;
      ADDR_CONF_STEP:    top_rdata[23:0] = {leak, scan_step, pri_step};
      ADDR_CONF_LEVEL:   top_rdata[15:0] = {clear_level, raise_level};
      ADDR_PRI_WINDOW:   top_rdata = {min_count, 2'd0, bin_hi, 2'd0, bin_lo};
      ADDR_SCAN_FLOOR:   top_rdata = scan_floor;
      ADDR_SCAN_FRAC:    top_rdata[7:0] = scan_frac;
      ADDR_QUEUE_STATUS: top_rdata[8:0] = queue_words;
      ADDR_DWELL_COUNT:  top_rdata = dwell_count;
      ADDR_FRAME_TIME:   top_rdata = frame_time;
      ADDR_LATE_EVENTS:  top_rdata[15:0] = late_events;
      ADDR_DWELL_SEL:    top_rdata[8:0] = dwell_sel;
      ADDR_CHAN_STATE:   top_rdata = {reported, detected};
      ADDR_CHAN_ENABLE:  top_rdata[CHANNELS-1:0] = chan_enable;
      default:           top_rdata = '0;
    endcase
  end

  // Pick the partition that answered a read
  assign cfg_read_done = cfg_done & ~cfg_wr;

  always_comb begin
    part_rdata = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (cfg_read_done[p]) begin
        part_rdata = cfg_rdata[p];
      end
    end
  end

  // Load the read data
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (start && immediate && !wr) begin
      rdata <= top_hit ? top_rdata : '0;
    end else if (cfg_read_done != '0) begin
      rdata <= part_rdata;
    end else if (dwell_wait && dwell_read_done) begin
      rdata <= dwell_data;
    end else if (info_wait) begin
      rdata <= info_data;
    end
  end

  // Write the top registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dwell_k <= DWELL_K_MIN;
    end else if (top_write && offset == ADDR_DWELL_K) begin
      if (wdata[4:0] < DWELL_K_MIN) begin
        dwell_k <= DWELL_K_MIN;
      end else if (wdata[4:0] > DWELL_K_MAX) begin
        dwell_k <= DWELL_K_MAX;
      end else begin
        dwell_k <= wdata[4:0];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pri_step <= 8'd1;
      scan_step <= 8'd1;
      leak <= 8'd1;
    end else if (top_write && offset == ADDR_CONF_STEP) begin
      pri_step <= wdata[7:0];
      scan_step <= wdata[15:8];
      leak <= wdata[23:16];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      raise_level <= 8'd8;
      clear_level <= 8'd2;
    end else if (top_write && offset == ADDR_CONF_LEVEL) begin
      raise_level <= wdata[7:0];
      clear_level <= wdata[15:8];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bin_lo <= 6'd0;
      bin_hi <= 6'd63;
      min_count <= 16'd4;
    end else if (top_write && offset == ADDR_PRI_WINDOW) begin
      bin_lo <= wdata[5:0];
      bin_hi <= wdata[13:8];
      min_count <= wdata[31:16];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      scan_floor <= '1;
    end else if (top_write && offset == ADDR_SCAN_FLOOR) begin
      scan_floor <= wdata;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      scan_frac <= 8'd128;
    end else if (top_write && offset == ADDR_SCAN_FRAC) begin
      scan_frac <= wdata[7:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dwell_sel <= '0;
    end else if (top_write && offset == ADDR_DWELL_SEL) begin
      dwell_sel <= wdata[8:0];
    end
  end

  // Copy the channel enables from completed writes
  // The copy is taken from the master's own registers, which still hold the access when it
  // completes, so broadcast writes and writes whose bridge half was reset are copied too.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_enable
    assign enable_write[p] = cfg_done[p] && cfg_wr[p] && cfg_addr[p] == ADDR_CHAN_EN;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        chan_enable[PART_CHANNELS*p +: PART_CHANNELS] <= '0;
        part_enabled[p] <= 1'b0;
      end else if (enable_write[p]) begin
        chan_enable[PART_CHANNELS*p +: PART_CHANNELS] <= cfg_wdata[p][PART_CHANNELS-1:0];
        part_enabled[p] <= cfg_wdata[p][PART_CHANNELS-1:0] != '0;
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        chan_enable_set[PART_CHANNELS*p +: PART_CHANNELS] <= '0;
      end else if (enable_write[p]) begin
        chan_enable_set[PART_CHANNELS*p +: PART_CHANNELS] <=
          cfg_wdata[p][PART_CHANNELS-1:0] & ~chan_enable[PART_CHANNELS*p +: PART_CHANNELS];
      end else begin
        chan_enable_set[PART_CHANNELS*p +: PART_CHANNELS] <= '0;
      end
    end
  end

endmodule
