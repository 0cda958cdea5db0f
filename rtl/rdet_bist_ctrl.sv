// Memory BIST control

module rdet_bist_ctrl
  import rdet_pkg::*;
(
  // Core clock and synchronized core reset
  input  logic                            clk_core,
  input  logic                            rst_core_n,

  // Scan test mode
  input  logic                            test_mode,

  // TAP clock and synchronized TAP reset
  input  logic                            tck,
  input  logic                            trst_n,

  // MBIST_CTRL and MBIST_STATUS, on tck
  input  logic                            run,
  input  logic [PARTITIONS:0]             select,
  output logic                            status_done,
  output logic [2*PARTITIONS+1:0]         status_fail,

  // Functional resets
  output logic                            func_rst_n,
  output logic [PARTITIONS-1:0]           part_rst_n,
  output logic                            active,

  // Top engine and macros
  output logic                            macro_select,
  output logic                            engine_start,
  input  logic                            engine_done,
  input  logic [1:0]                      engine_fail,

  // Partition engines
  output logic [PARTITIONS-1:0]           part_run,
  input  logic [PARTITIONS-1:0]           part_done,
  input  logic [PARTITIONS-1:0][1:0]      part_fail
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    ENTER,
    TEST,
    LEAVE,
    EXIT
  } state_t;

  // Sequence points, in core cycles
  // The hold lasts at least 24 cycles, even when the run is aborted at once, so that the register
  // half of the bridge, on the 40 ns clock, sees it.
  localparam logic [4:0] SETTLE_AT = 5'd3;
  localparam logic [4:0] SELECT_AT = 5'd1;
  localparam logic [4:0] START_AT = 5'd3;
  localparam logic [4:0] DROP_AT = 5'd21;
  localparam logic [4:0] RELEASE_AT = 5'd1;

  state_t state;
  state_t state_next;
  logic [4:0] count;
  logic run_sync;
  logic run_seen;
  logic [PARTITIONS:0] select_sync;
  logic [PARTITIONS:0] selected;
  logic [PARTITIONS-1:0] part_selected_next;
  logic entering;
  logic holding;
  logic [1:0] start_history;
  logic engines_quiet;
  logic [PARTITIONS-1:0] part_done_q;
  logic [PARTITIONS-1:0][1:0] part_fail_q;
  logic finished;
  logic done_q;
  logic [2*PARTITIONS+1:0] fail_q;
  logic [PARTITIONS:0] engines_done;
  logic [2*PARTITIONS+1:0] fail_mask;
  logic func_hold_n;
  logic [PARTITIONS-1:0] part_hold_n;

  // Synchronize the run and select bits
  // The select bits change at the same tck edge as run or earlier, so one more stage on run lets
  // them settle before they are taken.
  rdet_sync u_run_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(run),
    .q(run_sync)
  );

  for (genvar i = 0; i <= PARTITIONS; i++) begin : g_select_sync
    rdet_sync u_sync (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(select[i]),
      .q(select_sync[i])
    );
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run_sync;
    end
  end

  // Sequence the hold
  // After a core reset the hold stays on until the run bit has passed its synchronizer, so that a run
  // still set restarts its engines without a short release of the functional reset.
  always_comb begin
    state_next = state;
    case (state)
      SETTLE: if (count == SETTLE_AT) state_next = state_t'(run_seen ? ENTER : IDLE);
      IDLE:   if (run_seen) state_next = ENTER;
      ENTER:  if (count == START_AT) state_next = TEST;
      TEST:   if (!run_seen) state_next = LEAVE;
      LEAVE:  if (count >= DROP_AT && engines_quiet) state_next = EXIT;
      EXIT:   if (count == RELEASE_AT) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  assign entering = state_next == ENTER && state != ENTER;
  assign holding = state_next == ENTER || state_next == TEST || state_next == LEAVE || state_next == EXIT;
  assign part_selected_next = entering ? select_sync[PARTITIONS:1] : selected[PARTITIONS:1];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= SETTLE;
    end else begin
      state <= state_next;
    end
  end

  // Count cycles in the hold, restarting at its entry and exit
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count <= '0;
    end else if (entering || (state_next == EXIT && state != EXIT)) begin
      count <= '0;
    end else if (count != 5'd31) begin
      count <= count + 5'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      selected <= '0;
    end else if (entering) begin
      selected <= select_sync;
    end
  end

  // Functional resets
  // A selected partition stays out of this reset and holds its own logic from bist_run.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      func_hold_n <= 1'b0;
      part_hold_n <= '0;
      active <= 1'b0;
    end else begin
      func_hold_n <= state_next == IDLE;
      part_hold_n <= {PARTITIONS{state_next == IDLE}} | ({PARTITIONS{holding}} & part_selected_next);
      active <= holding;
    end
  end

  // Bypass the hold flops in test mode
  // They are scan flops, so in test mode both levels follow rst_core_n, which the core reset
  // synchronizer then passes straight from the pin.
  assign func_rst_n = test_mode ? rst_core_n : func_hold_n;
  assign part_rst_n = test_mode ? {PARTITIONS{rst_core_n}} : part_hold_n;

  // Raise the macros' select two cycles into the hold and drop it two cycles before the end
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      macro_select <= 1'b0;
    end else if (state == ENTER && count == SELECT_AT) begin
      macro_select <= selected[0];
    end else if (state_next == EXIT) begin
      macro_select <= 1'b0;
    end
  end

  // Start the engines
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_start <= 1'b0;
      part_run <= '0;
    end else begin
      engine_start <= state_next == TEST && selected[0];
      part_run <= {PARTITIONS{state_next == ENTER || state_next == TEST}} & part_selected_next;
    end
  end

  // Wait for the top engine to stop before the select falls
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[0], engine_start};
    end
  end

  assign engines_quiet = !engine_start && start_history == '0;

  // Register the partitions' status pins
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      part_done_q <= '0;
      part_fail_q <= '0;
    end else begin
      part_done_q <= part_done;
      part_fail_q <= part_fail;
    end
  end

  // Collect the status
  // Done rises one cycle after the fail bits are final, so the TAP side never takes a done with
  // fail bits still on their way.
  assign engines_done = {part_done_q, engine_done} & selected;

  always_comb begin
    for (int i = 0; i <= PARTITIONS; i++) begin
      fail_mask[2*i +: 2] = {2{selected[i]}};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fail_q <= '0;
    end else if (entering) begin
      fail_q <= '0;
    end else if (state == TEST) begin
      fail_q <= {part_fail_q, engine_fail} & fail_mask;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      finished <= 1'b0;
      done_q <= 1'b0;
    end else begin
      finished <= state == TEST && engines_done == selected;
      done_q <= state == TEST && finished;
    end
  end

  // Synchronize the status into tck
  rdet_sync u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(done_q),
    .q(status_done)
  );

  for (genvar i = 0; i < 2 * PARTITIONS + 2; i++) begin : g_fail_sync
    rdet_sync u_sync (
      .clk(tck),
      .rst_n(trst_n),
      .d(fail_q[i]),
      .q(status_fail[i])
    );
  end

endmodule
