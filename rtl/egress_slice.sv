// Switch-egress lane to member transmit

module egress_slice
  import llr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         swe_valid,
  output logic                         swe_ready,
  input  logic [WORD_W-1:0]            swe_data,
  input  logic                         swe_sop,
  input  logic                         swe_eop,
  input  logic [BYTES_W-1:0]           swe_bytes,
  output logic                         stamp_request,
  output logic [VC_W-1:0]              stamp_request_vc,
  input  logic                         stamp_ack,
  input  logic [VSEQ_W-1:0]            stamp_vseq,
  input  logic                         bus_valid,
  input  logic [WORD_W-1:0]            bus_data,
  input  logic                         bus_sop,
  input  logic                         bus_eop,
  input  logic [BYTES_W-1:0]           bus_bytes,
  input  logic [2:0]                   bus_origin,
  input  logic [SLOT_W-1:0]            bus_oslot,
  output logic                         bus_credit,
  output logic                         bounce_valid,
  output logic [2:0]                   bounce_origin,
  output logic [SLOT_W-1:0]            bounce_oslot,
  input  logic                         bounce_credit,
  input  logic                         member_up,
  output logic                         etx_valid,
  input  logic                         etx_ready,
  output logic [WORD_W-1:0]            etx_data,
  output logic                         etx_sop,
  output logic                         etx_eop,
  output logic [BYTES_W-1:0]           etx_bytes,
  output logic                         etx_bus,
  output logic [2:0]                   etx_origin,
  output logic [SLOT_W-1:0]            etx_oslot,
  input  logic                         etx_room,
  input  logic                         etx_busok
);

  localparam int WORD_DEPTH = 6;
  localparam int STAMP_DEPTH = 4;
  localparam int BUS_DEPTH = 4;
  localparam int ITEM_W = WORD_W + 2 + BYTES_W;
  localparam int BUS_ITEM_W = ITEM_W + 3 + SLOT_W;

  // register member status
  logic room_q;
  logic busok_q;
  logic up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
      busok_q <= 1'b0;
      up_q <= 1'b0;
    end else begin
      room_q <= etx_room;
      busok_q <= etx_busok;
      up_q <= member_up;
    end
  end

  logic take;

  assign take = swe_valid && swe_ready;

  // request numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_request <= 1'b0;
    end else begin
      stamp_request <= take && swe_sop;
    end
  end

  always_ff @(posedge clk) begin
    stamp_request_vc <= swe_data[TAG_VC_LO +: VC_W];
  end

  // queue returned numbers
  logic              stamp_empty;
  logic [VSEQ_W-1:0] stamp_head;
  logic              stamp_pop;

  spine_fifo #(
    .WIDTH(VSEQ_W),
    .DEPTH(STAMP_DEPTH)
  ) u_stamps (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stamp_ack),
    .push_data(stamp_vseq),
    .pop(stamp_pop),
    .head_data(stamp_head),
    .empty(stamp_empty),
    .count()
  );

  // queue switch-egress words
  logic                            word_pop;
  logic                            word_empty;
  logic [ITEM_W-1:0]               word_head;
  logic [$clog2(WORD_DEPTH+1)-1:0] word_count;

  spine_fifo #(
    .WIDTH(ITEM_W),
    .DEPTH(WORD_DEPTH)
  ) u_words (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(take),
    .push_data({swe_data, swe_sop, swe_eop, swe_bytes}),
    .pop(word_pop),
    .head_data(word_head),
    .empty(word_empty),
    .count(word_count)
  );

  // Take replay-bus words without a ready: the bus sends only against credits, one per free entry.
  logic                  bus_pop;
  logic                  bus_empty;
  logic [BUS_ITEM_W-1:0] bus_head;

  spine_fifo #(
    .WIDTH(BUS_ITEM_W),
    .DEPTH(BUS_DEPTH)
  ) u_bus (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(bus_valid),
    .push_data({bus_data, bus_sop, bus_eop, bus_bytes, bus_origin, bus_oslot}),
    .pop(bus_pop),
    .head_data(bus_head),
    .empty(bus_empty),
    .count()
  );

  // split head words
  logic [WORD_W-1:0]  word_data;
  logic               word_sop;
  logic               word_eop;
  logic [BYTES_W-1:0] word_bytes;
  logic [WORD_W-1:0]  bus_word_data;
  logic               bus_word_sop;
  logic               bus_word_eop;
  logic [BYTES_W-1:0] bus_word_bytes;
  logic [2:0]         bus_word_origin;
  logic [SLOT_W-1:0]  bus_word_oslot;

  assign {word_data, word_sop, word_eop, word_bytes} = word_head;
  assign {bus_word_data, bus_word_sop, bus_word_eop, bus_word_bytes, bus_word_origin, bus_word_oslot} = bus_head;

  // choose frames at boundaries
  logic out_load;
  logic in_frame_q;
  logic from_bus_q;
  logic last_bus_q;
  logic dropping_q;
  logic bounce_free_q;
  logic new_ready;
  logic bus_ready;
  logic start_new;
  logic start_bus;
  logic send_new;
  logic send_bus;
  logic drop_start;
  logic drop_word;

  assign out_load = !etx_valid || etx_ready;
  assign new_ready = !word_empty && word_sop && !stamp_empty;
  assign bus_ready = !bus_empty && bus_word_sop && !dropping_q && busok_q && up_q;

  // Alternate between the two sources when both can start, so that neither waits behind the other.
  assign start_new = out_load && !in_frame_q && new_ready && (!bus_ready || last_bus_q);
  assign start_bus = out_load && !in_frame_q && bus_ready && !start_new;
  assign send_new = start_new || (out_load && in_frame_q && !from_bus_q && !word_empty);
  assign send_bus = start_bus || (out_load && in_frame_q && from_bus_q && !bus_empty);

  // Drop a bus frame that reaches a member that is no longer up, and return it to its origin as not sent.
  assign drop_start = !bus_empty && bus_word_sop && !dropping_q && !up_q && bounce_free_q && !(in_frame_q && from_bus_q);
  assign drop_word = (drop_start || dropping_q) && !bus_empty;

  assign word_pop = send_new;
  assign stamp_pop = start_new;
  assign bus_pop = send_bus || drop_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      from_bus_q <= 1'b0;
      last_bus_q <= 1'b0;
      dropping_q <= 1'b0;
      bounce_free_q <= 1'b1;
      bounce_valid <= 1'b0;
      bus_credit <= 1'b0;
    end else begin
      if (send_new) begin
        in_frame_q <= !word_eop;
      end else if (send_bus) begin
        in_frame_q <= !bus_word_eop;
      end
      if (start_new) begin
        from_bus_q <= 1'b0;
        last_bus_q <= 1'b0;
      end else if (start_bus) begin
        from_bus_q <= 1'b1;
        last_bus_q <= 1'b1;
      end
      if (drop_word) begin
        dropping_q <= !bus_word_eop;
      end
      if (drop_start) begin
        bounce_free_q <= 1'b0;
      end else if (bounce_credit) begin
        bounce_free_q <= 1'b1;
      end
      bounce_valid <= drop_start;
      bus_credit <= bus_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_start) begin
      bounce_origin <= bus_word_origin;
      bounce_oslot <= bus_word_oslot;
    end
  end

  // load the etx register
  logic              etx_gclk;
  logic [WORD_W-1:0] stamped_data;

  always_comb begin
    stamped_data = word_data;
    if (word_sop) begin
      stamped_data[TAG_VSEQ_LO +: VSEQ_W] = stamp_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      etx_valid <= 1'b0;
    end else if (out_load) begin
      etx_valid <= send_new || send_bus;
    end
  end

  clock_gate u_etx_cg (
    .clk(clk),
    .en(send_new || send_bus),
    .test_en(scan_en),
    .gclk(etx_gclk)
  );

  always_ff @(posedge etx_gclk) begin
    if (send_bus) begin
      etx_data <= bus_word_data;
      etx_sop <= bus_word_sop;
      etx_eop <= bus_word_eop;
      etx_bytes <= bus_word_bytes;
      etx_bus <= bus_word_sop;
      etx_origin <= bus_word_origin;
      etx_oslot <= bus_word_oslot;
    end else begin
      etx_data <= stamped_data;
      etx_sop <= word_sop;
      etx_eop <= word_eop;
      etx_bytes <= word_bytes;
      etx_bus <= 1'b0;
      etx_origin <= '0;
      etx_oslot <= '0;
    end
  end

  // compute switch-egress ready
  logic [2:0] waiting_q;
  logic [2:0] waiting_d;
  logic       open_q;
  logic       open_d;
  logic [$clog2(WORD_DEPTH+1):0] count_d;

  assign waiting_d = waiting_q + ((take && swe_sop) ? 3'd1 : 3'd0) - (start_new ? 3'd1 : 3'd0);
  assign open_d = take ? !swe_eop : open_q;
  assign count_d = {1'b0, word_count} + ($clog2(WORD_DEPTH+1)+1)'(take) - ($clog2(WORD_DEPTH+1)+1)'(word_pop);

  // Accept a new frame only while the member has room and fewer than four frames wait for their numbers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      open_q <= 1'b0;
      swe_ready <= 1'b0;
    end else begin
      waiting_q <= waiting_d;
      open_q <= open_d;
      swe_ready <= (count_d < ($clog2(WORD_DEPTH+1)+1)'(WORD_DEPTH)) && (open_d || (room_q && waiting_d < 3'(STAMP_DEPTH)));
    end
  end

endmodule
