// Detector partition

module rdet_part
  import rdet_pkg::*;
(
  // Clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Frame
  input  logic        frm_valid,
  input  logic [63:0] frm_data,
  input  logic [31:0] frm_time,

  // Configuration
  input  logic        cfg_req,
  input  logic        cfg_wr,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Events
  output logic        evt_valid,
  output logic [1:0]  evt_kind,
  output logic [1:0]  evt_chan,
  output logic [31:0] evt_data,
  input  logic        evt_credit,

  // Status
  output logic        busy,

  // Memory BIST
  input  logic        bist_run,
  output logic        bist_done,
  output logic [1:0]  bist_fail,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Scan outputs until chains are stitched
  assign scan_out = '0;

endmodule
