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

  // Size the queue for the hold round trip. A hold request passes six registers (release input, rls_hold,
  // bank hold, rdat, crossbar hub and this slice's input) before the banks leave a gap at the slice.
  localparam int HOLD_DELAY = 6;
  localparam int SKID_DEPTH = HOLD_DELAY;
  localparam int ITEM_W = 1 + WORD_W + 2 + BYTES_W;

  logic                  slot_in;
  logic [HOLD_DELAY-1:0] stall_history;
  logic                  skid_empty;
  logic                  skid_push;
  logic                  skid_pop;
  logic [ITEM_W-1:0]     skid_head;
  logic [ITEM_W-1:0]     in_item;
  logic                  offer;
  logic                  offer_valid;
  logic [ITEM_W-1:0]     offer_item;
  logic                  take;
  logic [ITEM_W-1:0]     next_item;
  logic                  next_valid;
  logic                  gclk;

  // Register the lane from the hub on every edge, without a clock gate or a reset, since the lane carries
  // a word in nearly every cycle at line rate and any gate in front would end the long wire. The crossbar
  // holds its lanes invalid through the reset, and the skid logic below is reset on its own.
  logic               lane_valid;
  logic [WORD_W-1:0]  lane_data;
  logic               lane_sop;
  logic               lane_eop;
  logic [BYTES_W-1:0] lane_bytes;

  always_ff @(posedge clk) begin
    lane_valid <= in_valid;
    lane_data <= in_data;
    lane_sop <= in_sop;
    lane_eop <= in_eop;
    lane_bytes <= in_bytes;
  end

  // Keep the switch's ready away from the queue. A spare register behind the output takes the slot offered
  // in a cycle in which ready is low, and the queue and the hold request then follow the spare's flag, a
  // register, in place of the ready input. The spare is the word that the ready register adds to the round
  // trip. The flag depends on the ready history alone, so lanes with alike ready inputs stay in step.
  logic              spare_full;
  logic [ITEM_W-1:0] spare_item;
  logic              spare_gclk;

  assign take = !spare_full;

  // track stalled cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_history <= '0;
    end else begin
      stall_history <= {stall_history[HOLD_DELAY-2:0], !take};
    end
  end

  // Queue idle cycles as empty slots, so that every lane has the same delay and frames of one VC
  // leave in grant order. Only the hold gap of a stalled cycle carries no slot.
  assign slot_in = !stall_history[HOLD_DELAY-1];
  assign in_item = {lane_valid, lane_data, lane_sop, lane_eop, lane_bytes};

  // hold slots in flight
  assign skid_push = slot_in && (!take || !skid_empty);
  assign skid_pop = take && !skid_empty;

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

  // offer the next slot
  assign offer = slot_in || !skid_empty;
  assign offer_item = skid_empty ? in_item : skid_head;
  assign offer_valid = offer && offer_item[ITEM_W-1];

  // fill the spare while ready is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_full <= 1'b0;
    end else begin
      spare_full <= !swi_ready && (spare_full || offer);
    end
  end

  clock_gate u_spare_cg (
    .clk(clk),
    .en(take && offer && !swi_ready),
    .test_en(scan_en),
    .gclk(spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_item <= offer_item;
  end

  // load the output register
  assign next_item = spare_full ? spare_item : offer_item;
  assign next_valid = spare_full ? spare_item[ITEM_W-1] : offer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swi_valid <= 1'b0;
    end else if (swi_ready) begin
      swi_valid <= next_valid;
    end
  end

  clock_gate u_cg (
    .clk(clk),
    .en(swi_ready && next_valid),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // Hold the word inverted: the kit's flip-flops have only an inverting output, so the ports are then
  // driven without an inverter.
  logic [ITEM_W-2:0] swi_word_n;

  always_ff @(posedge gclk) begin
    swi_word_n <= ~next_item[ITEM_W-2:0];
  end

  assign {swi_data, swi_sop, swi_eop, swi_bytes} = ~swi_word_n;

  // Request a release hold from the spare's flag, a register next to the lane pins, so that the hold
  // crosses the die register to register.
  assign hold_request = spare_full;

endmodule
