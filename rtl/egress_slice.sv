// Switch-egress lane to member transmit

module egress_slice
  import llr_pkg::*;
#(
  parameter int BUS_SLOTS = 6,
  parameter int LANE = 0,
  parameter bit RELAY = 1'b0,
  localparam int ITEM_W = WORD_W + 2 + BYTES_W + SLOT_W + 3,
  localparam int DONE_W = SLOT_W + 1,
  localparam int LANE_W = 7,
  localparam int DOWN_W = ITEM_W + DONE_W + 4 * LANE_W,
  localparam int UP_W = 4 + (SLOT_W + 5) + (SLOT_W + 4),
  localparam int SOURCE_W = WORD_W + 2 + BYTES_W + SLOT_W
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
  input  logic [DOWN_W-1:0]            hub_down,
  output logic [UP_W-1:0]              hub_up,
  output logic                         source_valid,
  output logic [SOURCE_W-1:0]          source_word,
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
  output logic                         etx_valid,
  input  logic                         etx_ready,
  output logic [WORD_W-1:0]            etx_data,
  output logic                         etx_sop,
  output logic                         etx_eop,
  output logic [BYTES_W-1:0]           etx_bytes,
  output logic                         etx_bus,
  output logic [2:0]                   etx_origin,
  output logic [SLOT_W-1:0]            etx_oslot,
  output logic                         etx_claim,
  input  logic                         etx_room,
  input  logic [VSEQ_W*NUM_VC-1:0]     stamp_next,
  output logic [VSEQ_W*NUM_VC-1:0]     etx_snext,
  input  logic [DOWN_W-1:0]            relay_down_in,
  output logic [DOWN_W-1:0]            relay_down_out,
  input  logic [3:0][UP_W-1:0]         relay_up_in,
  output logic [3:0][UP_W-1:0]         relay_up_out,
  input  logic [3:0]                   relay_valid_in,
  input  logic [3:0][SOURCE_W-1:0]     relay_word_in,
  output logic [3:0]                   relay_valid_out,
  output logic [SOURCE_W-1:0]          relay_word_out
);

  // Hold each word for the four cycles that its frame number takes to come back.
  localparam int WORD_DEPTH = 5;
  localparam int STAMP_DEPTH = 2;
  localparam int WORD_ITEM_W = WORD_W + 2 + BYTES_W;
  localparam int COUNT_W = $clog2(WORD_DEPTH + 1) + 1;

  // take this lane's fields from the replay bus
  logic [ITEM_W-1:0] bus_item;
  logic [DONE_W-1:0] done_item;
  logic              bus_valid;
  logic              done_valid;
  logic              source_open;
  logic              source_stop;
  logic              source_ready;
  logic              outcome_taken;
  logic              bounce_taken;

  assign bus_item = hub_down[DOWN_W-1 -: ITEM_W];
  assign done_item = hub_down[4*LANE_W +: DONE_W];
  assign {bus_valid, done_valid, source_open, source_stop, source_ready, outcome_taken, bounce_taken} =
    hub_down[LANE*LANE_W +: LANE_W];

  // Register member room and state as they arrive. The member may take a bus frame only while it is
  // UP and its table has room, and both levels are combined at their register.
  logic room_q;
  logic up_q;
  logic bus_allowed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
      up_q <= 1'b0;
      bus_allowed_q <= 1'b0;
    end else begin
      room_q <= etx_room;
      up_q <= member_up;
      bus_allowed_q <= member_busok && member_up;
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

  // Claim retry buffer room for each new frame as it is taken, since it may wait here for its number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      etx_claim <= 1'b0;
    end else begin
      etx_claim <= take && swe_sop;
    end
  end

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
  logic [WORD_ITEM_W-1:0]            word_head;
  logic [$clog2(WORD_DEPTH+1)-1:0]   word_count;

  spine_fifo #(
    .WIDTH(WORD_ITEM_W),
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
  logic                 bus_take;
  logic                 bus_empty;
  logic [ITEM_W-1:0]    bus_head_item;
  logic [WORD_W-1:0]    queued_data;
  logic                 queued_sop;
  logic                 queued_eop;
  logic [BYTES_W-1:0]   queued_bytes;
  logic [2:0]           queued_origin;
  logic [SLOT_W-1:0]    queued_oslot;
  logic                 queued;

  spine_fifo #(
    .WIDTH(ITEM_W),
    .DEPTH(BUS_SLOTS)
  ) u_bus (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(bus_valid),
    .push_data(bus_item),
    .pop(bus_take),
    .head_data(bus_head_item),
    .empty(bus_empty),
    .count()
  );

  assign {queued_data, queued_sop, queued_eop, queued_bytes, queued_oslot, queued_origin} = bus_head_item;
  assign queued = !bus_empty;

  // Choose frames at boundaries. Every choice is formed as if the etx register loads, from registers
  // alone, and the member's ready, which arrives late, only enables the result.
  logic out_load;
  logic in_frame_q;
  logic from_bus_q;
  logic last_bus_q;
  logic dropping_q;
  logic bounce_valid;
  logic new_ready;
  logic bus_ready;
  logic bus_head;
  logic start_new_loaded;
  logic start_bus_loaded;
  logic send_new_loaded;
  logic send_bus_loaded;
  logic in_frame_loaded;
  logic start_bus;
  logic send_new;
  logic send_bus;
  logic drop_start;
  logic drop_word;

  assign out_load = !etx_valid || etx_ready;
  assign new_ready = !word_empty && word_sop && number_valid;
  assign bus_head = queued && queued_sop && !dropping_q;
  assign bus_ready = bus_head && bus_allowed_q;

  // Alternate between the two sources when both can start, so that neither waits behind the other.
  assign start_new_loaded = !in_frame_q && new_ready && (!bus_ready || last_bus_q);
  assign start_bus_loaded = !in_frame_q && bus_ready && !start_new_loaded;
  assign send_new_loaded = start_new_loaded || (in_frame_q && !from_bus_q && !word_empty);
  assign send_bus_loaded = start_bus_loaded || (in_frame_q && from_bus_q && queued);

  always_comb begin
    in_frame_loaded = in_frame_q;
    if (send_new_loaded) begin
      in_frame_loaded = !word_eop;
    end else if (send_bus_loaded) begin
      in_frame_loaded = !queued_eop;
    end
  end

  assign start_new = out_load && start_new_loaded;
  assign start_bus = out_load && start_bus_loaded;
  assign send_new = out_load && send_new_loaded;
  assign send_bus = out_load && send_bus_loaded;

  // Drop a bus frame that reaches a member that is no longer up, and return it to its origin as not sent.
  assign drop_start = bus_head && !up_q && !bounce_valid && !(in_frame_q && from_bus_q);
  assign drop_word = (drop_start || dropping_q) && queued;

  assign word_pop = send_new;
  assign bus_take = send_bus || drop_word;

  // Hold the credit, the bounce and the other levels that cross to the centre inverted, so that their
  // registers keep the slice's names, by which placement holds them above the partition.
  logic credit_n;
  logic bounce_valid_n;

  assign bounce_valid = !bounce_valid_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      from_bus_q <= 1'b0;
      last_bus_q <= 1'b0;
      dropping_q <= 1'b0;
      bounce_valid_n <= 1'b1;
      credit_n <= 1'b1;
    end else begin
      if (out_load) begin
        in_frame_q <= in_frame_loaded;
      end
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
        bounce_valid_n <= 1'b0;
      end else if (bounce_taken) begin
        bounce_valid_n <= 1'b1;
      end
      credit_n <= !bus_take;
    end
  end

  logic [SLOT_W+2:0] bounce_item_n;

  always_ff @(posedge clk) begin
    if (drop_start) begin
      bounce_item_n <= ~{queued_origin, queued_oslot};
    end
  end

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
      etx_valid <= send_new_loaded || send_bus_loaded;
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
    if (send_bus_loaded) begin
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
  logic [1:0][1:0]    waiting_for;

  // Form the count for each value of the late frame start and the member's ready, and choose at the end.
  always_comb begin
    for (int started = 0; started < 2; started++) begin
      waiting_for[started] = waiting_q + 2'(started) - ((out_load && start_new_loaded) ? 2'd1 : 2'd0);
    end
  end

  assign waiting_d = waiting_for[take && swe_sop];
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
  // only at a frame boundary once a stop arrives, since the bus carries whole frames. The member's word
  // arrives late, so only these few control registers see it in its own cycle.
  logic source_active_q;
  logic source_stopping_q;
  logic source_in_frame_q;
  logic source_move;
  logic source_in_frame_d;
  logic source_closing;
  logic source_active_d;
  logic source_request_n;
  logic closed_n;
  logic source_valid_n;

  assign source_move = rpl_valid && rpl_ready;
  assign source_in_frame_d = source_move ? !rpl_eop : source_in_frame_q;
  assign source_closing = source_active_q && (source_stopping_q || source_stop) && !source_in_frame_d;
  assign source_active_d = source_open || (source_active_q && !source_closing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_active_q <= 1'b0;
      source_stopping_q <= 1'b0;
      source_in_frame_q <= 1'b0;
      source_request_n <= 1'b1;
      closed_n <= 1'b1;
      source_valid_n <= 1'b1;
      rpl_ready <= 1'b0;
    end else begin
      source_active_q <= source_active_d;
      source_stopping_q <= source_active_q && !source_closing && (source_stopping_q || source_stop);
      source_in_frame_q <= source_in_frame_d;
      source_request_n <= !rpl_valid;
      closed_n <= !source_closing;
      source_valid_n <= !source_move;
      rpl_ready <= source_ready && source_active_d;
    end
  end

  assign source_valid = !source_valid_n;

  // Register the member's word as it arrives, in every cycle in which this tap is ready. The relay
  // masks it with its valid bit before the words of the lanes are merged, so a stale word is harmless.
  // Take the slot's top bit as zero. A retry buffer names one of its 64 frames, and the partition's timing
  // view has no arc for that constant output, so a register on it would be left untimed.
  logic                source_gclk;
  logic [SOURCE_W-1:0] source_word_n;

  clock_gate u_source_cg (
    .clk(clk),
    .en(rpl_ready),
    .test_en(scan_en),
    .gclk(source_gclk)
  );

  always_ff @(posedge source_gclk) begin
    source_word_n <= ~{rpl_data, rpl_sop, rpl_eop, rpl_bytes, 1'b0, rpl_oslot[SLOT_W-2:0]};
  end

  assign source_word = ~source_word_n;

  // Hold one outcome until the centre takes it. The holder is empty whenever rpl_ret_ready is high, so
  // its fields load in every such cycle, and the late valid reaches only the valid register.
  logic outcome_move;
  logic outcome_valid_n;

  assign outcome_move = rpl_ret_valid && rpl_ret_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid_n <= 1'b1;
      rpl_ret_ready <= 1'b0;
    end else begin
      if (outcome_move) begin
        outcome_valid_n <= 1'b0;
      end else if (outcome_taken) begin
        outcome_valid_n <= 1'b1;
      end
      rpl_ret_ready <= !outcome_move && (outcome_valid_n || outcome_taken);
    end
  end

  logic [SLOT_W+3:0] outcome_item_n;

  always_ff @(posedge clk) begin
    if (rpl_ret_ready) begin
      outcome_item_n <= ~{rpl_ret_nak, rpl_ret_member, rpl_ret_oslot};
    end
  end

  // Send the member's state and the levels above to the centre.
  logic accepts_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepts_n <= 1'b1;
    end else begin
      accepts_n <= !bus_allowed_q;
    end
  end

  assign hub_up = ~{source_request_n, closed_n, credit_n, accepts_n, outcome_valid_n, outcome_item_n, bounce_valid_n, bounce_item_n};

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

  // Register outcomes on their way to the member. Each slice loads its copy only for its own outcomes,
  // so that synthesis cannot merge the eight copies into one far from most partitions.
  logic [SLOT_W:0] done_item_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_done_valid <= 1'b0;
    end else begin
      rpl_done_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      done_item_n <= ~done_item;
    end
  end

  assign {rpl_done_nak, rpl_done_oslot} = ~done_item_n;

  // Relay the bus for four lanes halfway between them and the centre, so that no path of the bus
  // crosses more than about half of the die's half. Its registers keep this slice's names and are
  // placed above its partition.
  if (RELAY) begin : g_relay
    logic [ITEM_W+DONE_W-1:0] down_item_n;
    logic [4*LANE_W-1:0]      down_lanes_n;
    logic [3:0][UP_W-1:0]     up_n;
    logic [3:0]               valid_n;
    logic [SOURCE_W-1:0]      word_n;
    logic [SOURCE_W-1:0]      merged;

    // pass the centre's word, outcome and lane controls out
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        down_lanes_n <= '1;
      end else begin
        down_lanes_n <= ~relay_down_in[4*LANE_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      down_item_n <= ~relay_down_in[DOWN_W-1:4*LANE_W];
    end

    assign relay_down_out = ~{down_item_n, down_lanes_n};

    // pass the lanes' levels and outcomes in
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_n <= '1;
        valid_n <= '1;
      end else begin
        up_n <= ~relay_up_in;
        valid_n <= ~relay_valid_in;
      end
    end

    assign relay_up_out = ~up_n;
    assign relay_valid_out = ~valid_n;

    // Merge the four taps' words. A tap's word register holds whatever its member last offered, so
    // each word is masked with its own valid bit.
    always_comb begin
      merged = '0;
      for (int lane = 0; lane < 4; lane++) begin
        merged = merged | (relay_word_in[lane] & {SOURCE_W{relay_valid_in[lane]}});
      end
    end

    always_ff @(posedge clk) begin
      word_n <= ~merged;
    end

    assign relay_word_out = ~word_n;
  end else begin : g_no_relay
    assign relay_down_out = '0;
    assign relay_up_out = '0;
    assign relay_valid_out = '0;
    assign relay_word_out = '0;
  end

endmodule
