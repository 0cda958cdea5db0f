// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CYCLES = 1;
  localparam real HALF_PERIOD = 25.0;

  logic tck = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic [9:0] stimulus [0:CYCLES-1];
  string stimulus_file;
  string samples_file;
  int samples;

  rdet_top dut (
    .frm_tdata('0),
    .frm_tvalid(1'b0),
    .frm_tready(),
    .rpt_tdata(),
    .rpt_tvalid(),
    .rpt_tready(1'b0),
    .clk_core(1'b0),
    .rst_core_n(1'b1),
    .clk_reg(1'b0),
    .rst_reg_n(1'b1),
    .reg_req(1'b0),
    .reg_wr(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .tck(tck),
    .trst_n(1'b1),
    .tms(1'b0),
    .tdi(1'b0),
    .tdo(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift one bit a cycle
  // The inputs change while tck is low and the outputs are sampled 1 ns before the rising edge, so a
  // chain of N flops returns bit k at sample k + N.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", samples_file)) begin
      $display("tb: FAIL +stimulus and +samples are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    if (^stimulus[CYCLES-1] === 1'bx) begin
      $display("tb: FAIL %s holds fewer than %0d cycles", stimulus_file, CYCLES);
      $finish;
    end
    samples = $fopen(samples_file, "w");
    $display("tb: shifting %0d cycles on tck, test_mode and scan_en high, resets held released", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD - 1.0);
      $fdisplay(samples, "%b", scan_out);
      #1.0 tck = 1'b1;
      #(HALF_PERIOD) tck = 1'b0;
      if ((cycle + 1) % 2500 == 0) begin
        $display("tb: cycle %0d of %0d at %0t", cycle + 1, CYCLES, $time);
      end
    end
    $fclose(samples);
    $display("tb: done");
    $finish;
  end

endmodule
