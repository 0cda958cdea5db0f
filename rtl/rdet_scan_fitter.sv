// Scan-modulation fitter

module rdet_scan_fitter
  import rdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Pass control and configuration
  input  logic        start,
  input  logic [CHANNELS-1:0] chan_enable,
  input  logic [CHANNELS-1:0] chan_enable_set,
  input  logic [31:0] scan_floor,
  input  logic [7:0]  scan_frac,

  // Dwell record reads
  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [15:0] read_data,

  // Pending detections, taken at the next close
  input  logic        consume,
  input  logic [3:0]  consume_channel,
  output logic [CHANNELS-1:0]      detect,
  output logic [CHANNELS-1:0][4:0] detect_lag
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    SWEEP_ZERO,
    SQUARE,
    SWEEP,
    OFFSET,
    RATIO,
    DECIDE
  } state_t;

  // Accumulator start values
  typedef enum logic [1:0] {
    START_ACCUMULATE,
    START_ZERO,
    START_BIAS,
    START_RATIO
  } start_t;

  state_t     state;
  logic [3:0] channel;
  logic       drained;
  logic       next_channel;

  // Read sequencer
  logic       issuing;
  logic       issue_begin;
  logic       issue_end;
  logic       lag_end;
  logic [4:0] issue_index;
  logic       issue_second;
  logic [4:0] issue_lag;
  logic [1:0] operation;
  logic       operation_issue;
  logic       operation_wait;
  logic       grant_delay;
  logic [4:0] return_index;
  logic       return_second;
  logic [20:0] amplitude_sum;

  // Multiplier
  logic        multiply_valid;
  logic [15:0] x_operand;
  logic [15:0] y_operand;
  logic [1:0]  multiply_shift;
  start_t      multiply_start;
  logic        multiply_last;
  logic        operand_valid;
  logic [15:0] x_register;
  logic [15:0] y_register;
  logic [1:0]  operand_shift;
  start_t      operand_start;
  logic        operand_last;
  logic        stage1_valid;
  logic [23:0] stage1_low;
  logic [23:0] stage1_high;
  logic [1:0]  stage1_shift;
  start_t      stage1_start;
  logic        stage1_last;
  logic        stage2_valid;
  logic [31:0] stage2_product;
  logic [1:0]  stage2_shift;
  start_t      stage2_start;
  logic        stage2_last;

  // Accumulator
  logic        low_step;
  logic [22:0] addend_a;
  logic [45:0] addend_b;
  logic [23:0] low_sum;
  logic        high_valid;
  logic        high_carry;
  logic [22:0] high_addend;
  start_t      high_start;
  logic        high_last;
  logic [22:0] high_a;
  logic [22:0] high_sum;
  logic [45:0] accumulator;
  logic        compare_valid;

  // Lag search
  logic signed [37:0] bias;
  logic signed [37:0] covariance;
  logic signed [37:0] zero_lag;
  logic signed [37:0] best_value;
  logic [4:0] best_lag;
  logic [4:0] compare_lag;
  logic       first_found;
  logic       best_found;
  logic       detected;

  // Pass state
  assign drained = !issuing && !grant_delay && !read_valid && !operand_valid
                   && !stage1_valid && !stage2_valid && !high_valid
                   && !compare_valid;
  assign next_channel = state == SETUP && !chan_enable[channel] || state == DECIDE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (chan_enable[channel]) begin
            state <= SWEEP_ZERO;
          end else if (channel == 4'd15) begin
            state <= IDLE;
          end
        end
        SWEEP_ZERO: begin
          if (drained) begin
            state <= SQUARE;
          end
        end
        SQUARE: begin
          if (drained) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (drained) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          if (drained) begin
            state <= RATIO;
          end
        end
        RATIO: begin
          if (drained) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= state_t'(channel == 4'd15 ? IDLE : SETUP);
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
    end else if (state == IDLE && start || next_channel) begin
      channel <= state == IDLE ? 4'd0 : channel + 4'd1;
    end
  end

  // Issue reads in pairs, three multiplier operations or the offset
  assign issue_begin = state == SETUP && chan_enable[channel]
                       || (state == SWEEP_ZERO || state == SQUARE || state == SWEEP || state == OFFSET)
                          && drained;
  assign lag_end = read_grant && issue_second && issue_index == 5'd31;
  assign operation_issue = (state == SQUARE || state == RATIO) && issuing && !operation_wait;
  assign issue_end = lag_end && (state == SWEEP_ZERO || issue_lag == 5'd16)
                     || operation_issue && operation == 2'd2 || state == OFFSET && issuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (issue_begin || issue_end) begin
      issuing <= issue_begin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_index <= '0;
      issue_second <= 1'b0;
    end else if (read_grant) begin
      issue_index <= issue_second ? issue_index + 5'd1 : issue_index;
      issue_second <= !issue_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_lag <= '0;
    end else if (state == SETUP || state == SQUARE && drained
                 || lag_end && state == SWEEP && issue_lag != 5'd16) begin
      issue_lag <= state == SETUP ? 5'd0 : issue_lag + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= '0;
    end else if (operation_issue) begin
      operation <= operation == 2'd2 ? 2'd0 : operation + 2'd1;
    end
  end

  // Space the operations two cycles apart, as the products of a sweep are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_wait <= 1'b0;
    end else if (state == SQUARE || state == RATIO) begin
      operation_wait <= operation_issue;
    end
  end

  assign read_request = issuing && (state == SWEEP_ZERO || state == SWEEP);
  assign read_address = {channel, issue_second ? issue_index + issue_lag : issue_index};

  // Pair the returned amplitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay <= 1'b0;
    end else begin
      grant_delay <= read_grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_index <= '0;
      return_second <= 1'b0;
    end else if (read_valid) begin
      return_index <= return_second ? return_index + 5'd1 : return_index;
      return_second <= !return_second;
    end
  end

  // Sum the amplitudes during the lag 0 sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_sum <= '0;
    end else if (state == SETUP || state == SWEEP_ZERO && read_valid && !return_second) begin
      amplitude_sum <= state == SETUP ? 21'd0 : amplitude_sum + 21'(read_data);
    end
  end

  // Select the multiplier operands
  // S^2 is built from the 16-bit halves of S as low^2 + (2 high low) << 16 + high^2 << 32, and
  // SCAN_FRAC times C(0) from the 16-bit pieces of C(0) in the same way.
  always_comb begin
    multiply_valid = 1'b0;
    x_operand = read_data;
    y_operand = read_data;
    multiply_shift = 2'd0;
    multiply_start = START_ACCUMULATE;
    multiply_last = 1'b0;
    case (state)
      SWEEP_ZERO, SWEEP: begin
        multiply_valid = read_valid && return_second;
        if (return_index == 5'd0) begin
          multiply_start = start_t'(state == SWEEP_ZERO ? START_ZERO : START_BIAS);
        end
        multiply_last = state == SWEEP && return_index == 5'd31;
      end
      SQUARE: begin
        multiply_valid = operation_issue;
        multiply_shift = operation;
        case (operation)
          2'd0: begin
            x_operand = amplitude_sum[15:0];
            y_operand = amplitude_sum[15:0];
            multiply_start = START_ZERO;
          end
          2'd1: begin
            x_operand = {10'd0, amplitude_sum[20:16], 1'b0};
            y_operand = amplitude_sum[15:0];
          end
          default: begin
            x_operand = {11'd0, amplitude_sum[20:16]};
            y_operand = {11'd0, amplitude_sum[20:16]};
          end
        endcase
      end
      RATIO: begin
        multiply_valid = operation_issue;
        multiply_shift = operation;
        y_operand = {8'd0, scan_frac};
        case (operation)
          2'd0: begin
            x_operand = zero_lag[15:0];
            multiply_start = START_RATIO;
          end
          2'd1: begin
            x_operand = zero_lag[31:16];
          end
          default: begin
            x_operand = {10'd0, zero_lag[37:32]};
          end
        endcase
      end
      default: begin
        multiply_valid = 1'b0;
      end
    endcase
  end

  // Register the operands
  // The multiplier then starts from flops, away from the operand selection.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_register <= '0;
    end else if (multiply_valid && state != SWEEP_ZERO && state != SWEEP
                 || read_valid && !return_second) begin
      x_register <= x_operand;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_register <= '0;
      operand_shift <= '0;
      operand_start <= START_ACCUMULATE;
      operand_last <= 1'b0;
    end else if (multiply_valid) begin
      y_register <= y_operand;
      operand_shift <= multiply_shift;
      operand_start <= multiply_start;
      operand_last <= multiply_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      operand_valid <= multiply_valid;
      stage1_valid <= operand_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Multiply, first stage: two partial products

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_low <= '0;
      stage1_high <= '0;
      stage1_shift <= '0;
      stage1_start <= START_ACCUMULATE;
      stage1_last <= 1'b0;
    end else if (operand_valid) begin
      stage1_low <= {8'd0, x_register} * {16'd0, y_register[7:0]};
      stage1_high <= {8'd0, x_register} * {16'd0, y_register[15:8]};
      stage1_shift <= operand_shift;
      stage1_start <= operand_start;
      stage1_last <= operand_last;
    end
  end

  // Multiply, second stage: add the partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_product <= '0;
      stage2_shift <= '0;
      stage2_start <= START_ACCUMULATE;
      stage2_last <= 1'b0;
    end else if (stage1_valid) begin
      stage2_product <= {8'd0, stage1_low} + {stage1_high, 8'd0};
      stage2_shift <= stage1_shift;
      stage2_start <= stage1_start;
      stage2_last <= stage1_last;
    end
  end

  // Accumulate the lower half
  // A lag sweep starts from -T with T = floor(S^2 / 32), so its sum is C(L) directly.
  // The ratio test starts from ~(256 C(best)) = -256 C(best) - 1, so the sum is negative
  // exactly when 256 C(best) >= SCAN_FRAC C(0).
  assign low_step = stage2_valid || state == OFFSET && issuing;

  always_comb begin
    case (stage2_start)
      START_ZERO: addend_a = '0;
      START_BIAS: addend_a = bias[22:0];
      START_RATIO: addend_a = ~{best_value[14:0], 8'd0};
      default: addend_a = accumulator[22:0];
    endcase
    case (stage2_shift)
      2'd0: addend_b = {14'd0, stage2_product};
      2'd1: addend_b = {stage2_product[29:0], 16'd0};
      default: addend_b = {stage2_product[13:0], 32'd0};
    endcase
    if (state == OFFSET) begin
      addend_a = bias[22:0];
      addend_b = {8'd0, zero_lag};
    end
  end

  assign low_sum = {1'b0, addend_a} + {1'b0, addend_b[22:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      high_valid <= low_step;
      compare_valid <= high_valid && high_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator[22:0] <= '0;
      high_carry <= 1'b0;
      high_addend <= '0;
      high_start <= START_ACCUMULATE;
      high_last <= 1'b0;
    end else if (low_step) begin
      accumulator[22:0] <= low_sum[22:0];
      high_carry <= low_sum[23];
      high_addend <= addend_b[45:23];
      high_start <= start_t'(state == OFFSET ? START_BIAS : stage2_start);
      high_last <= stage2_valid && stage2_last;
    end
  end

  // Accumulate the upper half in the next cycle
  // Products reach the accumulator at least two cycles apart, so the upper half is always
  // complete before the next product needs it.
  always_comb begin
    case (high_start)
      START_ZERO: high_a = '0;
      START_BIAS: high_a = {{8{bias[37]}}, bias[37:23]};
      START_RATIO: high_a = ~best_value[37:15];
      default: high_a = accumulator[45:23];
    endcase
  end

  assign high_sum = high_a + high_addend + 23'(high_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator[45:23] <= '0;
    end else if (high_valid) begin
      accumulator[45:23] <= high_sum;
    end
  end

  // Keep R(0), then C(0), and -T
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_lag <= '0;
    end else if ((state == SWEEP_ZERO || state == OFFSET) && drained) begin
      zero_lag <= accumulator[37:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bias <= '0;
    end else if (state == SQUARE && drained) begin
      bias <= -signed'({1'b0, accumulator[41:5]});
    end
  end

  // Find the first lag at or below 0, then the largest C beyond it
  assign covariance = accumulator[37:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_lag <= '0;
      first_found <= 1'b0;
    end else if (state == SETUP || compare_valid) begin
      compare_lag <= state == SETUP ? 5'd1 : compare_lag + 5'd1;
      first_found <= state == SETUP ? 1'b0 : first_found || covariance <= 0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else if (state == SETUP || compare_valid && first_found) begin
      best_found <= state != SETUP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= '0;
      best_lag <= '0;
    end else if (compare_valid && first_found && (!best_found || covariance > best_value)) begin
      best_value <= covariance;
      best_lag <= compare_lag;
    end
  end

  // Decide
  assign detected = first_found && best_found && zero_lag > 0 && best_value > 0
                    && {1'b0, zero_lag[36:0]} >= {scan_floor, 6'd0} && accumulator[45];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_result
    logic written;

    assign written = next_channel && channel == 4'(c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        detect[c] <= 1'b0;
      end else if (written || consume && consume_channel == 4'(c) || chan_enable_set[c]) begin
        detect[c] <= written && state == DECIDE && detected && !chan_enable_set[c];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        detect_lag[c] <= '0;
      end else if (written && state == DECIDE) begin
        detect_lag[c] <= best_lag;
      end
    end
  end

endmodule
