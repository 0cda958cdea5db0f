// Pulse extractor

module rdet_pulse_extract
  import rdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           chan_enable,
  input  logic [3:0]           chan_enable_set,

  // Peak
  input  logic                 peak_valid,
  input  logic [1:0]           peak_channel,
  input  logic                 peak_fire,
  input  logic [STAT_BITS-1:0] peak_amplitude,
  input  logic [3:0]           peak_template,
  input  logic [31:0]          peak_time,

  // Descriptor
  output logic                 desc_valid,
  output logic [1:0]           desc_chan,
  output logic [63:0]          desc,
  output logic [31:0]          desc_end_time
);

  logic [3:0]            pulse_active;
  logic [31:0]           arrival [PART_CHANNELS];
  logic [WIDTH_BITS-1:0] width [PART_CHANNELS];
  logic [STAT_BITS-1:0]  amplitude [PART_CHANNELS];
  logic [3:0]            template [PART_CHANNELS];

  logic [3:0]            hit;
  logic [3:0]            start;
  logic [3:0]            extend;
  logic [3:0]            finish;
  logic [3:0]            clear;

  // Sort the frame's result for its channel
  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_channel
    assign clear[c] = !chan_enable[c] || chan_enable_set[c];
    assign hit[c] = peak_valid && peak_channel == 2'(c) && !clear[c];
    assign start[c] = hit[c] && peak_fire && !pulse_active[c];
    assign extend[c] = hit[c] && peak_fire && pulse_active[c];
    assign finish[c] = hit[c] && !peak_fire && pulse_active[c];

    // Drop the pulse without a descriptor on an enable change
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pulse_active[c] <= 1'b0;
      end else if (start[c] || finish[c] || clear[c]) begin
        pulse_active[c] <= start[c];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrival[c] <= '0;
      end else if (start[c]) begin
        arrival[c] <= peak_time;
      end
    end

    // Count firing frames up to the width limit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        width[c] <= '0;
      end else if (start[c]) begin
        width[c] <= WIDTH_BITS'(1);
      end else if (extend[c] && width[c] != '1) begin
        width[c] <= width[c] + 1'b1;
      end
    end

    // Keep the template of the first frame at the peak
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude[c] <= '0;
        template[c] <= '0;
      end else if (start[c] || (extend[c] && peak_amplitude > amplitude[c])) begin
        amplitude[c] <= peak_amplitude;
        template[c] <= peak_template;
      end
    end
  end

  // Announce the pulse that ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= finish != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_chan <= '0;
    end else if (finish != '0) begin
      desc_chan <= peak_channel;
    end
  end

  // Read the fields from the channel state, which stays put until the channel's next
  // frame at least 12 cycles later.
  assign desc = {arrival[desc_chan], width[desc_chan], 2'b00, amplitude[desc_chan], template[desc_chan]};
  assign desc_end_time = peak_time;

endmodule
