// Matched-filter engine

module rdet_filter_engine
  import rdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [63:0]          coefficients,

  // Selected taps
  input  logic                 select_valid,
  input  logic                 select_half,
  input  logic                 tap_valid,
  input  logic signed [7:0]    tap_i [TAPS_PER_CYCLE],
  input  logic signed [7:0]    tap_q [TAPS_PER_CYCLE],
  input  logic signed [8:0]    tap_sum [TAPS_PER_CYCLE],
  input  logic signed [8:0]    tap_difference [TAPS_PER_CYCLE],

  // Stage strobes
  input  logic                 partial_valid,
  input  logic                 partial_half,
  input  logic                 total_valid,

  output logic [STAT_BITS-1:0] stat
);

  logic [5:0]         tap_control [TAPS];
  logic [5:0]         half_control [TAPS_PER_CYCLE];
  logic signed [11:0] half_re;
  logic signed [11:0] half_im;
  logic signed [11:0] partial_re;
  logic signed [11:0] partial_im;
  logic signed [13:0] total_re;
  logic signed [13:0] total_im;
  logic [13:0]        magnitude_re;
  logic [13:0]        magnitude_im;

  // Decode every tap of the template
  always_comb begin
    logic [1:0] a;
    logic [1:0] b;
    logic       a_on;
    logic       a_minus;
    logic       b_on;
    logic       b_minus;
    logic       same_sign;

    for (int j = 0; j < TAPS; j++) begin
      a = coefficients[4 * j +: 2];
      b = coefficients[4 * j + 2 +: 2];
      a_on = a[0];
      a_minus = a[1] && a[0];
      b_on = b[0];
      b_minus = b[1] && b[0];
      same_sign = a_minus == b_minus;

      // Encode the source (I, Q, I + Q or I - Q) and the signs of Re and Im
      tap_control[j][0] = a_on && !b_on;
      tap_control[j][1] = b_on && !a_on;
      tap_control[j][2] = a_on && b_on && same_sign;
      tap_control[j][3] = a_on && b_on && !same_sign;
      tap_control[j][4] = a_on ? a_minus : b_minus;
      tap_control[j][5] = a_on ? (b_on && same_sign ? !a_minus : a_minus) : b_on && !b_minus;
    end
  end

  // Register the controls of the half beside its samples, so that the half select and
  // its wide fanout stay out of the adder tree's cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS_PER_CYCLE; k++) begin
        half_control[k] <= '0;
      end
    end else if (select_valid) begin
      for (int k = 0; k < TAPS_PER_CYCLE; k++) begin
        half_control[k] <= select_half ? tap_control[k + TAPS_PER_CYCLE] : tap_control[k];
      end
    end
  end

  // Sum the eight taps of the half
  always_comb begin
    logic [5:0] control;
    logic [8:0] re_term;
    logic [8:0] im_term;

    half_re = '0;
    half_im = '0;
    for (int k = 0; k < TAPS_PER_CYCLE; k++) begin
      control = half_control[k];

      // Pick I, Q, I + Q or I - Q for each component
      re_term = ({9{control[0]}} & 9'(tap_i[k]))
              | ({9{control[1]}} & 9'(tap_q[k]))
              | ({9{control[2]}} & tap_sum[k])
              | ({9{control[3]}} & tap_difference[k]);
      im_term = ({9{control[0]}} & 9'(tap_q[k]))
              | ({9{control[1]}} & 9'(tap_i[k]))
              | ({9{control[2]}} & tap_difference[k])
              | ({9{control[3]}} & tap_sum[k]);

      // Negate as ones' complement plus a carry, so that the carries join the adder tree
      // instead of building eight incrementers per component.
      half_re = half_re + 12'(signed'(re_term ^ {9{control[4]}})) + 12'(control[4]);
      half_im = half_im + 12'(signed'(im_term ^ {9{control[5]}})) + 12'(control[5]);
    end
  end

  // Hold the half sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_re <= '0;
      partial_im <= '0;
    end else if (tap_valid) begin
      partial_re <= half_re;
      partial_im <= half_im;
    end
  end

  // Add the second half to the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_re <= '0;
      total_im <= '0;
    end else if (partial_valid) begin
      total_re <= (partial_half ? total_re : 14'sd0) + 14'(partial_re);
      total_im <= (partial_half ? total_im : 14'sd0) + 14'(partial_im);
    end
  end

  // Form the statistic, folding both absolute values into one sum
  assign magnitude_re = total_re ^ {14{total_re[13]}};
  assign magnitude_im = total_im ^ {14{total_im[13]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat <= '0;
    end else if (total_valid) begin
      stat <= magnitude_re + magnitude_im + 14'(total_re[13]) + 14'(total_im[13]);
    end
  end

endmodule
