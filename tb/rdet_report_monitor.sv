// Report stream monitor

`timescale 1ns/1ps

module rdet_report_monitor
  import rdet_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        bist_hold,
  input  logic [63:0] rpt_tdata,
  input  logic        rpt_tvalid,
  output logic        rpt_tready
);

  typedef enum int {
    HOST_HOLD,
    HOST_READY,
    HOST_RANDOM
  } policy_t;

  typedef enum int {
    CHECK_ORDER,
    CHECK_CHANNEL,
    CHECK_NONE
  } mode_t;

  policy_t policy;
  mode_t mode;
  int unsigned random_percent;
  string context_name;

  logic [63:0] expected[$];
  logic [63:0] expected_by_channel[CHANNELS][$];
  logic [63:0] received[$];
  int unsigned received_count;
  int unsigned expected_count;
  int unsigned channel_count[CHANNELS];

  logic [63:0] last_data;
  logic last_valid;
  logic last_ready;

  initial begin
    rpt_tready = 1'b0;
    policy = HOST_READY;
    mode = CHECK_NONE;
    random_percent = 50;
    context_name = "reports";
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    clear();
  end

  // Forget expectations and received beats
  function automatic void clear();
    expected.delete();
    received.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      expected_by_channel[c].delete();
      channel_count[c] = 0;
    end
    received_count = 0;
    expected_count = 0;
  endfunction

  // Add one expected beat
  function automatic void expect_beat(logic [63:0] beat);
    expected.push_back(beat);
    expected_by_channel[beat[27:24]].push_back(beat);
    expected_count++;
  endfunction

  // Expect nothing beyond the beats already taken
  function automatic void expect_no_more();
    while (expected.size() > received_count)
      void'(expected.pop_back());
    for (int c = 0; c < CHANNELS; c++)
      while (expected_by_channel[c].size() > channel_count[c])
        void'(expected_by_channel[c].pop_back());
    expected_count = received_count;
  endfunction

  function automatic bit complete();
    return received_count >= expected_count;
  endfunction

  // Compare one received beat
  function automatic void compare(logic [63:0] beat);
    int channel;
    int index;
    channel = int'(beat[27:24]);
    if (mode == CHECK_ORDER) begin
      if (received_count >= expected_count)
        fail($sformatf("%s: report %0d %h beyond the %0d expected",
                       context_name, received_count, beat, expected_count));
      else if (beat !== expected[received_count])
        fail($sformatf("%s: report %0d is %h, expected %h",
                       context_name, received_count, beat, expected[received_count]));
    end else if (mode == CHECK_CHANNEL) begin
      index = int'(channel_count[channel]);
      if (index >= expected_by_channel[channel].size())
        fail($sformatf("%s: report %h beyond the %0d expected for channel %0d",
                       context_name, beat, expected_by_channel[channel].size(), channel));
      else if (beat !== expected_by_channel[channel][index])
        fail($sformatf("%s: channel %0d report %0d is %h, expected %h",
                       context_name, channel, index, beat, expected_by_channel[channel][index]));
    end
    channel_count[channel]++;
  endfunction

  // Drive the host's ready
  always @(negedge clk_core) begin
    case (policy)
      HOST_HOLD: rpt_tready = 1'b0;
      HOST_READY: rpt_tready = 1'b1;
      default: rpt_tready = ($urandom_range(99) < random_percent);
    endcase
  end

  // Check the stream rules and take beats
  always @(posedge clk_core) begin
    if (!rst_core_n || bist_hold) begin
      if (outputs_judged && rpt_tvalid !== 1'b0)
        fail(rst_core_n ? "rpt_tvalid high during BIST" : "rpt_tvalid high in a core reset");
      last_valid = 1'b0;
    end else begin
      if ($isunknown(rpt_tvalid))
        fail("rpt_tvalid unknown after reset");
      if (rpt_tvalid && $isunknown(rpt_tdata))
        fail("rpt_tdata unknown while rpt_tvalid is high");

      if (last_valid && !last_ready) begin
        if (!rpt_tvalid)
          fail("rpt_tvalid dropped before the beat was taken");
        else if (rpt_tdata !== last_data)
          fail($sformatf("rpt_tdata changed from %h to %h while waiting", last_data, rpt_tdata));
      end

      if (rpt_tvalid && rpt_tready) begin
        if (rpt_tdata[30:28] != 3'b000 || rpt_tdata[8] != 1'b0)
          fail($sformatf("report %h has reserved bits set", rpt_tdata));
        compare(rpt_tdata);
        received.push_back(rpt_tdata);
        received_count++;
      end

      last_valid = rpt_tvalid;
      last_ready = rpt_tready;
      last_data = rpt_tdata;
    end
  end

  // Drop the held beat in a core reset
  always @(negedge rst_core_n) begin
    last_valid = 1'b0;
    #0.1;
    if (outputs_judged && rpt_tvalid !== 1'b0)
      fail("rpt_tvalid not low at once in a core reset");
  end

endmodule
