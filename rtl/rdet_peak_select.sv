// Peak selector

module rdet_peak_select
  import rdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 frm_valid,
  input  logic [31:0]          frame_time,
  input  logic [3:0]           chan_enable,
  input  logic [3:0]           chan_enable_set,

  // Statistics
  input  logic                 stat_valid,
  input  logic [1:0]           stat_channel,
  input  logic [STAT_BITS-1:0] stats [TEMPLATES],
  input  logic [STAT_BITS-1:0] thresholds [TEMPLATES],

  // Peak
  output logic                 peak_valid,
  output logic [1:0]           peak_channel,
  output logic                 peak_fire,
  output logic [STAT_BITS-1:0] peak_amplitude,
  output logic [3:0]           peak_template,
  output logic [31:0]          peak_time,

  output logic                 active
);

  // Split the comparison tree across two stages
  localparam int LEVELS = $clog2(TEMPLATES);
  localparam int LEAVES = 1 << LEVELS;
  localparam int EARLY_LEVELS = LEVELS / 2;
  localparam int CANDIDATES = LEAVES >> EARLY_LEVELS;

  logic [4:0]           warmup [PART_CHANNELS];
  logic [3:0]           frame_eligible;
  logic [3:0]           eligible_next;
  logic [3:0]           cancel;

  logic [STAT_BITS-1:0] leaf_value [LEAVES];
  logic [STAT_BITS-1:0] early_value [LEAVES];
  logic [3:0]           early_template [LEAVES];

  logic                 candidate_valid;
  logic [1:0]           candidate_channel;
  logic                 candidate_eligible;
  logic [STAT_BITS-1:0] candidate_value [CANDIDATES];
  logic [EARLY_LEVELS-1:0] candidate_low [CANDIDATES];

  logic [STAT_BITS-1:0] late_value [CANDIDATES];
  logic [3:0]           late_template [CANDIDATES];
  logic                 fire;

  // Cancel a channel's frames in flight when it is disabled or enabled again
  assign cancel = ~chan_enable | chan_enable_set;

  // Count the frames that refill the history after an enable
  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_warmup
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        warmup[c] <= '0;
      end else if (chan_enable_set[c]) begin
        warmup[c] <= frm_valid ? 5'd15 : 5'd16;
      end else if (frm_valid && warmup[c] != '0) begin
        warmup[c] <= warmup[c] - 5'd1;
      end
    end

    assign eligible_next[c] = frm_valid ? !cancel[c] && warmup[c] == '0 : frame_eligible[c] && !cancel[c];
  end

  // Mark the channels of the newest frame that may fire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_eligible <= '0;
    end else if (frm_valid || (frame_eligible & cancel) != '0) begin
      frame_eligible <= eligible_next;
    end
  end

  // Keep statistics above threshold
  for (genvar t = 0; t < LEAVES; t++) begin : g_leaf
    if (t < TEMPLATES) begin : g_built
      assign leaf_value[t] = stats[t] > thresholds[t] ? stats[t] : '0;
    end else begin : g_empty
      assign leaf_value[t] = '0;
    end
  end

  // Take the larger of each pair, the lower template on a tie
  always_comb begin
    for (int t = 0; t < LEAVES; t++) begin
      early_value[t] = leaf_value[t];
      early_template[t] = 4'(t);
    end
    for (int level = 0; level < EARLY_LEVELS; level++) begin
      for (int i = 0; i < (LEAVES >> (level + 1)); i++) begin
        if (early_value[2 * i + 1] > early_value[2 * i]) begin
          early_value[i] = early_value[2 * i + 1];
          early_template[i] = early_template[2 * i + 1];
        end else begin
          early_value[i] = early_value[2 * i];
          early_template[i] = early_template[2 * i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= stat_valid;
    end
  end

  // Register the pair winners, whose upper template bits are their index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_channel <= '0;
      candidate_eligible <= 1'b0;
      for (int i = 0; i < CANDIDATES; i++) begin
        candidate_value[i] <= '0;
        candidate_low[i] <= '0;
      end
    end else if (stat_valid) begin
      candidate_channel <= stat_channel;
      candidate_eligible <= frame_eligible[stat_channel] && !cancel[stat_channel];
      for (int i = 0; i < CANDIDATES; i++) begin
        candidate_value[i] <= early_value[i];
        candidate_low[i] <= early_template[i][EARLY_LEVELS-1:0];
      end
    end
  end

  // Hold the frame time for the extractor, because the next frame may enter before
  // the last channel of this one is through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_time <= '0;
    end else if (stat_valid && stat_channel == 2'd0) begin
      peak_time <= frame_time;
    end
  end

  // Finish the tree
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      late_value[i] = candidate_value[i];
      late_template[i] = 4'((i << EARLY_LEVELS) | candidate_low[i]);
    end
    for (int level = EARLY_LEVELS; level < LEVELS; level++) begin
      for (int i = 0; i < (LEAVES >> (level + 1)); i++) begin
        if (late_value[2 * i + 1] > late_value[2 * i]) begin
          late_value[i] = late_value[2 * i + 1];
          late_template[i] = late_template[2 * i + 1];
        end else begin
          late_value[i] = late_value[2 * i];
          late_template[i] = late_template[2 * i];
        end
      end
    end
  end

  assign fire = late_value[0] != '0 && candidate_eligible && !cancel[candidate_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_channel <= '0;
      peak_fire <= 1'b0;
      peak_amplitude <= '0;
      peak_template <= '0;
    end else if (candidate_valid) begin
      peak_channel <= candidate_channel;
      peak_fire <= fire;
      peak_amplitude <= late_value[0];
      peak_template <= late_template[0];
    end
  end

  assign active = candidate_valid || peak_valid;

endmodule
