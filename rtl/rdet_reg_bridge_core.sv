// Register bridge, core half

module rdet_reg_bridge_core (
  input  logic clk_core,
  input  logic rst_n,

  // Toggles
  input  logic req_toggle,
  output logic ack_toggle,

  // Access
  input  logic access_ready,
  input  logic access_done,
  output logic access_start
);

  logic req_sync;
  logic req_seen;
  logic active;

  // Synchronize the request toggle
  rdet_sync u_req_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  // Start an access when the register file is free
  // The register file may still be finishing an access that this half dropped in a reset, and its
  // completion must not be taken for the new one.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= !active && !access_start && req_sync != req_seen && access_ready;
      if (access_start) begin
        req_seen <= req_sync;
      end
    end
  end

  // Return the acknowledge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (access_start) begin
      active <= 1'b1;
    end else if (active && access_done) begin
      active <= 1'b0;
      ack_toggle <= !ack_toggle;
    end
  end

endmodule
