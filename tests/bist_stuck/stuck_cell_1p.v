// Single-port SRAM core with a stuck cell

`ifndef STUCK_ADDR
`define STUCK_ADDR 37
`endif
`ifndef STUCK_BIT
`define STUCK_BIT 5
`endif
`ifndef STUCK_VALUE
`define STUCK_VALUE 1'b1
`endif

module stuck_cell_1p #(
  parameter P_DATA_WIDTH = 32,
  parameter P_ADDR_WIDTH = 9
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
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM
);

  wire [P_DATA_WIDTH-1:0] stuck_mask;
  wire [P_DATA_WIDTH-1:0] stuck_value;
  wire [P_DATA_WIDTH-1:0] a_core_dout;
  wire [P_ADDR_WIDTH-1:0] a_addr;
  wire                    a_read;
  reg                     a_stuck_read;

  // Kit model
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(P_DATA_WIDTH),
    .P_ADDR_WIDTH(P_ADDR_WIDTH)
  ) u_core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
    .A_DLY(A_DLY), .A_DIN(A_DIN), .A_DOUT(a_core_dout), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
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

endmodule
