// Descriptor store

module rdet_desc_store (
  input  logic        clk,
  input  logic        rst_n,

  // Descriptors from the extractor
  input  logic        desc_valid,
  input  logic [1:0]  desc_chan,
  input  logic [63:0] desc,
  input  logic [3:0]  chan_enable_set,
  output logic [6:0]  write_slot,
  output logic [6:0]  write_older,

  // Ring state
  output logic [31:0] fill,
  output logic [31:0] desc_count,

  // Fitter read
  input  logic        fit_read,
  input  logic [8:0]  fit_addr,
  output logic        fit_grant,
  output logic        fit_valid,
  output logic        fit_pending,

  // DESC_LO and DESC_HI read
  input  logic        reg_read,
  input  logic [8:0]  reg_addr,
  output logic        reg_grant,
  output logic        reg_valid,

  // Read data for both
  output logic [63:0] rdata,

  // Descriptor memory
  output logic        mem_access,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  logic [3:0][6:0] next_slot;
  logic [3:0][7:0] count;
  logic [7:0] write_count;
  logic fit1;
  logic reg1;
  logic reg2;

  // Ring pointers and fill counts
  assign write_slot = next_slot[desc_chan];
  assign write_count = count[desc_chan];
  assign write_older = write_count[7] ? 7'd127 : write_count[6:0];

  for (genvar c = 0; c < 4; c++) begin : g_ring
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_slot[c] <= '0;
      end else if (desc_valid && desc_chan == 2'(c)) begin
        next_slot[c] <= next_slot[c] + 7'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= '0;
      end else if (chan_enable_set[c]) begin
        count[c] <= '0;
      end else if (desc_valid && desc_chan == 2'(c) && !count[c][7]) begin
        count[c] <= count[c] + 8'd1;
      end
    end
  end

  assign fill = count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= '0;
    end else if (desc_valid) begin
      desc_count <= desc_count + 32'd1;
    end
  end

  // Give the write priority, then the register read, then the fitter
  assign reg_grant = reg_read && !desc_valid;
  assign fit_grant = fit_read && !desc_valid && !reg_read;

  assign mem_access = desc_valid || reg_read || fit_read;
  assign mem_write = desc_valid;
  assign mem_wdata = desc;

  always_comb begin
    if (desc_valid) begin
      mem_addr = {desc_chan, write_slot};
    end else if (reg_read) begin
      mem_addr = reg_addr;
    end else begin
      mem_addr = fit_addr;
    end
  end

  // Register the read data straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit1 <= 1'b0;
      fit_valid <= 1'b0;
      reg1 <= 1'b0;
      reg2 <= 1'b0;
    end else begin
      fit1 <= fit_grant;
      fit_valid <= fit1;
      reg1 <= reg_grant;
      reg2 <= reg1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (fit1 || reg1) begin
      rdata <= mem_rdata;
    end
  end

  assign reg_valid = reg2;
  assign fit_pending = fit1 || fit_valid;

endmodule
