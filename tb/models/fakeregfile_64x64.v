// fakeregfile_64x64 simulation model

module fakeregfile_64x64 (
  rdata_out,
  wclk,
  rclk,
  wen_in,
  ren_in,
  waddr_in,
  raddr_in,
  wdata_in,
  wmask_in
);

  output reg [63:0] rdata_out;
  input             wclk;
  input             rclk;
  input             wen_in;
  input             ren_in;
  input      [5:0]  waddr_in;
  input      [5:0]  raddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:63];

  // write the unmasked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // read the word held before this edge
  // Drive unknown data after an edge without a read, as the kit RAM models
  // do, so that no user can rely on the output holding.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 64'bx;
    end
  end

endmodule
