// Switch-egress lane to member transmit

module egress_slice
  import llr_pkg::*;
#(
  parameter int BUS_SLOTS = 4
)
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
  output logic [NUM_VC-1:0]            stamp_request,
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
  input  logic                         bounce_taken,
  input  logic                         member_up,
  input  logic                         member_busok,
  input  logic                         rpl_valid,
  output logic                         rpl_ready,
  input  logic [WORD_W-1:0]            rpl_data,
  input  logic                         rpl_sop,
  input  logic                         rpl_eop,
  input  logic [BYTES_W-1:0]           rpl_bytes,
  input  logic [SLOT_W-1:0]            rpl_oslot,
  input  logic                         rpl_free_valid,
  input  logic [VC_W-1:0]              rpl_free_vc,
  input  logic [1:0]                   rpl_free_quarter,
  output logic                         free_valid,
  output logic [VC_W-1:0]              free_vc,
  output logic [1:0]                   free_quarter,
  input  logic                         rpl_ret_valid,
  output logic                         rpl_ret_ready,
  input  logic                         rpl_ret_nak,
  input  logic [2:0]                   rpl_ret_member,
  input  logic [SLOT_W-1:0]            rpl_ret_oslot,
  output logic                         rpl_done_valid,
  output logic                         rpl_done_nak,
  output logic [SLOT_W-1:0]            rpl_done_oslot,
  input  logic                         source_open,
  input  logic                         source_stop,
  input  logic                         source_ready,
  output logic                         source_request,
  output logic                         source_closed,
  output logic                         source_valid,
  output logic [WORD_W-1:0]            source_data,
  output logic                         source_sop,
  output logic                         source_eop,
  output logic [BYTES_W-1:0]           source_bytes,
  output logic [SLOT_W-1:0]            source_oslot,
  output logic                         outcome_valid,
  output logic                         outcome_nak,
  output logic [2:0]                   outcome_member,
  output logic [SLOT_W-1:0]            outcome_oslot,
  input  logic                         outcome_taken,
  input  logic                         done_valid,
  input  logic                         done_nak,
  input  logic [SLOT_W-1:0]            done_oslot,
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
  input  logic [VSEQ_W*NUM_VC-1:0]     stamp_next,
  output logic [VSEQ_W*NUM_VC-1:0]     etx_snext
);

  // Hold each word for the four cycles that its frame number takes to come back.
  localparam int WORD_DEPTH = 5;
  localparam int STAMP_DEPTH = 2;
  localparam int ITEM_W = WORD_W + 2 + BYTES_W;
  localparam int COUNT_W = $clog2(WORD_DEPTH + 1) + 1;

  // register member room and state
  logic room_q;
  logic up_q;
  logic busok_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
      up_q <= 1'b0;
      busok_q <= 1'b0;
    end else begin
      room_q <= etx_room;
      up_q <= member_up;
      busok_q <= member_busok;
    end
  end

  logic take;

  assign take = swe_valid && swe_ready;

  // Request a number with one bit per VC, decoded here so that the stamper ranks the requests straight
  // from its input register. Hold the request inverted, as the etx word, so that it keeps the slice's name.
  logic [NUM_VC-1:0] request_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_n <= '1;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        request_n[v] <= !(take && swe_sop && vc_in_use(swe_data[TAG_VC_LO +: VC_W]) == VC_W'(v));
      end
    end
  end

  assign stamp_request = ~request_n;

  // register returned numbers above the partition
  logic              ack_q;
  logic [VSEQ_W-1:0] vseq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= stamp_ack;
    end
  end

  always_ff @(posedge clk) begin
    vseq_q <= stamp_vseq;
  end

  // queue returned numbers
  logic              stamp_empty;
  logic [VSEQ_W-1:0] stamp_head;
  logic              stamp_push;
  logic              stamp_pop;
  logic              number_valid;
  logic [VSEQ_W-1:0] number;
  logic              start_new;

  assign number_valid = !stamp_empty || ack_q;
  assign number = stamp_empty ? vseq_q : stamp_head;
  assign stamp_push = ack_q && !(stamp_empty && start_new);
  assign stamp_pop = start_new && !stamp_empty;

  spine_fifo #(
    .WIDTH(VSEQ_W),
    .DEPTH(STAMP_DEPTH)
  ) u_stamps (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stamp_push),
    .push_data(vseq_q),
    .pop(stamp_pop),
    .head_data(stamp_head),
    .empty(stamp_empty),
    .count()
  );

  // queue switch-egress words
  logic                              word_pop;
  logic                              word_empty;
  logic [ITEM_W-1:0]                 word_head;
  logic [$clog2(WORD_DEPTH+1)-1:0]   word_count;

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

  logic [WORD_W-1:0]  word_data;
  logic               word_sop;
  logic               word_eop;
  logic [BYTES_W-1:0] word_bytes;

  assign {word_data, word_sop, word_eop, word_bytes} = word_head;

  // Queue the bus words sent to this slice. The bus sends a word only against a credit, so the queue
  // never overflows, and each word that leaves returns its credit.
  localparam int BUS_W = WORD_W + 2 + BYTES_W + 3 + SLOT_W;

  logic                 bus_take;
  logic                 bus_empty;
  logic [BUS_W-1:0]     bus_head_item;
  logic [WORD_W-1:0]    queued_data;
  logic                 queued_sop;
  logic                 queued_eop;
  logic [BYTES_W-1:0]   queued_bytes;
  logic [2:0]           queued_origin;
  logic [SLOT_W-1:0]    queued_oslot;
  logic                 queued;

  spine_fifo #(
    .WIDTH(BUS_W),
    .DEPTH(BUS_SLOTS)
  ) u_bus (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(bus_valid),
    .push_data({bus_data, bus_sop, bus_eop, bus_bytes, bus_origin, bus_oslot}),
    .pop(bus_take),
    .head_data(bus_head_item),
    .empty(bus_empty),
    .count()
  );

  assign {queued_data, queued_sop, queued_eop, queued_bytes, queued_origin, queued_oslot} = bus_head_item;
  assign queued = !bus_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_credit <= 1'b0;
    end else begin
      bus_credit <= bus_take;
    end
  end

  // choose frames at boundaries
  logic out_load;
  logic in_frame_q;
  logic in_frame_d;
  logic from_bus_q;
  logic last_bus_q;
  logic dropping_q;
  logic new_ready;
  logic bus_ready;
  logic bus_head;
  logic start_bus;
  logic send_new;
  logic send_bus;
  logic drop_start;
  logic drop_word;

  assign out_load = !etx_valid || etx_ready;
  assign new_ready = !word_empty && word_sop && number_valid;
  assign bus_head = queued && queued_sop && !dropping_q;
  assign bus_ready = bus_head && busok_q && up_q;

  // Alternate between the two sources when both can start, so that neither waits behind the other.
  assign start_new = out_load && !in_frame_q && new_ready && (!bus_ready || last_bus_q);
  assign start_bus = out_load && !in_frame_q && bus_ready && !start_new;
  assign send_new = start_new || (out_load && in_frame_q && !from_bus_q && !word_empty);
  assign send_bus = start_bus || (out_load && in_frame_q && from_bus_q && queued);

  // Drop a bus frame that reaches a member that is no longer up, and return it to its origin as not sent.
  assign drop_start = bus_head && !up_q && !bounce_valid && !(in_frame_q && from_bus_q);
  assign drop_word = (drop_start || dropping_q) && queued;

  assign word_pop = send_new;
  assign bus_take = send_bus || drop_word;

  // Form the start of a new frame for a loaded etx register ahead of the member's ready, which arrives late.
  logic start_new_loaded;
  logic send_new_loaded;

  assign start_new_loaded = !in_frame_q && new_ready && (!bus_ready || last_bus_q);
  assign send_new_loaded = start_new_loaded || (in_frame_q && !from_bus_q && !word_empty);

  always_comb begin
    in_frame_d = in_frame_q;
    if (send_new) begin
      in_frame_d = !word_eop;
    end else if (send_bus) begin
      in_frame_d = !queued_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      from_bus_q <= 1'b0;
      last_bus_q <= 1'b0;
      dropping_q <= 1'b0;
      bounce_valid <= 1'b0;
    end else begin
      in_frame_q <= in_frame_d;
      if (start_new) begin
        from_bus_q <= 1'b0;
        last_bus_q <= 1'b0;
      end else if (start_bus) begin
        from_bus_q <= 1'b1;
        last_bus_q <= 1'b1;
      end
      if (drop_word) begin
        dropping_q <= !queued_eop;
      end
      if (drop_start) begin
        bounce_valid <= 1'b1;
      end else if (bounce_taken) begin
        bounce_valid <= 1'b0;
      end
    end
  end

  logic [SLOT_W+2:0] bounce_item_n;

  always_ff @(posedge clk) begin
    if (drop_start) begin
      bounce_item_n <= ~{queued_origin, queued_oslot};
    end
  end

  assign {bounce_origin, bounce_oslot} = ~bounce_item_n;

  // load the etx register
  logic              etx_gclk;
  logic [WORD_W-1:0] stamped_data;

  always_comb begin
    stamped_data = word_data;
    if (word_sop) begin
      stamped_data[TAG_VC_LO +: VC_W] = vc_in_use(word_data[TAG_VC_LO +: VC_W]);
      stamped_data[TAG_VSEQ_LO +: VSEQ_W] = number;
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

  // Hold the etx word inverted: the kit's flip-flops have only an inverting output, so the partition
  // pins are then driven without an inverter.
  localparam int ETX_W = WORD_W + 3 + BYTES_W + 3 + SLOT_W;

  logic [ETX_W-1:0] etx_word;
  logic [ETX_W-1:0] etx_word_n;

  always_comb begin
    if (send_bus) begin
      etx_word = {queued_data, queued_sop, queued_eop, queued_bytes, queued_sop, queued_origin, queued_oslot};
    end else begin
      etx_word = {stamped_data, word_sop, word_eop, word_bytes, 1'b0, 3'b000, SLOT_W'(0)};
    end
  end

  always_ff @(posedge etx_gclk) begin
    etx_word_n <= ~etx_word;
  end

  assign {etx_data, etx_sop, etx_eop, etx_bytes, etx_bus, etx_origin, etx_oslot} = ~etx_word_n;

  // Register the stamper's next numbers above the partition, on their way to its SYNC payloads. Every
  // slice keeps its own copy, because synthesis would merge the eight.
  (* keep *)
  always_ff @(posedge clk) begin
    etx_snext <= stamp_next;
  end

  // compute switch-egress ready
  logic [1:0]         waiting_q;
  logic [1:0]         waiting_d;
  logic               open_q;
  logic               open_d;

  assign waiting_d = waiting_q + ((take && swe_sop) ? 2'd1 : 2'd0) - (start_new ? 2'd1 : 2'd0);
  assign open_d = take ? !swe_eop : open_q;

  // Accept a new frame only while the member has room and fewer than two frames wait for their numbers.
  // Form the answer for every value of the late inputs (the switch's valid and frame marks, the member's
  // ready) from the registers first, and choose at the end.
  logic ready_d;

  always_comb begin
    logic [1:0][3:0] ready_for;

    for (int load = 0; load < 2; load++) begin
      logic               pop;
      logic               start;
      logic [COUNT_W-1:0] count_kept;
      logic [COUNT_W-1:0] count_taken;
      logic [1:0]         waiting_kept;
      logic [1:0]         waiting_taken;

      pop = (load == 1) && send_new_loaded;
      start = (load == 1) && start_new_loaded;
      count_kept = COUNT_W'(word_count) - COUNT_W'(pop);
      count_taken = COUNT_W'(word_count) + 1'b1 - COUNT_W'(pop);
      waiting_kept = waiting_q - (start ? 2'd1 : 2'd0);
      waiting_taken = waiting_q + 2'd1 - (start ? 2'd1 : 2'd0);

      // no word taken, a last word, a last word that is also a first word, any other word
      ready_for[load][0] = (count_kept < COUNT_W'(WORD_DEPTH)) && (open_q || (room_q && waiting_kept < 2'(STAMP_DEPTH)));
      ready_for[load][1] = (count_taken < COUNT_W'(WORD_DEPTH)) && room_q && waiting_kept < 2'(STAMP_DEPTH);
      ready_for[load][2] = (count_taken < COUNT_W'(WORD_DEPTH)) && room_q && waiting_taken < 2'(STAMP_DEPTH);
      ready_for[load][3] = count_taken < COUNT_W'(WORD_DEPTH);
    end

    if (!take) begin
      ready_d = ready_for[out_load][0];
    end else if (!swe_eop) begin
      ready_d = ready_for[out_load][3];
    end else if (!swe_sop) begin
      ready_d = ready_for[out_load][1];
    end else begin
      ready_d = ready_for[out_load][2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      open_q <= 1'b0;
      swe_ready <= 1'b0;
    end else begin
      waiting_q <= waiting_d;
      open_q <= open_d;
      swe_ready <= ready_d;
    end
  end

  // Pass the member's failover frames to the bus while the centre keeps this member open, and close
  // only at a frame boundary once a stop arrives, since the bus carries whole frames.
  logic source_active_q;
  logic source_stopping_q;
  logic source_in_frame_q;
  logic source_move;
  logic source_in_frame_d;
  logic source_closing;
  logic source_active_d;

  assign source_move = rpl_valid && rpl_ready;
  assign source_in_frame_d = source_move ? !rpl_eop : source_in_frame_q;
  assign source_closing = source_active_q && (source_stopping_q || source_stop) && !source_in_frame_d;
  assign source_active_d = source_open || (source_active_q && !source_closing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_active_q <= 1'b0;
      source_stopping_q <= 1'b0;
      source_in_frame_q <= 1'b0;
      source_request <= 1'b0;
      source_closed <= 1'b0;
      source_valid <= 1'b0;
      rpl_ready <= 1'b0;
    end else begin
      source_active_q <= source_active_d;
      source_stopping_q <= source_active_q && !source_closing && (source_stopping_q || source_stop);
      source_in_frame_q <= source_in_frame_d;
      source_request <= rpl_valid;
      source_closed <= source_closing;
      source_valid <= source_move;
      rpl_ready <= source_ready && source_active_d;
    end
  end

  // Clear the word register behind the last word and in reset, because the centre ORs the members'
  // words together. Hold it and the tap's other wide registers inverted, as the etx word, so that they
  // keep the slice's names, by which placement holds them above the partition.
  localparam int SOURCE_W = WORD_W + 2 + BYTES_W + SLOT_W;

  logic                source_gclk;
  logic [SOURCE_W-1:0] source_word_n;

  clock_gate u_source_cg (
    .clk(clk),
    .en(source_move || source_valid || !rst_n),
    .test_en(scan_en),
    .gclk(source_gclk)
  );

  always_ff @(posedge source_gclk) begin
    if (source_move && rst_n) begin
      source_word_n <= ~{rpl_data, rpl_sop, rpl_eop, rpl_bytes, rpl_oslot};
    end else begin
      source_word_n <= '1;
    end
  end

  assign {source_data, source_sop, source_eop, source_bytes, source_oslot} = ~source_word_n;

  // hold one outcome until the centre takes it
  logic outcome_move;

  assign outcome_move = rpl_ret_valid && rpl_ret_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      rpl_ret_ready <= 1'b0;
    end else begin
      if (outcome_move) begin
        outcome_valid <= 1'b1;
      end else if (outcome_taken) begin
        outcome_valid <= 1'b0;
      end
      rpl_ret_ready <= !outcome_move && (!outcome_valid || outcome_taken);
    end
  end

  logic [SLOT_W+3:0] outcome_item_n;

  always_ff @(posedge clk) begin
    if (outcome_move) begin
      outcome_item_n <= ~{rpl_ret_nak, rpl_ret_member, rpl_ret_oslot};
    end
  end

  assign {outcome_nak, outcome_member, outcome_oslot} = ~outcome_item_n;

  // pass freed frames on to the stamper
  logic [VC_W+2:0] free_item_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_item_n <= '1;
    end else begin
      free_item_n <= ~{rpl_free_valid, rpl_free_vc, rpl_free_quarter};
    end
  end

  assign {free_valid, free_vc, free_quarter} = ~free_item_n;

  // register outcomes on their way to the member
  logic [SLOT_W:0] done_item_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_done_valid <= 1'b0;
    end else begin
      rpl_done_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_item_n <= ~{done_nak, done_oslot};
  end

  assign {rpl_done_nak, rpl_done_oslot} = ~done_item_n;

endmodule
