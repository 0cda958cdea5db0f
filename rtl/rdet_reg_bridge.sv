// Register bridge

module rdet_reg_bridge (
  // Register domain
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core domain, with the combined core reset
  input  logic        clk_core,
  input  logic        core_rst_n,

  // Scan test mode
  input  logic        test_mode,

  // Access, held while it is made
  output logic        held_wr,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  output logic        access_start,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic reg_half_rst_n;
  logic core_half_rst_n;
  logic req_toggle;
  logic ack_toggle;

  // Reset each half with the other
  // Both halves enter reset at once when either domain does, so both toggles restart at 0 and
  // none can replay an old request. The combined core reset includes a BIST run.
  rdet_reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n & core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_half_rst_n)
  );

  rdet_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(reg_half_rst_n & core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_half_rst_n)
  );

  // Register half
  rdet_reg_bridge_reg u_reg_half (
    .clk_reg(clk_reg),
    .rst_n(reg_half_rst_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_toggle(req_toggle),
    .held_wr(held_wr),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_toggle(ack_toggle),
    .core_rdata(access_rdata)
  );

  // Core half
  rdet_reg_bridge_core u_core_half (
    .clk_core(clk_core),
    .rst_n(core_half_rst_n),
    .req_toggle(req_toggle),
    .ack_toggle(ack_toggle),
    .access_ready(access_ready),
    .access_done(access_done),
    .access_start(access_start)
  );

endmodule
