// Memory BIST engine

module rdet_mbist #(
  parameter int WORDS0 = 512,
  parameter int BITS0 = 64,
  parameter int WORDS1 = 256,
  parameter int BITS1 = 32,
  parameter bit TWO_PORT1 = 1'b1,
  localparam int AW0 = $clog2(WORDS0),
  localparam int AW1 = $clog2(WORDS1)
) (
  input  logic             clk,
  input  logic             rst_n,

  // Control and status
  input  logic             start,
  output logic             done,
  output logic [1:0]       fail,

  // Memory 0
  output logic             mem0_access,
  output logic             mem0_write,
  output logic [AW0-1:0]   mem0_addr,
  output logic [BITS0-1:0] mem0_wdata,
  output logic [BITS0-1:0] mem0_mask,
  input  logic [BITS0-1:0] mem0_rdata,

  // Memory 1, port A
  output logic             mem1_a_access,
  output logic             mem1_a_write,
  output logic [AW1-1:0]   mem1_a_addr,
  output logic [BITS1-1:0] mem1_a_wdata,
  output logic [BITS1-1:0] mem1_a_mask,
  input  logic [BITS1-1:0] mem1_a_rdata,

  // Memory 1, port B
  output logic             mem1_b_access,
  output logic             mem1_b_write,
  output logic [AW1-1:0]   mem1_b_addr,
  output logic [BITS1-1:0] mem1_b_wdata,
  output logic [BITS1-1:0] mem1_b_mask,
  input  logic [BITS1-1:0] mem1_b_rdata
);

  localparam int AW = AW0 > AW1 ? AW0 : AW1;
  localparam int BITS = BITS0 > BITS1 ? BITS0 : BITS1;
  localparam logic [AW-1:0] LAST0 = AW'(WORDS0 - 1);
  localparam logic [AW-1:0] LAST1 = AW'(WORDS1 - 1);
  localparam logic [1:0] LAST_TARGET = TWO_PORT1 ? 2'd2 : 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] target;
    logic       checkerboard;
    logic       addr0;
    logic       invert;
    logic       alternate;
  } check_t;

  state_t state;
  logic [1:0] target;
  logic [3:0] phase;
  logic [AW-1:0] addr;
  logic step;
  logic active;

  logic has_read;
  logic has_write;
  logic down;
  logic read_invert;
  logic write_invert;
  logic read_alternate;
  logic mask_even;
  logic mask_odd;
  logic checkerboard;

  logic reading;
  logic writing;
  logic [AW-1:0] last;
  logic address_end;
  logic element_end;
  logic phase_end;
  logic [AW-1:0] next_start;
  logic next_down;

  logic data_even;
  logic data_odd;
  logic [BITS-1:0] wdata;
  logic [BITS-1:0] mask;
  logic write_b;
  logic read_b;

  check_t issue;
  check_t check;
  logic [BITS0-1:0] rdata0_q;
  logic [BITS1-1:0] rdata1a_q;
  logic [BITS1-1:0] rdata1b_q;
  logic [BITS-1:0] observed;
  logic [BITS-1:0] expected;
  logic expected_even;
  logic expected_odd;
  logic mismatch;

  // Element table
  // Phases 0 to 5 are March C- on a solid background, 6 to 11 the same on a checkerboard, and
  // 12 to 15 the bit-mask pass on the checkerboard that the march leaves behind.
  always_comb begin
    has_read = 1'b0;
    has_write = 1'b0;
    down = 1'b0;
    read_invert = 1'b0;
    write_invert = 1'b0;
    read_alternate = 1'b0;
    mask_even = 1'b1;
    mask_odd = 1'b1;
    checkerboard = phase >= 4'd6;
    case (phase)
      4'd0, 4'd6: begin
        has_write = 1'b1;
      end
      4'd1, 4'd7: begin
        has_read = 1'b1;
        has_write = 1'b1;
        write_invert = 1'b1;
      end
      4'd2, 4'd8: begin
        has_read = 1'b1;
        has_write = 1'b1;
        read_invert = 1'b1;
      end
      4'd3, 4'd9: begin
        has_read = 1'b1;
        has_write = 1'b1;
        down = 1'b1;
        write_invert = 1'b1;
      end
      4'd4, 4'd10: begin
        has_read = 1'b1;
        has_write = 1'b1;
        down = 1'b1;
        read_invert = 1'b1;
      end
      4'd5, 4'd11: begin
        has_read = 1'b1;
      end
      4'd12: begin
        has_write = 1'b1;
        write_invert = 1'b1;
        mask_odd = 1'b0;
      end
      4'd13: begin
        has_read = 1'b1;
        read_alternate = 1'b1;
      end
      4'd14: begin
        has_write = 1'b1;
        write_invert = 1'b1;
        mask_even = 1'b0;
      end
      default: begin
        has_read = 1'b1;
        read_invert = 1'b1;
      end
    endcase
  end

  // Walk targets, phases and addresses
  assign active = state == RUN && start;
  assign reading = has_read && !step;
  assign writing = !reading;
  assign last = target == 2'd0 ? LAST0 : LAST1;
  assign address_end = down ? addr == '0 : addr == last;
  assign element_end = address_end && !(has_read && has_write && !step);
  assign phase_end = element_end && phase == 4'd15;
  assign next_down = phase == 4'd2 || phase == 4'd3 || phase == 4'd8 || phase == 4'd9;
  assign next_start = next_down ? last : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!start) begin
      state <= IDLE;
    end else if (state == IDLE) begin
      state <= RUN;
    end else if (state == RUN && phase_end && target == LAST_TARGET) begin
      state <= DRAIN;
    end else if (state == DRAIN && !issue.valid && !check.valid) begin
      state <= FINISHED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
      phase <= '0;
      addr <= '0;
      step <= 1'b0;
    end else if (state == IDLE) begin
      target <= '0;
      phase <= '0;
      addr <= '0;
      step <= 1'b0;
    end else if (active) begin
      step <= has_read && has_write && !step;
      if (element_end) begin
        addr <= next_start;
        phase <= phase + 4'd1;
        if (phase_end) begin
          target <= target + 2'd1;
        end
      end else if (step || !(has_read && has_write)) begin
        addr <= down ? addr - 1'b1 : addr + 1'b1;
      end
    end
  end

  // Form the pattern
  // Even and odd bits each take one value, so every data and mask word is two signals wide.
  assign data_even = (checkerboard && !addr[0]) ^ (reading ? read_invert : write_invert) ^ read_alternate;
  assign data_odd = (checkerboard && addr[0]) ^ (reading ? read_invert : write_invert);
  assign wdata = {(BITS / 2){data_odd, data_even}};
  assign mask = {(BITS / 2){mask_odd, mask_even}};

  // Drive the ports
  // Target 0 is memory 0. Target 1 writes memory 1 on port B (port A for a single-port memory)
  // and reads it on port A, and target 2 writes on port A and reads on port B.
  assign write_b = TWO_PORT1 && target == 2'd1;
  assign read_b = target == 2'd2;

  assign mem0_access = active && target == 2'd0;
  assign mem0_write = writing;
  assign mem0_addr = addr[AW0-1:0];
  assign mem0_wdata = wdata[BITS0-1:0];
  assign mem0_mask = mask[BITS0-1:0];

  assign mem1_a_access = active && target != 2'd0 && (reading ? !read_b : !write_b);
  assign mem1_a_write = writing;
  assign mem1_a_addr = addr[AW1-1:0];
  assign mem1_a_wdata = wdata[BITS1-1:0];
  assign mem1_a_mask = mask[BITS1-1:0];

  assign mem1_b_access = active && (reading ? read_b : write_b);
  assign mem1_b_write = writing;
  assign mem1_b_addr = addr[AW1-1:0];
  assign mem1_b_wdata = wdata[BITS1-1:0];
  assign mem1_b_mask = mask[BITS1-1:0];

  // Follow each read to its compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
      check <= '0;
    end else begin
      issue.valid <= active && reading;
      issue.target <= target;
      issue.checkerboard <= checkerboard;
      issue.addr0 <= addr[0];
      issue.invert <= read_invert;
      issue.alternate <= read_alternate;
      check <= issue;
    end
  end

  // Register the read data straight from the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata0_q <= '0;
    end else if (issue.valid && issue.target == 2'd0) begin
      rdata0_q <= mem0_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata1a_q <= '0;
    end else if (issue.valid && issue.target == 2'd1) begin
      rdata1a_q <= mem1_a_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata1b_q <= '0;
    end else if (issue.valid && issue.target == 2'd2) begin
      rdata1b_q <= mem1_b_rdata;
    end
  end

  // Compare
  always_comb begin
    case (check.target)
      2'd0: observed = BITS'(rdata0_q);
      2'd1: observed = BITS'(rdata1a_q);
      default: observed = BITS'(rdata1b_q);
    endcase
  end

  assign expected_even = (check.checkerboard && !check.addr0) ^ check.invert ^ check.alternate;
  assign expected_odd = (check.checkerboard && check.addr0) ^ check.invert;
  assign expected = {(BITS / 2){expected_odd, expected_even}};
  assign mismatch = check.target == 2'd0 ? observed[BITS0-1:0] != expected[BITS0-1:0] : observed[BITS1-1:0] != expected[BITS1-1:0];

  // Keep the fail bits until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start) begin
      fail <= '0;
    end else if (check.valid && mismatch) begin
      fail[check.target != 2'd0] <= 1'b1;
    end
  end

  assign done = state == FINISHED;

endmodule
