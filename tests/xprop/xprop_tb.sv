// Four-state reset testbench

`timescale 1ps / 1ps

module xprop_tb;

  localparam time CORE_HALF = 4348;
  localparam time REG_HALF = 20000;
  localparam time TCK_HALF = 25000;
  localparam int REG_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 20;

  // Top registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] PRI_WINDOW = 12'h005;
  localparam logic [11:0] QUEUE_STATUS = 12'h008;
  localparam logic [11:0] DWELL_COUNT = 12'h009;
  localparam logic [11:0] FRAME_TIME = 12'h00A;
  localparam logic [11:0] LATE_EVENTS = 12'h00B;
  localparam logic [11:0] DWELL_SEL = 12'h00C;
  localparam logic [11:0] DWELL_DATA = 12'h00D;
  localparam logic [11:0] CHAN_STATE = 12'h010;
  localparam logic [11:0] CHAN_ENABLE = 12'h011;
  localparam logic [11:0] CHAN_INFO = 12'h020;

  // Partition register offsets
  localparam logic [7:0] CHAN_EN = 8'h00;
  localparam logic [7:0] BIN_SHIFT = 8'h01;
  localparam logic [7:0] HIST_SEL = 8'h04;
  localparam logic [7:0] HIST_DATA = 8'h05;
  localparam logic [7:0] DESC_COUNT = 8'h06;
  localparam logic [7:0] DROP_COUNT = 8'h07;
  localparam logic [7:0] FILL = 8'h08;
  localparam logic [7:0] DESC_SEL = 8'h09;
  localparam logic [7:0] DESC_LO = 8'h0A;
  localparam logic [7:0] DESC_HI = 8'h0B;
  localparam logic [7:0] THRESH = 8'h10;
  localparam logic [7:0] TEMPLATE_LO = 8'h20;
  localparam logic [7:0] TEMPLATE_HI = 8'h21;
  localparam logic [11:0] BROADCAST = 12'h500;

  // Pulse train and template
  localparam logic [63:0] TEMPLATE = 64'h1111_1111_1111_1111;
  localparam logic [13:0] THRESHOLD = 14'd300;
  localparam int PULSE_WIDTH = 5;
  localparam logic [7:0] PULSE_I = 8'd90;
  localparam logic [7:0] PULSE_Q = 8'd40;

  logic [255:0] frm_tdata = '0;
  logic         frm_tvalid = 1'b0;
  logic         frm_tready;
  logic [63:0]  rpt_tdata;
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b1;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_wr = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  int  frames;
  int  frames_sent = 0;
  int  reports = 0;
  int  reads = 0;
  int  writes = 0;
  int  errors = 0;
  bit  core_check = 1'b0;
  bit  reg_check = 1'b0;
  bit  tap_check = 1'b0;
  bit  read_pending = 1'b0;
  bit  send_frames = 1'b0;
  bit  traffic_done = 1'b0;
  bit  tap_done = 1'b0;
  logic [31:0] noise = 32'h1;

  rdet_top dut (.*);

  // Clocks
  always #CORE_HALF clk_core = !clk_core;
  always #REG_HALF clk_reg = !clk_reg;
  always #TCK_HALF tck = !tck;

  // Record a failure
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0t ns: ERROR %s", $time / 1000, message);
    end
  endtask

  // Check the core outputs
  always @(negedge clk_core) begin
    if (core_check) begin
      if ($isunknown(frm_tready)) fail($sformatf("unknown frm_tready %b", frm_tready));
      if ($isunknown(rpt_tvalid)) fail($sformatf("unknown rpt_tvalid %b", rpt_tvalid));
      if ($isunknown(scan_out)) fail($sformatf("unknown scan_out %b", scan_out));
      if (rpt_tvalid === 1'b1 && $isunknown(rpt_tdata)) fail($sformatf("unknown rpt_tdata %h with rpt_tvalid", rpt_tdata));
    end
  end

  // Check the register port outputs
  always @(negedge clk_reg) begin
    if (reg_check) begin
      if ($isunknown(reg_ack)) fail($sformatf("unknown reg_ack %b", reg_ack));
      if (reg_ack === 1'b1 && read_pending && $isunknown(reg_rdata)) begin
        fail($sformatf("unknown reg_rdata %h for a read of 0x%03h", reg_rdata, reg_addr));
      end
    end
  end

  // Check tdo, which is launched on the falling edge
  always @(posedge tck) begin
    if (tap_check && $isunknown(tdo)) fail($sformatf("unknown tdo %b", tdo));
  end

  // Count reports
  always @(posedge clk_core) begin
    if (rpt_tvalid === 1'b1 && rpt_tready) begin
      reports++;
      if (reports <= 4) begin
        $display("%0t ns: report %h", $time / 1000, rpt_tdata);
      end
    end
  end

  // Pause the report stream now and then
  always @(posedge clk_core) begin
    rpt_tready <= $urandom_range(0, 3) != 0;
  end

  // Make one frame: a pulse train per channel over a little noise
  function automatic logic [255:0] frame_data(input int index, input logic [31:0] seed);
    logic [255:0] data;
    int period;
    logic [7:0] i_value;
    logic [7:0] q_value;

    for (int c = 0; c < 16; c++) begin
      period = 37 + 3 * c;
      i_value = 8'(signed'(3'(seed >> c)));
      q_value = 8'(signed'(3'(seed >> (c + 13))));
      if (c % 4 != 3 && index % period < PULSE_WIDTH) begin
        i_value = i_value + PULSE_I;
        q_value = q_value + PULSE_Q;
      end
      data[16 * c +: 16] = {q_value, i_value};
    end
    return data;
  endfunction

  // Send frames whenever the core takes them
  always @(posedge clk_core) begin
    if (frm_tvalid && frm_tready === 1'b1) begin
      frames_sent++;
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      if (frames_sent % 500 == 0) begin
        $display("%0t ns: %0d frames sent", $time / 1000, frames_sent);
      end
    end
    frm_tvalid <= send_frames && frames_sent < frames;
    frm_tdata <= frame_data(frames_sent, noise);
  end

  // Make one register access
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_wr <= write;
    reg_addr <= address;
    reg_wdata <= data;
    read_pending <= !write;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for 0x%03h after %0d cycles", address, REG_TIMEOUT));
        $fatal(1, "register port stuck");
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    read_pending <= 1'b0;
    if (write) writes++;
    else reads++;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  function automatic logic [11:0] part_address(input int partition, input logic [7:0] offset);
    return 12'h100 + 12'(partition) * 12'h100 + 12'(offset);
  endfunction

  // Read every partition's counters and a few histogram and descriptor words
  task automatic read_partitions(input int round);
    logic [31:0] data;
    logic [31:0] fill;

    for (int p = 0; p < 4; p++) begin
      read_register(part_address(p, DESC_COUNT), data);
      read_register(part_address(p, DROP_COUNT), data);
      read_register(part_address(p, FILL), fill);
      for (int i = 0; i < 4; i++) begin
        write_register(part_address(p, HIST_SEL), 32'((round * 4 + i) % 256));
        read_register(part_address(p, HIST_DATA), data);
      end

      // Read only written ring slots, because the rings are never cleared
      for (int c = 0; c < 4; c++) begin
        if (fill[8 * c +: 8] != 0) begin
          write_register(part_address(p, DESC_SEL), {23'd0, 2'(c), 7'(round % fill[8 * c +: 8])});
          read_register(part_address(p, DESC_LO), data);
          read_register(part_address(p, DESC_HI), data);
        end
      end
    end
  endtask

  // Read the top's status, channel and dwell registers
  task automatic read_top(input int round);
    logic [31:0] data;

    read_register(STATUS, data);
    read_register(QUEUE_STATUS, data);
    read_register(DWELL_COUNT, data);
    read_register(FRAME_TIME, data);
    read_register(LATE_EVENTS, data);
    read_register(CHAN_STATE, data);
    read_register(CHAN_ENABLE, data);
    read_register(CHAN_INFO + 12'(round % 16), data);
    read_register(BROADCAST + 12'(FILL), data);
    read_register(12'h600 + 12'(round * 29), data);
    write_register(DWELL_SEL, 32'((round * 37) % 512));
    read_register(DWELL_DATA, data);
  endtask

  // Assert the resets at power-up and release them apart from the clock edges
  initial begin
    #1000;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    $display("%0t ns: resets asserted", $time / 1000);
    #250_317;
    trst_n = 1'b1;
    #61_000;
    rst_reg_n = 1'b1;
    #23_000;
    rst_core_n = 1'b1;
    $display("%0t ns: resets released", $time / 1000);
  end

  // Start each check once its reset has acted
  initial begin
    wait (rst_core_n === 1'b0);
    @(negedge clk_core);
    core_check = 1'b1;
  end

  initial begin
    wait (rst_reg_n === 1'b0);
    @(negedge clk_reg);
    reg_check = 1'b1;
  end

  initial begin
    wait (trst_n === 1'b0);
    @(posedge tck);
    tap_check = 1'b1;
  end

  // Hold tms high in Test-Logic-Reset, then read IDCODE
  initial begin
    logic [31:0] idcode;

    @(posedge trst_n);
    repeat (4) @(negedge tck);
    tms <= 1'b0;
    @(negedge tck);
    tms <= 1'b1;
    @(negedge tck);
    tms <= 1'b0;
    repeat (2) @(negedge tck);
    for (int i = 0; i < 32; i++) begin
      tms <= i == 31;
      @(posedge tck);
      idcode[i] = tdo;
      @(negedge tck);
    end
    tms <= 1'b1;
    @(negedge tck);
    tms <= 1'b0;
    @(negedge tck);
    if (idcode !== 32'h1000_1001) fail($sformatf("IDCODE read as %h", idcode));
    $display("%0t ns: IDCODE %h", $time / 1000, idcode);
    tap_done = 1'b1;
  end

  // Main sequence
  initial begin
    logic [31:0] data;
    int round;

    if (!$value$plusargs("frames=%d", frames)) frames = 600;
    $display("xprop: %0d frames", frames);

    // Wait for the memory clear
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    read_register(ID, data);
    if (data !== 32'h5244_4554) fail($sformatf("ID read as %h", data));
    do begin
      read_register(STATUS, data);
    end while (data[0] !== 1'b1);
    $display("%0t ns: STATUS.ready, frm_tready %b", $time / 1000, frm_tready);

    // Read words that only the memory clear has written
    read_partitions(0);
    read_top(0);

    // Set up one template on every channel
    write_register(PRI_WINDOW, {16'd2, 2'd0, 6'd63, 2'd0, 6'd0});
    write_register(BROADCAST + 12'(BIN_SHIFT), 32'd2);
    write_register(BROADCAST + 12'(THRESH), 32'(THRESHOLD));
    write_register(BROADCAST + 12'(TEMPLATE_LO), TEMPLATE[31:0]);
    write_register(BROADCAST + 12'(TEMPLATE_HI), TEMPLATE[63:32]);
    write_register(BROADCAST + 12'(CHAN_EN), 32'hF);
    $display("%0t ns: %0d registers written", $time / 1000, writes);

    // Run frames with register reads alongside
    send_frames = 1'b1;
    round = 1;
    while (frames_sent < frames) begin
      read_top(round);
      read_partitions(round);
      round++;
    end
    repeat (200) @(posedge clk_core);

    // Check that the traffic reached the histograms and rings
    for (int p = 0; p < 4; p++) begin
      read_register(part_address(p, DESC_COUNT), data);
      if (data == 0) fail($sformatf("partition %0d wrote no descriptor", p));
      read_register(part_address(p, TEMPLATE_LO), data);
      if (data !== TEMPLATE[31:0]) fail($sformatf("partition %0d template reads %h", p, data));
    end
    read_register(FRAME_TIME, data);
    if (data !== frames) fail($sformatf("FRAME_TIME reads %0d after %0d frames", data, frames));
    read_register(CHAN_STATE, data);
    $display("%0t ns: CHAN_STATE %h", $time / 1000, data);

    // Expect reports once the first dwell has closed, 64 frames into the second
    if (frames >= 4096 + 64 + 100 && reports == 0) fail("no report after the first dwell close");
    read_top(round);
    read_partitions(round);
    $display("%0t ns: %0d frames, %0d reads, %0d writes, %0d reports", $time / 1000, frames_sent, reads, writes, reports);

    wait (tap_done);
    if (errors != 0) begin
      $display("xprop: FAIL, %0d errors", errors);
      $fatal(1, "unknown values after reset");
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
