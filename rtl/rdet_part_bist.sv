// Partition BIST sequencing

module rdet_part_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // Partition pins
  input  logic       bist_run,
  output logic       bist_done,
  output logic [1:0] bist_fail,

  // Functional reset and macro select
  output logic       func_rst_n,
  output logic       macro_select,

  // Engine
  output logic       engine_start,
  input  logic       engine_done,
  input  logic [1:0] engine_fail
);

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    ENTER,
    TEST,
    LEAVE,
    EXIT
  } state_t;

  // Sequence points, in cycles since the hold started
  // The select drop waits for cycle 21 so that the hold lasts at least 24 cycles, which the
  // register half of the bridge needs to see an aborted run.
  localparam logic [4:0] SELECT_AT = 5'd1;
  localparam logic [4:0] START_AT = 5'd2;
  localparam logic [4:0] DROP_AT = 5'd21;

  state_t state;
  logic run_q;
  logic settled;
  logic hold_n;
  logic [4:0] count;
  logic [1:0] wait_count;
  logic stopping;
  logic dropping;

  // Register the run pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      settled <= 1'b0;
    end else begin
      run_q <= bist_run;
      settled <= 1'b1;
    end
  end

  assign stopping = !run_q && (state == TEST || (state == ENTER && count == START_AT));
  assign dropping = state == LEAVE && wait_count != 2'd0 && count >= DROP_AT;

  // Sequence the hold
  // Leave SETTLE only once run_q holds the pin, so that a core reset in a run never releases
  // the functional logic for a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      hold_n <= 1'b0;
      macro_select <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (settled && run_q) begin
            state <= ENTER;
          end else if (settled) begin
            state <= IDLE;
            hold_n <= 1'b1;
          end
        end
        IDLE: begin
          if (run_q) begin
            state <= ENTER;
            hold_n <= 1'b0;
          end
        end
        ENTER: begin
          if (count == SELECT_AT) begin
            macro_select <= 1'b1;
          end
          if (count == START_AT && run_q) begin
            state <= TEST;
            engine_start <= 1'b1;
          end else if (count == START_AT) begin
            state <= LEAVE;
          end
        end
        TEST: begin
          if (!run_q) begin
            state <= LEAVE;
            engine_start <= 1'b0;
          end
        end
        LEAVE: begin
          if (dropping) begin
            state <= EXIT;
            macro_select <= 1'b0;
          end
        end
        default: begin
          if (wait_count == 2'd1) begin
            state <= IDLE;
            hold_n <= 1'b1;
          end
        end
      endcase
    end
  end

  // Count the hold and the steps at its end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (state == IDLE || state == SETTLE) begin
      count <= '0;
    end else if (count != 5'd31) begin
      count <= count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (stopping || dropping) begin
      wait_count <= '0;
    end else if (wait_count != 2'd3) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  // Report the result while the run is requested
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= run_q && state == TEST && engine_done;
      bist_fail <= run_q && state == TEST ? engine_fail : 2'b00;
    end
  end

  // Pass the core reset alone in test mode
  // The hold flop carries scan data in shift, which would otherwise reset the functional logic.
  assign func_rst_n = hold_n || (test_mode && rst_n);

endmodule
