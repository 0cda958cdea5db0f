// Frame stream source

`timescale 1ns/1ps

module rdet_frame_source
  import rdet_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         bist_hold,
  output logic [255:0] frm_tdata,
  output logic         frm_tvalid,
  input  logic         frm_tready
);

  longint unsigned cycle;
  longint unsigned frames_total;
  longint unsigned ready_low_cycles;
  int unsigned frame_time;
  longint unsigned last_accept_cycle;
  longint unsigned ready_from_cycle;
  bit ready_seen;
  bit clear_pending;
  bit cadence_armed;
  bit held_since_accept;

  // Longest back-to-back run of accepted frames
  longint unsigned streak_frames;
  longint unsigned streak_first_cycle;
  realtime streak_first_time;
  longint unsigned best_frames;
  longint unsigned best_first_cycle;
  longint unsigned best_last_cycle;
  realtime best_first_time;
  realtime best_last_time;

  initial begin
    frm_tdata = '0;
    frm_tvalid = 1'b0;
    cycle = 0;
    frames_total = 0;
    ready_low_cycles = 0;
    frame_time = 0;
    last_accept_cycle = 0;
    ready_from_cycle = 0;
    ready_seen = 1'b0;
    clear_pending = 1'b1;
    cadence_armed = 1'b0;
    held_since_accept = 1'b0;
    streak_frames = 0;
    best_frames = 0;
  end

  // Present one frame and wait until it is taken
  task automatic send(input logic [255:0] data);
    longint unsigned target;
    target = frames_total + 1;
    frm_tdata = data;
    frm_tvalid = 1'b1;
    while (frames_total < target)
      @(negedge clk_core);
    frm_tvalid = 1'b0;
  endtask

  // Wait whole cycles with no frame
  task automatic pause(input longint unsigned cycles);
    frm_tvalid = 1'b0;
    repeat (cycles) @(negedge clk_core);
  endtask

  // Let the last frame pass the filters
  task automatic settle();
    frm_tvalid = 1'b0;
    while (cycle < last_accept_cycle + FILTER_SETTLE_CYCLES)
      @(negedge clk_core);
  endtask

  // Mark the start of a memory clear after a BIST run
  function automatic void restart_clear(longint unsigned from_cycle);
    clear_pending = 1'b1;
    ready_seen = 1'b0;
    ready_from_cycle = from_cycle;
    cadence_armed = 1'b0;
    frame_time = 0;
  endfunction

  // Start a new sustained window
  function automatic void clear_streaks();
    streak_frames = 0;
    best_frames = 0;
  endfunction

  // Drop frame state in a core reset
  always @(negedge rst_core_n) begin
    frame_time = 0;
    cadence_armed = 1'b0;
    clear_pending = 1'b1;
    ready_seen = 1'b0;
    streak_frames = 0;
    #0.1;
    if (outputs_judged && frm_tready !== 1'b0)
      fail("frm_tready not low at once in a core reset");
  end

  // Check and count accepted frames
  always @(posedge clk_core) begin
    cycle++;

    if (!rst_core_n) begin
      ready_from_cycle = cycle;
      if (outputs_judged && frm_tready !== 1'b0)
        fail("frm_tready high in a core reset");
    end else begin
      if ($isunknown(frm_tready))
        fail("frm_tready unknown after reset");

      if (bist_hold && frm_tready)
        fail("frm_tready high during BIST");

      if (!frm_tready)
        ready_low_cycles++;

      if (frm_tready && !ready_seen) begin
        ready_seen = 1'b1;
        if (clear_pending && cycle - ready_from_cycle < CLEAR_WORDS)
          fail($sformatf("frm_tready rose %0d cycles after reset, before a %0d-word memory clear",
                         cycle - ready_from_cycle, CLEAR_WORDS));
        clear_pending = 1'b0;
      end

      if (frm_tready && cadence_armed && cycle - last_accept_cycle < FRAME_CYCLES)
        fail($sformatf("frm_tready high %0d cycles after an accepted frame",
                       cycle - last_accept_cycle));

      if (frm_tvalid && frm_tready) begin
        if (cadence_armed && held_since_accept && cycle - last_accept_cycle != FRAME_CYCLES)
          fail($sformatf("frame held ready was taken %0d cycles after the last one",
                         cycle - last_accept_cycle));

        if (cadence_armed && held_since_accept && streak_frames > 0) begin
          streak_frames++;
        end else begin
          streak_frames = 1;
          streak_first_cycle = cycle;
          streak_first_time = $realtime;
        end
        if (streak_frames >= best_frames) begin
          best_frames = streak_frames;
          best_first_cycle = streak_first_cycle;
          best_last_cycle = cycle;
          best_first_time = streak_first_time;
          best_last_time = $realtime;
        end

        last_accept_cycle = cycle;
        frame_time++;
        frames_total++;
        cadence_armed = !bist_hold;
        held_since_accept = 1'b1;
      end else if (!frm_tvalid) begin
        held_since_accept = 1'b0;
      end
    end

    if (bist_hold)
      cadence_armed = 1'b0;
  end

endmodule
