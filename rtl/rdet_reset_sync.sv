// Reset synchronizer

module rdet_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic synchronized;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      synchronized <= 1'b0;
    end else begin
      first <= 1'b1;
      synchronized <= first;
    end
  end

  // Bypass in test mode
  // The second stage is a scan flop, so in test mode the reset is taken from the input to keep
  // chain data from resetting the domain during a shift.
  assign rst_out_n = test_mode ? rst_in_n : synchronized;

endmodule
