// 64x64 two-port register file wrapper

module regfile_64x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_re,
  input  logic [5:0]  bist_raddr
);

  logic        rf_we;
  logic [5:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic        rf_re;
  logic [5:0]  rf_raddr;

  // select the BIST or function port
  assign rf_we = bist_sel ? bist_we : we;
  assign rf_waddr = bist_sel ? bist_waddr : waddr;
  assign rf_wdata = bist_sel ? bist_wdata : wdata;
  assign rf_re = bist_sel ? bist_re : re;
  assign rf_raddr = bist_sel ? bist_raddr : raddr;

  fakeregfile_64x64 u_rf (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (rf_we),
    .waddr_in  (rf_waddr),
    .wdata_in  (rf_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (rf_re),
    .raddr_in  (rf_raddr),
    .rdata_out (rdata)
  );

endmodule
