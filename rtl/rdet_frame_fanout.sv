// Frame fan-out

module rdet_frame_fanout
  import rdet_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,

  // Frame stream
  input  logic [CHANNELS*16-1:0]             frm_tdata,
  input  logic                               frm_tvalid,
  output logic                               frm_tready,

  // Memory clears
  input  logic                               clear_done,
  input  logic [PARTITIONS-1:0]              busy,
  output logic                               ready,

  // Input register
  output logic                               frame_valid,
  output logic [TIME_BITS-1:0]               frame_time,
  output logic [TIME_BITS-1:0]               next_time,

  // Fan-out registers
  input  logic [PARTITIONS-1:0]              part_enabled,
  output logic [PARTITIONS-1:0]              part_valid,
  output logic [PARTITIONS-1:0][63:0]        part_data,
  output logic [PARTITIONS-1:0][TIME_BITS-1:0] part_time
);

  localparam logic [3:0] GAP_CYCLES = 4'(FRAME_CYCLES - 2);

  logic accept;
  logic [3:0] gap;
  logic [PARTITIONS-1:0] idle_seen;
  logic [CHANNELS*16-1:0] frame_data;

  assign accept = frm_tvalid && frm_tready;

  // Wait for every memory clear
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= '0;
    end else if (!ready) begin
      idle_seen <= idle_seen | ~busy;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!ready) begin
      ready <= clear_done && &idle_seen;
    end
  end

  // Space the frames
  // A frame taken at one edge drops frm_tready at that edge, and the count lets it rise again
  // exactly 11 cycles later.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (accept) begin
      gap <= GAP_CYCLES;
    end else if (gap != 4'd0) begin
      gap <= gap - 4'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frm_tready <= 1'b0;
    end else begin
      frm_tready <= ready && !accept && gap == 4'd0;
    end
  end

  // Take the frame and stamp its time
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= accept;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_data <= '0;
      frame_time <= '0;
      next_time <= '0;
    end else if (accept) begin
      frame_data <= frm_tdata;
      frame_time <= next_time;
      next_time <= next_time + 1'b1;
    end
  end

  // Fan out to partitions with an enabled channel
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        part_valid[p] <= 1'b0;
      end else begin
        part_valid[p] <= frame_valid && part_enabled[p];
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        part_data[p] <= '0;
        part_time[p] <= '0;
      end else if (frame_valid && part_enabled[p]) begin
        part_data[p] <= frame_data[64*p +: 64];
        part_time[p] <= frame_time;
      end
    end
  end

endmodule
