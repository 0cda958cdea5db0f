// Detector top level

module rdet_top
  import rdet_pkg::*;
(
  // Frame stream
  input  logic [255:0] frm_tdata,
  input  logic         frm_tvalid,
  output logic         frm_tready,

  // Report stream
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tvalid,
  input  logic         rpt_tready,

  // Core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Register port
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // JTAG
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Clocks
  logic core_clk;
  logic reg_clk;
  logic [PARTITIONS-1:0] part_clk;

  // Resets
  logic core_reset_n;
  logic func_reset_n;
  logic tap_reset_n;
  logic [PARTITIONS-1:0] part_reset_n;

  // Frames
  logic frame_ready;
  logic frame_valid;
  logic [TIME_BITS-1:0] frame_time;
  logic [TIME_BITS-1:0] next_time;
  logic [PARTITIONS-1:0] part_frm_valid;
  logic [PARTITIONS-1:0][63:0] part_frm_data;
  logic [PARTITIONS-1:0][TIME_BITS-1:0] part_frm_time;

  // Register access
  logic held_wr;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic access_start;
  logic access_ready;
  logic access_done;
  logic [31:0] access_rdata;

  // Settings
  logic [4:0] dwell_k;
  logic [7:0] pri_step;
  logic [7:0] scan_step;
  logic [7:0] leak;
  logic [7:0] raise_level;
  logic [7:0] clear_level;
  logic [5:0] bin_lo;
  logic [5:0] bin_hi;
  logic [15:0] min_count;
  logic [31:0] scan_floor;
  logic [7:0] scan_frac;
  logic [CHANNELS-1:0] chan_enable;
  logic [CHANNELS-1:0] chan_enable_set;
  logic [PARTITIONS-1:0] part_enabled;

  // Tracking status
  logic [8:0] dwell_sel;
  logic dwell_read;
  logic dwell_read_done;
  logic [31:0] dwell_data;
  logic [3:0] info_sel;
  logic [31:0] info_data;
  logic [CHANNELS-1:0] detected;
  logic [CHANNELS-1:0] reported;
  logic [8:0] queue_words;
  logic [31:0] dwell_count;
  logic [15:0] late_events;
  logic clear_done;

  // Partition configuration
  logic [PARTITIONS-1:0] cfg_start;
  logic [PARTITIONS-1:0] cfg_done;
  logic [PARTITIONS-1:0][31:0] cfg_read;
  logic [PARTITIONS-1:0] cfg_open;
  logic [PARTITIONS-1:0] cfg_req;
  logic [PARTITIONS-1:0] cfg_wr;
  logic [PARTITIONS-1:0][7:0] cfg_addr;
  logic [PARTITIONS-1:0][31:0] cfg_wdata;
  logic [PARTITIONS-1:0] cfg_ack;
  logic [PARTITIONS-1:0][31:0] cfg_rdata;

  // Partition events and status
  logic [PARTITIONS-1:0] evt_valid;
  logic [PARTITIONS-1:0][1:0] evt_kind;
  logic [PARTITIONS-1:0][1:0] evt_chan;
  logic [PARTITIONS-1:0][31:0] evt_data;
  logic [PARTITIONS-1:0] evt_credit;
  logic [PARTITIONS-1:0] part_busy;
  logic [PARTITIONS-1:0] part_busy_q;

  // Memory BIST
  logic mbist_run;
  logic [PARTITIONS:0] mbist_select;
  logic status_done;
  logic [2*PARTITIONS+1:0] status_fail;
  logic bist_active;
  logic macro_select;
  logic engine_start;
  logic engine_done;
  logic [1:0] engine_fail;
  logic [PARTITIONS-1:0] part_bist_run;
  logic [PARTITIONS-1:0] part_bist_done;
  logic [PARTITIONS-1:0][1:0] part_bist_fail;
  logic m0_access;
  logic m0_write;
  logic [8:0] m0_addr;
  logic [31:0] m0_wdata;
  logic [31:0] m0_mask;
  logic [31:0] m0_rdata;
  logic m1_access;
  logic m1_write;
  logic [7:0] m1_addr;
  logic [31:0] m1_wdata;
  logic [31:0] m1_mask;
  logic [31:0] m1_rdata;

  // Test clock muxes
  rdet_clock_mux u_core_clock_mux (
    .clk_func(clk_core),
    .clk_test(tck),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  rdet_clock_mux u_reg_clock_mux (
    .clk_func(clk_reg),
    .clk_test(tck),
    .test_mode(test_mode),
    .clk_out(reg_clk)
  );

  // Reset synchronizers
  rdet_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  rdet_reset_sync u_tap_reset (
    .clk(tck),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_out_n(tap_reset_n)
  );

  // JTAG TAP
  rdet_jtag_tap u_tap (
    .tck(tck),
    .trst_n(tap_reset_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_run(mbist_run),
    .mbist_select(mbist_select),
    .status_done(status_done),
    .status_fail(status_fail)
  );

  // BIST control and functional resets
  rdet_bist_ctrl u_bist_ctrl (
    .clk_core(core_clk),
    .rst_core_n(core_reset_n),
    .test_mode(test_mode),
    .tck(tck),
    .trst_n(tap_reset_n),
    .run(mbist_run),
    .select(mbist_select),
    .status_done(status_done),
    .status_fail(status_fail),
    .func_rst_n(func_reset_n),
    .part_rst_n(part_reset_n),
    .active(bist_active),
    .macro_select(macro_select),
    .engine_start(engine_start),
    .engine_done(engine_done),
    .engine_fail(engine_fail),
    .part_run(part_bist_run),
    .part_done(part_bist_done),
    .part_fail(part_bist_fail)
  );

  // Top BIST engine
  // The engine restarts with a core reset but runs through the functional reset that its run
  // holds, so it takes the synchronized core reset alone.
  rdet_mbist #(
    .WORDS0(CHANNELS * DWELL_SLOTS),
    .BITS0(32),
    .WORDS1(QUEUE_WORDS),
    .BITS1(32),
    .TWO_PORT1(1'b0)
  ) u_mbist (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(engine_start),
    .done(engine_done),
    .fail(engine_fail),
    .mem0_access(m0_access),
    .mem0_write(m0_write),
    .mem0_addr(m0_addr),
    .mem0_wdata(m0_wdata),
    .mem0_mask(m0_mask),
    .mem0_rdata(m0_rdata),
    .mem1_a_access(m1_access),
    .mem1_a_write(m1_write),
    .mem1_a_addr(m1_addr),
    .mem1_a_wdata(m1_wdata),
    .mem1_a_mask(m1_mask),
    .mem1_a_rdata(m1_rdata),
    .mem1_b_access(),
    .mem1_b_write(),
    .mem1_b_addr(),
    .mem1_b_wdata(),
    .mem1_b_mask(),
    .mem1_b_rdata('0)
  );

  // Register bridge
  rdet_reg_bridge u_bridge (
    .clk_reg(reg_clk),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_core(core_clk),
    .core_rst_n(func_reset_n),
    .test_mode(test_mode),
    .held_wr(held_wr),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .access_start(access_start),
    .access_ready(access_ready),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // Register file
  rdet_regfile u_regfile (
    .clk_core(core_clk),
    .rst_n(func_reset_n),
    .start(access_start),
    .wr(held_wr),
    .addr(held_addr),
    .wdata(held_wdata),
    .ready(access_ready),
    .done(access_done),
    .rdata(access_rdata),
    .cfg_start(cfg_start),
    .cfg_done(cfg_done),
    .cfg_wr(cfg_wr),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_read),
    .dwell_k(dwell_k),
    .pri_step(pri_step),
    .scan_step(scan_step),
    .leak(leak),
    .raise_level(raise_level),
    .clear_level(clear_level),
    .bin_lo(bin_lo),
    .bin_hi(bin_hi),
    .min_count(min_count),
    .scan_floor(scan_floor),
    .scan_frac(scan_frac),
    .chan_enable(chan_enable),
    .chan_enable_set(chan_enable_set),
    .part_enabled(part_enabled),
    .clear_ready(frame_ready),
    .bist_active(bist_active),
    .queue_words(queue_words),
    .dwell_count(dwell_count),
    .frame_time(next_time),
    .late_events(late_events),
    .detected(detected),
    .reported(reported),
    .dwell_sel(dwell_sel),
    .dwell_read(dwell_read),
    .dwell_read_done(dwell_read_done),
    .dwell_data(dwell_data),
    .info_sel(info_sel),
    .info_data(info_data)
  );

  // Frame fan-out
  rdet_frame_fanout u_fanout (
    .clk_core(core_clk),
    .rst_n(func_reset_n),
    .frm_tdata(frm_tdata),
    .frm_tvalid(frm_tvalid),
    .frm_tready(frm_tready),
    .clear_done(clear_done),
    .busy(part_busy_q),
    .ready(frame_ready),
    .frame_valid(frame_valid),
    .frame_time(frame_time),
    .next_time(next_time),
    .part_enabled(part_enabled),
    .part_valid(part_frm_valid),
    .part_data(part_frm_data),
    .part_time(part_frm_time)
  );

  // Root clock gates
  rdet_root_gate u_root_gate (
    .clk_core(core_clk),
    .rst_n(func_reset_n),
    .test_mode(test_mode),
    .frame_valid(frame_valid),
    .part_enabled(part_enabled),
    .cfg_open(cfg_open),
    .busy(part_busy),
    .busy_q(part_busy_q),
    .part_clk(part_clk)
  );

  // Events, dwells, scan fitting, confidence and reports
  rdet_track u_track (
    .clk(core_clk),
    .rst_n(func_reset_n),
    .frame_valid(frame_valid),
    .frame_time(frame_time),
    .dwell_k(dwell_k),
    .pri_step(pri_step),
    .scan_step(scan_step),
    .leak(leak),
    .raise_level(raise_level),
    .clear_level(clear_level),
    .bin_lo(bin_lo),
    .bin_hi(bin_hi),
    .min_count(min_count),
    .scan_floor(scan_floor),
    .scan_frac(scan_frac),
    .chan_enable(chan_enable),
    .chan_enable_set(chan_enable_set),
    .evt_valid(evt_valid),
    .evt_kind(evt_kind),
    .evt_chan(evt_chan),
    .evt_data(evt_data),
    .evt_credit(evt_credit),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .dwell_sel(dwell_sel),
    .dwell_read(dwell_read),
    .dwell_read_done(dwell_read_done),
    .dwell_data(dwell_data),
    .info_sel(info_sel),
    .info_data(info_data),
    .detected(detected),
    .reported(reported),
    .queue_words(queue_words),
    .dwell_count(dwell_count),
    .late_events(late_events),
    .clear_done(clear_done),
    .bist_select(macro_select),
    .m0_access(m0_access),
    .m0_write(m0_write),
    .m0_addr(m0_addr),
    .m0_wdata(m0_wdata),
    .m0_mask(m0_mask),
    .m0_rdata(m0_rdata),
    .m1_access(m1_access),
    .m1_write(m1_write),
    .m1_addr(m1_addr),
    .m1_wdata(m1_wdata),
    .m1_mask(m1_mask),
    .m1_rdata(m1_rdata)
  );

  // Partition configuration masters
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_cfg
    rdet_cfg_master u_cfg_master (
      .clk_core(core_clk),
      .rst_n(func_reset_n),
      .start(cfg_start[p]),
      .wr(held_wr),
      .addr(held_addr[7:0]),
      .wdata(held_wdata),
      .done(cfg_done[p]),
      .rdata(cfg_read[p]),
      .open(cfg_open[p]),
      .cfg_req(cfg_req[p]),
      .cfg_wr(cfg_wr[p]),
      .cfg_addr(cfg_addr[p]),
      .cfg_wdata(cfg_wdata[p]),
      .cfg_ack(cfg_ack[p]),
      .cfg_rdata(cfg_rdata[p])
    );
  end

  // Partitions
  rdet_part u_part0 (
    .clk_core(part_clk[0]),
    .rst_core_n(part_reset_n[0]),
    .frm_valid(part_frm_valid[0]),
    .frm_data(part_frm_data[0]),
    .frm_time(part_frm_time[0]),
    .cfg_req(cfg_req[0]),
    .cfg_wr(cfg_wr[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .evt_valid(evt_valid[0]),
    .evt_kind(evt_kind[0]),
    .evt_chan(evt_chan[0]),
    .evt_data(evt_data[0]),
    .evt_credit(evt_credit[0]),
    .busy(part_busy[0]),
    .bist_run(part_bist_run[0]),
    .bist_done(part_bist_done[0]),
    .bist_fail(part_bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  rdet_part u_part1 (
    .clk_core(part_clk[1]),
    .rst_core_n(part_reset_n[1]),
    .frm_valid(part_frm_valid[1]),
    .frm_data(part_frm_data[1]),
    .frm_time(part_frm_time[1]),
    .cfg_req(cfg_req[1]),
    .cfg_wr(cfg_wr[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .evt_valid(evt_valid[1]),
    .evt_kind(evt_kind[1]),
    .evt_chan(evt_chan[1]),
    .evt_data(evt_data[1]),
    .evt_credit(evt_credit[1]),
    .busy(part_busy[1]),
    .bist_run(part_bist_run[1]),
    .bist_done(part_bist_done[1]),
    .bist_fail(part_bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  rdet_part u_part2 (
    .clk_core(part_clk[2]),
    .rst_core_n(part_reset_n[2]),
    .frm_valid(part_frm_valid[2]),
    .frm_data(part_frm_data[2]),
    .frm_time(part_frm_time[2]),
    .cfg_req(cfg_req[2]),
    .cfg_wr(cfg_wr[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .evt_valid(evt_valid[2]),
    .evt_kind(evt_kind[2]),
    .evt_chan(evt_chan[2]),
    .evt_data(evt_data[2]),
    .evt_credit(evt_credit[2]),
    .busy(part_busy[2]),
    .bist_run(part_bist_run[2]),
    .bist_done(part_bist_done[2]),
    .bist_fail(part_bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  rdet_part u_part3 (
    .clk_core(part_clk[3]),
    .rst_core_n(part_reset_n[3]),
    .frm_valid(part_frm_valid[3]),
    .frm_data(part_frm_data[3]),
    .frm_time(part_frm_time[3]),
    .cfg_req(cfg_req[3]),
    .cfg_wr(cfg_wr[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .evt_valid(evt_valid[3]),
    .evt_kind(evt_kind[3]),
    .evt_chan(evt_chan[3]),
    .evt_data(evt_data[3]),
    .evt_credit(evt_credit[3]),
    .busy(part_busy[3]),
    .bist_run(part_bist_run[3]),
    .bist_done(part_bist_done[3]),
    .bist_fail(part_bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // Scan chains 0 to 7 run through the partitions, and the top's own two wait for stitching
  assign scan_out[9:8] = '0;

endmodule
