// Member transmit lane

module tx_lane
  import llr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_active,

  // frames to send
  input  logic                 etx_valid,
  output logic                 etx_ready,
  input  logic [WORD_W-1:0]    etx_data,
  input  logic                 etx_sop,
  input  logic                 etx_eop,
  input  logic [BYTES_W-1:0]   etx_bytes,
  input  logic                 etx_bus,
  input  logic [2:0]           etx_origin,
  input  logic [SLOT_W-1:0]    etx_oslot,
  input  logic [111:0]         etx_snext,

  // member transmit lane
  output logic                 mtx_valid,
  input  logic                 mtx_ready,
  output logic [WORD_W-1:0]    mtx_data,
  output logic                 mtx_sop,
  output logic                 mtx_eop,
  output logic [BYTES_W-1:0]   mtx_bytes,

  // link control
  input  logic [1:0]           link_state,
  input  logic [1:0]           msg_type,
  input  logic [MSEQ_W-1:0]    msg_mseq,
  input  logic [VC_W-1:0]      msg_vc,
  input  logic                 ctrl_due,
  input  logic                 sync_due,
  input  logic                 sync_r,
  input  logic                 sync_seen,
  output logic                 msg_taken,
  output logic                 sync_taken,
  output logic [MSEQ_W-1:0]    tx_next_mseq,
  output logic                 lane_idle,

  // retry buffer
  input  logic                 mark_due,
  input  logic                 lead_due,
  input  logic                 lead_all,
  input  logic [VC_W-1:0]      lead_vc,
  input  logic                 span_room,
  input  logic                 replay_room,
  input  logic                 all_acked,
  input  logic                 rd_valid,
  output logic                 rd_ready,
  input  logic [WORD_W-1:0]    rd_data,
  input  logic                 rd_eop,
  input  logic [BYTES_W-1:0]   rd_bytes,
  input  logic                 rd_mark,
  input  logic [SLOT_W-1:0]    rd_slot,
  output logic                 stamp_valid,
  output logic [SLOT_W-1:0]    stamp_slot,
  output logic [MSEQ_W-1:0]    stamp_mseq,
  output logic                 wr_valid,
  output logic [WORD_W-1:0]    wr_data,
  output logic                 wr_sop,
  output logic                 wr_eop,
  output logic [BYTES_W-1:0]   wr_bytes,
  output logic                 wr_sent,
  output logic [MSEQ_W-1:0]    wr_mseq,
  output logic                 etx_bus_taken,
  output logic                 bus_valid,
  output logic [2:0]           bus_origin,
  output logic [SLOT_W-1:0]    bus_oslot,
  output logic [VC_W-1:0]      bus_vc,
  output logic [MSEQ_W-1:0]    bus_mseq,

  // counters
  output logic                 cnt_tx_frames,
  output logic                 cnt_tx_replays
);

  localparam int IN_W = WORD_W + BYTES_W + 2 + 1 + 3 + SLOT_W;
  localparam int OUT_W = WORD_W + BYTES_W + 2;

  localparam logic [2:0] SRC_IDLE = 3'd0;
  localparam logic [2:0] SRC_NEW = 3'd1;
  localparam logic [2:0] SRC_RING = 3'd2;
  localparam logic [2:0] SRC_BUS = 3'd3;
  localparam logic [2:0] SRC_DROP = 3'd4;
  localparam logic [2:0] SRC_REPLAY = 3'd5;

  // Place a tag, its CRC and the SFD in the first word of a frame
  function automatic logic [WORD_W-1:0] with_tag(
    input logic [WORD_W-1:0] word,
    input logic [47:0]       tag,
    input logic [7:0]        crc
  );
    logic [WORD_W-1:0] result;
    result = word;
    result[47:0] = tag;
    result[55:48] = crc;
    result[63:56] = SFD;
    return result;
  endfunction

  logic                 in_valid;
  logic                 in_take;
  logic [IN_W-1:0]      in_word;
  logic [WORD_W-1:0]    e_data;
  logic                 e_sop;
  logic                 e_eop;
  logic [BYTES_W-1:0]   e_bytes;
  logic                 e_bus;
  logic [2:0]           e_origin;
  logic [SLOT_W-1:0]    e_oslot;

  logic                 push;
  logic                 push_ready;
  logic                 push_sop;
  logic                 push_eop;
  logic [BYTES_W-1:0]   push_bytes;

  logic [2:0]           cur_source;
  logic [2:0]           source;
  logic [2:0]           source_next;
  logic                 mtx_open;
  logic                 close_due;
  logic                 start_ok;
  logic                 is_up;
  logic                 is_sync;
  logic [MSEQ_W-1:0]    next_mseq;
  logic                 take_mseq;
  logic                 first_new;
  logic                 first_bus;
  logic                 first_replay;
  logic                 first_msg;
  logic                 push_sync;
  logic                 new_last;
  logic                 mark_all_last;
  logic                 mseq_taken;
  logic                 bus_go;
  logic                 bus_waits;
  logic                 bus_lead;
  logic [111:0]         snext;

  logic [WORD_W-1:0]    sync_payload;
  logic [WORD_W-1:0]    mark_payload;
  logic [WORD_W-1:0]    push_word;
  logic                 word_e;
  logic                 word_rd;
  logic                 word_sync;
  logic                 word_mark;
  logic                 word_replay;
  logic                 word_new;
  logic                 word_ctrl;

  // register etx inputs
  skid_buffer #(
    .WIDTH (IN_W)
  ) u_etx_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (etx_valid),
    .in_ready  (etx_ready),
    .in_data   ({etx_bus, etx_origin, etx_oslot, etx_sop, etx_eop, etx_bytes, etx_data}),
    .out_valid (in_valid),
    .out_ready (in_take),
    .out_data  (in_word)
  );

  assign {e_bus, e_origin, e_oslot, e_sop, e_eop, e_bytes, e_data} = in_word;

  always_ff @(posedge clk) begin
    snext <= etx_snext;
  end

  // Count bus frame starts at the port for the bus table's admission check.
  assign etx_bus_taken = etx_valid && etx_ready && etx_sop && etx_bus;

  assign is_up = link_state == LINK_UP;
  assign is_sync = link_state == LINK_SYNC;

  // Finish a frame from etx that is open on the lane when the member leaves UP, so that a far end whose
  // link stays up gets a whole frame. A replay is closed early instead, because the retry buffer drops
  // its read stream on the state change.
  always_comb begin
    source = cur_source;
    if (!is_up && cur_source == SRC_REPLAY) begin
      source = SRC_IDLE;
    end
  end

  assign lane_idle = !(source == SRC_NEW || source == SRC_RING || source == SRC_BUS || source == SRC_DROP
                       || source == SRC_REPLAY);

  // A frame cut short on the lane is closed with one more word so that the far end sees its end.
  assign close_due = mtx_open && !(source == SRC_NEW || source == SRC_BUS || source == SRC_REPLAY);
  assign start_ok = push_ready && !close_due && !bist_active;

  // Start a bus frame only right behind a MARK of all VCs, or once every number sent is acknowledged.
  // Any frame of this member's own ahead of it may be refused, and the loss that the refusal records
  // makes the far end drop the bus frame. The acknowledgement is a cycle late, so the cycle after a
  // number is taken does not count. Bus frames also leave the numbers from the replay limit on to MARKs.
  // In a replay of all VCs, a bus frame of the lead VC waits for the lead frames to pass, since its
  // refusal would drop them.
  assign bus_lead = lead_due && lead_all && e_data[TAG_VC_LO +: VC_W] == lead_vc;
  assign bus_go = replay_room && !mark_due && !bus_lead && (mark_all_last || (all_acked && !mseq_taken));

  // Hold replay frames while a bus frame waits, except ahead of a due MARK, which the retry buffer
  // queues only after the replay frame that it is reading.
  assign bus_waits = in_valid && e_bus && !mark_due && !bus_lead;

  // build generated words
  always_comb begin
    logic [WORD_W-1:0] payload;
    payload = '0;
    payload[64 +: 112] = snext;
    payload[SYNC_R_BIT] = sync_r;
    payload[SYNC_SEEN_BIT] = sync_seen;
    payload[PAYLOAD_CRC_LO +: 8] = crc8_payload(payload[183:64]);
    sync_payload = payload;
  end

  always_comb begin
    logic [WORD_W-1:0] payload;
    payload = '0;
    payload[MARK_FROM_LO +: 16] = rd_data[MARK_FROM_LO +: 16];
    payload[PAYLOAD_CRC_LO +: 8] = crc8_payload(payload[183:64]);
    mark_payload = payload;
  end

  // Split the tag CRC by field, since the CRC is linear, so that each part
  // is formed from registers alongside the merge.
  logic [47:0]          msg_field;
  logic [47:0]          mseq_field;
  logic [47:0]          new_field;
  logic [47:0]          replay_field;
  logic [7:0]           msg_crc;
  logic [7:0]           mseq_crc;
  logic [7:0]           new_crc;
  logic [7:0]           replay_crc;

  assign msg_field = {msg_vc, msg_mseq, msg_type, 31'd0};
  assign mseq_field = 48'(next_mseq) << TAG_MSEQ_LO;
  assign new_field = 48'(e_data[18:2]) << 2;
  assign replay_field = 48'(rd_data[18:2]) << 2;
  assign msg_crc = crc8_tag(msg_field);
  assign mseq_crc = crc8_tag(mseq_field);
  assign new_crc = crc8_tag(new_field);
  assign replay_crc = crc8_tag(replay_field);

  localparam logic [47:0] CTRL_FIELD = 48'(KIND_CTRL);
  localparam logic [47:0] SYNC_FIELD = 48'(KIND_SYNC);
  localparam logic [47:0] MARK_FIELD = 48'(KIND_MARK);

  logic [WORD_W-1:0]    sync_word;
  logic [WORD_W-1:0]    mark_word;
  logic [WORD_W-1:0]    ctrl_word;
  logic [WORD_W-1:0]    new_word;
  logic [WORD_W-1:0]    replay_word;

  assign sync_word = with_tag(sync_payload, SYNC_FIELD, crc8_tag(SYNC_FIELD));
  assign mark_word = with_tag(mark_payload, msg_field | mseq_field | MARK_FIELD,
                              msg_crc ^ mseq_crc ^ crc8_tag(MARK_FIELD));
  assign ctrl_word = with_tag('0, msg_field | CTRL_FIELD, msg_crc ^ crc8_tag(CTRL_FIELD));
  assign new_word = with_tag(e_data, msg_field | mseq_field | new_field, msg_crc ^ mseq_crc ^ new_crc);
  assign replay_word = with_tag(rd_data, msg_field | mseq_field | replay_field, msg_crc ^ mseq_crc ^ replay_crc);

  // merge frames
  always_comb begin
    push = 1'b0;
    word_e = 1'b0;
    word_rd = 1'b0;
    word_sync = 1'b0;
    word_mark = 1'b0;
    word_replay = 1'b0;
    word_new = 1'b0;
    word_ctrl = 1'b0;
    push_sop = 1'b0;
    push_eop = 1'b0;
    push_bytes = e_bytes;
    in_take = 1'b0;
    rd_ready = 1'b0;
    source_next = source;
    take_mseq = 1'b0;
    first_new = 1'b0;
    first_bus = 1'b0;
    first_replay = 1'b0;
    first_msg = 1'b0;
    push_sync = 1'b0;
    wr_valid = 1'b0;
    bus_valid = 1'b0;

    if (close_due && push_ready) begin
      push = 1'b1;
      push_eop = 1'b1;
      push_bytes = '0;
    end

    case (source)
      SRC_NEW: begin
        if (in_valid && push_ready) begin
          push = 1'b1;
          word_e = 1'b1;
          push_eop = e_eop;
          in_take = 1'b1;
          wr_valid = 1'b1;
          if (e_eop) source_next = SRC_IDLE;
        end
      end
      SRC_RING: begin
        if (in_valid) begin
          in_take = 1'b1;
          wr_valid = 1'b1;
          if (e_eop) source_next = SRC_IDLE;
        end
      end
      SRC_BUS: begin
        if (in_valid && push_ready) begin
          push = 1'b1;
          word_e = 1'b1;
          push_eop = e_eop;
          in_take = 1'b1;
          if (e_eop) source_next = SRC_IDLE;
        end
      end
      SRC_DROP: begin
        if (in_valid) begin
          in_take = 1'b1;
          if (e_eop) source_next = SRC_IDLE;
        end
      end
      SRC_REPLAY: begin
        if (rd_valid && push_ready) begin
          push = 1'b1;
          word_rd = 1'b1;
          push_eop = rd_eop;
          push_bytes = rd_bytes;
          rd_ready = 1'b1;
          if (rd_eop) source_next = SRC_IDLE;
        end
      end
      default: begin
        // Discard a stray word that does not start a frame.
        if (in_valid && !e_sop) begin
          in_take = 1'b1;
        end else if (!is_up) begin
          // Complete new frames into the ring only, and hand bus frames back.
          if (in_valid) begin
            in_take = 1'b1;
            if (e_bus) begin
              bus_valid = 1'b1;
              if (!e_eop) source_next = SRC_DROP;
            end else begin
              wr_valid = 1'b1;
              if (!e_eop) source_next = SRC_RING;
            end
          end
        end else if (start_ok) begin
          if (sync_due) begin
            push = 1'b1;
            word_sync = 1'b1;
            push_sop = 1'b1;
            push_eop = 1'b1;
            push_bytes = '0;
            push_sync = 1'b1;
          end else if (rd_valid && rd_mark && span_room) begin
            push = 1'b1;
            word_mark = 1'b1;
            push_sop = 1'b1;
            push_eop = 1'b1;
            push_bytes = '0;
            rd_ready = 1'b1;
            take_mseq = 1'b1;
            first_msg = 1'b1;
          // Start a bus frame ahead of this member's replay frames, because the far end may need it
          // before it takes them. New frames wait for a due MARK and the frames that the retry buffer
          // holds them behind, and then take turns with the replay.
          end else if (in_valid && span_room && (e_bus ? bus_go : !mark_due && !lead_due && !(rd_valid && new_last))) begin
            push = 1'b1;
            word_new = 1'b1;
            push_sop = 1'b1;
            push_eop = e_eop;
            in_take = 1'b1;
            take_mseq = 1'b1;
            first_msg = 1'b1;
            if (e_bus) begin
              first_bus = 1'b1;
              bus_valid = 1'b1;
              if (!e_eop) source_next = SRC_BUS;
            end else begin
              first_new = 1'b1;
              wr_valid = 1'b1;
              if (!e_eop) source_next = SRC_NEW;
            end
          end else if (rd_valid && replay_room && !bus_waits) begin
            push = 1'b1;
            word_replay = 1'b1;
            push_sop = 1'b1;
            push_eop = rd_eop;
            push_bytes = rd_bytes;
            rd_ready = 1'b1;
            take_mseq = 1'b1;
            first_msg = 1'b1;
            first_replay = 1'b1;
            if (!rd_eop) source_next = SRC_REPLAY;
          end else if (ctrl_due) begin
            push = 1'b1;
            word_ctrl = 1'b1;
            push_sop = 1'b1;
            push_eop = 1'b1;
            push_bytes = '0;
            first_msg = 1'b1;
          end
        end
      end
    endcase

    // Send a SYNC in SYNC state also while a new frame goes only into the ring, so that the period
    // holds while etx keeps the lane busy.
    if (is_sync && sync_due && start_ok && source != SRC_NEW && source != SRC_BUS) begin
      push = 1'b1;
      word_sync = 1'b1;
      push_sop = 1'b1;
      push_eop = 1'b1;
      push_bytes = '0;
      push_sync = 1'b1;
    end
  end

  // Select the word with one-hot terms, since only a pushed word matters
  assign push_word = ({WORD_W{word_e}} & e_data)
                     | ({WORD_W{word_rd}} & rd_data)
                     | ({WORD_W{word_sync}} & sync_word)
                     | ({WORD_W{word_mark}} & mark_word)
                     | ({WORD_W{word_replay}} & replay_word)
                     | ({WORD_W{word_new}} & new_word)
                     | ({WORD_W{word_ctrl}} & ctrl_word);

  // drive ring and table writes
  assign wr_data = e_data;
  assign wr_sop = e_sop;
  assign wr_eop = e_eop;
  assign wr_bytes = e_bytes;
  assign wr_sent = first_new;
  assign wr_mseq = next_mseq;

  assign stamp_valid = first_replay;
  assign stamp_slot = rd_slot;
  assign stamp_mseq = next_mseq;

  assign bus_origin = e_origin;
  assign bus_oslot = e_oslot;
  assign bus_vc = e_data[TAG_VC_LO +: VC_W];
  assign bus_mseq = next_mseq;

  assign msg_taken = first_msg;
  assign sync_taken = push_sync;
  assign tx_next_mseq = next_mseq;
  assign cnt_tx_frames = first_new || first_bus;
  assign cnt_tx_replays = first_replay;

  // update frame and sequence state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_source <= SRC_IDLE;
      mtx_open <= 1'b0;
      new_last <= 1'b0;
      mark_all_last <= 1'b0;
      mseq_taken <= 1'b0;
    end else begin
      cur_source <= source_next;
      mseq_taken <= take_mseq;
      if (!is_up) begin
        mark_all_last <= 1'b0;
      end else if (take_mseq) begin
        mark_all_last <= word_mark && rd_data[MARK_ALL_BIT];
      end
      if (first_new) begin
        new_last <= 1'b1;
      end else if (first_replay) begin
        new_last <= 1'b0;
      end
      if (push && push_eop) begin
        mtx_open <= 1'b0;
      end else if (push && push_sop) begin
        mtx_open <= 1'b1;
      end
    end
  end

  // Step the sequence number through a clock gate, so that the late take
  // reaches only the enable and never the carry of the increment
  logic mseq_clk;

  clock_gate u_mseq_gate (
    .clk     (clk),
    .en      (!rst_n || !is_up || take_mseq),
    .test_en (scan_en),
    .gclk    (mseq_clk)
  );

  always_ff @(posedge mseq_clk) begin
    if (!rst_n || !is_up)
      next_mseq <= '0;
    else
      next_mseq <= next_mseq + 1'b1;
  end

  // register mtx outputs
  skid_buffer #(
    .WIDTH (OUT_W)
  ) u_mtx_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (push),
    .in_ready  (push_ready),
    .in_data   ({push_sop, push_eop, push_bytes, push_word}),
    .out_valid (mtx_valid),
    .out_ready (mtx_ready),
    .out_data  ({mtx_sop, mtx_eop, mtx_bytes, mtx_data})
  );

endmodule
