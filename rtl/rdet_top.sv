// Detector top level

module rdet_top
  import rdet_pkg::*;
(
  // Frame stream
  input  logic [255:0] frm_tdata,
  input  logic         frm_tvalid,
  output logic         frm_tready,

  // Report stream
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tvalid,
  input  logic         rpt_tready,

  // Core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Register port
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // JTAG
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Scan outputs until chains are stitched
  assign scan_out = '0;

endmodule
