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
  input  logic                         bus_grant,
  input  logic                         bus_valid,
  input  logic [WORD_W-1:0]            bus_data,
  input  logic                         bus_sop,
  input  logic                         bus_eop,
  input  logic [BYTES_W-1:0]           bus_bytes,
  input  logic [2:0]                   bus_origin,
  input  logic [SLOT_W-1:0]            bus_oslot,
  output logic                         bus_take,
  output logic                         bus_boundary,
  output logic                         bounce_valid,
  output logic [2:0]                   bounce_origin,
  output logic [SLOT_W-1:0]            bounce_oslot,
  input  logic                         bounce_taken,
  input  logic                         member_up,
  input  logic                         member_busok,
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

  // register member room
  logic room_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= etx_room;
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
    stamp_request_vc <= vc_in_use(swe_data[TAG_VC_LO +: VC_W]);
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
  assign bus_head = bus_grant && bus_valid && bus_sop && !dropping_q;
  assign bus_ready = bus_head && member_busok && member_up;

  // Alternate between the two sources when both can start, so that neither waits behind the other.
  assign start_new = out_load && !in_frame_q && new_ready && (!bus_ready || last_bus_q);
  assign start_bus = out_load && !in_frame_q && bus_ready && !start_new;
  assign send_new = start_new || (out_load && in_frame_q && !from_bus_q && !word_empty);
  assign send_bus = start_bus || (out_load && in_frame_q && from_bus_q && bus_valid);

  // Drop a bus frame that reaches a member that is no longer up, and return it to its origin as not sent.
  assign drop_start = bus_head && !member_up && !bounce_valid && !(in_frame_q && from_bus_q);
  assign drop_word = (drop_start || dropping_q) && bus_grant && bus_valid;

  assign word_pop = send_new;
  assign bus_take = send_bus || drop_word;

  // Tell the bus which slices reach a frame boundary in the next cycle, so that a granted frame can start at once.
  // Form the boundary for a loaded etx register ahead of the member's ready, which arrives late.
  logic start_new_loaded;
  logic start_bus_loaded;
  logic send_new_loaded;
  logic send_bus_loaded;
  logic boundary_loaded;

  assign start_new_loaded = !in_frame_q && new_ready && (!bus_ready || last_bus_q);
  assign start_bus_loaded = !in_frame_q && bus_ready && !start_new_loaded;
  assign send_new_loaded = start_new_loaded || (in_frame_q && !from_bus_q && !word_empty);
  assign send_bus_loaded = start_bus_loaded || (in_frame_q && from_bus_q && bus_valid);

  always_comb begin
    in_frame_d = in_frame_q;
    if (send_new) begin
      in_frame_d = !word_eop;
    end else if (send_bus) begin
      in_frame_d = !bus_eop;
    end
  end

  always_comb begin
    boundary_loaded = !in_frame_q;
    if (send_new_loaded) begin
      boundary_loaded = word_eop;
    end else if (send_bus_loaded) begin
      boundary_loaded = bus_eop;
    end
  end

  assign bus_boundary = out_load ? boundary_loaded : !in_frame_q;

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
        dropping_q <= !bus_eop;
      end
      if (drop_start) begin
        bounce_valid <= 1'b1;
      end else if (bounce_taken) begin
        bounce_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_start) begin
      bounce_origin <= bus_origin;
      bounce_oslot <= bus_oslot;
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
      etx_word = {bus_data, bus_sop, bus_eop, bus_bytes, bus_sop, bus_origin, bus_oslot};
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

endmodule
