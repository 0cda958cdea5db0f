// Single-port SRAM wrapper

module rdet_ram_1p #(
  parameter int WORDS = 512,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  logic          clk,

  // Functional port
  input  logic          access,
  input  logic          write,
  input  logic [AW-1:0] addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata,

  // BIST port
  input  logic          bist_select,
  input  logic          bist_access,
  input  logic          bist_write,
  input  logic [AW-1:0] bist_addr,
  input  logic [BITS-1:0] bist_wdata,
  input  logic [BITS-1:0] bist_mask
);

  logic men;
  logic wen;
  logic ren;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;

  // Enables only in a cycle with an access
  assign men = access;
  assign wen = access & write;
  assign ren = access & ~write;
  assign bist_men = bist_access;
  assign bist_wen = bist_access & bist_write;
  assign bist_ren = bist_access & ~bist_write;

  if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_select), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_wdata), .A_BIST_BM(bist_mask)
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_select), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_wdata), .A_BIST_BM(bist_mask)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_select), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_wdata), .A_BIST_BM(bist_mask)
    );
  end else begin : g_unsupported
    $error("rdet_ram_1p: no macro of this size");
  end

endmodule
