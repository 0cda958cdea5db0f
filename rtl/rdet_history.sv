// Sample history

module rdet_history
  import rdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frm_valid,
  input  logic [63:0] frm_data,
  input  logic [31:0] frm_time,
  output logic [15:0] history [PART_CHANNELS][TAPS],
  output logic [31:0] frame_time
);

  // Shift in one sample per channel and frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        for (int j = 0; j < TAPS; j++) begin
          history[c][j] <= '0;
        end
      end
      frame_time <= '0;
    end else if (frm_valid) begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        for (int j = 0; j < TAPS - 1; j++) begin
          history[c][j] <= history[c][j + 1];
        end
        history[c][TAPS - 1] <= frm_data[16 * c +: 16];
      end
      frame_time <= frm_time;
    end
  end

endmodule
