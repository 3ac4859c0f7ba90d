// Switch-ingress lane output

module ingress_slice
  import llr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [WORD_W-1:0]  in_data,
  input  logic               in_sop,
  input  logic               in_eop,
  input  logic [BYTES_W-1:0] in_bytes,
  output logic               swi_valid,
  input  logic               swi_ready,
  output logic [WORD_W-1:0]  swi_data,
  output logic               swi_sop,
  output logic               swi_eop,
  output logic [BYTES_W-1:0] swi_bytes,
  output logic               hold_request
);

  // A falling ready reaches the crossbar output as a one-cycle gap four cycles later, so four words can still arrive.
  localparam int SKID_DEPTH = 4;
  localparam int ITEM_W = WORD_W + 2 + BYTES_W;

  logic              out_load;
  logic              skid_empty;
  logic              skid_push;
  logic              skid_pop;
  logic [ITEM_W-1:0] skid_head;
  logic [ITEM_W-1:0] in_item;
  logic [ITEM_W-1:0] next_item;
  logic              next_valid;
  logic              gclk;

  assign in_item = {in_data, in_sop, in_eop, in_bytes};

  // The output register takes a word when it is empty or its word leaves in this cycle.
  assign out_load = !swi_valid || swi_ready;

  // hold words in flight
  assign skid_push = in_valid && (!out_load || !skid_empty);
  assign skid_pop = out_load && !skid_empty;

  spine_fifo #(
    .WIDTH(ITEM_W),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(skid_push),
    .push_data(in_item),
    .pop(skid_pop),
    .head_data(skid_head),
    .empty(skid_empty),
    .count()
  );

  // load the output register
  assign next_valid = !skid_empty || in_valid;
  assign next_item = skid_empty ? in_item : skid_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swi_valid <= 1'b0;
    end else if (out_load) begin
      swi_valid <= next_valid;
    end
  end

  clock_gate u_cg (
    .clk(clk),
    .en(out_load && next_valid),
    .test_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    {swi_data, swi_sop, swi_eop, swi_bytes} <= next_item;
  end

  // Request a release hold straight from the port, since the release unit registers it.
  assign hold_request = !swi_ready;

endmodule
