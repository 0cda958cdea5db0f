// Event queue and credit output

module rdet_event_out
  import rdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Descriptor events
  input  logic        desc_valid,
  input  logic [1:0]  desc_chan,
  input  logic        desc_parity,
  input  logic [13:0] desc_amplitude,
  input  logic [11:0] desc_width,
  input  logic [3:0]  desc_template,

  // PRI events
  input  logic        pri_valid,
  input  logic [1:0]  pri_chan,
  input  logic        pri_parity,
  input  logic [5:0]  pri_bin,
  input  logic [15:0] pri_count,
  output logic        pri_accept,

  // Partition pins
  output logic        evt_valid,
  output logic [1:0]  evt_kind,
  output logic [1:0]  evt_chan,
  output logic [31:0] evt_data,
  input  logic        evt_credit,

  // Status
  output logic [15:0] drop_count,
  output logic        busy
);

  typedef struct packed {
    logic        pri;
    logic [1:0]  chan;
    logic        parity;
    logic [29:0] payload;
  } entry_t;

  entry_t [7:0] queue;
  entry_t incoming;
  entry_t head;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;
  logic offer;
  logic push;
  logic send;
  logic credit_q;
  logic [2:0] credits;

  // Take a descriptor event first, a PRI event in a cycle without one
  assign pri_accept = !desc_valid;
  assign offer = desc_valid || pri_valid;
  assign push = offer && count != 4'd8;

  assign incoming = desc_valid ? {1'b0, desc_chan, desc_parity, desc_amplitude, desc_width, desc_template} : {1'b1, pri_chan, pri_parity, 8'd0, pri_bin, pri_count};

  // Queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else if (push) begin
      queue[write_ptr] <= incoming;
    end
  end

  assign head = queue[read_ptr];
  assign send = count != 4'd0 && credits != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (send) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (push && !send) begin
        count <= count + 4'd1;
      end else if (send && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // Count events lost to a full queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (offer && count == 4'd8 && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= 3'd4;
    end else begin
      credit_q <= evt_credit;
      credits <= credits - 3'(send) + 3'(credit_q);
    end
  end

  // Send one event a cycle while a credit is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= send;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_kind <= '0;
      evt_chan <= '0;
      evt_data <= '0;
    end else if (send) begin
      evt_kind <= head.pri ? EVT_PRI : EVT_DESCRIPTOR;
      evt_chan <= head.chan;
      evt_data <= {head.parity, 1'b0, head.payload};
    end
  end

  assign busy = count != 4'd0 || credits != 3'd4;

endmodule
