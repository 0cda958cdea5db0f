// SRAM enable check top

`timescale 1ns/1ps

module sram_enable_top;

  rdet_tb bench ();

  // Watch every port of every macro type
  bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_enable_monitor #(
    .MACRO("RM_IHPSG13_1P_512x64_c2_bm_bist"), .PORT("A")
  ) u_enable_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
    .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
  );

  bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_enable_monitor #(
    .MACRO("RM_IHPSG13_1P_512x32_c2_bm_bist"), .PORT("A")
  ) u_enable_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
    .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_enable_monitor #(
    .MACRO("RM_IHPSG13_1P_256x32_c2_bm_bist"), .PORT("A")
  ) u_enable_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
    .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_enable_monitor #(
    .MACRO("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("A")
  ) u_enable_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
    .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_enable_monitor #(
    .MACRO("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("B")
  ) u_enable_b (
    .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN),
    .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN), .bist_ren(B_BIST_REN)
  );

  // Tie each descriptor store's accesses to its requests
  bind rdet_desc_store sram_request_monitor u_request (
    .clk(clk), .rst_n(rst_n), .access(mem_access), .write_request(desc_valid),
    .register_request(reg_read), .fitter_request(fit_read)
  );

endmodule
