// Event merger

module rdet_event_merge
  import rdet_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FIFO heads
  input  logic [PARTITIONS-1:0]        head_valid,
  input  logic [PARTITIONS-1:0][1:0]   head_kind,
  input  logic [PARTITIONS-1:0][1:0]   head_chan,
  input  logic [PARTITIONS-1:0][30:0]  head_data,
  output logic [PARTITIONS-1:0]        pop,

  // Merged event
  output logic        event_valid,
  output logic [1:0]  event_kind,
  output logic [3:0]  event_channel,
  output logic [30:0] event_data,
  input  logic        event_ready,

  // Next event's accumulator
  output logic        next_parity,
  output logic [3:0]  next_channel
);

  logic       advance;
  logic [1:0] last_partition;
  logic [1:0] partition;
  logic       found;
  logic [30:0] head_selected;

  // Pick the next partition after the last one served
  always_comb begin
    found = 1'b0;
    partition = last_partition;
    for (int step = 1; step <= PARTITIONS; step++) begin
      if (!found && head_valid[last_partition + 2'(step)]) begin
        found = 1'b1;
        partition = last_partition + 2'(step);
      end
    end
  end

  assign advance = !event_valid || event_ready;

  always_comb begin
    pop = '0;
    pop[partition] = advance && found;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_partition <= 2'd3;
    end else if (advance && found) begin
      last_partition <= partition;
    end
  end

  assign head_selected = head_data[partition];

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (advance) begin
      event_valid <= found;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_kind <= '0;
      event_channel <= '0;
      event_data <= '0;
    end else if (advance && found) begin
      event_kind <= head_kind[partition];
      event_channel <= {partition, head_chan[partition]};
      event_data <= head_selected;
    end
  end

  // Show where the next event goes, so the accumulator read can start from a flop
  assign next_parity = advance && found ? head_selected[30] : event_data[30];
  assign next_channel = advance && found ? {partition, head_chan[partition]} : event_channel;

endmodule
