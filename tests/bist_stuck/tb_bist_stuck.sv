// BIST engine testbench

`timescale 1ns / 1ps

`ifndef EXPECT_FAIL
`define EXPECT_FAIL 2'b00
`endif

module tb_bist_stuck;

`ifdef TOP_CONFIG
  localparam int WORDS0 = 512;
  localparam int BITS0 = 32;
  localparam bit TWO_PORT1 = 1'b0;
`else
  localparam int WORDS0 = 512;
  localparam int BITS0 = 64;
  localparam bit TWO_PORT1 = 1'b1;
`endif
  localparam int WORDS1 = 256;
  localparam int BITS1 = 32;
  localparam int AW0 = $clog2(WORDS0);
  localparam int AW1 = $clog2(WORDS1);
  localparam int TIMEOUT = 100000;
  localparam int ABORT_AFTER = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic select = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [1:0] fail;
  int cycles;

  logic mem0_access;
  logic mem0_write;
  logic [AW0-1:0] mem0_addr;
  logic [BITS0-1:0] mem0_wdata;
  logic [BITS0-1:0] mem0_mask;
  logic [BITS0-1:0] mem0_rdata;
  logic mem1_a_access;
  logic mem1_a_write;
  logic [AW1-1:0] mem1_a_addr;
  logic [BITS1-1:0] mem1_a_wdata;
  logic [BITS1-1:0] mem1_a_mask;
  logic [BITS1-1:0] mem1_a_rdata;
  logic mem1_b_access;
  logic mem1_b_write;
  logic [AW1-1:0] mem1_b_addr;
  logic [BITS1-1:0] mem1_b_wdata;
  logic [BITS1-1:0] mem1_b_mask;
  logic [BITS1-1:0] mem1_b_rdata;

  always #4.348 clk = ~clk;

  // Engine under test
  rdet_mbist #(
    .WORDS0(WORDS0),
    .BITS0(BITS0),
    .WORDS1(WORDS1),
    .BITS1(BITS1),
    .TWO_PORT1(TWO_PORT1)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .fail(fail),
    .mem0_access(mem0_access),
    .mem0_write(mem0_write),
    .mem0_addr(mem0_addr),
    .mem0_wdata(mem0_wdata),
    .mem0_mask(mem0_mask),
    .mem0_rdata(mem0_rdata),
    .mem1_a_access(mem1_a_access),
    .mem1_a_write(mem1_a_write),
    .mem1_a_addr(mem1_a_addr),
    .mem1_a_wdata(mem1_a_wdata),
    .mem1_a_mask(mem1_a_mask),
    .mem1_a_rdata(mem1_a_rdata),
    .mem1_b_access(mem1_b_access),
    .mem1_b_write(mem1_b_write),
    .mem1_b_addr(mem1_b_addr),
    .mem1_b_wdata(mem1_b_wdata),
    .mem1_b_mask(mem1_b_mask),
    .mem1_b_rdata(mem1_b_rdata)
  );

  // Memories behind the project's wrappers, functional ports idle
  rdet_ram_1p #(
    .WORDS(WORDS0),
    .BITS(BITS0)
  ) u_mem0 (
    .clk(clk),
    .access(1'b0),
    .write(1'b0),
    .addr('0),
    .wdata('0),
    .rdata(mem0_rdata),
    .bist_select(select),
    .bist_access(mem0_access),
    .bist_write(mem0_write),
    .bist_addr(mem0_addr),
    .bist_wdata(mem0_wdata),
    .bist_mask(mem0_mask)
  );

  if (TWO_PORT1) begin : g_two_port
    rdet_ram_2p #(
      .WORDS(WORDS1),
      .BITS(BITS1)
    ) u_mem1 (
      .clk(clk),
      .read(1'b0),
      .read_addr('0),
      .rdata(mem1_a_rdata),
      .write(1'b0),
      .write_addr('0),
      .wdata('0),
      .bist_select(select),
      .bist_a_access(mem1_a_access),
      .bist_a_write(mem1_a_write),
      .bist_a_addr(mem1_a_addr),
      .bist_a_wdata(mem1_a_wdata),
      .bist_a_mask(mem1_a_mask),
      .bist_b_access(mem1_b_access),
      .bist_b_write(mem1_b_write),
      .bist_b_addr(mem1_b_addr),
      .bist_b_wdata(mem1_b_wdata),
      .bist_b_mask(mem1_b_mask),
      .bist_b_rdata(mem1_b_rdata)
    );
  end else begin : g_single_port
    rdet_ram_1p #(
      .WORDS(WORDS1),
      .BITS(BITS1)
    ) u_mem1 (
      .clk(clk),
      .access(1'b0),
      .write(1'b0),
      .addr('0),
      .wdata('0),
      .rdata(mem1_a_rdata),
      .bist_select(select),
      .bist_access(mem1_a_access),
      .bist_write(mem1_a_write),
      .bist_addr(mem1_a_addr),
      .bist_wdata(mem1_a_wdata),
      .bist_mask(mem1_a_mask)
    );

    assign mem1_b_rdata = '0;
  end

  // Fail on any access outside a run
  always @(posedge clk) begin
    if (!start && (mem0_access || mem1_a_access || mem1_b_access)) begin
      $fatal(1, "access while start is low at %0t", $time);
    end
    if (!TWO_PORT1 && mem1_b_access) begin
      $fatal(1, "port B access on a single-port memory at %0t", $time);
    end
  end

  // Report each memory and port pair as the engine reaches it
  always @(u_engine.target) begin
    if (start && !done && u_engine.target <= (TWO_PORT1 ? 2 : 1)) begin
      $display("engine on target %0d after %0d cycles", u_engine.target, cycles);
    end
  end

  always @(posedge clk) begin
    cycles <= start ? cycles + 1 : 0;
  end

  // Show the first mismatch of a run
  logic reported;

  always @(posedge clk) begin
    if (!start) begin
      reported <= 1'b0;
    end else if (u_engine.check.valid && u_engine.mismatch && !reported) begin
      $display("first mismatch on target %0d: read %h, expected %h", u_engine.check.target, u_engine.observed, u_engine.expected);
      reported <= 1'b1;
    end
  end

  initial begin
    if (TWO_PORT1) begin
      $display("partition memories, expecting fail %b", `EXPECT_FAIL);
    end else begin
      $display("top memories, expecting fail %b", `EXPECT_FAIL);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    select <= 1'b1;
    repeat (3) @(posedge clk);

    // Abort a run and check that the engine stops
    $display("starting a run to abort after %0d cycles", ABORT_AFTER);
    start <= 1'b1;
    repeat (ABORT_AFTER) @(posedge clk);
    start <= 1'b0;
    repeat (4) @(posedge clk);
    if (done) begin
      $fatal(1, "done high after the abort");
    end
    $display("engine stopped after the abort");

    // Run to the end
    $display("starting the full run");
    start <= 1'b1;
    @(posedge clk);
    if (fail != 2'b00) begin
      $fatal(1, "fail bits %b not cleared by the start", fail);
    end
    while (!done && cycles < TIMEOUT) begin
      @(posedge clk);
    end
    if (!done) begin
      $fatal(1, "no done after %0d cycles", TIMEOUT);
    end
    $display("done after %0d cycles, fail %b", cycles, fail);
    if (fail != `EXPECT_FAIL) begin
      $fatal(1, "fail %b, expected %b", fail, `EXPECT_FAIL);
    end

    // Keep the result until start falls
    repeat (10) @(posedge clk);
    if (!done || fail != `EXPECT_FAIL) begin
      $fatal(1, "result not held");
    end
    start <= 1'b0;
    repeat (2) @(posedge clk);
    if (done) begin
      $fatal(1, "done still high after start fell");
    end
    $display("PASS");
    $finish;
  end

endmodule
