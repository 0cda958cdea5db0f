// PRI histogram update

module rdet_hist_update (
  input  logic        clk,
  input  logic        rst_n,

  // Updates from the fitter
  input  logic        update_valid,
  input  logic [7:0]  update_addr,
  output logic        result_valid,
  output logic [5:0]  result_bin,
  output logic [31:0] result_count,
  output logic        pending,

  // Bin clear
  input  logic        clear_start,
  input  logic [1:0]  clear_chan,
  output logic        clearing,

  // HIST_DATA read
  input  logic        reg_read,
  input  logic [7:0]  reg_addr,
  output logic        reg_grant,
  output logic        reg_valid,
  output logic [31:0] reg_data,

  // Histogram memory
  output logic        mem_read,
  output logic [7:0]  mem_read_addr,
  input  logic [31:0] mem_rdata,
  output logic        mem_write,
  output logic [7:0]  mem_write_addr,
  output logic [31:0] mem_wdata
);

  logic update1;
  logic update2;
  logic reg1;
  logic reg2;
  logic [7:0] addr1;
  logic [7:0] addr2;
  logic [31:0] read_count;
  logic [31:0] count;
  logic [31:0] incremented;
  logic last1_valid;
  logic last2_valid;
  logic [7:0] last1_addr;
  logic [7:0] last2_addr;
  logic [31:0] last1_count;
  logic [31:0] last2_count;
  logic awake;
  logic clear_all;
  logic clear_write;
  logic clear_last;
  logic [7:0] clear_addr;

  // Read on port A, updates first
  assign reg_grant = reg_read && !update_valid;
  assign mem_read = update_valid || reg_read;
  assign mem_read_addr = update_valid ? update_addr : reg_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update1 <= 1'b0;
      update2 <= 1'b0;
      reg1 <= 1'b0;
      reg2 <= 1'b0;
    end else begin
      update1 <= update_valid;
      update2 <= update1;
      reg1 <= reg_grant;
      reg2 <= reg1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr1 <= '0;
    end else if (update_valid) begin
      addr1 <= update_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr2 <= '0;
    end else if (update1) begin
      addr2 <= addr1;
    end
  end

  // Register the count straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (update1 || reg1) begin
      read_count <= mem_rdata;
    end
  end

  assign reg_valid = reg2;
  assign reg_data = read_count;

  // Take the youngest count in flight for the bin
  // The update one cycle ahead had not written when this read was made, and the one two cycles
  // ahead wrote on the same edge as the read, which the macro does not order.
  always_comb begin
    if (last1_valid && last1_addr == addr2) begin
      count = last1_count;
    end else if (last2_valid && last2_addr == addr2) begin
      count = last2_count;
    end else begin
      count = read_count;
    end
  end

  assign incremented = count + 32'd1;

  // Keep the last two results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last1_valid <= 1'b0;
      last2_valid <= 1'b0;
    end else begin
      last1_valid <= update2;
      last2_valid <= last1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last1_addr <= '0;
      last1_count <= '0;
    end else if (update2) begin
      last1_addr <= addr2;
      last1_count <= incremented;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last2_addr <= '0;
      last2_count <= '0;
    end else if (last1_valid) begin
      last2_addr <= last1_addr;
      last2_count <= last1_count;
    end
  end

  assign result_valid = last1_valid;
  assign result_bin = last1_addr[5:0];
  assign result_count = last1_count;
  assign pending = update_valid || update1 || update2 || last1_valid;

  // Clear one word a cycle, all 256 after reset
  // The clear waits a cycle after reset so that no write is made while the memory is held for BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  assign clear_write = clearing && awake && !update2;
  assign clear_last = clear_all ? clear_addr == 8'hFF : clear_addr[5:0] == 6'h3F;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_all <= 1'b1;
      clear_addr <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_all <= 1'b0;
      clear_addr <= {clear_chan, 6'd0};
    end else if (clear_write) begin
      clearing <= !clear_last;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // Write on port B
  assign mem_write = update2 || clear_write;
  assign mem_write_addr = update2 ? addr2 : clear_addr;
  assign mem_wdata = update2 ? incremented : 32'd0;

endmodule
