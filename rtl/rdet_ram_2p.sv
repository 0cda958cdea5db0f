// Two-port SRAM wrapper

module rdet_ram_2p #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  localparam int AW = $clog2(WORDS)
) (
  input  logic          clk,

  // Functional read port (A)
  input  logic          read,
  input  logic [AW-1:0] read_addr,
  output logic [BITS-1:0] rdata,

  // Functional write port (B)
  input  logic          write,
  input  logic [AW-1:0] write_addr,
  input  logic [BITS-1:0] wdata,

  // BIST, both ports read and write
  input  logic          bist_select,
  input  logic          bist_a_access,
  input  logic          bist_a_write,
  input  logic [AW-1:0] bist_a_addr,
  input  logic [BITS-1:0] bist_a_wdata,
  input  logic [BITS-1:0] bist_a_mask,
  input  logic          bist_b_access,
  input  logic          bist_b_write,
  input  logic [AW-1:0] bist_b_addr,
  input  logic [BITS-1:0] bist_b_wdata,
  input  logic [BITS-1:0] bist_b_mask,
  output logic [BITS-1:0] bist_b_rdata
);

  logic a_bist_wen;
  logic a_bist_ren;
  logic b_bist_wen;
  logic b_bist_ren;

  // Enables only in a cycle with an access
  assign a_bist_wen = bist_a_access & bist_a_write;
  assign a_bist_ren = bist_a_access & ~bist_a_write;
  assign b_bist_wen = bist_b_access & bist_b_write;
  assign b_bist_ren = bist_b_access & ~bist_b_write;

  if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(read), .A_WEN(1'b0), .A_REN(read), .A_ADDR(read_addr),
      .A_DIN({BITS{1'b0}}), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM({BITS{1'b0}}),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_select), .A_BIST_MEN(bist_a_access),
      .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(bist_a_addr),
      .A_BIST_DIN(bist_a_wdata), .A_BIST_BM(bist_a_mask),
      .B_CLK(clk), .B_MEN(write), .B_WEN(write), .B_REN(1'b0), .B_ADDR(write_addr),
      .B_DIN(wdata), .B_DLY(1'b1), .B_DOUT(bist_b_rdata), .B_BM({BITS{1'b1}}),
      .B_BIST_CLK(clk), .B_BIST_EN(bist_select), .B_BIST_MEN(bist_b_access),
      .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(bist_b_addr),
      .B_BIST_DIN(bist_b_wdata), .B_BIST_BM(bist_b_mask)
    );
  end else begin : g_unsupported
    $error("rdet_ram_2p: no macro of this size");
  end

endmodule
