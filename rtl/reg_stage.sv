// Register bus stage

module reg_stage
  import llr_pkg::*;
#(
  parameter int RDATA_W = 20
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [NUM_MEMBERS-1:0]   west_req,
  input  logic                     west_write,
  input  logic [3:0]               west_addr,
  input  logic [31:0]              west_wdata,
  input  logic [NUM_MEMBERS-1:0]   west_retire,
  input  logic                     west_bist_start,
  output logic                     west_ack,
  output logic [RDATA_W-1:0] west_rdata,
  output logic [8*NUM_MEMBERS-1:0] west_bist_status,
  output logic [NUM_MEMBERS-1:0]   east_req,
  output logic                     east_write,
  output logic [3:0]               east_addr,
  output logic [31:0]              east_wdata,
  output logic [NUM_MEMBERS-1:0]   east_retire,
  output logic                     east_bist_start,
  input  logic                     east_ack,
  input  logic [RDATA_W-1:0] east_rdata,
  input  logic [8*NUM_MEMBERS-1:0] east_bist_status,
  output logic                     reg_req,
  output logic                     reg_write,
  output logic [3:0]               reg_addr,
  output logic [31:0]              reg_wdata,
  input  logic                     reg_ack,
  input  logic [31:0]              reg_rdata,
  output logic                     reg_retire,
  output logic                     reg_bist_start,
  input  logic                     reg_bist_done,
  input  logic [6:0]               reg_bist_fail
);

  logic [NUM_MEMBERS-1:0] req_q;
  logic                   write_q;
  logic [3:0]             addr_q;
  logic [31:0]            wdata_q;
  logic [NUM_MEMBERS-1:0] retire_q;
  logic                   bist_start_q;

  // register the request on its way east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
      retire_q <= '0;
      bist_start_q <= 1'b0;
    end else begin
      req_q <= west_req;
      retire_q <= west_retire;
      bist_start_q <= west_bist_start;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= west_write;
    addr_q <= west_addr;
    wdata_q <= west_wdata;
  end

  // Serve this member from bit 0 of the select and retire vectors, and
  // shift them down for the stages further east.
  assign reg_req = req_q[0];
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;
  assign reg_retire = retire_q[0];
  assign reg_bist_start = bist_start_q;

  assign east_req = req_q >> 1;
  assign east_write = write_q;
  assign east_addr = addr_q;
  assign east_wdata = wdata_q;
  assign east_retire = retire_q >> 1;
  assign east_bist_start = bist_start_q;

  // Merge the replies with a plain OR. Only one access is in flight, and a
  // member drives zero read data outside its reply.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_ack <= 1'b0;
    end else begin
      west_ack <= reg_ack | east_ack;
    end
  end

  // Carry only the bits that a member's registers drive. The partition ties the rest low, and a stage register
  // fed by them alone would have no timed path.
  always_ff @(posedge clk) begin
    west_rdata <= reg_rdata[RDATA_W-1:0] | east_rdata;
  end

  // return the BIST status with this member lowest
  always_ff @(posedge clk) begin
    west_bist_status <= {east_bist_status[8*(NUM_MEMBERS-1)-1:0], reg_bist_done, reg_bist_fail};
  end

endmodule
