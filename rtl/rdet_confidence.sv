// Channel confidence

module rdet_confidence
  import rdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic [7:0]  pri_step,
  input  logic [7:0]  scan_step,
  input  logic [7:0]  leak,
  input  logic [7:0]  raise_level,
  input  logic [7:0]  clear_level,
  input  logic [CHANNELS-1:0] chan_enable_set,

  // Dwell close, one channel a cycle
  input  logic        close_valid,
  input  logic [3:0]  close_channel,
  input  logic [3:0]  close_hits,
  input  logic [3:0]  close_template,
  input  logic [5:0]  close_bin,
  input  logic        close_pulse,
  input  logic [CHANNELS-1:0]      scan_detect,
  input  logic [CHANNELS-1:0][4:0] scan_lag,
  output logic        busy,

  // Channel state
  output logic [CHANNELS-1:0] detected,
  input  logic [3:0]  info_sel,
  output logic [31:0] info_word,
  input  logic [3:0]  pick_channel,
  output logic [31:0] pick_word
);

  // Channel fields
  logic [CHANNELS-1:0][7:0] confidence;
  logic [CHANNELS-1:0][3:0] report_template;
  logic [CHANNELS-1:0][5:0] report_bin;
  logic [CHANNELS-1:0][4:0] report_lag;

  // First stage
  logic        stage_valid;
  logic [3:0]  stage_channel;
  logic [12:0] stage_gain;
  logic [7:0]  stage_confidence;
  logic        stage_detected;
  logic [3:0]  stage_template;
  logic        stage_pulse;
  logic [5:0]  stage_bin;
  logic        stage_pri;
  logic        stage_scan;
  logic [4:0]  stage_lag;

  // Second stage
  logic [12:0] total;
  logic [7:0]  capped;
  logic [7:0]  lowered;
  logic        next_detected;

  // Enable wipes
  logic [CHANNELS-1:0] wipe_pending;
  logic        wipe_apply;

  // Fetch the channel and form its gain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= close_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_channel <= '0;
      stage_gain <= '0;
      stage_confidence <= '0;
      stage_detected <= 1'b0;
      stage_template <= '0;
      stage_pulse <= 1'b0;
      stage_bin <= '0;
      stage_pri <= 1'b0;
      stage_scan <= 1'b0;
      stage_lag <= '0;
    end else if (close_valid) begin
      stage_channel <= close_channel;
      stage_gain <= 13'(close_hits) * 13'(pri_step) + 13'(scan_detect[close_channel] ? scan_step : 8'd0);
      stage_confidence <= confidence[close_channel];
      stage_detected <= detected[close_channel];
      stage_template <= close_template;
      stage_pulse <= close_pulse;
      stage_bin <= close_bin;
      stage_pri <= close_hits != '0;
      stage_scan <= scan_detect[close_channel];
      stage_lag <= scan_lag[close_channel];
    end
  end

  assign busy = stage_valid;

  // Add the gain with saturation at 255, then take the leak with saturation at 0
  // The two additions saturate once here, because both steps are never negative.
  assign total = 13'(stage_confidence) + stage_gain;
  assign capped = total > 13'd255 ? 8'd255 : total[7:0];
  assign lowered = capped > leak ? capped - leak : 8'd0;

  // Apply the raise level first when both levels are met
  always_comb begin
    next_detected = stage_detected;
    if (lowered >= raise_level) begin
      next_detected = 1'b1;
    end else if (lowered <= clear_level) begin
      next_detected = 1'b0;
    end
  end

  // Wipe newly enabled channels once no close result is being written
  // A result that was computed before the enable is written first and then wiped, and the
  // channels share one data input because writes and wipes never meet.
  assign wipe_apply = !stage_valid && wipe_pending != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_pending <= '0;
    end else if (chan_enable_set != '0 || wipe_apply) begin
      wipe_pending <= (wipe_apply ? '0 : wipe_pending) | chan_enable_set;
    end
  end

  // Store the channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic update;
    logic wipe;

    assign update = stage_valid && stage_channel == 4'(c);
    assign wipe = wipe_apply && wipe_pending[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        confidence[c] <= '0;
        detected[c] <= 1'b0;
      end else if (wipe || update) begin
        confidence[c] <= stage_valid ? lowered : '0;
        detected[c] <= stage_valid && next_detected;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        report_template[c] <= '0;
      end else if (wipe || update && stage_pulse) begin
        report_template[c] <= stage_valid ? stage_template : '0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        report_bin[c] <= '0;
      end else if (wipe || update && stage_pri) begin
        report_bin[c] <= stage_valid ? stage_bin : '0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        report_lag[c] <= '0;
      end else if (wipe || update && stage_scan) begin
        report_lag[c] <= stage_valid ? stage_lag : '0;
      end
    end
  end

  // Lay out channel words as report word 0
  assign info_word = {detected[info_sel], 3'd0, info_sel, report_template[info_sel],
                      report_bin[info_sel], report_lag[info_sel], 1'b0, confidence[info_sel]};
  assign pick_word = {detected[pick_channel], 3'd0, pick_channel, report_template[pick_channel],
                      report_bin[pick_channel], report_lag[pick_channel], 1'b0,
                      confidence[pick_channel]};

endmodule
