// SRAM enable monitor

`timescale 1ns/1ps

module sram_enable_monitor #(
  parameter string MACRO = "",
  parameter string PORT = ""
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  localparam int REPORT_LIMIT = 5;

  longint unsigned cycles = 0;
  longint unsigned enables = 0;
  longint unsigned bist_enables = 0;
  longint unsigned idle = 0;
  string location;

  // Keep the instance path for the summary
  initial location = $sformatf("%m");

  // Check both enable sets on every edge
  // The functional and BIST sets are checked whatever the BIST select holds, because a
  // deselected set that idles high still shows a fault in its own logic.
  always @(posedge clk) begin
    cycles = cycles + 1;
    if (men)
      enables = enables + 1;
    if (bist_men)
      bist_enables = bist_enables + 1;
    if ((men && !wen && !ren) || (bist_men && !bist_wen && !bist_ren)) begin
      idle = idle + 1;
      if (idle <= REPORT_LIMIT)
        $display("sram_enable: IDLE %s port %s at %0.3f ns (MEN %b WEN %b REN %b, BIST MEN %b WEN %b REN %b)",
                 location, PORT, $realtime, men, wen, ren, bist_men, bist_wen, bist_ren);
    end
  end

  // Summarize at the end of the run
  final
    $display("sram_enable: SUMMARY %s %s %s cycles %0d enables %0d bist_enables %0d idle %0d",
             MACRO, PORT, location, cycles, enables, bist_enables, idle);

endmodule
