// 32x46 register file with the BIST port multiplexed in front
module regfile_32x46_wrap (
  input  logic        clk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic [4:0]  bist_waddr,
  input  logic [45:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [4:0]  bist_raddr,
  output logic [45:0] rdata
);

  logic        macro_wen;
  logic [4:0]  macro_waddr;
  logic [45:0] macro_wdata;
  logic        macro_ren;
  logic [4:0]  macro_raddr;

  assign macro_wen = bist_sel ? bist_wen : wen;
  assign macro_waddr = bist_sel ? bist_waddr : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;
  assign macro_ren = bist_sel ? bist_ren : ren;
  assign macro_raddr = bist_sel ? bist_raddr : raddr;

  fakeregfile_32x46 u_macro (
    .wclk(clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata)
  );

endmodule
