// 256x64 single-port SRAM wrapper

module cte_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  // Register every macro input without reset, so that a reset asserted
  // at any moment leaves the memory only complete accesses at clock edges.
  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // Tie off BIST, hold every bit-mask pin high, A_DLY high as the datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(enable_q & ~write_q),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
