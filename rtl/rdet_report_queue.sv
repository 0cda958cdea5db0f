// Report queue and stream

module rdet_report_queue
  import rdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Channel state
  input  logic [CHANNELS-1:0] detected,
  input  logic        close_busy,
  input  logic [31:0] report_time,
  output logic [3:0]  pick_channel,
  input  logic [31:0] pick_word,
  output logic [CHANNELS-1:0] reported,
  output logic [8:0]  queue_words,

  // Report stream
  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  input  logic        rpt_tready,

  // Memory BIST
  input  logic        bist_select,
  input  logic        m1_access,
  input  logic        m1_write,
  input  logic [7:0]  m1_addr,
  input  logic [31:0] m1_wdata,
  input  logic [31:0] m1_mask,
  output logic [31:0] m1_rdata
);

  // Picking
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] pending_after;
  logic [3:0]  last_pick;
  logic [3:0]  first_after;
  logic [3:0]  first_any;
  logic        pick;

  // Writing
  logic        write_first;
  logic        write_second;
  logic [31:0] write_word;
  logic [7:0]  tail;

  // Reading
  logic        read_first;
  logic        read_second;
  logic        want_second;
  logic        first_issued;
  logic        second_issued;
  logic [8:0]  memory_words;
  logic        beat_taken;
  logic [7:0]  head;

  // Memory
  logic        memory_access;
  logic        memory_write;
  logic        memory_read;
  logic [31:0] memory_rdata;

  // Pick the next pending channel after the last one picked
  assign pending = detected ^ reported;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pending_after[c] = pending[c] && 4'(c) > last_pick;
    end
  end

  always_comb begin
    first_after = '0;
    first_any = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending_after[c]) begin
        first_after = 4'(c);
      end
      if (pending[c]) begin
        first_any = 4'(c);
      end
    end
  end

  assign pick_channel = pending_after != '0 ? first_after : first_any;
  assign pick = pending != '0 && !close_busy && !write_first && !write_second
                && memory_words <= 9'(QUEUE_WORDS - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick <= 4'd15;
    end else if (pick) begin
      last_pick <= pick_channel;
    end
  end

  // Record the state being reported
  for (genvar c = 0; c < CHANNELS; c++) begin : g_reported
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reported[c] <= 1'b0;
      end else if (pick && pick_channel == 4'(c)) begin
        reported[c] <= pick_word[31];
      end
    end
  end

  // Write word 0, then word 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_first <= pick;
      write_second <= write_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (pick || write_first) begin
      write_word <= pick ? pick_word : report_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (memory_write) begin
      tail <= tail + 8'd1;
    end
  end

  // Fetch a whole report while the output register is empty
  // Writes take the memory first and the read waits.
  assign memory_write = write_first || write_second;
  assign read_first = !memory_write && !want_second && !second_issued && !rpt_tvalid
                      && memory_words >= 9'd2;
  assign read_second = !memory_write && want_second;
  assign memory_read = read_first || read_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_second <= 1'b0;
    end else if (read_first || read_second) begin
      want_second <= read_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (memory_read) begin
      head <= head + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_words <= '0;
    end else if (memory_write || memory_read) begin
      memory_words <= memory_write ? memory_words + 9'd1 : memory_words - 9'd1;
    end
  end

  // Count every undelivered word, the beat on rpt_tdata included
  assign beat_taken = rpt_tvalid && rpt_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_words <= '0;
    end else if (memory_write || beat_taken) begin
      queue_words <= queue_words + 9'(memory_write) - (beat_taken ? 9'd2 : 9'd0);
    end
  end

  // Queue memory
  assign memory_access = memory_write || memory_read;

  rdet_ram_1p #(
    .WORDS(QUEUE_WORDS),
    .BITS(32)
  ) u_queue (
    .clk(clk),
    .access(memory_access),
    .write(memory_write),
    .addr(memory_write ? tail : head),
    .wdata(write_word),
    .rdata(memory_rdata),
    .bist_select(bist_select),
    .bist_access(m1_access),
    .bist_write(m1_write),
    .bist_addr(m1_addr),
    .bist_wdata(m1_wdata),
    .bist_mask(m1_mask)
  );

  assign m1_rdata = memory_rdata;

  // Load the output register straight from the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_issued <= 1'b0;
      second_issued <= 1'b0;
    end else begin
      first_issued <= read_first;
      second_issued <= read_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_tdata[31:0] <= '0;
    end else if (first_issued) begin
      rpt_tdata[31:0] <= memory_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_tdata[63:32] <= '0;
    end else if (second_issued) begin
      rpt_tdata[63:32] <= memory_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_tvalid <= 1'b0;
    end else if (second_issued || rpt_tready) begin
      rpt_tvalid <= second_issued;
    end
  end

endmodule
