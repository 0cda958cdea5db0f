// Partition root clock gates

module rdet_root_gate
  import rdet_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Enable terms
  input  logic                  frame_valid,
  input  logic [PARTITIONS-1:0] part_enabled,
  input  logic [PARTITIONS-1:0] cfg_open,
  input  logic [PARTITIONS-1:0] busy,
  output logic [PARTITIONS-1:0] busy_q,

  // Gated clocks
  output logic [PARTITIONS-1:0] part_clk
);

  localparam logic [2:0] WAKE_CYCLES = 3'd7;

  logic [2:0] wake_count;
  logic waking;
  logic [PARTITIONS-1:0] frame_start;
  logic [PARTITIONS-1:0] frame_follow;
  logic [PARTITIONS-1:0] frame_follow2;
  logic [PARTITIONS-1:0] frame_near;
  logic [PARTITIONS-1:0] enable;

  // Register the partitions' busy pins
  // Busy resets to 1, as in the partition, so the gates stay open until each has finished its clear.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '1;
    end else begin
      busy_q <= busy;
    end
  end

  // Hold the gates open for 8 cycles after reset
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= WAKE_CYCLES;
      waking <= 1'b1;
    end else if (waking) begin
      wake_count <= wake_count - 3'd1;
      waking <= wake_count != 3'd0;
    end
  end

  // Track a frame through the fan-out stages
  // The window runs from the stage-2 cycle until the partition's own busy, registered twice on its
  // way here, can take over.
  assign frame_start = {PARTITIONS{frame_valid}} & part_enabled;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_follow <= '0;
      frame_follow2 <= '0;
      frame_near <= '0;
    end else begin
      frame_follow <= frame_start;
      frame_follow2 <= frame_follow;
      frame_near <= frame_start | frame_follow | frame_follow2;
    end
  end

  // Enable flops and gates
  // Every term is a register, so the flop's input is a NAND of two and a NOR of four, and the
  // stage-1 term opens the gate for the frame's cycle-3 edge.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_gate
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        enable[p] <= 1'b1;
      end else begin
        enable[p] <= frame_start[p] | frame_near[p] | busy_q[p] | cfg_open[p] | waking;
      end
    end

    rdet_clock_gate u_gate (
      .clk(clk_core),
      .enable(enable[p]),
      .test_enable(test_mode),
      .gated_clk(part_clk[p])
    );
  end

endmodule
