// Two-port SRAM core with a stuck cell

`ifndef STUCK_ADDR
`define STUCK_ADDR 37
`endif
`ifndef STUCK_BIT
`define STUCK_BIT 5
`endif
`ifndef STUCK_VALUE
`define STUCK_VALUE 1'b1
`endif

module stuck_cell_2p #(
  parameter P_DATA_WIDTH = 32,
  parameter P_ADDR_WIDTH = 8
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    B_CLK,
  input  wire                    B_MEN,
  input  wire                    B_WEN,
  input  wire                    B_REN,
  input  wire [P_ADDR_WIDTH-1:0] B_ADDR,
  input  wire [P_DATA_WIDTH-1:0] B_DIN,
  input  wire                    B_DLY,
  output wire [P_DATA_WIDTH-1:0] B_DOUT,
  input  wire [P_DATA_WIDTH-1:0] B_BM,
  input  wire                    B_BIST_CLK,
  input  wire                    B_BIST_EN,
  input  wire                    B_BIST_MEN,
  input  wire                    B_BIST_WEN,
  input  wire                    B_BIST_REN,
  input  wire [P_ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] B_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] B_BIST_BM
);

  wire [P_DATA_WIDTH-1:0] stuck_mask;
  wire [P_DATA_WIDTH-1:0] stuck_value;
  wire [P_DATA_WIDTH-1:0] a_core_dout;
  wire [P_DATA_WIDTH-1:0] b_core_dout;
  wire [P_ADDR_WIDTH-1:0] a_addr;
  wire [P_ADDR_WIDTH-1:0] b_addr;
  wire                    a_read;
  wire                    b_read;
  reg                     a_stuck_read;
  reg                     b_stuck_read;

  // Kit model
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(P_DATA_WIDTH),
    .P_ADDR_WIDTH(P_ADDR_WIDTH)
  ) u_core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
    .A_DLY(A_DLY), .A_DIN(A_DIN), .A_DOUT(a_core_dout), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR),
    .B_DLY(B_DLY), .B_DIN(B_DIN), .B_DOUT(b_core_dout), .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN), .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN), .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
  );

  assign stuck_mask = {{(P_DATA_WIDTH-1){1'b0}}, 1'b1} << `STUCK_BIT;
  assign stuck_value = {{(P_DATA_WIDTH-1){1'b0}}, `STUCK_VALUE} << `STUCK_BIT;

  // Note a read of the stuck word on port A
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_read = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;

  initial a_stuck_read = 1'b0;

  always @(posedge A_CLK) begin
    if (a_read) begin
      a_stuck_read <= a_addr == `STUCK_ADDR;
    end
  end

  assign A_DOUT = a_stuck_read ? a_core_dout & ~stuck_mask | stuck_value : a_core_dout;

  // Note a read of the stuck word on port B
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_read = B_BIST_EN ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN;

  initial b_stuck_read = 1'b0;

  always @(posedge B_CLK) begin
    if (b_read) begin
      b_stuck_read <= b_addr == `STUCK_ADDR;
    end
  end

  assign B_DOUT = b_stuck_read ? b_core_dout & ~stuck_mask | stuck_value : b_core_dout;

endmodule
