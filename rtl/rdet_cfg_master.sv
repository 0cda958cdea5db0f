// Partition configuration master

module rdet_cfg_master (
  input  logic        clk_core,
  input  logic        rst_n,

  // Access
  input  logic        start,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        open,

  // Partition pins
  output logic        cfg_req,
  output logic        cfg_wr,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  logic cfg_ack_q;
  logic pending;
  logic launch;

  // Register the acknowledge and read data
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_ack;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (cfg_req && !cfg_ack_q) begin
      rdata <= cfg_rdata;
    end
  end

  // Take the access
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (start) begin
      cfg_wr <= wr;
      cfg_addr <= addr;
      cfg_wdata <= wdata;
    end
  end

  // Request once the last acknowledge has fallen
  assign launch = (start || pending) && !cfg_ack_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      cfg_req <= 1'b0;
      done <= 1'b0;
    end else begin
      pending <= (start || pending) && cfg_ack_q;
      done <= cfg_req && cfg_ack_q;
      if (launch) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_q) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Keep the partition's clock on from the start until the acknowledge has fallen
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= start || pending || cfg_req || cfg_ack_q;
    end
  end

endmodule
