// Partition event FIFO

module rdet_event_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // Partition pins
  input  logic        evt_valid,
  input  logic [1:0]  evt_kind,
  input  logic [1:0]  evt_chan,
  input  logic [31:0] evt_data,
  output logic        evt_credit,

  // Head entry
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [1:0]  head_chan,
  output logic [30:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 4;

  logic        input_valid;
  logic [1:0]  input_kind;
  logic [1:0]  input_chan;
  logic [30:0] input_data;

  logic [DEPTH-1:0][1:0]  entry_kind;
  logic [DEPTH-1:0][1:0]  entry_chan;
  logic [DEPTH-1:0][30:0] entry_data;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  // Edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= evt_valid;
    end
  end

  // Drop bit 30, which no event kind uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_kind <= '0;
      input_chan <= '0;
      input_data <= '0;
    end else if (evt_valid) begin
      input_kind <= evt_kind;
      input_chan <= evt_chan;
      input_data <= {evt_data[31], evt_data[29:0]};
    end
  end

  // Storage
  // The partition never holds more than 4 credits, so a push always finds room.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_kind[i] <= '0;
        entry_chan[i] <= '0;
        entry_data[i] <= '0;
      end else if (input_valid && write_pointer == 2'(i)) begin
        entry_kind[i] <= input_kind;
        entry_chan[i] <= input_chan;
        entry_data[i] <= input_data;
      end
    end
  end

  // Pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (input_valid != pop) begin
      count <= input_valid ? count + 3'd1 : count - 3'd1;
    end
  end

  // Head
  assign head_valid = count != 3'd0;
  assign head_kind = entry_kind[read_pointer];
  assign head_chan = entry_chan[read_pointer];
  assign head_data = entry_data[read_pointer];

  // Return one credit per popped entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_credit <= 1'b0;
    end else begin
      evt_credit <= pop;
    end
  end

endmodule
