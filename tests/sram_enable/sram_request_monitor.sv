// Memory request monitor

`timescale 1ns/1ps

module sram_request_monitor (
  input logic clk,
  input logic rst_n,
  input logic access,
  input logic write_request,
  input logic register_request,
  input logic fitter_request
);

  localparam int REPORT_LIMIT = 5;

  longint unsigned accesses = 0;
  longint unsigned unrequested = 0;
  string location;

  // Keep the instance path for the summary
  initial location = $sformatf("%m");

  // Check each access against the store's requests
  // The descriptor memory serves a descriptor write, a DESC_LO or DESC_HI read and a fitter
  // read (interface, Where requests meet), so an access with none of them is a read that
  // nothing takes. The wrapper sees it as an access, so the idle count misses it.
  always @(posedge clk) begin
    if (rst_n && access) begin
      accesses = accesses + 1;
      if (!write_request && !register_request && !fitter_request) begin
        unrequested = unrequested + 1;
        if (unrequested <= REPORT_LIMIT)
          $display("sram_enable: UNREQUESTED %s at %0.3f ns", location, $realtime);
      end
    end
  end

  // Summarize at the end of the run
  final
    $display("sram_enable: REQUESTS %s accesses %0d unrequested %0d", location, accesses, unrequested);

endmodule
