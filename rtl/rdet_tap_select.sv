// History tap selector

module rdet_tap_select
  import rdet_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frm_valid,
  input  logic [15:0]       history [PART_CHANNELS][TAPS],

  // Selected taps
  output logic              select_valid,
  output logic              select_half,
  output logic              tap_valid,
  output logic signed [7:0] tap_i [TAPS_PER_CYCLE],
  output logic signed [7:0] tap_q [TAPS_PER_CYCLE],
  output logic signed [8:0] tap_sum [TAPS_PER_CYCLE],
  output logic signed [8:0] tap_difference [TAPS_PER_CYCLE],

  // Engine stage strobes
  output logic              partial_valid,
  output logic              partial_half,
  output logic              total_valid,
  output logic              stat_valid,
  output logic [1:0]        stat_channel,

  output logic              active
);

  logic        running;
  logic [2:0]  step;
  logic [1:0]  select_channel;
  logic [15:0] selected [TAPS_PER_CYCLE];
  logic [8:0]  selected_sum [TAPS_PER_CYCLE];
  logic [8:0]  selected_difference [TAPS_PER_CYCLE];
  logic [7:0]  sum_high [TAPS_PER_CYCLE];
  logic [7:0]  difference_high [TAPS_PER_CYCLE];

  logic        tap_half;
  logic [1:0]  tap_channel;
  logic [1:0]  partial_channel;
  logic [1:0]  total_channel;

  // Step through four channels and two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (frm_valid || running) begin
      running <= frm_valid || step != 3'd7;
      step <= frm_valid ? 3'd0 : step + 3'd1;
    end
  end

  assign select_valid = running;
  assign select_channel = step[2:1];
  assign select_half = step[0];

  // Pick the current channel and half
  always_comb begin
    for (int k = 0; k < TAPS_PER_CYCLE; k++) begin
      selected[k] = history[select_channel][{select_half, 3'(k)}];
      selected_sum[k] = 9'(signed'(selected[k][7:0])) + 9'(signed'(selected[k][15:8]));
      selected_difference[k] = 9'(signed'(selected[k][7:0])) - 9'(signed'(selected[k][15:8]));
    end
  end

  // Register the samples with their sum and difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_half <= 1'b0;
      tap_channel <= '0;
      for (int k = 0; k < TAPS_PER_CYCLE; k++) begin
        tap_i[k] <= '0;
        tap_q[k] <= '0;
        sum_high[k] <= '0;
        difference_high[k] <= '0;
      end
    end else if (running) begin
      tap_half <= select_half;
      tap_channel <= select_channel;
      for (int k = 0; k < TAPS_PER_CYCLE; k++) begin
        tap_i[k] <= selected[k][7:0];
        tap_q[k] <= selected[k][15:8];
        sum_high[k] <= selected_sum[k][8:1];
        difference_high[k] <= selected_difference[k][8:1];
      end
    end
  end

  // Form the low bits from the registered samples
  // The sum and the difference share their low bit, I[0] xor Q[0], so it is not registered twice.
  for (genvar k = 0; k < TAPS_PER_CYCLE; k++) begin : g_low_bit
    assign tap_sum[k] = {sum_high[k], tap_i[k][0] ^ tap_q[k][0]};
    assign tap_difference[k] = {difference_high[k], tap_i[k][0] ^ tap_q[k][0]};
  end

  // Track the engine stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      partial_valid <= 1'b0;
      total_valid <= 1'b0;
      stat_valid <= 1'b0;
    end else begin
      tap_valid <= running;
      partial_valid <= tap_valid;
      total_valid <= partial_valid && partial_half;
      stat_valid <= total_valid;
    end
  end

  // Carry the half and channel along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_half <= 1'b0;
      partial_channel <= '0;
    end else if (tap_valid) begin
      partial_half <= tap_half;
      partial_channel <= tap_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_channel <= '0;
    end else if (partial_valid && partial_half) begin
      total_channel <= partial_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_channel <= '0;
    end else if (total_valid) begin
      stat_channel <= total_channel;
    end
  end

  assign active = running || tap_valid || partial_valid || total_valid || stat_valid;

endmodule
