// Register port host

`timescale 1ns/1ps

module rdet_reg_host
  import rdet_tb_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        bist_window,
  input  logic        bist_hold,
  output logic        reg_req,
  output logic        reg_wr,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  longint unsigned cycle;
  longint unsigned core_up_cycle;
  longint unsigned start_cycle;
  bit claimed;
  bit active;
  bit acked;
  bit aborted;
  bit disturbed;
  bit last_ack;
  bit core_down_at_edge;
  bit reg_down_at_edge;
  logic [31:0] ack_data;
  realtime edge_time;
  realtime ack_raise_time;
  int unsigned ack_cycles;
  int unsigned accesses;
  int unsigned longest_access;
  bit limit_on;

  initial begin
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    cycle = 0;
    core_up_cycle = 0;
    claimed = 1'b0;
    active = 1'b0;
    acked = 1'b0;
    aborted = 1'b0;
    last_ack = 1'b0;
    core_down_at_edge = 1'b1;
    reg_down_at_edge = 1'b1;
    accesses = 0;
    longest_access = 0;
    limit_on = 1'b1;
  end

  // Serve posted requests, holding reg_req high when the next one follows at once
  bit posted;
  bit post_write;
  logic [11:0] post_address;
  logic [31:0] post_data;
  bit post_keep;
  bit done;
  bit kept;

  initial begin
    posted = 1'b0;
    done = 1'b0;
    kept = 1'b0;
    forever begin
      wait (posted);
      if (!reg_req)
        @(negedge clk_reg);
      while (!rst_reg_n)
        @(negedge clk_reg);

      reg_req = 1'b1;
      reg_wr = post_write;
      reg_addr = post_address;
      reg_wdata = post_write ? post_data : 32'h0;
      start_cycle = cycle;
      acked = 1'b0;
      aborted = 1'b0;
      disturbed = 1'b0;
      active = 1'b1;
      posted = 1'b0;

      do
        @(negedge clk_reg);
      while (!acked && !aborted);

      if (aborted || !post_keep)
        reg_req = 1'b0;
      done = 1'b1;
    end
  end

  // Make one request through the port process
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit keep, output logic [31:0] read_data, output bit lost);
    if (!kept) begin
      while (claimed)
        @(negedge clk_reg);
      claimed = 1'b1;
    end
    post_write = write;
    post_address = address;
    post_data = data;
    post_keep = keep;
    done = 1'b0;
    posted = 1'b1;
    wait (done);
    done = 1'b0;
    read_data = ack_data;
    lost = aborted;
    kept = keep && !aborted;
    if (!kept)
      claimed = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit lost;
    transfer(1'b1, address, data, 1'b0, unused, lost);
    if (lost)
      fail($sformatf("write to %h lost in a register reset", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit lost;
    transfer(1'b0, address, '0, 1'b0, data, lost);
    if (lost)
      fail($sformatf("read of %h lost in a register reset", address));
  endtask

  // Read and compare under a mask
  task automatic check(input logic [11:0] address, input logic [31:0] expected,
                       input logic [31:0] mask, input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                     name, address, data, expected, mask));
  endtask

  // Watch the acknowledge
  always @(posedge clk_reg) begin
    cycle++;

    if (outputs_judged && reg_ack === 1'b1) begin
      if (last_ack)
        fail("reg_ack high for two cycles");
      if (core_down_at_edge)
        fail($sformatf("reg_ack for %h raised while the core was in reset or BIST", reg_addr));
      if (reg_down_at_edge)
        fail("reg_ack raised in a register reset");
      if (!active) begin
        fail("reg_ack with no request in progress");
      end else begin
        if (!reg_wr && $isunknown(reg_rdata))
          fail($sformatf("reg_rdata unknown for a read of %h", reg_addr));
        ack_data = reg_rdata;
        ack_raise_time = edge_time;
        ack_cycles = int'(cycle - start_cycle);
        accesses++;
        if (limit_on && !disturbed && start_cycle >= core_up_cycle + 4) begin
          if (ack_cycles > longest_access)
            longest_access = ack_cycles;
          if (ack_cycles > REG_ACCESS_LIMIT)
            fail($sformatf("access to %h took %0d clk_reg cycles", reg_addr, ack_cycles));
        end
        active = 1'b0;
        acked = 1'b1;
      end
    end else if (rst_reg_n && rst_core_n && $isunknown(reg_ack)) begin
      fail("reg_ack unknown after reset");
    end

    last_ack = (reg_ack === 1'b1);
    edge_time = $realtime;
    core_down_at_edge = !rst_core_n || bist_hold;
    reg_down_at_edge = !rst_reg_n;
    if (!rst_core_n || bist_window) begin
      core_up_cycle = cycle;
      if (active)
        disturbed = 1'b1;
    end
  end

  // Give up the access in flight in a register reset
  always @(negedge rst_reg_n) begin
    if (active) begin
      active = 1'b0;
      aborted = 1'b1;
    end
    last_ack = 1'b0;
  end

endmodule
