// APB3 master

module apb_master
  import llr_tb_pkg::*;
(
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int accesses = 0;
  int last_waits = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // Start on the falling edge, unless the caller is already there for an access in a given cycle.
  task automatic transfer(input bit write, input int address, input bit [31:0] wdata, output bit [31:0] rdata, output bit error, input bit at_edge = 0);
    int waits = 0;
    if (!at_edge)
      @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = 12'(address);
    pwdata = wdata;
    @(negedge pclk);
    penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    last_waits = waits;
    accesses++;
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

endmodule
