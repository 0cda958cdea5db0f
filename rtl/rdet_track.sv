// Dwell tracking and reporting

module rdet_track
  import rdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Frames
  input  logic        frame_valid,
  input  logic [31:0] frame_time,

  // Configuration
  input  logic [4:0]  dwell_k,
  input  logic [7:0]  pri_step,
  input  logic [7:0]  scan_step,
  input  logic [7:0]  leak,
  input  logic [7:0]  raise_level,
  input  logic [7:0]  clear_level,
  input  logic [5:0]  bin_lo,
  input  logic [5:0]  bin_hi,
  input  logic [15:0] min_count,
  input  logic [31:0] scan_floor,
  input  logic [7:0]  scan_frac,
  input  logic [15:0] chan_enable,
  input  logic [15:0] chan_enable_set,

  // Partition events
  input  logic [3:0]       evt_valid,
  input  logic [3:0][1:0]  evt_kind,
  input  logic [3:0][1:0]  evt_chan,
  input  logic [3:0][31:0] evt_data,
  output logic [3:0]       evt_credit,

  // Report stream
  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  input  logic        rpt_tready,

  // Register reads and status
  input  logic [8:0]  dwell_sel,
  input  logic        dwell_read,
  output logic        dwell_read_done,
  output logic [31:0] dwell_data,
  input  logic [3:0]  info_sel,
  output logic [31:0] info_data,
  output logic [15:0] detected,
  output logic [15:0] reported,
  output logic [8:0]  queue_words,
  output logic [31:0] dwell_count,
  output logic [15:0] late_events,
  output logic        clear_done,

  // Memory BIST
  input  logic        bist_select,
  input  logic        m0_access,
  input  logic        m0_write,
  input  logic [8:0]  m0_addr,
  input  logic [31:0] m0_wdata,
  input  logic [31:0] m0_mask,
  output logic [31:0] m0_rdata,
  input  logic        m1_access,
  input  logic        m1_write,
  input  logic [7:0]  m1_addr,
  input  logic [31:0] m1_wdata,
  input  logic [31:0] m1_mask,
  output logic [31:0] m1_rdata
);

  // Event FIFOs
  logic [PARTITIONS-1:0]       head_valid;
  logic [PARTITIONS-1:0][1:0]  head_kind;
  logic [PARTITIONS-1:0][1:0]  head_chan;
  logic [PARTITIONS-1:0][30:0] head_data;
  logic [PARTITIONS-1:0]       pop;

  // Merged event
  logic        event_valid;
  logic [1:0]  event_kind;
  logic [3:0]  event_channel;
  logic [30:0] event_data;
  logic        event_ready;
  logic        next_parity;
  logic [3:0]  next_channel;

  // Dwell close
  logic        dwell_busy;
  logic        close_valid;
  logic [3:0]  close_channel;
  logic [3:0]  close_hits;
  logic [3:0]  close_template;
  logic [5:0]  close_bin;
  logic        close_pulse;
  logic        close_done;
  logic [31:0] close_time;
  logic        confidence_busy;

  // Scan fitter
  logic        scan_request;
  logic [8:0]  scan_address;
  logic        scan_grant;
  logic        scan_valid;
  logic [15:0] scan_data;
  logic [CHANNELS-1:0]      scan_detect;
  logic [CHANNELS-1:0][4:0] scan_lag;

  // Reports
  logic [3:0]  pick_channel;
  logic [31:0] pick_word;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fifo
    rdet_event_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .evt_valid(evt_valid[p]),
      .evt_kind(evt_kind[p]),
      .evt_chan(evt_chan[p]),
      .evt_data(evt_data[p]),
      .evt_credit(evt_credit[p]),
      .head_valid(head_valid[p]),
      .head_kind(head_kind[p]),
      .head_chan(head_chan[p]),
      .head_data(head_data[p]),
      .pop(pop[p])
    );
  end

  rdet_event_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_chan(head_chan),
    .head_data(head_data),
    .pop(pop),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_channel(event_channel),
    .event_data(event_data),
    .event_ready(event_ready),
    .next_parity(next_parity),
    .next_channel(next_channel)
  );

  rdet_dwell_accum u_dwell (
    .clk(clk),
    .rst_n(rst_n),
    .frame_valid(frame_valid),
    .frame_time(frame_time),
    .dwell_k(dwell_k),
    .bin_lo(bin_lo),
    .bin_hi(bin_hi),
    .min_count(min_count),
    .chan_enable_set(chan_enable_set),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_channel(event_channel),
    .event_data(event_data),
    .event_ready(event_ready),
    .next_parity(next_parity),
    .next_channel(next_channel),
    .close_busy(dwell_busy),
    .close_valid(close_valid),
    .close_channel(close_channel),
    .close_hits(close_hits),
    .close_template(close_template),
    .close_bin(close_bin),
    .close_pulse(close_pulse),
    .close_done(close_done),
    .close_time(close_time),
    .dwell_sel(dwell_sel),
    .dwell_read(dwell_read),
    .dwell_read_done(dwell_read_done),
    .dwell_data(dwell_data),
    .scan_request(scan_request),
    .scan_address(scan_address),
    .scan_grant(scan_grant),
    .scan_valid(scan_valid),
    .scan_data(scan_data),
    .dwell_count(dwell_count),
    .late_events(late_events),
    .clear_done(clear_done),
    .bist_select(bist_select),
    .m0_access(m0_access),
    .m0_write(m0_write),
    .m0_addr(m0_addr),
    .m0_wdata(m0_wdata),
    .m0_mask(m0_mask),
    .m0_rdata(m0_rdata)
  );

  rdet_scan_fitter u_fitter (
    .clk(clk),
    .rst_n(rst_n),
    .start(close_done),
    .chan_enable(chan_enable),
    .chan_enable_set(chan_enable_set),
    .scan_floor(scan_floor),
    .scan_frac(scan_frac),
    .read_request(scan_request),
    .read_address(scan_address),
    .read_grant(scan_grant),
    .read_valid(scan_valid),
    .read_data(scan_data),
    .consume(close_valid),
    .consume_channel(close_channel),
    .detect(scan_detect),
    .detect_lag(scan_lag)
  );

  rdet_confidence u_confidence (
    .clk(clk),
    .rst_n(rst_n),
    .pri_step(pri_step),
    .scan_step(scan_step),
    .leak(leak),
    .raise_level(raise_level),
    .clear_level(clear_level),
    .chan_enable_set(chan_enable_set),
    .close_valid(close_valid),
    .close_channel(close_channel),
    .close_hits(close_hits),
    .close_template(close_template),
    .close_bin(close_bin),
    .close_pulse(close_pulse),
    .scan_detect(scan_detect),
    .scan_lag(scan_lag),
    .busy(confidence_busy),
    .detected(detected),
    .info_sel(info_sel),
    .info_word(info_data),
    .pick_channel(pick_channel),
    .pick_word(pick_word)
  );

  rdet_report_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .detected(detected),
    .close_busy(dwell_busy || confidence_busy),
    .report_time(close_time),
    .pick_channel(pick_channel),
    .pick_word(pick_word),
    .reported(reported),
    .queue_words(queue_words),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .bist_select(bist_select),
    .m1_access(m1_access),
    .m1_write(m1_write),
    .m1_addr(m1_addr),
    .m1_wdata(m1_wdata),
    .m1_mask(m1_mask),
    .m1_rdata(m1_rdata)
  );

endmodule
