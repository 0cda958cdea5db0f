// Detector testbench

`timescale 1ns/1ps

module rdet_tb;
  import rdet_tb_pkg::*;

  localparam int CASE_LINES = 1 << 18;
  localparam real REG_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  // BIST takes hold within this time of its Update-DR, through the synchronizers of both domains
  localparam real BIST_HOLD_DELAY = 200.0;
  // A core cycle longer than a status scan, so that every core cycle of a run is captured
  localparam real SLOW_CORE_PERIOD = 1000.0;
  // A core cycle that holds every register-domain step of the bridge
  localparam real READ_CORE_PERIOD = 200.0;
  localparam longint unsigned DWELL_FRAMES = 4096;
  localparam longint unsigned IDLE_SETTLE_CYCLES = 2000;

  // Run options
  real core_period;
  real nominal_core_period;
  string test_name;
  string case_dir;
  int unsigned seed;

  // Clocks and resets
  logic clk_core;
  logic clk_reg;
  logic tck;
  logic rst_core_n;
  logic rst_reg_n;
  logic trst_n;
  logic bist_hold;
  logic bist_window;

  // Design ports
  logic [255:0] frm_tdata;
  logic frm_tvalid;
  logic frm_tready;
  logic [63:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tready;
  logic reg_req;
  logic reg_wr;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic [9:0] scan_out;

  logic [319:0] case_lines [0:CASE_LINES-1];

  // Run state
  int unsigned reset_epoch;
  bit frame_traffic_on;
  bit frame_traffic_running;
  bit register_traffic_on;
  bit register_traffic_running;
  bit tap_traffic_on;
  bit tap_traffic_running;
  realtime core_release_time;
  bit ready_host_at_start;
  int back_to_back_rounds;
  longint unsigned idle_cycles;
  longint unsigned idle_ready_low;
  int unsigned idle_reports;
  realtime idle_start_time;
  realtime idle_end_time;
  real bist_hold_delay;

  // Design
  rdet_top dut (
    .frm_tdata(frm_tdata),
    .frm_tvalid(frm_tvalid),
    .frm_tready(frm_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'b0),
    .scan_out(scan_out)
  );

  // Ports
  rdet_frame_source frames (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .bist_hold(bist_hold),
    .frm_tdata(frm_tdata),
    .frm_tvalid(frm_tvalid),
    .frm_tready(frm_tready)
  );

  rdet_report_monitor reports (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .bist_hold(bist_hold),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready)
  );

  rdet_reg_host host (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .rst_core_n(rst_core_n),
    .bist_window(bist_window),
    .bist_hold(bist_hold),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  rdet_tap_host tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // Read the run options
  initial begin
    core_period = 8.696;
    void'($value$plusargs("period_ns=%f", core_period));
    nominal_core_period = core_period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
  end

  // Clocks, with phases that keep the three apart
  initial begin
    clk_core = 1'b0;
    #0.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #3.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // Hold tck low while the TAP host parks it
  initial begin
    tck = 1'b0;
    #11.7;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck || !tap.parked)
        tck = ~tck;
    end
  end

  initial begin
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    trst_n = 1'b1;
    bist_hold = 1'b0;
    bist_window = 1'b0;
    bist_hold_delay = BIST_HOLD_DELAY;
    reset_epoch = 0;
    frame_traffic_on = 1'b0;
    frame_traffic_running = 1'b0;
    register_traffic_on = 1'b0;
    register_traffic_running = 1'b0;
    tap_traffic_on = 1'b0;
    tap_traffic_running = 1'b0;
    core_release_time = 0;
    ready_host_at_start = 1'b0;
    back_to_back_rounds = 8;
    idle_cycles = 0;

    // Assert the resets just after time zero, so that asynchronous resets act from any start state
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;

    // Judge outputs once every domain has seen clock edges in reset
    repeat (3) @(posedge clk_reg);
    outputs_judged = 1'b1;
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 8000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
    $finish;
  end

  // Count reset assertions for the traffic checks
  always @(negedge rst_core_n or negedge rst_reg_n)
    reset_epoch++;

  always @(posedge rst_core_n)
    core_release_time = $realtime;

  // Count core edges to an acknowledge from the end of a core reset and from a launch
  longint unsigned release_edge;
  longint unsigned ack_edge;

  always @(posedge rst_core_n)
    release_edge = frames.cycle;

  always @(posedge clk_reg)
    if (reg_ack === 1'b1)
      ack_edge = frames.cycle;

  longint unsigned launch_edge;
  bit last_request;

  always @(posedge clk_reg) begin
    if (reg_req && !last_request)
      launch_edge = frames.cycle;
    last_request = reg_req;
  end

  // Helpers
  function automatic logic [255:0] random_frame();
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = $urandom;
    return data;
  endfunction

  function automatic real random_ns(real limit);
    return real'($urandom_range(int'(limit * 1000.0))) / 1000.0;
  endfunction

  function automatic logic [63:0] present_report(int channel, logic [31:0] close_time);
    return {close_time, 1'b1, 3'b000, 4'(channel), 24'h000000};
  endfunction

  task automatic core_cycles(input longint unsigned cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Drive each reset from its own process, so that pulses can overlap
  real core_pulse_delay;
  real core_pulse_ns;
  real register_pulse_delay;
  real register_pulse_ns;
  real tap_pulse_delay;
  real tap_pulse_ns;

  initial begin
    core_pulse_ns = 0.0;
    forever begin
      wait (core_pulse_ns > 0.0);
      #(core_pulse_delay);
      rst_core_n = 1'b0;
      #(core_pulse_ns);
      rst_core_n = 1'b1;
      core_pulse_ns = 0.0;
    end
  end

  initial begin
    register_pulse_ns = 0.0;
    forever begin
      wait (register_pulse_ns > 0.0);
      #(register_pulse_delay);
      rst_reg_n = 1'b0;
      #(register_pulse_ns);
      rst_reg_n = 1'b1;
      register_pulse_ns = 0.0;
    end
  end

  initial begin
    tap_pulse_ns = 0.0;
    forever begin
      wait (tap_pulse_ns > 0.0);
      #(tap_pulse_delay);
      trst_n = 1'b0;
      #(tap_pulse_ns);
      trst_n = 1'b1;
      tap_pulse_ns = 0.0;
    end
  end

  // Pulse any set of resets, each after its own delay and for its own length
  task automatic pulse_resets_at(input real core_delay, input real core_ns,
                                 input real register_delay, input real register_ns,
                                 input real tap_delay, input real tap_ns);
    core_pulse_delay = core_delay;
    register_pulse_delay = register_delay;
    tap_pulse_delay = tap_delay;
    core_pulse_ns = core_ns;
    register_pulse_ns = register_ns;
    tap_pulse_ns = tap_ns;
    wait (core_pulse_ns == 0.0 && register_pulse_ns == 0.0 && tap_pulse_ns == 0.0);
  endtask

  task automatic pulse_resets(input bit core, input bit register, input bit jtag,
                              input real core_ns, input real register_ns, input real jtag_ns);
    pulse_resets_at(0.0, core ? core_ns : 0.0, 0.0, register ? register_ns : 0.0,
                    0.0, jtag ? jtag_ns : 0.0);
  endtask

  // Wait for frm_tready after a core reset or BIST run
  task automatic wait_ready(input string name);
    int unsigned cycles;
    cycles = 0;
    while (!frames.ready_seen) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("%s: frm_tready did not rise within 20000 cycles", name));
        return;
      end
    end
  endtask

  // Reset all three domains and wait for the memory clear
  task automatic reset_all();
    #(random_ns(20.0));
    pulse_resets(1'b1, 1'b1, 1'b1, 200.0, 200.0, 200.0);
    wait_ready("reset");
    host.check(REG_STATUS, 32'h1, 32'h3, "STATUS after reset");
  endtask

  // Reset the core alone and wait for the memory clear
  task automatic reset_core();
    @(negedge clk_reg);
    #(random_ns(10.0));
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_CORE_MIN_NS, 0.0, 0.0);
    wait_ready("core reset");
  endtask

  // Check the report queue once the reports of a dwell close are written
  task automatic check_queue_words(input int words, input string name);
    logic [31:0] data;
    core_cycles(2000);
    host.read(REG_QUEUE_STATUS, data);
    if (data !== 32'(words))
      fail($sformatf("%s: QUEUE_STATUS reads %0d with %0d report words not taken", name, data, words));
  endtask

  // Enable every channel and report every channel present at the next dwell close
  task automatic setup_all_present();
    host.write(BROADCAST_BASE + 12'(PART_CHAN_EN), 32'hF);
    host.write(REG_CONF_LEVEL, 32'h0);
  endtask

  // Queue register steps and play them from one task, because Verilator inlines every task
  // call and a long list of direct calls makes the build slow.
  typedef struct {
    bit note;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    string name;
  } register_step_t;

  register_step_t plan[$];

  function automatic void plan_write(input logic [11:0] address, input logic [31:0] data);
    register_step_t step;
    step.note = 1'b0;
    step.write = 1'b1;
    step.address = address;
    step.data = data;
    step.mask = '0;
    step.name = "";
    plan.push_back(step);
  endfunction

  function automatic void plan_check(input logic [11:0] address, input logic [31:0] expected,
                                     input logic [31:0] mask, input string name);
    register_step_t step;
    step.note = 1'b0;
    step.write = 1'b0;
    step.address = address;
    step.data = expected;
    step.mask = mask;
    step.name = name;
    plan.push_back(step);
  endfunction

  function automatic void plan_note(input string name);
    register_step_t step;
    step.note = 1'b1;
    step.write = 1'b0;
    step.address = '0;
    step.data = '0;
    step.mask = '0;
    step.name = name;
    plan.push_back(step);
  endfunction

  task automatic run_plan();
    register_step_t step;
    while (plan.size() > 0) begin
      step = plan.pop_front();
      if (step.note)
        $display("%s", step.name);
      else if (step.write)
        host.write(step.address, step.data);
      else
        host.check(step.address, step.data, step.mask, step.name);
    end
  endtask

  // Check FRAME_TIME against the frames taken since the last reset
  task automatic check_frame_time(input string name);
    logic [31:0] data;
    host.read(REG_FRAME_TIME, data);
    if (data !== frames.frame_time)
      fail($sformatf("%s: FRAME_TIME reads %0d after %0d frames", name, data, frames.frame_time));
  endtask

  // Check the configuration that a core reset or BIST run restores
  function automatic void plan_core_defaults(input string name);
    plan_check(REG_DWELL_K, 32'd12, 32'h1F, name);
    plan_check(REG_CONF_STEP, CONF_STEP_RESET, 32'hFFFFFFFF, name);
    plan_check(REG_CHAN_ENABLE, 32'h0, 32'hFFFFFFFF, name);
    plan_check(REG_QUEUE_STATUS, 32'h0, 32'hFFFFFFFF, name);
    plan_check(REG_CHAN_STATE, 32'h0, 32'hFFFFFFFF, name);
    plan_check(REG_DWELL_COUNT, 32'h0, 32'hFFFFFFFF, name);
    for (int p = 0; p < 4; p++) begin
      plan_check(part_address(p, PART_CHAN_EN), 32'h0, 32'hFFFFFFFF, name);
      plan_check(part_address(p, PART_THRESH + 8'd1), THRESH_RESET, 32'hFFFFFFFF, name);
      plan_check(part_address(p, PART_DESC_COUNT), 32'h0, 32'hFFFFFFFF, name);
    end
  endfunction

  task automatic check_core_defaults(input string name);
    plan_core_defaults(name);
    run_plan();
  endtask

  // Background traffic

  initial begin
    wait (frame_traffic_on);
    forever begin
      frame_traffic_running = 1'b1;
      while (frame_traffic_on) begin
        frames.send(random_frame());
        if ($urandom_range(15) == 0)
          frames.pause($urandom_range(1, 30));
      end
      frame_traffic_running = 1'b0;
      wait (frame_traffic_on);
    end
  end

  task automatic start_frame_traffic();
    frame_traffic_on = 1'b1;
    wait (frame_traffic_running);
  endtask

  task automatic stop_frame_traffic();
    frame_traffic_on = 1'b0;
    wait (!frame_traffic_running);
    frames.pause(1);
  endtask

  // Write and read back a scratch register, skipping the compare across resets
  initial begin
    logic [31:0] value;
    logic [31:0] data;
    int unsigned epoch;
    bit lost_write;
    bit lost_read;
    wait (register_traffic_on);
    forever begin
      register_traffic_running = 1'b1;
      while (register_traffic_on) begin
        value = $urandom;
        epoch = reset_epoch;
        host.transfer(1'b1, REG_SCAN_FLOOR, value, 1'b0, data, lost_write);
        host.transfer(1'b0, REG_SCAN_FLOOR, 32'h0, 1'b0, data, lost_read);
        if (!lost_write && !lost_read && epoch == reset_epoch && data !== value && !bist_window)
          fail($sformatf("SCAN_FLOOR reads %h after a write of %h", data, value));
      end
      register_traffic_running = 1'b0;
      wait (register_traffic_on);
    end
  end

  task automatic start_register_traffic();
    register_traffic_on = 1'b1;
    wait (register_traffic_running);
  endtask

  task automatic stop_register_traffic();
    register_traffic_on = 1'b0;
    wait (!register_traffic_running);
  endtask

  // Read IDCODE over and over, skipping the compare across TAP resets
  initial begin
    logic [63:0] out;
    int unsigned resets;
    wait (tap_traffic_on);
    forever begin
      tap_traffic_running = 1'b1;
      while (tap_traffic_on) begin
        resets = tap.resets;
        tap.shift_dr(32, 64'h0, out);
        if (resets == tap.resets && trst_n && out[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE reads %h in background traffic", out[31:0]));
      end
      tap_traffic_running = 1'b0;
      wait (tap_traffic_on);
    end
  end

  task automatic start_tap_traffic();
    tap_traffic_on = 1'b1;
    wait (tap_traffic_running);
  endtask

  task automatic stop_tap_traffic();
    tap_traffic_on = 1'b0;
    wait (!tap_traffic_running);
  endtask

  // Case player

  task automatic play_case(input string name);
    string path;
    int last;
    bit per_channel;
    bit found_end;
    longint unsigned case_frames;
    int unsigned reads;
    int unsigned waited;
    logic [7:0] opcode;
    logic [55:0] argument;
    logic [255:0] data;

    // Load the case
    for (int i = 0; i < CASE_LINES; i++)
      case_lines[i] = {8'hFF, 312'h0};
    path = {case_dir, "/", name, ".hex"};
    $readmemh(path, case_lines);
    if (case_lines[0][319:312] == 8'hFF) begin
      fail($sformatf("case %s: %s is missing or empty", name, path));
      return;
    end

    // Collect expected reports and find the end
    reports.clear();
    per_channel = 1'b0;
    found_end = 1'b0;
    case_frames = 0;
    last = 0;
    for (int i = 0; i < CASE_LINES && !found_end; i++) begin
      opcode = case_lines[i][319:312];
      argument = case_lines[i][311:256];
      case (opcode)
        OP_END: begin
          found_end = 1'b1;
          last = i;
        end
        OP_FRAME: case_frames++;
        OP_FRAMES: case_frames += longint'(argument);
        OP_GAP, OP_WRITE, OP_READ, OP_DRAIN: ;
        OP_TREADY: if (!argument[0]) per_channel = 1'b1;
        OP_EXPECT_REPORT: reports.expect_beat(case_lines[i][63:0]);
        default: begin
          fail($sformatf("case %s: line %0d has unknown opcode %h", name, i + 1, opcode));
          return;
        end
      endcase
    end
    if (!found_end) begin
      fail($sformatf("case %s: no END command", name));
      return;
    end
    $display("case %s: %0d commands, %0d frames, %0d expected reports%s", name, last,
             case_frames, reports.expected_count, per_channel ? ", compared per channel" : "");

    // Start from a core reset
    reports.mode = per_channel ? reports.CHECK_CHANNEL : reports.CHECK_ORDER;
    reports.context_name = name;
    reports.policy = reports.HOST_READY;
    reset_core();
    frames.clear_streaks();

    // Play the commands
    reads = 0;
    for (int i = 0; i < last; i++) begin
      opcode = case_lines[i][319:312];
      argument = case_lines[i][311:256];
      data = case_lines[i][255:0];
      case (opcode)
        OP_FRAME: begin
          frames.send(data);
          if (frames.frame_time % 2048 == 0)
            $display("case %s: %0d frames, %0d reports", name, frames.frame_time, reports.received_count);
        end
        OP_FRAMES: begin
          for (longint unsigned n = 0; n < longint'(argument); n++) begin
            frames.send(data);
            if (frames.frame_time % 2048 == 0)
              $display("case %s: %0d frames, %0d reports", name, frames.frame_time, reports.received_count);
          end
        end
        OP_GAP, OP_DRAIN: begin
          if (longint'(argument) > IDLE_SETTLE_CYCLES && longint'(argument) > idle_cycles) begin
            frames.pause(IDLE_SETTLE_CYCLES);
            idle_cycles = longint'(argument);
            idle_start_time = $realtime;
            idle_ready_low = frames.ready_low_cycles;
            idle_reports = reports.received_count;
            frames.pause(longint'(argument) - IDLE_SETTLE_CYCLES);
            idle_end_time = $realtime;
            if (frames.ready_low_cycles != idle_ready_low)
              fail($sformatf("case %s: frm_tready low in a gap with no frame", name));
            if (test_name == "idle" && reports.received_count != idle_reports)
              fail($sformatf("case %s: reports left in a gap with no frame", name));
          end else begin
            frames.pause(longint'(argument));
          end
        end
        OP_WRITE: begin
          frames.settle();
          host.write(argument[11:0], data[31:0]);
        end
        OP_READ: begin
          frames.settle();
          host.check(argument[11:0], data[31:0], data[63:32],
                     $sformatf("case %s line %0d", name, i + 1));
          reads++;
        end
        OP_TREADY: reports.policy = argument[0] ? reports.HOST_READY : reports.HOST_HOLD;
        default: ;
      endcase
    end

    // Wait for the last expected report and then for strays
    waited = 0;
    while (!reports.complete() && waited < 50000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!reports.complete())
      fail($sformatf("case %s: %0d of %0d reports arrived", name, reports.received_count,
                     reports.expected_count));
    core_cycles(500);
    $display("case %s: done, %0d frames, %0d reports, %0d reads checked", name,
             frames.frame_time, reports.received_count, reads);
  endtask

  // Print the sustained window of the last case
  task automatic print_window(input string prefix);
    $display("%s: longest back-to-back run %0d frames over %0d cycles", prefix,
             frames.best_frames, frames.best_last_cycle - frames.best_first_cycle);
    $display("FIGURE %s_start_ns %0d", prefix, longint'(frames.best_first_time));
    $display("FIGURE %s_end_ns %0d", prefix, longint'(frames.best_last_time));
  endtask

  // Print the longest gap, less the time the pipelines take to empty
  task automatic print_idle_window();
    if (idle_cycles == 0) begin
      fail("idle: no gap to measure");
      return;
    end
    $display("idle: gap of %0d cycles, window from %0d cycles after the last frame", idle_cycles,
             IDLE_SETTLE_CYCLES);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_time));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end_time));
  endtask

  // Play a list of cases, each from its own core reset
  task automatic play_cases(input string list);
    string name;
    reset_all();
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0)
          play_case(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask

  // Measure the frame cadence over the longest back-to-back run
  task automatic report_cadence();
    longint unsigned span;
    if (frames.best_frames < 2) begin
      fail("workload: no sustained window to measure");
      return;
    end
    span = frames.best_last_cycle - frames.best_first_cycle;
    if (span % (frames.best_frames - 1) == 0)
      $display("FIGURE frame_cycles %0d", span / (frames.best_frames - 1));
    else
      $display("FIGURE frame_cycles %0.3f", real'(span) / real'(frames.best_frames - 1));
    if (span > FRAME_CYCLES * (frames.best_frames - 1))
      fail($sformatf("workload: %0d cycles for %0d frames", span, frames.best_frames));
  endtask

  // Register port

  function automatic void plan_register(input logic [11:0] address, input logic [31:0] mask,
                                        input logic [31:0] reset_value, input bit writable,
                                        input string name);
    plan_check(address, reset_value, 32'hFFFFFFFF, {name, " reset"});
    if (!writable) begin
      plan_write(address, ~reset_value);
      plan_check(address, reset_value, 32'hFFFFFFFF, {name, " ignores writes"});
      return;
    end
    plan_write(address, 32'hFFFFFFFF);
    plan_check(address, mask, 32'hFFFFFFFF, {name, " ones"});
    plan_write(address, 32'hA5A5A5A5);
    plan_check(address, 32'hA5A5A5A5 & mask, 32'hFFFFFFFF, {name, " pattern"});
    plan_write(address, 32'h5A5A5A5A);
    plan_check(address, 32'h5A5A5A5A & mask, 32'hFFFFFFFF, {name, " inverse"});
    plan_write(address, reset_value);
    plan_check(address, reset_value, 32'hFFFFFFFF, {name, " restored"});
  endfunction

  function automatic void plan_dwell_k(input logic [11:0] address, input string name);
    plan_write(address, 32'd5);
    plan_check(address, 32'd12, 32'hFFFFFFFF, {name, " below 12"});
    plan_write(address, 32'd30);
    plan_check(address, 32'd24, 32'hFFFFFFFF, {name, " above 24"});
    plan_write(address, 32'hFFFF_FFF0);
    plan_check(address, 32'd16, 32'hFFFFFFFF, {name, " 16"});
    plan_write(address, 32'd24);
    plan_check(address, 32'd24, 32'hFFFFFFFF, {name, " 24"});
    plan_write(address, 32'd12);
    plan_check(address, 32'd12, 32'hFFFFFFFF, {name, " 12"});
  endfunction

  function automatic void plan_template(input int part, input int index, input logic [63:0] value,
                                        input string name);
    plan_check(part_address(part, PART_TEMPLATE + 8'(2 * index)), value[31:0], 32'hFFFFFFFF, name);
    plan_check(part_address(part, PART_TEMPLATE + 8'(2 * index + 1)), value[63:32], 32'hFFFFFFFF, name);
  endfunction

  // Send one frame and let it pass the filters
  task automatic one_frame();
    frames.send(random_frame());
    frames.settle();
  endtask

  // Every template written between two frames loads at the next frame into the partition
  function automatic logic [63:0] template_value(int part, int index, int round);
    return {8'(round), 8'(part), 16'(index) + 16'hC000, 8'(round), 8'(part), 16'(index) + 16'h3000};
  endfunction

  function automatic void plan_template_words(int part, int index, int round);
    logic [63:0] value;
    value = template_value(part, index, round);
    plan_write(part_address(part, PART_TEMPLATE + 8'(2 * index)), value[31:0]);
    plan_write(part_address(part, PART_TEMPLATE + 8'(2 * index + 1)), value[63:32]);
  endfunction

  task automatic template_writes();
    logic [63:0] value;
    logic [63:0] first;
    logic [63:0] second;

    // All templates of an enabled partition, each low word then its high word
    plan_note($sformatf("regs: %0d templates written between two frames", TEMPLATES));
    for (int t = 0; t < TEMPLATES; t++)
      plan_template_words(1, t, 1);
    run_plan();
    one_frame();
    for (int t = 0; t < TEMPLATES; t++)
      plan_template(1, t, template_value(1, t, 1),
                    $sformatf("template %0d of %0d written between two frames", t, TEMPLATES));

    // Two low words staged before their high words
    // The staging register is shared by all templates, so each high word takes the last low word written.
    plan_note("regs: two templates with both low words first");
    first = template_value(1, 0, 2);
    second = template_value(1, 1, 2);
    plan_write(part_address(1, PART_TEMPLATE), first[31:0]);
    plan_write(part_address(1, PART_TEMPLATE + 8'd2), second[31:0]);
    plan_write(part_address(1, PART_TEMPLATE + 8'd1), first[63:32]);
    plan_write(part_address(1, PART_TEMPLATE + 8'd3), second[63:32]);
    run_plan();
    one_frame();
    plan_template(1, 0, {first[63:32], second[31:0]},
                  "template 0 with template 1's low word written before its high word");
    plan_template(1, 1, second, "template 1 with its low word written after template 0's");

    // A low word alone changes nothing
    plan_note("regs: low word alone");
    value = template_value(1, TEMPLATES - 1, 3);
    plan_write(part_address(1, PART_TEMPLATE + 8'(2 * TEMPLATES - 2)), value[31:0]);
    run_plan();
    one_frame();
    plan_template(1, TEMPLATES - 1, template_value(1, TEMPLATES - 1, 1),
                  "last template after a frame with only its low word written");
    plan_write(part_address(1, PART_TEMPLATE + 8'(2 * TEMPLATES - 1)), value[63:32]);
    run_plan();
    one_frame();
    plan_template(1, TEMPLATES - 1, value, "last template after its high word");

    // Bring-up order: every template, then a channel enable
    plan_note("regs: templates written before a channel enable");
    for (int t = 0; t < TEMPLATES; t++)
      plan_template_words(2, t, 4);
    run_plan();
    one_frame();
    plan_template(2, 0, template_value(2, 0, 4), "template 0 with no channel of partition 2 enabled");
    plan_write(part_address(2, PART_CHAN_EN), 32'h2);
    run_plan();
    one_frame();
    for (int t = 0; t < TEMPLATES; t++)
      plan_template(2, t, template_value(2, t, 4),
                    $sformatf("template %0d written before the channel enable, after a frame", t));
    plan_write(part_address(2, PART_CHAN_EN), 32'h0);

    // A core reset clears the staged low words
    plan_note("regs: high word alone after a core reset");
    plan_write(BROADCAST_BASE + 12'(PART_TEMPLATE + 8'd2), 32'hFFFF_FFFF);
    run_plan();
    reset_core();
    plan_write(BROADCAST_BASE + 12'(PART_CHAN_EN), 32'h1);
    plan_write(BROADCAST_BASE + 12'(PART_TEMPLATE + 8'd3), 32'h5A5A_0001);
    run_plan();
    one_frame();
    for (int p = 0; p < 4; p++)
      plan_template(p, 1, 64'h5A5A_0001_0000_0000,
                    $sformatf("partition %0d template 1 after a core reset and a high word alone", p));
    plan_write(BROADCAST_BASE + 12'(PART_CHAN_EN), 32'h0);
    run_plan();
  endtask

  task automatic test_regs();
    logic [31:0] data;
    bit lost;
    realtime ack_time;

    reset_all();

    // Read STATUS in the first cycle after a core reset
    $display("regs: STATUS during the memory clear");
    #(random_ns(30.0));
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_CORE_MIN_NS, 0.0, 0.0);
    host.read(REG_STATUS, data);
    ack_time = $realtime;
    $display("regs: STATUS reads %h %0.0f ns after the reset", data, ack_time - core_release_time);
    if (ack_time - core_release_time < CLEAR_WORDS * core_period && data[0] !== 1'b0)
      fail($sformatf("STATUS.ready read 1 %0.0f ns after a core reset", ack_time - core_release_time));
    wait_ready("regs");
    plan_check(REG_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS ready");

    // Top registers
    plan_note("regs: top registers");
    plan_register(REG_ID, 32'h0, ID_VALUE, 1'b0, "ID");
    plan_check(REG_DWELL_K, 32'd12, 32'hFFFFFFFF, "DWELL_K reset");
    plan_dwell_k(REG_DWELL_K, "DWELL_K");
    plan_register(REG_CONF_STEP, 32'h00FF_FFFF, CONF_STEP_RESET, 1'b1, "CONF_STEP");
    plan_register(REG_CONF_LEVEL, 32'h0000_FFFF, CONF_LEVEL_RESET, 1'b1, "CONF_LEVEL");
    plan_register(REG_PRI_WINDOW, 32'hFFFF_3F3F, PRI_WINDOW_RESET, 1'b1, "PRI_WINDOW");
    plan_register(REG_SCAN_FLOOR, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b1, "SCAN_FLOOR");
    plan_register(REG_SCAN_FRAC, 32'h0000_00FF, 32'd128, 1'b1, "SCAN_FRAC");
    plan_register(REG_QUEUE_STATUS, 32'h0, 32'h0, 1'b0, "QUEUE_STATUS");
    plan_register(REG_DWELL_COUNT, 32'h0, 32'h0, 1'b0, "DWELL_COUNT");
    plan_register(REG_FRAME_TIME, 32'h0, 32'h0, 1'b0, "FRAME_TIME");
    plan_register(REG_LATE_EVENTS, 32'h0, 32'h0, 1'b0, "LATE_EVENTS");
    plan_register(REG_DWELL_SEL, 32'h0000_01FF, 32'h0, 1'b1, "DWELL_SEL");
    plan_register(REG_CHAN_STATE, 32'h0, 32'h0, 1'b0, "CHAN_STATE");
    plan_register(REG_CHAN_ENABLE, 32'h0, 32'h0, 1'b0, "CHAN_ENABLE");
    for (int c = 0; c < CHANNELS; c++)
      plan_register(REG_CHAN_INFO + 12'(c), 32'h0, 32'(c) << 24, 1'b0, $sformatf("CHAN_INFO[%0d]", c));
    plan_write(REG_STATUS, 32'h0);
    plan_check(REG_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS ignores writes");

    // Unlisted top addresses
    plan_note("regs: unlisted top addresses");
    for (int a = 'h00E; a < 'h100; a++) begin
      if (a == 'h010 || a == 'h011 || (a >= 'h020 && a < 'h030))
        continue;
      plan_write(12'(a), 32'hFFFFFFFF);
      plan_check(12'(a), 32'h0, 32'hFFFFFFFF, $sformatf("top address %h", a));
    end

    // Cleared dwell record
    plan_note("regs: dwell record after the memory clear");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = c % 4; s < 32; s += 7) begin
        plan_write(REG_DWELL_SEL, 32'(c * 32 + s));
        plan_check(REG_DWELL_DATA, 32'h0, 32'hFFFFFFFF, $sformatf("dwell word %0d/%0d", c, s));
      end
    end
    plan_register(REG_DWELL_DATA, 32'h0, 32'h0, 1'b0, "DWELL_DATA");

    // Partition registers
    for (int p = 0; p < 4; p++) begin
      plan_note($sformatf("regs: partition %0d registers", p));
      plan_register(part_address(p, PART_CHAN_EN), 32'hF, 32'h0, 1'b1, "CHAN_EN");
      plan_register(part_address(p, PART_BIN_SHIFT), 32'h1F, 32'd8, 1'b1, "BIN_SHIFT");
      plan_check(part_address(p, PART_DWELL_K), 32'd12, 32'hFFFFFFFF, "part DWELL_K reset");
      plan_dwell_k(part_address(p, PART_DWELL_K), "part DWELL_K");
      plan_register(part_address(p, PART_PRI_EPOCH), 32'hFF, 32'h0, 1'b1, "PRI_EPOCH");
      plan_register(part_address(p, PART_HIST_SEL), 32'hFF, 32'h0, 1'b1, "HIST_SEL");
      plan_register(part_address(p, PART_DESC_COUNT), 32'h0, 32'h0, 1'b0, "DESC_COUNT");
      plan_register(part_address(p, PART_DROP_COUNT), 32'h0, 32'h0, 1'b0, "DROP_COUNT");
      plan_register(part_address(p, PART_FILL), 32'h0, 32'h0, 1'b0, "FILL");
      plan_register(part_address(p, PART_DESC_SEL), 32'h1FF, 32'h0, 1'b1, "DESC_SEL");
      for (int t = 0; t < 16; t++) begin
        if (t < TEMPLATES)
          plan_register(part_address(p, PART_THRESH + 8'(t)), 32'h3FFF, THRESH_RESET, 1'b1,
                         $sformatf("THRESH[%0d]", t));
        else
          plan_register(part_address(p, PART_THRESH + 8'(t)), 32'h0, 32'h0, 1'b0,
                         $sformatf("THRESH[%0d]", t));
      end
      for (int t = 0; t < 16; t++) begin
        plan_check(part_address(p, PART_TEMPLATE + 8'(2 * t)), 32'h0, 32'hFFFFFFFF, "TEMPLATE_LO reset");
        plan_check(part_address(p, PART_TEMPLATE + 8'(2 * t + 1)), 32'h0, 32'hFFFFFFFF, "TEMPLATE_HI reset");
      end
      for (int c = 0; c < 4; c++) begin
        for (int b = c; b < 64; b += 21) begin
          plan_write(part_address(p, PART_HIST_SEL), 32'(c * 64 + b));
          plan_check(part_address(p, PART_HIST_DATA), 32'h0, 32'hFFFFFFFF,
                     $sformatf("partition %0d bin %0d/%0d", p, c, b));
        end
      end
      for (int a = 'h0C; a < 'h10; a++) begin
        plan_write(part_address(p, 8'(a)), 32'hFFFFFFFF);
        plan_check(part_address(p, 8'(a)), 32'h0, 32'hFFFFFFFF, "unlisted partition offset");
      end
      for (int a = 'h40; a < 'h100; a += 13) begin
        plan_write(part_address(p, 8'(a)), 32'hFFFFFFFF);
        plan_check(part_address(p, 8'(a)), 32'h0, 32'hFFFFFFFF, "unlisted partition offset");
      end
      plan_write(part_address(p, PART_HIST_SEL), 32'h0);
    end

    // Read-only partition registers keep their values
    plan_write(part_address(2, PART_HIST_DATA), 32'hFFFFFFFF);
    plan_check(part_address(2, PART_HIST_DATA), 32'h0, 32'hFFFFFFFF, "HIST_DATA ignores writes");

    // Channel enables and their copy
    plan_note("regs: channel enables");
    for (int p = 0; p < 4; p++)
      plan_write(part_address(p, PART_CHAN_EN), 32'(4'h1 << p) | 32'hFFF0);
    plan_check(REG_CHAN_ENABLE, 32'h8421, 32'hFFFFFFFF, "CHAN_ENABLE copy");
    for (int p = 0; p < 4; p++)
      plan_check(part_address(p, PART_CHAN_EN), 32'(4'h1 << p), 32'hFFFFFFFF, "CHAN_EN field");
    plan_write(BROADCAST_BASE + 12'(PART_CHAN_EN), 32'h6);
    plan_check(REG_CHAN_ENABLE, 32'h6666, 32'hFFFFFFFF, "CHAN_ENABLE after a broadcast");
    plan_write(BROADCAST_BASE + 12'(PART_CHAN_EN), 32'h0);
    plan_check(REG_CHAN_ENABLE, 32'h0, 32'hFFFFFFFF, "CHAN_ENABLE cleared");

    // Broadcast writes and reads
    plan_note("regs: broadcast");
    plan_write(BROADCAST_BASE + 12'(PART_BIN_SHIFT), 32'd5);
    for (int p = 0; p < 4; p++)
      plan_check(part_address(p, PART_BIN_SHIFT), 32'd5, 32'hFFFFFFFF, "broadcast BIN_SHIFT");
    plan_check(BROADCAST_BASE + 12'(PART_BIN_SHIFT), 32'h0, 32'hFFFFFFFF, "broadcast read");
    plan_write(BROADCAST_BASE + 12'(PART_THRESH) + 12'd3, 32'd1234);
    for (int p = 0; p < 4; p++)
      plan_check(part_address(p, PART_THRESH + 8'd3), 32'd1234, 32'hFFFFFFFF, "broadcast THRESH");
    plan_check(BROADCAST_BASE + 12'(PART_THRESH) + 12'd3, 32'h0, 32'hFFFFFFFF, "broadcast read");

    // Unmapped addresses
    plan_note("regs: unmapped addresses");
    for (int a = int'(UNMAPPED_BASE); a <= 'hFFF; a += 'h0F7) begin
      plan_write(12'(a), 32'hFFFFFFFF);
      plan_check(12'(a), 32'h0, 32'hFFFFFFFF, $sformatf("unmapped %h", a));
    end
    plan_write(12'hFFF, 32'h0);
    plan_check(12'hFFF, 32'h0, 32'hFFFFFFFF, "unmapped FFF");
    plan_check(REG_CONF_LEVEL, CONF_LEVEL_RESET, 32'hFFFFFFFF, "CONF_LEVEL after unmapped writes");
    plan_check(part_address(0, PART_BIN_SHIFT), 32'd5, 32'hFFFFFFFF, "BIN_SHIFT after unmapped writes");

    // Template loads with and without frames
    plan_note("regs: template staging");
    plan_write(part_address(1, PART_TEMPLATE + 8'd4), 32'h1357_9BDF);
    plan_write(part_address(1, PART_TEMPLATE + 8'd5), 32'h2468_ACE0);
    plan_template(1, 2, 64'h2468_ACE0_1357_9BDF, "template before any frame");
    run_plan();
    one_frame();
    plan_template(1, 2, 64'h2468_ACE0_1357_9BDF, "template with no channel of the partition enabled");
    plan_write(part_address(1, PART_CHAN_EN), 32'h1);
    run_plan();
    one_frame();
    plan_template(1, 2, 64'h2468_ACE0_1357_9BDF, "template after a frame");
    plan_template(1, 3, 64'h0, "neighbouring template");
    plan_write(part_address(1, PART_TEMPLATE + 8'd6), 32'h1111_1111);
    plan_write(part_address(1, PART_TEMPLATE + 8'd7), 32'h2222_2222);
    plan_write(part_address(1, PART_TEMPLATE + 8'd8), 32'h3333_3333);
    plan_write(part_address(1, PART_TEMPLATE + 8'd9), 32'h4444_4444);
    plan_template(1, 4, 64'h4444_4444_3333_3333, "template 4 before the frame");
    run_plan();
    one_frame();
    plan_template(1, 3, 64'h2222_2222_1111_1111, "template 3 written before template 4");
    plan_template(1, 4, 64'h4444_4444_3333_3333, "template 4 after two loads");
    plan_template(1, 2, 64'h2468_ACE0_1357_9BDF, "template 2 kept");
    plan_write(part_address(1, PART_TEMPLATE + 8'd10), 32'h5555_5555);
    plan_write(part_address(1, PART_TEMPLATE + 8'd11), 32'h6666_6666);
    plan_write(part_address(1, PART_TEMPLATE + 8'd10), 32'h7777_7777);
    plan_write(part_address(1, PART_TEMPLATE + 8'd11), 32'h8888_8888);
    run_plan();
    one_frame();
    plan_template(1, 5, 64'h8888_8888_7777_7777, "template 5 written twice");
    plan_write(part_address(1, PART_TEMPLATE + 8'h30), 32'h9999_9999);
    plan_write(part_address(1, PART_TEMPLATE + 8'h31), 32'h9999_9999);
    run_plan();
    one_frame();
    plan_check(part_address(1, PART_TEMPLATE + 8'h30), 32'h0, 32'hFFFFFFFF, "template 8");
    plan_check(part_address(1, PART_TEMPLATE + 8'h31), 32'h0, 32'hFFFFFFFF, "template 8");
    plan_template(1, 0, 64'h0, "partition 1 template 0");
    plan_template(0, 2, 64'h0, "partition 0 template 2");
    run_plan();
    template_writes();
    check_frame_time("regs");

    // Back-to-back requests with reg_req held high
    run_plan();
    $display("regs: back-to-back requests");
    for (int i = 0; i < back_to_back_rounds; i++) begin
      host.transfer(1'b1, part_address(i % 4, PART_THRESH + 8'(i % TEMPLATES)), 32'(100 + i), 1'b1, data, lost);
      host.transfer(1'b0, REG_ID, 32'h0, 1'b1, data, lost);
      if (data !== ID_VALUE)
        fail($sformatf("back-to-back ID read %0d gave %h", i, data));
      host.transfer(1'b1, REG_SCAN_FRAC, 32'(i * 17), 1'b1, data, lost);
      host.transfer(1'b0, part_address(i % 4, PART_THRESH + 8'(i % TEMPLATES)), 32'h0, 1'b1, data, lost);
      if (data !== 32'(100 + i))
        fail($sformatf("back-to-back THRESH read %0d gave %h", i, data));
      host.transfer(1'b0, REG_SCAN_FRAC, 32'h0, i != back_to_back_rounds - 1, data, lost);
      if (data !== 32'(i * 17))
        fail($sformatf("back-to-back SCAN_FRAC read %0d gave %h", i, data));
    end
    $display("regs: %0d accesses, longest %0d clk_reg cycles", host.accesses, host.longest_access);
    $display("FIGURE reg_access_cycles %0d", host.longest_access);
    if (host.longest_access == 0)
      fail("regs: no access was timed");
    reads_beside_descriptors();
    writes_beside_frame();
  endtask

  // Partition writes beside a frame on a slow core clock
  // A write launched in the cycle that a frame is taken reaches the partition while the frame is
  // in its filters. Only offsets 0x10 to 0x3F wait for it there, and the gate that the frame opens
  // can save the other writes one core edge, so they may take fewer edges than with no frame.
  task automatic timed_write(input logic [7:0] offset, input bit with_frame,
                             output longint unsigned edges);
    if (with_frame)
      frames.send('0);
    core_period = READ_CORE_PERIOD;
    host.write(part_address(0, offset), 32'd50);
    edges = ack_edge - launch_edge;
    core_period = nominal_core_period;
    frames.settle();
  endtask

  task automatic writes_beside_frame();
    longint unsigned alone;
    longint unsigned threshold;
    longint unsigned unlisted;

    $display("regs: partition writes beside a frame on a %0.0f ns core clock", READ_CORE_PERIOD);
    host.limit_on = 1'b0;
    timed_write(8'h40, 1'b0, alone);
    timed_write(PART_THRESH, 1'b1, threshold);
    timed_write(8'h40, 1'b1, unlisted);
    host.limit_on = 1'b1;
    $display("regs: offset 40 takes %0d core edges alone and %0d beside a frame, THRESH[0] %0d beside a frame",
             alone, unlisted, threshold);

    // Check that the frame was still in the filters, then that offset 0x40 did not wait for it
    if (threshold <= alone)
      fail($sformatf("regs: THRESH[0] write beside a frame took %0d core edges, %0d for a write alone, so the frame had left the filters",
                     threshold, alone));
    if (unlisted > alone)
      fail($sformatf("regs: write to offset 40 beside a frame took %0d core edges, %0d alone, so it waited for the filters",
                     unlisted, alone));
  endtask

  // Partition reads beside a descriptor on a slow core clock
  // All four partitions see the same pulses, so a read of partition 1 made in the same core
  // cycle after a descriptor as a read of partition 0 must take as many core edges. The sweep
  // covers the cycles in which the descriptor is written and the fitter takes it up.
  function automatic logic [255:0] pulse_frame(logic [7:0] amplitude);
    logic [255:0] data;
    data = '0;
    for (int p = 0; p < 4; p++)
      data[16 * (4 * p + 3) +: 8] = amplitude;
    return data;
  endfunction

  task automatic reads_beside_descriptors();
    longint unsigned edges[2];
    logic [31:0] data;
    int unsigned compared;

    // Fire an impulse template on local channel 3 of every partition
    $display("regs: partition reads beside descriptors on a %0.0f ns core clock", READ_CORE_PERIOD);
    reset_core();
    plan_write(BROADCAST_BASE + 12'(PART_CHAN_EN), 32'h8);
    plan_write(BROADCAST_BASE + 12'(PART_THRESH), 32'd50);
    plan_write(BROADCAST_BASE + 12'(PART_TEMPLATE), 32'h0);
    plan_write(BROADCAST_BASE + 12'(PART_TEMPLATE + 8'd1), 32'h1000_0000);
    run_plan();

    // Load the template and pass the suppression after the enable
    for (int i = 0; i <= SUPPRESS_FRAMES; i++)
      frames.send('0);
    frames.settle();

    // Read each partition at each offset from the frame that ends a pulse
    host.limit_on = 1'b0;
    compared = 0;
    for (int offset = DESCRIPTOR_READ_FIRST; offset <= DESCRIPTOR_READ_LAST; offset++) begin
      for (int part = 0; part < 2; part++) begin
        frames.send(pulse_frame(8'd80));
        frames.send('0);
        core_period = READ_CORE_PERIOD;
        core_cycles(offset);
        host.read(part_address(part, PART_BIN_SHIFT), data);
        edges[part] = ack_edge - launch_edge;
        core_period = nominal_core_period;
        frames.settle();
        core_cycles(DESCRIPTOR_SETTLE_CYCLES);
      end
      compared++;
      if (edges[1] != edges[0])
        fail($sformatf("regs: read %0d core cycles after a descriptor, %0d core edges in partition 1, %0d in 0",
                       offset, edges[1], edges[0]));
    end
    host.limit_on = 1'b1;

    // Check that every pulse gave a descriptor
    plan_check(part_address(0, PART_DESC_COUNT), 32'(2 * compared), 32'hFFFFFFFF, "descriptors beside reads");
    plan_check(part_address(1, PART_DESC_COUNT), 32'(2 * compared), 32'hFFFFFFFF, "descriptors beside reads");
    run_plan();
    $display("regs: %0d pairs of partition reads timed beside descriptors", compared);
  endtask

  // Resets

  // Check the ports in the first cycle after the resets end
  task automatic access_after_reset(input bit core, input bit register, input bit jtag, input string name);
    fork
      if (core || register)
        host.check(REG_ID, ID_VALUE, 32'hFFFFFFFF, {name, ": first access"});
      if (jtag) begin
        tap.leave_reset();
        tap.check_idcode(1'b0, {name, ": first TAP access"});
      end
    join
  endtask

  // Check the state after a reset of any set of domains
  task automatic check_after_reset(input bit core, input logic [31:0] level, input string name);
    if (core)
      wait_ready(name);
    stop_frame_traffic();
    stop_register_traffic();
    host.check(REG_CONF_LEVEL, core ? CONF_LEVEL_RESET : level, 32'hFFFFFFFF, {name, ": CONF_LEVEL"});
    if (core)
      check_core_defaults(name);
    check_frame_time(name);
    start_frame_traffic();
    start_register_traffic();
  endtask

  // Check the bins of local channel 3: all 64 in partition 0, the first four in the others
  task automatic check_channel_bins(input logic [31:0] expected[64], input string name);
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      for (int bin = 0; bin < (p == 0 ? 64 : 4); bin++) begin
        host.write(part_address(p, PART_HIST_SEL), 32'((3 << 6) | bin));
        host.read(part_address(p, PART_HIST_DATA), data);
        if (data !== expected[bin])
          fail($sformatf("%s: bin %0d of local channel 3 in partition %0d reads %0d, expected %0d",
                         name, bin, p, data, expected[bin]));
      end
    end
  endtask

  // Count pulses on local channel 3 of every partition in the epoch that dwell 0 ends
  // The pulses are 70 frames apart, so with BIN_SHIFT = 6 the differences fall in bins 1 and 2.
  // No count reaches the minimum of PRI_WINDOW, which leaves the reports of dwell 0 unchanged.
  task automatic epoch_counts();
    logic [31:0] expected[64];

    $display("resets: PRI_EPOCH 1 and three pulses before the end of dwell 0");
    plan_write(BROADCAST_BASE + 12'(PART_BIN_SHIFT), 32'd6);
    plan_write(BROADCAST_BASE + 12'(PART_PRI_EPOCH), 32'd1);
    plan_write(BROADCAST_BASE + 12'(PART_THRESH), 32'd50);
    plan_write(BROADCAST_BASE + 12'(PART_TEMPLATE), 32'h0);
    plan_write(BROADCAST_BASE + 12'(PART_TEMPLATE + 8'd1), 32'h1000_0000);
    run_plan();

    // Pass the suppression after the enable
    for (int i = 0; i <= SUPPRESS_FRAMES; i++)
      frames.send('0);
    for (int i = 0; i < 3; i++) begin
      frames.send(pulse_frame(8'd80));
      repeat (69) frames.send('0);
    end
    frames.settle();
    core_cycles(DESCRIPTOR_SETTLE_CYCLES);
    host.write(BROADCAST_BASE + 12'(PART_THRESH), THRESH_RESET);

    expected = '{default: 32'd0};
    expected[1] = 32'd2;
    expected[2] = 32'd1;
    check_channel_bins(expected, "resets: bins before the epoch end");
  endtask

  // Change DWELL_K from 12 to 13 after the close of dwell 0 at frame 4159
  // Under k = 13 the frames from 0 to 8191 form dwell 0, which closes only at frame 8255, so
  // the events of the next frames belong to an open dwell and none may be counted late.
  // Frame 4095 also ended a PRI epoch, and the frames after the change carry the parity of the
  // dwell that ended it, so the bins must still be cleared before the new pulses are counted.
  task automatic dwell_k_change();
    logic [31:0] expected[64];
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] descriptors_before;
    logic [31:0] descriptors_after;
    int unsigned change_frame;

    change_frame = frames.frame_time;
    $display("resets: DWELL_K from 12 to 13 at frame %0d", change_frame);
    host.read(REG_LATE_EVENTS, late_before);
    host.read(part_address(0, PART_DESC_COUNT), descriptors_before);
    plan_write(REG_DWELL_K, 32'd13);
    plan_write(BROADCAST_BASE + 12'(PART_DWELL_K), 32'd13);
    plan_write(BROADCAST_BASE + 12'(PART_THRESH), 32'd50);
    plan_write(BROADCAST_BASE + 12'(PART_TEMPLATE), 32'h0);
    plan_write(BROADCAST_BASE + 12'(PART_TEMPLATE + 8'd1), 32'h1000_0000);
    run_plan();

    // Clear the history and send pulses on local channel 3 of every partition
    for (int i = 0; i < 16; i++)
      frames.send('0);
    for (int i = 0; i < 4; i++) begin
      frames.send(pulse_frame(8'd80));
      repeat (8) frames.send('0);
    end
    frames.settle();
    core_cycles(DESCRIPTOR_SETTLE_CYCLES);

    host.read(part_address(0, PART_DESC_COUNT), descriptors_after);
    host.read(REG_LATE_EVENTS, late_after);
    $display("resets: %0d descriptors in partition 0 and LATE_EVENTS %0d after the change, %0d before",
             descriptors_after - descriptors_before, late_after, late_before);
    if (descriptors_after == descriptors_before)
      fail("resets: no descriptor after the DWELL_K change, so no event was tested");
    if (late_after != late_before)
      fail($sformatf("resets: DWELL_K changed from 12 to 13 at frame %0d: LATE_EVENTS rose from %0d to %0d, expected %0d because dwell 0 under k = 13 closes only at frame 8255",
                     change_frame, late_before, late_after, late_before));
    host.check(REG_DWELL_COUNT, 32'd1, 32'hFFFFFFFF, "DWELL_COUNT after the DWELL_K change");

    // Check that the bins hold only the six differences of the new pulses, all in bin 0
    // The ring entries from dwell 0 lie over 4096 frames back, in bin 64 or above, so every
    // scan stops there.
    expected = '{default: 32'd0};
    expected[0] = 32'd6;
    check_channel_bins(expected, $sformatf("resets: PRI_EPOCH 1, DWELL_K changed from 12 to 13 at frame %0d after the epoch end at frame 4095",
                                           change_frame));

    // Stop the template firing on the background frames
    host.write(BROADCAST_BASE + 12'(PART_THRESH), THRESH_RESET);
  endtask

  task automatic test_resets();
    string domain_name[3] = '{"core", "register", "TAP"};
    logic [31:0] data;
    logic [31:0] level;
    logic [63:0] out;
    logic [3:0] captured;
    int unsigned scans;
    int unsigned acks;
    longint unsigned taken;
    int length;
    bit lost;

    reset_all();
    tap.reset_by_tms();

    // Queue reports for a core reset to drop
    // The queue does not depend on the seed, so only the first seed's run fills it.
    reports.mode = reports.CHECK_ORDER;
    reports.context_name = "resets";
    reports.policy = reports.HOST_HOLD;
    setup_all_present();
    if (seed == 1)
      epoch_counts();
    start_frame_traffic();
    if (seed == 1) begin
      $display("resets: queue 16 reports");
      for (int c = 0; c < CHANNELS; c++)
        reports.expect_beat(present_report(c, 32'(DWELL_FRAMES + 63)));
      while (frames.frame_time < DWELL_FRAMES + 64) begin
        core_cycles(12 * 512);
        $display("resets: %0d frames", frames.frame_time);
      end
      check_queue_words(32, "resets");
      reports.policy = reports.HOST_RANDOM;
      wait (reports.received_count >= 5);
      reports.policy = reports.HOST_HOLD;
      core_cycles(20);
      if (!rpt_tvalid)
        fail("resets: no report held for the core reset");
      stop_frame_traffic();
      dwell_k_change();
      start_frame_traffic();
    end

    // Core reset alone, long enough for TAP scans and a waiting request
    $display("resets: long core reset with %0d reports taken", reports.received_count);
    start_register_traffic();
    start_tap_traffic();
    level = 32'h0000_0305;
    core_cycles($urandom_range(200));
    scans = tap.scans;
    acks = host.accesses;
    pulse_resets(1'b1, 1'b0, 1'b0, 4000.0, 0.0, 0.0);
    if (tap.scans < scans + 1)
      fail("resets: the TAP did not run during a core reset");
    if (host.accesses != acks)
      fail("resets: a register access finished during a core reset");
    reports.expect_no_more();
    reports.policy = reports.HOST_READY;
    check_after_reset(1'b1, level, "long core reset");

    // Register reset alone, long enough to see the core run on
    $display("resets: long register reset");
    stop_register_traffic();
    host.write(REG_CONF_LEVEL, level);
    start_register_traffic();
    taken = frames.frames_total;
    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 2000.0, 0.0);
    if (frames.frames_total < taken + 15)
      fail($sformatf("resets: %0d frames taken during a 2 us register reset", frames.frames_total - taken));
    check_after_reset(1'b0, level, "long register reset");

    // Each reset alone at its least length, with an access in the first cycle after
    for (int kind = 0; kind < 3; kind++) begin
      $display("resets: %0s reset alone at its least length", domain_name[kind]);
      stop_register_traffic();
      stop_tap_traffic();
      host.write(REG_CONF_LEVEL, level);
      start_register_traffic();
      if (kind == 2) begin
        tap.shift_ir(IR_MBIST_CTRL, captured);
        tap.shift_dr(6, 64'h3E, out);
        tap.shift_dr(6, 64'h3E, out);
        if (out[5:0] !== 6'h3E)
          fail($sformatf("resets: MBIST_CTRL captured %h after a write of 3E", out[5:0]));
        tap.shift_ir(IR_BYPASS, captured);
      end
      stop_register_traffic();
      core_cycles($urandom_range(100));
      #(random_ns(10.0));
      pulse_resets(kind == 0, kind == 1, kind == 2, RESET_CORE_MIN_NS, RESET_REG_MIN_NS, RESET_TAP_MIN_NS);
      access_after_reset(kind == 0, kind == 1, kind == 2, "least-length reset");
      if (kind == 2) begin
        tap.shift_ir(IR_MBIST_CTRL, captured);
        tap.shift_dr(6, 64'h0, out);
        if (out[5:0] !== 6'h0)
          fail($sformatf("resets: MBIST_CTRL captured %h after a TAP reset", out[5:0]));
        tap.shift_ir(IR_IDCODE, captured);
      end
      start_register_traffic();
      check_after_reset(kind == 0, level, "least-length reset");
      start_tap_traffic();
    end

    // All three together at their least lengths
    $display("resets: all together");
    stop_register_traffic();
    stop_tap_traffic();
    core_cycles($urandom_range(100));
    pulse_resets(1'b1, 1'b1, 1'b1, RESET_CORE_MIN_NS, RESET_REG_MIN_NS, RESET_TAP_MIN_NS);
    access_after_reset(1'b1, 1'b1, 1'b1, "all resets");
    start_register_traffic();
    check_after_reset(1'b1, level, "all resets");
    start_tap_traffic();

    // Random sets of resets from random points in the traffic
    for (int i = 0; i < 12; i++) begin
      int set;
      real offset[3];
      set = $urandom_range(1, 7);
      stop_register_traffic();
      host.write(REG_CONF_LEVEL, level);
      start_register_traffic();
      core_cycles($urandom_range(50, 400));
      $display("resets: random set %0d (core %0d, register %0d, TAP %0d)", i, set & 1, (set >> 1) & 1, (set >> 2) & 1);
      for (int r = 0; r < 3; r++)
        offset[r] = random_ns(60.0);
      pulse_resets_at(offset[0], (set & 1) != 0 ? RESET_CORE_MIN_NS : 0.0,
                      offset[1], (set & 2) != 0 ? RESET_REG_MIN_NS : 0.0,
                      offset[2], (set & 4) != 0 ? RESET_TAP_MIN_NS : 0.0);
      check_after_reset(set & 1, level, "random resets");
    end
    stop_tap_traffic();
    stop_register_traffic();

    // Each cycle of a register transfer
    host.transfer(1'b1, part_address(3, PART_THRESH + 8'd2), 32'd77, 1'b0, data, lost);
    length = int'(host.ack_cycles);
    $display("resets: a partition write takes %0d clk_reg cycles", length);
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k <= length; k++) begin
        logic [11:0] address;
        logic [31:0] old_value;
        logic [31:0] reset_value;
        logic [31:0] value;
        logic [31:0] after;
        realtime assert_time;
        bit write_lost;
        bit acked_before;

        address = (k % 2 == 0) ? REG_SCAN_FLOOR : part_address(k % 4, PART_THRESH + 8'd2);
        reset_value = (k % 2 == 0) ? 32'hFFFF_FFFF : THRESH_RESET;
        value = (k % 2 == 0) ? $urandom : 32'($urandom_range(16383));
        old_value = (k % 2 == 0) ? ~value : 32'(value ^ 32'h2AAA);
        host.write(address, old_value);

        fork
          host.transfer(1'b1, address, value, 1'b0, data, write_lost);
          begin
            wait (host.active);
            repeat (k) @(posedge clk_reg);
            #(random_ns(REG_PERIOD - 1.0));
            assert_time = $realtime;
            pulse_resets(kind == 0, kind == 1, 1'b0, RESET_CORE_MIN_NS, RESET_REG_MIN_NS, 0.0);
          end
        join
        acked_before = !write_lost && host.ack_raise_time < assert_time;

        // Acknowledged before the reset means made and then cleared, else made after it
        if (kind == 0) begin
          if (write_lost)
            fail("resets: a write was lost in a core reset");
          wait_ready("transfer core reset");
          host.read(address, after);
          if (after !== (acked_before ? reset_value : value))
            fail($sformatf("resets: core reset in cycle %0d of a write of %h to %h left %h",
                           k, value, address, after));
        end else begin
          host.read(address, after);
          if (!write_lost && after !== value)
            fail($sformatf("resets: acknowledged write of %h to %h reads %h after a register reset",
                           value, address, after));
          if (after !== value && after !== old_value)
            fail($sformatf("resets: register reset in cycle %0d of a write to %h left %h",
                           k, address, after));
          host.write(address, old_value);
          host.check(address, old_value, 32'hFFFFFFFF, "write after a register reset");
        end
        $display("resets: %0s reset in cycle %0d of a transfer, write %0s", domain_name[kind], k,
                 write_lost ? "lost" : "acknowledged");
      end
    end
    stop_frame_traffic();
    reset_in_slow_reads();
  endtask

  // Core reset in register reads on a slow core clock
  // On a slow core clock the request crosses again within a few core cycles of the reset, so a
  // partition access that the reset cut off must not answer it. The access limit holds at the
  // stated clock only and is not checked here. Each read is timed once alone and once over the
  // reset, which must add exactly the core edges of the release.
  logic [7:0] part_offsets[10] = '{PART_BIN_SHIFT, PART_CHAN_EN, PART_DWELL_K, PART_PRI_EPOCH, PART_HIST_SEL,
                                   PART_DESC_COUNT, PART_DROP_COUNT, PART_FILL, PART_THRESH + 8'd2,
                                   PART_TEMPLATE + 8'd3};
  logic [31:0] part_values[10] = '{32'd8, 32'h0, 32'd12, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, THRESH_RESET,
                                   32'h0};
  logic [11:0] top_addresses[10] = '{REG_DWELL_K, REG_ID, REG_CONF_STEP, REG_CONF_LEVEL, REG_PRI_WINDOW,
                                     REG_SCAN_FLOOR, REG_SCAN_FRAC, REG_DWELL_COUNT, REG_CHAN_ENABLE,
                                     REG_CHAN_INFO + 12'd9};
  logic [31:0] top_values[10] = '{32'd12, ID_VALUE, CONF_STEP_RESET, CONF_LEVEL_RESET, PRI_WINDOW_RESET,
                                  32'hFFFF_FFFF, 32'd128, 32'h0, 32'h0, 32'h0900_0000};

  task automatic reset_in_slow_reads();
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    longint unsigned alone;
    longint unsigned edges;
    realtime assert_time;
    int unsigned timed;
    bit lost;
    $display("resets: core reset in register reads on a %0.0f ns core clock", SLOW_CORE_PERIOD);
    host.limit_on = 1'b0;
    core_period = SLOW_CORE_PERIOD;
    core_cycles(2);
    timed = 0;

    // Start from a reset, so that each read alone finds the partitions' gates held open by the
    // clear, as the read over a reset does
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_CORE_MIN_NS, 0.0, 0.0);
    for (int target = 0; target < 5; target++) begin
      for (int k = 0; k < (target < 4 ? 10 : 6); k++) begin
        address = target < 4 ? part_address(target, part_offsets[k]) : top_addresses[k];
        expected = target < 4 ? part_values[k] : top_values[k];

        // Time the read alone, once the core has left the last reset
        core_cycles(RESET_LEAVE_EDGES);
        host.read(address, data);
        alone = ack_edge - launch_edge;

        // Reset the core in core cycle k of the same read
        fork
          host.transfer(1'b0, address, 32'h0, 1'b0, data, lost);
          begin
            wait (host.active);
            core_cycles(k);
            #(random_ns(SLOW_CORE_PERIOD - 1.0));
            assert_time = $realtime;
            pulse_resets(1'b1, 1'b0, 1'b0, RESET_CORE_MIN_NS, 0.0, 0.0);
          end
        join
        if (lost || data !== expected)
          fail($sformatf("resets: core reset in core cycle %0d of a read of %h gave %h%s",
                         k, address, data, lost ? ", lost" : ""));

        // Time the read that waited over the reset
        if (!lost && host.ack_raise_time > assert_time) begin
          edges = ack_edge - release_edge;
          timed++;
          if (edges != alone + RESET_TAKE_EDGE)
            fail($sformatf("resets: read of %h acknowledged %0d core edges after the release, %0d alone",
                           address, edges, alone));
        end
      end
    end
    $display("resets: %0d reads that waited over a core reset taken at core edge %0d of the release",
             timed, RESET_TAKE_EDGE);
    core_period = nominal_core_period;
    host.limit_on = 1'b1;
    wait_ready("slow reads");
    host.check(part_address(1, PART_BIN_SHIFT), 32'd8, 32'hFFFFFFFF, "BIN_SHIFT after slow reads");
  endtask

  // Memory BIST through the TAP

  // Follow the run bit from the Update-DR of each MBIST_CTRL write
  bit bist_write_pending;
  logic [5:0] bist_write_value;

  initial begin
    bist_write_pending = 1'b0;
    forever begin
      @(tap.update_entry_time);
      if (bist_write_pending) begin
        bist_write_pending = 1'b0;
        if (bist_write_value[0]) begin
          bist_window = 1'b1;
          if (ready_host_at_start) begin
            #(TCK_PERIOD / 2.0);
            reports.policy = reports.HOST_READY;
          end
          #(bist_hold_delay);
          bist_hold = bist_window;
        end else begin
          bist_hold = 1'b0;
          frames.restart_clear(frames.cycle);
          wait_ready("after BIST");
          bist_window = 1'b0;
        end
      end
    end
  end

  task automatic mbist_write(input logic [5:0] value);
    logic [3:0] captured;
    logic [63:0] out;
    tap.shift_ir(IR_MBIST_CTRL, captured);
    bist_write_value = value;
    bist_write_pending = 1'b1;
    tap.shift_dr(6, 64'(value), out);
  endtask

  // Write MBIST_CTRL with tck stopped at 0 after its falling edge in Update-DR
  // The write acts on that falling edge, so a run starts (frm_tready low) within the hold delay,
  // and an end gives the memory clear and frm_tready while tck is still stopped.
  localparam real PARK_START_NS = 2000.0;
  localparam real PARK_END_NS = 12000.0;

  task automatic mbist_write_parked(input logic [5:0] value, input string name);
    logic [3:0] captured;
    logic [63:0] out;
    real park_ns;
    realtime limit;
    park_ns = value[0] ? PARK_START_NS : PARK_END_NS;
    tap.shift_ir(IR_MBIST_CTRL, captured);
    fork
      tap.shift_dr_parked(6, 64'(value), park_ns, out);
      begin
        wait (tap.parked);
        if (value[0]) begin
          bist_window = 1'b1;
          limit = tap.park_time + bist_hold_delay;
          while (frm_tready && $realtime < limit)
            @(negedge clk_core);
          if (frm_tready)
            fail($sformatf("%s: MBIST_CTRL write of %h with tck stopped at 0 in Update-DR: frm_tready still high %0.0f ns after the falling edge of tck, expected the run to start and frm_tready low",
                           name, value, $realtime - tap.park_time));
          else
            bist_hold = 1'b1;
        end else begin
          bist_hold = 1'b0;
          frames.restart_clear(frames.cycle);
          limit = tap.park_time + park_ns - TCK_PERIOD;
          while (!frames.ready_seen && $realtime < limit)
            @(negedge clk_core);
          if (!frames.ready_seen)
            fail($sformatf("%s: MBIST_CTRL write of %h with tck stopped at 0 in Update-DR: frm_tready still low %0.0f ns after the falling edge of tck, expected the run to end, the memory clear and frm_tready high",
                           name, value, $realtime - tap.park_time));
          else
            $display("%s: run ended, frm_tready high %0.0f ns after the falling edge of tck in Update-DR",
                     name, $realtime - tap.park_time);
        end
      end
    join

    // Follow a write that acted only once tck ran again
    if (value[0]) begin
      if (!bist_hold) begin
        #(bist_hold_delay);
        bist_hold = 1'b1;
      end
    end else begin
      wait_ready("after BIST");
      bist_window = 1'b0;
    end
  endtask

  // Poll MBIST_STATUS until done and check the fail bits
  task automatic mbist_wait(input string name, output realtime finish);
    logic [3:0] captured;
    logic [63:0] out;
    int polls;
    tap.shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap.shift_dr(11, 64'h0, out);
      if (polls == 0 && out[0])
        fail($sformatf("%s: MBIST_STATUS done at the first poll", name));
      polls++;
      if (!out[0])
        #(2000.0);
    end while (!out[0] && polls < 2000);
    finish = $realtime;
    if (!out[0])
      fail($sformatf("%s: BIST never finished", name));
    else if (out[10:1] !== 10'h0)
      fail($sformatf("%s: BIST fail bits %b", name, out[10:1]));
    $display("%s: done after %0d polls, status %b", name, polls, out[10:0]);
  endtask

  // Poll MBIST_STATUS back to back and check that no fail bit rises on the fault-free macros
  task automatic mbist_watch(input string name, input int polls);
    logic [3:0] captured;
    logic [63:0] out;
    tap.shift_ir(IR_MBIST_STATUS, captured);
    for (int i = 0; i < polls; i++) begin
      tap.shift_dr(11, 64'h0, out);
      if (out[10:1] !== 10'h0) begin
        fail($sformatf("%s: MBIST_STATUS fail bits %b at poll %0d of the run", name, out[10:1], i));
        return;
      end
    end
    $display("%s: no fail bit in %0d polls from the start", name, polls);
  endtask

  task automatic test_mbist();
    logic [3:0] captured;
    logic [63:0] out;
    realtime start;
    realtime finish;
    realtime run_length;
    realtime engine_length[5];
    realtime ack_time;
    int unsigned delivered;

    reset_all();
    reports.mode = reports.CHECK_ORDER;
    reports.context_name = "mbist";

    // IDCODE, instruction capture and BYPASS
    $display("mbist: TAP registers");
    tap.leave_reset();
    tap.check_idcode(1'b0, "IDCODE after reset");
    tap.check_idcode(1'b1, "IDCODE");
    tap.shift_ir(IR_BYPASS, captured);
    tap.shift_dr(16, 64'hB36D, out);
    if (out[15:0] !== 16'h66DA)
      fail($sformatf("BYPASS shifted %h out for B36D", out[15:0]));
    tap.shift_ir(4'b0101, captured);
    tap.shift_dr(8, 64'hC5, out);
    if (out[7:0] !== 8'h8A)
      fail($sformatf("unused instruction shifted %h out for C5", out[7:0]));
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(6, 64'h0, out);
    if (out[5:0] !== 6'h0)
      fail($sformatf("MBIST_CTRL captured %h after reset", out[5:0]));
    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(11, 64'h7FF, out);
    if (out[10:0] !== 11'h0)
      fail($sformatf("MBIST_STATUS captured %h before any run", out[10:0]));

    // Clear MBIST_CTRL through Test-Logic-Reset entered with tms alone
    $display("mbist: TAP reset through tms");
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(6, 64'h3E, out);
    tap.reset_by_tms();
    tap.check_idcode(1'b0, "IDCODE after a reset through tms");
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(6, 64'h0, out);
    if (out[5:0] !== 6'h0)
      fail($sformatf("MBIST_CTRL captured %h after a reset through tms", out[5:0]));

    // Full run on a quiet core, started and ended with tck stopped in Update-DR
    $display("mbist: run with all selects");
    start = $realtime;
    mbist_write_parked(6'h3F, "mbist run start");
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(6, 64'h3F, out);
    if (out[5:0] !== 6'h3F)
      fail($sformatf("MBIST_CTRL captured %h during a run", out[5:0]));
    mbist_wait("mbist quiet", finish);
    run_length = finish - start;
    mbist_write_parked(6'h3E, "mbist run end");
    host.check(REG_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS after BIST");
    check_core_defaults("after BIST");
    check_frame_time("after BIST");

    // Run each engine alone, and compare the partitions' engines with each other
    for (int target = 0; target < 5; target++) begin
      logic [5:0] select;
      string name;
      select = 6'(1 << (target + 1)) | 6'h1;
      name = target == 0 ? "mbist top alone" : $sformatf("mbist partition %0d alone", target - 1);
      $display("mbist: run with select %b", select[5:1]);
      start = $realtime;
      mbist_write(select);
      mbist_wait(name, finish);
      engine_length[target] = finish - start;
      mbist_write(select & 6'h3E);
      wait (!bist_window);
    end
    for (int part = 1; part < 4; part++) begin
      if (engine_length[part + 1] < 0.9 * engine_length[1] || engine_length[part + 1] > 1.1 * engine_length[1])
        fail($sformatf("mbist: partition %0d's run took %0.0f ns against %0.0f ns for partition 0",
                       part, engine_length[part + 1], engine_length[1]));
    end

    // Core reset in mid-BIST restarts the engines
    $display("mbist: core reset during a run");
    mbist_write(6'h3F);
    #(run_length / 3.0);
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_CORE_MIN_NS, 0.0, 0.0);
    mbist_wait("mbist after a core reset", finish);
    mbist_write(6'h3E);
    wait (!bist_window);

    // Check that the end of the restarted run cleared the histograms
    for (int p = 0; p < 4; p++)
      plan_check(part_address(p, PART_HIST_DATA), 32'h0, 32'hFFFFFFFF,
                 $sformatf("partition %0d histogram word 0 after a run restarted by a core reset", p));
    run_plan();

    // BIST in mid-traffic with reports queued and the host ready
    $display("mbist: queue 16 reports");
    reports.policy = reports.HOST_HOLD;
    setup_all_present();
    host.write(REG_SCAN_FRAC, 32'h33);
    reports.clear();
    for (int c = 0; c < CHANNELS; c++)
      reports.expect_beat(present_report(c, 32'(DWELL_FRAMES + 63)));
    start_frame_traffic();
    while (frames.frame_time < DWELL_FRAMES + 64) begin
      core_cycles(12 * 512);
      $display("mbist: %0d frames", frames.frame_time);
    end
    check_queue_words(32, "mbist");
    $display("mbist: start BIST with 16 reports queued");
    ready_host_at_start = 1'b1;
    mbist_write(6'h3F);
    wait (bist_hold);
    ready_host_at_start = 1'b0;
    delivered = reports.received_count;
    $display("mbist: %0d reports left before BIST took hold", delivered);
    if (delivered >= CHANNELS)
      fail("mbist: the report queue drained before BIST took hold");
    reports.expect_no_more();

    // A register write waits for the end of the run
    fork
      begin
        host.write(REG_CONF_LEVEL, 32'h0000_0A03);
        ack_time = $realtime;
      end
      begin
        mbist_wait("mbist in traffic", finish);
        mbist_write(6'h3E);
      end
    join
    if (ack_time < tap.update_entry_time)
      fail("mbist: a register write was acknowledged during BIST");
    wait (!bist_window);
    stop_frame_traffic();
    host.check(REG_CONF_LEVEL, 32'h0000_0A03, 32'hFFFFFFFF, "write made during BIST");
    host.check(REG_SCAN_FRAC, 32'd128, 32'hFFFFFFFF, "SCAN_FRAC reset by BIST");
    host.check(REG_CHAN_ENABLE, 32'h0, 32'hFFFFFFFF, "CHAN_ENABLE reset by BIST");
    host.write(REG_SCAN_FRAC, 32'h44);
    host.check(REG_SCAN_FRAC, 32'h44, 32'hFFFFFFFF, "first write after BIST");
    host.check(REG_CONF_LEVEL, 32'h0000_0A03, 32'hFFFFFFFF, "no replay after BIST");
    host.check(REG_DWELL_K, 32'd12, 32'hFFFFFFFF, "no replay after BIST");
    check_core_defaults("after BIST in traffic");
    check_frame_time("after BIST in traffic");

    // Detection restarts from frame time 0
    $display("mbist: detection after BIST");
    reports.clear();
    setup_all_present();
    for (int c = 0; c < CHANNELS; c++)
      reports.expect_beat(present_report(c, 32'(DWELL_FRAMES + 63)));
    reports.policy = reports.HOST_RANDOM;
    start_frame_traffic();
    while (frames.frame_time < DWELL_FRAMES + 64) begin
      core_cycles(12 * 512);
      $display("mbist: %0d frames", frames.frame_time);
    end
    stop_frame_traffic();
    for (int i = 0; i < 1000 && !reports.complete(); i++)
      core_cycles(10);
    if (!reports.complete())
      fail($sformatf("mbist: %0d of 16 reports after BIST", reports.received_count));
    host.check(REG_CHAN_STATE, 32'hFFFF_FFFF, 32'hFFFFFFFF, "CHAN_STATE after detection");
    host.check(REG_DWELL_COUNT, 32'd1, 32'hFFFFFFFF, "DWELL_COUNT after detection");
    for (int c = 0; c < CHANNELS; c++)
      plan_check(REG_CHAN_INFO + 12'(c), 32'(present_report(c, 0)), 32'hFFFFFFFF, "CHAN_INFO after detection");
    run_plan();

    // TAP reset in mid-BIST aborts the run
    // The abort lands in the partition engines' checkerboard read pass, where a compare left over
    // from the abort would set a fail bit for the next run to show.
    $display("mbist: TAP reset during a run");
    reports.expect_no_more();
    start_frame_traffic();
    mbist_write(6'h3F);
    #(0.4 * engine_length[1] + random_ns(TCK_PERIOD));
    bist_hold = 1'b0;
    frames.restart_clear(frames.cycle);
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, RESET_TAP_MIN_NS);
    tap.leave_reset();
    tap.check_idcode(1'b0, "IDCODE after an abort");
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(6, 64'h0, out);
    if (out[5:0] !== 6'h0)
      fail($sformatf("MBIST_CTRL captured %h after a TAP reset", out[5:0]));
    wait_ready("after an aborted run");
    bist_window = 1'b0;
    stop_frame_traffic();
    host.check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after an aborted run");
    check_core_defaults("after an aborted run");
    check_frame_time("after an aborted run");

    // A full run passes after the abort, with its status watched from the first core cycle
    $display("mbist: run after the abort on a %0.0f ns core clock", SLOW_CORE_PERIOD);
    core_period = SLOW_CORE_PERIOD;
    bist_hold_delay = BIST_HOLD_DELAY + 8.0 * SLOW_CORE_PERIOD;
    core_cycles(2);
    mbist_write(6'h3F);
    mbist_watch("mbist after an abort", 40);
    core_period = nominal_core_period;
    bist_hold_delay = BIST_HOLD_DELAY;
    mbist_wait("mbist after an abort", finish);
    mbist_write(6'h3E);
    wait (!bist_window);
    for (int i = 0; i < 50; i++)
      frames.send(random_frame());
    frames.settle();
    check_frame_time("frames after BIST");
  endtask

  // Run selection
  bit started;
  bit finished;

  initial begin
    started = 1'b0;
    finished = 1'b0;
    #1;
    void'($urandom(seed));
    $display("rdet_tb: test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    if (!(test_name inside {"workload", "partial", "cases", "idle", "regs", "resets", "mbist"})) begin
      fail($sformatf("unknown test %s", test_name));
      finished = 1'b1;
    end
    started = 1'b1;
    wait (finished);
    $display("rdet_tb: %s finished at %0.0f ns, %0d frames, %0d reports, %0d register accesses",
             test_name, $realtime, frames.frames_total, reports.received_count, host.accesses);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", failures);
    $finish;
  end

  // Keep each run in its own process, so that the compiler sees several small coroutines
  // instead of one very large one.
  initial begin
    string list;
    wait (started);
    if (test_name inside {"workload", "partial", "idle", "cases"}) begin
      list = test_name;
      if (test_name == "cases" && !$value$plusargs("cases=%s", list))
        fail("cases: no +cases list");
      play_cases(list);
      if (test_name inside {"workload", "partial"})
        print_window(test_name);
      if (test_name == "workload")
        report_cadence();
      if (test_name == "idle")
        print_idle_window();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "regs") begin
      test_regs();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      test_mbist();
      finished = 1'b1;
    end
  end

endmodule
