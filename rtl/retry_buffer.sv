// Member retry buffer

module retry_buffer
  import llr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_active,

  // link control
  input  logic [1:0]           link_state,
  input  logic                 resync,
  input  logic [MSEQ_W-1:0]    ack_mseq,
  input  logic                 mseq_room,
  input  logic                 replay_room,
  input  logic                 read_room,
  input  logic                 replay_valid,
  input  logic                 replay_all,
  input  logic [VC_W-1:0]      replay_vc,
  input  logic [MSEQ_W-1:0]    replay_from,
  output logic                 ring_empty,

  // admission
  output logic                 etx_room,
  output logic                 etx_busok,
  input  logic                 etx_claim,
  input  logic                 etx_bus_taken,

  // new frames from the transmit lane
  input  logic                 wr_valid,
  input  logic [WORD_W-1:0]    wr_data,
  input  logic                 wr_sop,
  input  logic                 wr_eop,
  input  logic [BYTES_W-1:0]   wr_bytes,
  input  logic                 wr_sent,
  input  logic [MSEQ_W-1:0]    wr_mseq,

  // replays to the transmit lane
  output logic                 mark_due,
  output logic                 lead_due,
  output logic                 lead_all,
  output logic [VC_W-1:0]      lead_vc,
  input  logic                 lane_idle,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [WORD_W-1:0]    rd_data,
  output logic                 rd_eop,
  output logic [BYTES_W-1:0]   rd_bytes,
  output logic                 rd_mark,
  output logic [SLOT_W-1:0]    rd_slot,
  input  logic                 stamp_valid,
  input  logic [SLOT_W-1:0]    stamp_slot,
  input  logic [MSEQ_W-1:0]    stamp_mseq,

  // bus frames sent by this member
  input  logic                 bus_valid,
  input  logic [2:0]           bus_origin,
  input  logic [SLOT_W-1:0]    bus_oslot,
  input  logic [VC_W-1:0]      bus_vc,
  input  logic [MSEQ_W-1:0]    bus_mseq,

  // replay bus
  output logic                 rpl_valid,
  input  logic                 rpl_ready,
  output logic [WORD_W-1:0]    rpl_data,
  output logic                 rpl_sop,
  output logic                 rpl_eop,
  output logic [BYTES_W-1:0]   rpl_bytes,
  output logic [SLOT_W-1:0]    rpl_oslot,
  output logic                 rpl_ret_valid,
  input  logic                 rpl_ret_ready,
  output logic                 rpl_ret_nak,
  output logic [2:0]           rpl_ret_member,
  output logic [SLOT_W-1:0]    rpl_ret_oslot,
  input  logic                 rpl_done_valid,
  input  logic                 rpl_done_nak,
  input  logic [SLOT_W-1:0]    rpl_done_oslot,
  output logic                 rpl_free_valid,
  output logic [VC_W-1:0]      rpl_free_vc,
  output logic [1:0]           rpl_free_quarter,

  // memory BIST
  input  logic                 bist_sel,
  input  logic                 bist_ram_ce,
  input  logic                 bist_ram_we,
  input  logic [7:0]           bist_ram_addr,
  input  logic [127:0]         bist_ram_wdata,
  output logic [383:0]         bist_ram_rdata
);

  localparam int SLOTS = 64;
  localparam int INDEX_W = 6;
  localparam int PTR_W = 7;
  localparam int ADDR_W = 9;
  localparam int ROW_W = 8;
  localparam int CLAIM_W = 11;
  localparam int ROOM_LIMIT = 512 - MAX_WORDS;
  localparam int INFO_W = VC_W + 2 + BYTES_W + LEN_W;
  localparam int REC_W = MSEQ_W + INFO_W;

  // Serial-number order: a is before b when b - a is nonzero and below half
  // the number space. The sign of the difference comes from a compare of
  // the lower bits split in two halves, which keeps the carry short.
  function automatic logic earlier(input logic [MSEQ_W-1:0] a, input logic [MSEQ_W-1:0] b);
    logic borrow;
    borrow = b[10:5] < a[10:5] || (b[10:5] == a[10:5] && b[4:0] < a[4:0]);
    return a != b && !(a[MSEQ_W-1] ^ b[MSEQ_W-1] ^ borrow);
  endfunction

  function automatic logic [VC_W-1:0] vc_of(input logic [REC_W-1:0] rec);
    return rec[INFO_W-1 -: VC_W];
  endfunction

  logic                 is_up;
  logic                 is_down;
  logic [1:0]           last_state;
  logic                 flush;

  // write side
  logic [ADDR_W-1:0]    wr_addr;
  logic [6:0]           frame_next_words;
  logic [6:0]           word_count;
  logic                 open;
  logic [INDEX_W-1:0]   open_slot;
  logic [VC_W-1:0]      open_vc;
  logic [1:0]           open_quarter;
  logic [MSEQ_W-1:0]    open_mseq;
  logic [INDEX_W-1:0]   close_slot;
  logic                 alloc;
  logic                 close;
  logic [WORD_W-1:0]    asm_data;
  logic [ROW_W-1:0]     asm_row;
  logic                 asm_valid;
  logic                 asm_load;

  // frame records: mseq, vc, quarter, bytes, len
  // Packed, since each record loads on its own gated clock.
  logic [SLOTS-1:0][REC_W-1:0] meta;
  logic [REC_W-1:0]     close_rec;
  logic [REC_W-1:0]     stamp_rec;
  logic [REC_W-1:0]     rec_wdata;
  logic [SLOTS-1:0]     meta_sent;
  logic [SLOTS-1:0]     meta_fo_sent;
  logic [SLOTS-1:0]     meta_done;
  logic [SLOTS-1:0]     meta_due;
  logic [1:0]           meta_picks [SLOTS];

  // record read port, head on phase 0 and walker on phase 1
  logic                 phase;
  logic [INDEX_W-1:0]   read_slot;
  logic                 read_closed;
  logic                 rq_valid;
  logic                 rq_closed;
  logic                 rq_stale;
  logic [MSEQ_W-1:0]    rq_mseq;
  logic [INFO_W-1:0]    rq_info;
  logic [LEN_W-1:0]     rq_len;
  logic [6:0]           rq_words;
  logic [VC_W-1:0]      rq_vc;
  logic [1:0]           rq_quarter;
  logic                 rq_sent;
  logic                 rq_fo_sent;
  logic                 rq_done;
  logic                 rq_due;
  logic                 rq_busy;

  // ring pointers and freeing
  logic [PTR_W-1:0]     head_ptr;
  logic [PTR_W-1:0]     alloc_ptr;
  logic [ADDR_W-1:0]    head_addr;
  logic [ADDR_W-1:0]    head_addr_next;
  logic [PTR_W-1:0]     discard_left;
  logic                 discard_any;
  logic                 head_read;
  logic                 head_sent;
  logic                 head_busy;
  logic                 free;
  logic [6:0]           free_words;
  logic [CLAIM_W-1:0]   claimed_words;
  logic [PTR_W-1:0]     claimed_slots;

  // walker
  logic                 walk_active;
  logic [PTR_W-1:0]     walk_ptr;
  logic [ADDR_W-1:0]    walk_addr;
  logic                 walk_read;
  logic                 walk_hold;
  logic                 walk_eval;
  logic                 walk_wants;
  logic                 walk_send;
  logic                 walk_step;
  logic                 walk_start;
  logic                 walk_bumped;
  logic                 walk_lead;
  logic                 walk_first;
  logic                 lead_end;
  logic [VC_W-1:0]      lead_next;
  logic [PTR_W-1:0]     lead_left;
  logic [2:0]           marks_queued;
  logic [2:0]           marks_next;
  logic                 request_pending;
  logic                 request_all;
  logic [VC_W-1:0]      request_vc;
  logic [MSEQ_W-1:0]    request_from;
  logic [SLOTS-1:0]     replay_match;
  logic                 open_match;

  // frame queued for reading
  logic                 desc_valid;
  logic                 desc_mark;
  logic [INDEX_W-1:0]   desc_slot;
  logic [ADDR_W-1:0]    desc_addr;
  logic [INFO_W-1:0]    desc_info;
  logic [15:0]          desc_mark_fields;

  // row reader
  logic                 iss_active;
  logic                 iss_mark;
  logic [INDEX_W-1:0]   iss_slot;
  logic [ADDR_W-1:0]    iss_word;
  logic [6:0]           iss_left;
  logic                 iss_first;
  logic [INFO_W-1:0]    iss_info;
  logic [15:0]          iss_mark_fields;
  logic                 iss_take;
  logic                 issue;
  logic                 iss_two;
  logic                 iss_last;
  logic                 credit_ok;

  logic                 pend_valid;
  logic                 pend_mark;
  logic                 pend_lo;
  logic                 pend_hi;
  logic                 pend_sop;
  logic                 pend_eop;
  logic                 pend_bypass;
  logic [INDEX_W-1:0]   pend_slot;
  logic [INFO_W-1:0]    pend_info;
  logic [15:0]          pend_mark_fields;

  // row queue
  logic [2*WORD_W-1:0]  ram_rdata;
  logic [2*WORD_W-1:0]  ram_wdata;
  logic                 ram_ce;
  logic                 ram_we;
  logic [ROW_W-1:0]     ram_addr;
  logic                 ram_write;
  logic                 ram_read;
  logic [WORD_W-1:0]    cap_lo;
  logic [WORD_W-1:0]    cap_hi;
  logic [1:0]           queue_count;
  logic                 queue_wr;
  logic                 queue_rd;
  logic [WORD_W-1:0]    entry_lo [2];
  logic [WORD_W-1:0]    entry_hi [2];
  logic [1:0]           entry_lo_valid;
  logic [1:0]           entry_hi_valid;
  logic [1:0]           entry_sop;
  logic [1:0]           entry_eop;
  logic [1:0]           entry_mark;
  logic [INDEX_W-1:0]   entry_slot [2];
  logic [INFO_W-1:0]    entry_info [2];
  logic                 lo_taken;
  logic                 cur_lo;
  logic                 cur_last;
  logic [WORD_W-1:0]    cur_word;
  logic                 cur_sop;
  logic                 cur_eop;

  // output word, shared by the local replay and the replay bus
  logic                 out_valid;
  logic                 out_rpl;
  logic [WORD_W-1:0]    out_data;
  logic                 out_sop;
  logic                 out_eop;
  logic                 out_mark;
  logic [INDEX_W-1:0]   out_slot;
  logic [INFO_W-1:0]    out_info;
  logic                 out_free;
  logic                 pick_due;
  logic                 out_load;
  logic                 pick_close;
  logic                 pick_queue;
  logic                 mark_taken;
  logic                 rpl_open;
  logic                 rpl_close_due;

  // outcomes from the replay bus
  logic                 done_valid;
  logic                 done_nak;
  logic [INDEX_W-1:0]   done_slot;

  assign is_up = link_state == LINK_UP;
  assign is_down = link_state == LINK_DOWN;

  // Restart every read stream when the link state changes or the port resynchronizes.
  assign flush = resync || link_state != last_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_state <= LINK_DOWN;
      phase <= 1'b0;
      done_valid <= 1'b0;
      done_nak <= 1'b0;
      done_slot <= '0;
    end else begin
      last_state <= link_state;
      phase <= !phase;
      done_valid <= rpl_done_valid;
      done_nak <= rpl_done_nak;
      done_slot <= rpl_done_oslot[INDEX_W-1:0];
    end
  end

  // track the frame being written
  assign alloc = wr_valid && wr_sop;
  assign close = wr_valid && wr_eop;
  // Hold the next word count ready, to keep an increment out of the claim
  assign word_count = wr_sop ? 7'd1 : frame_next_words;
  assign close_slot = wr_sop ? alloc_ptr[INDEX_W-1:0] : open_slot;

  // Write a row when its odd word arrives, and keep the even word until then.
  assign ram_write = wr_valid && wr_addr[0];
  assign asm_load = wr_valid && !wr_addr[0];
  assign ram_wdata = {wr_data, asm_data};

  // Step the write side through a clock gate, so that the late wr_valid
  // reaches only the enable and never the carry of the address
  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (!rst_n || wr_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      wr_addr <= '0;
      frame_next_words <= 7'd1;
      open <= 1'b0;
      open_slot <= '0;
      asm_valid <= 1'b0;
      asm_row <= '0;
    end else begin
      wr_addr <= wr_addr + 1'b1;
      frame_next_words <= word_count + 1'b1;
      if (wr_sop) begin
        open_slot <= alloc_ptr[INDEX_W-1:0];
      end
      open <= !wr_eop;
      asm_valid <= !wr_addr[0];
      if (!wr_addr[0]) begin
        asm_row <= wr_addr[ADDR_W-1:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      open_vc <= wr_data[TAG_VC_LO +: VC_W];
      open_quarter <= wr_data[TAG_VSEQ_LO + VSEQ_W - 2 +: 2];
      open_mseq <= wr_mseq;
    end
  end

  logic asm_clk;

  clock_gate u_asm_gate (
    .clk     (clk),
    .en      (asm_load),
    .test_en (scan_en),
    .gclk    (asm_clk)
  );

  always_ff @(posedge asm_clk) begin
    asm_data <= wr_data;
  end

  // Write a whole record when a frame closes or is stamped again. The transmit lane never starts a
  // replay in a cycle in which it writes the ring, so the two writes never meet.
  always_comb begin
    close_rec[REC_W-1 -: MSEQ_W] = wr_sop ? wr_mseq : open_mseq;
    close_rec[INFO_W-1 -: VC_W] = wr_sop ? wr_data[TAG_VC_LO +: VC_W] : open_vc;
    close_rec[LEN_W + BYTES_W +: 2] = wr_sop ? wr_data[TAG_VSEQ_LO + VSEQ_W - 2 +: 2] : open_quarter;
    close_rec[LEN_W +: BYTES_W] = wr_bytes;
    close_rec[LEN_W-1:0] = LEN_W'(word_count - 1'b1);
  end

  assign stamp_rec = {stamp_mseq, out_info};
  // Choose the stamp from state known early: a stamp comes only from an idle lane with a replay word,
  // and a close never does.
  assign rec_wdata = lane_idle && is_up && rd_valid ? stamp_rec : close_rec;

  for (genvar s = 0; s < SLOTS; s++) begin : record
    logic rec_clk;

    clock_gate u_rec_gate (
      .clk     (clk),
      .en      ((close && close_slot == s) || (stamp_valid && stamp_slot[INDEX_W-1:0] == s)),
      .test_en (scan_en),
      .gclk    (rec_clk)
    );

    always_ff @(posedge rec_clk) begin
      meta[s] <= rec_wdata;
    end
  end

  // update record flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_sent <= '0;
      meta_fo_sent <= '0;
      meta_done <= '0;
    end else begin
      if (!is_up) begin
        meta_sent <= '0;
      end else begin
        if (alloc) begin
          meta_sent[alloc_ptr[INDEX_W-1:0]] <= wr_sent;
        end
        if (stamp_valid) begin
          meta_sent[stamp_slot[INDEX_W-1:0]] <= 1'b1;
        end
      end

      if (!is_down) begin
        meta_fo_sent <= '0;
      end else begin
        if (alloc) begin
          meta_fo_sent[alloc_ptr[INDEX_W-1:0]] <= 1'b0;
        end
        if (walk_send) begin
          meta_fo_sent[walk_ptr[INDEX_W-1:0]] <= 1'b1;
        end
        if (done_valid && done_nak) begin
          meta_fo_sent[done_slot] <= 1'b0;
        end
      end

      if (alloc) begin
        meta_done[alloc_ptr[INDEX_W-1:0]] <= 1'b0;
      end
      if (done_valid && !done_nak && is_down) begin
        meta_done[done_slot] <= 1'b1;
      end
    end
  end

  // Choose the frames of a replay when it starts, and keep each chosen until the walker picks it, so
  // that a restarted replay still sends what the interrupted one had left. A frame picked again
  // before its earlier copy was stamped is counted twice, since the first stamp must not free it.
  logic [SLOTS-1:0] open_hot;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      open_hot[i] = open && open_slot == INDEX_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_due <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        meta_picks[i] <= '0;
      end
    end else if (!is_up || flush) begin
      meta_due <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        meta_picks[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (alloc && alloc_ptr[INDEX_W-1:0] == INDEX_W'(i)) begin
          meta_due[i] <= 1'b0;
          meta_picks[i] <= '0;
        end else begin
          if (walk_send && walk_ptr[INDEX_W-1:0] == INDEX_W'(i)) begin
            meta_due[i] <= 1'b0;
          end else if (walk_start && (open_hot[i] ? open_match : replay_match[i])) begin
            meta_due[i] <= 1'b1;
          end
          meta_picks[i] <= meta_picks[i] + 2'(walk_send && walk_ptr[INDEX_W-1:0] == INDEX_W'(i))
                           - 2'(stamp_valid && stamp_slot[INDEX_W-1:0] == INDEX_W'(i) && meta_picks[i] != '0);
        end
      end
    end
  end

  // Match every record against the pending request. A frame still on its way to the lane is stamped
  // after the NAK came, so its number will lie at or after the loss. The frame being written has no
  // record yet and is matched by its open fields.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      replay_match[i] = (request_all || vc_of(meta[i]) == request_vc)
                        && (meta_picks[i] != '0 || !earlier(meta[i][REC_W-1 -: MSEQ_W], request_from));
    end
    open_match = (request_all || open_vc == request_vc) && !earlier(open_mseq, request_from);
  end

  // read records
  assign head_read = !phase && head_ptr != alloc_ptr;
  assign walk_read = phase && walk_active && !walk_hold && walk_ptr != alloc_ptr;
  assign read_slot = phase ? walk_ptr[INDEX_W-1:0] : head_ptr[INDEX_W-1:0];
  assign read_closed = !(open && read_slot == open_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= (head_read || walk_read) && !(walk_read && walk_bumped) && !flush;
    end
  end

  // Read the records through a decoded slot, since a binary index into the
  // records builds a wide shifter
  logic [SLOTS-1:0]     read_hot;
  logic [SLOTS-1:0]     head_hot;
  logic [REC_W-1:0]     read_rec;
  logic [SLOTS-1:0]     picks_any;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      read_hot[i] = read_slot == INDEX_W'(i);
      head_hot[i] = head_ptr[INDEX_W-1:0] == INDEX_W'(i);
      picks_any[i] = meta_picks[i] != '0;
    end
  end

  for (genvar b = 0; b < REC_W; b++) begin : g_rec_column
    logic [SLOTS-1:0] column;

    for (genvar i = 0; i < SLOTS; i++) begin : g_cell
      assign column[i] = meta[i][b];
    end

    assign read_rec[b] = |(read_hot & column);
  end

  // Mark a read that met a stamp of the same slot, since it returns the old number.
  always_ff @(posedge clk) begin
    rq_closed <= read_closed;
    rq_stale <= stamp_valid && stamp_slot[INDEX_W-1:0] == read_slot;
    {rq_mseq, rq_info} <= read_rec;
    rq_words <= 7'(read_rec[LEN_W-1:0]) + 1'b1;
    rq_sent <= |(meta_sent & read_hot);
    rq_fo_sent <= |(meta_fo_sent & read_hot);
    rq_done <= |(meta_done & read_hot);
    rq_due <= |(meta_due & read_hot);
    rq_busy <= |(picks_any & read_hot);
  end

  assign rq_vc = rq_info[INFO_W-1 -: VC_W];
  assign rq_quarter = rq_info[LEN_W + BYTES_W +: 2];
  assign rq_len = rq_info[LEN_W-1:0];

  // Keep a frame that a replay still has to send, even when the ACK covers its old number, because the
  // far end may have skipped that number when it took the MARK.
  assign head_sent = |(meta_sent & head_hot);
  assign head_busy = |((meta_due | picks_any) & head_hot);

  // Free the head frame: discarded, done over the bus, or covered by the cumulative ACK.
  assign free = phase && rq_valid && rq_closed
                && (discard_any
                    || (is_down && rq_done)
                    || (is_up && head_sent && !rq_stale && !head_busy && !earlier(ack_mseq, rq_mseq)));
  assign free_words = rq_words;
  assign head_addr_next = head_addr + ADDR_W'(free_words);
  assign walk_bumped = free && walk_ptr == head_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      alloc_ptr <= '0;
      head_addr <= '0;
      rpl_free_valid <= 1'b0;
      rpl_free_vc <= '0;
      rpl_free_quarter <= '0;
    end else begin
      if (alloc) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (free) begin
        head_ptr <= head_ptr + 1'b1;
        head_addr <= head_addr_next;
      end
      rpl_free_valid <= free;
      if (free) begin
        rpl_free_vc <= rq_vc;
        rpl_free_quarter <= rq_quarter;
      end
    end
  end

  // Count the discards with the late free reaching registers only. After a
  // resync the count is the slots held by the pointers a cycle later.
  // Otherwise the counts with and without a discard are both kept.
  logic [PTR_W-1:0]     discard_same;
  logic [PTR_W-1:0]     discard_less;
  logic                 same_any;
  logic                 less_any;
  logic                 discard_fresh;
  logic                 discard_took;

  assign discard_left = discard_fresh ? alloc_ptr - head_ptr : discard_took ? discard_less : discard_same;
  assign discard_any = discard_fresh ? alloc_ptr != head_ptr : discard_took ? less_any : same_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_same <= '0;
      discard_less <= '0;
      same_any <= 1'b0;
      less_any <= 1'b0;
      discard_fresh <= 1'b0;
      discard_took <= 1'b0;
    end else begin
      discard_same <= discard_left;
      discard_less <= discard_left - 1'b1;
      same_any <= discard_any;
      less_any <= discard_left != PTR_W'(1);
      discard_fresh <= resync;
      discard_took <= free && discard_any;
    end
  end

  // Claim room for a 64-word frame and a record when the egress slice takes the frame's first word on
  // swe, and return the unused words at the frame's end. The claim is split at 64 words: the low part
  // adds the end and free terms, and its carry moves the high part by a small step that is formed
  // ahead. Every outcome of a close, a free and a claim is formed first and one is picked last, since
  // all three arrive late.
  localparam int STEP_LO = -2;
  localparam int STEP_HI = 3;

  // Keep room for a frame that the slice may be taking in this cycle, whenever the room shown two
  // cycles ago allowed a take, since its claim is counted only two cycles later. Frames take at least
  // three words on swe, so no other uncounted take can come before the one that the next etx_room admits.
  logic room_shown;
  logic take_possible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_shown <= 1'b0;
      take_possible <= 1'b0;
    end else begin
      room_shown <= etx_room;
      take_possible <= room_shown;
    end
  end

  logic [4:0]           claim_high;
  logic [5:0]           claim_low;
  logic [4:0]           high_at [STEP_LO:STEP_HI+1];
  logic                 high_below [STEP_LO:STEP_HI+1];
  logic                 high_limit [STEP_LO:STEP_HI+1];
  logic                 room_below [STEP_LO:STEP_HI];
  logic                 room_limit [STEP_LO:STEP_HI];
  logic [CLAIM_W-1:0]   claim_words [2][2][2];
  logic                 claim_room [2][2][2];
  logic [PTR_W-1:0]     claim_slots [2][2];
  logic                 slots_below [2][2];
  logic                 room_ok;

  assign {claim_high, claim_low} = claimed_words;
  assign room_ok = !is_down && !bist_active && mseq_room;

  always_comb begin
    for (int k = STEP_LO; k <= STEP_HI + 1; k++) begin
      high_at[k] = claim_high + 5'(k);
      high_below[k] = high_at[k] < 5'(ROOM_LIMIT / MAX_WORDS);
      high_limit[k] = high_at[k] == 5'(ROOM_LIMIT / MAX_WORDS);
    end

    // shift the room test by the uncounted take
    for (int k = STEP_LO; k <= STEP_HI; k++) begin
      room_below[k] = take_possible ? high_below[k + 1] : high_below[k];
      room_limit[k] = take_possible ? high_limit[k + 1] : high_limit[k];
    end

    for (int c = 0; c < 2; c++) begin
      for (int f = 0; f < 2; f++) begin
        logic signed [8:0] low_sum;
        logic signed [2:0] carry;
        logic [5:0]        rest;
        low_sum = 9'(claim_low) + (c == 1 ? 9'(word_count) : 9'd0) - (f == 1 ? 9'(free_words) : 9'd0);
        carry = low_sum[8:6];
        rest = low_sum[5:0];
        for (int t = 0; t < 2; t++) begin
          claim_words[c][f][t] = '0;
          claim_room[c][f][t] = 1'b0;
          for (int q = -1; q <= 2; q++) begin
            if (carry == 3'(q)) begin
              claim_words[c][f][t] = {high_at[t - c + q], rest};
              claim_room[c][f][t] = room_below[t - c + q] || (room_limit[t - c + q] && rest == '0);
            end
          end
        end
      end
    end

    for (int f = 0; f < 2; f++) begin
      for (int t = 0; t < 2; t++) begin
        claim_slots[f][t] = claimed_slots - PTR_W'(f) + PTR_W'(t);
        slots_below[f][t] = claim_slots[f][t] < PTR_W'(SLOTS) - PTR_W'(take_possible);
      end
    end
  end

  // Register the outcomes with and without a take, and the take itself, so
  // that the port's take selects after the registers rather than before.
  logic [CLAIM_W-1:0]   words_kept;
  logic [CLAIM_W-1:0]   words_grown;
  logic [PTR_W-1:0]     slots_kept;
  logic [PTR_W-1:0]     slots_grown;
  logic                 room_kept;
  logic                 room_grown;
  logic                 took;
  logic                 took_room_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_kept <= '0;
      words_grown <= '0;
      slots_kept <= '0;
      slots_grown <= '0;
      room_kept <= 1'b0;
      room_grown <= 1'b0;
      took <= 1'b0;
      took_room_n <= 1'b1;
    end else begin
      words_kept <= claim_words[close][free][0];
      words_grown <= claim_words[close][free][1];
      slots_kept <= claim_slots[free][0];
      slots_grown <= claim_slots[free][1];
      room_kept <= room_ok && claim_room[close][free][0] && slots_below[free][0];
      room_grown <= room_ok && claim_room[close][free][1] && slots_below[free][1];
      took <= etx_claim;
      took_room_n <= !etx_claim;
    end
  end

  assign claimed_words = took ? words_grown : words_kept;
  assign claimed_slots = took ? slots_grown : slots_kept;
  // Give the port its own copy of the claim, inverted so that synthesis keeps it apart
  assign etx_room = took_room_n ? room_kept : room_grown;

  // Judge emptiness by the records, since the claims also count frames still in the egress slice.
  assign ring_empty = alloc_ptr == head_ptr;

  // decide walker steps
  assign walk_hold = discard_any;
  assign walk_start = !phase && is_up && request_pending && !desc_valid && !flush;
  assign walk_eval = !phase && walk_active && !walk_start && !flush && rq_valid && rq_closed && !rq_stale;

  // Send a frame not yet sent in this UP period, a frame that a replay chose, or a failover frame.
  // The lead pass of a replay takes only the frames of its lead VC. Reading stops short of the
  // replay limit, which keeps the read path clear for the next MARK.
  always_comb begin
    if (is_up) begin
      walk_wants = ((!rq_sent && !rq_busy) || rq_due) && (!walk_lead || rq_vc == lead_vc);
    end else begin
      walk_wants = !rq_fo_sent && !rq_done;
    end
  end

  assign walk_send = walk_eval && walk_wants && !desc_valid && (read_room || !is_up);
  assign walk_step = walk_eval && (!walk_wants || (!desc_valid && (read_room || !is_up)));
  assign lead_end = !phase && walk_active && !walk_start && !walk_hold && walk_ptr == alloc_ptr && walk_lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_ptr <= '0;
      walk_addr <= '0;
      request_pending <= 1'b0;
      request_all <= 1'b0;
      request_vc <= '0;
      request_from <= '0;
    end else begin
      if (flush) begin
        request_pending <= 1'b0;
      end else if (replay_valid && is_up) begin
        request_pending <= 1'b1;
        request_all <= replay_all;
        request_vc <= replay_vc;
        request_from <= replay_from;
      end else if (walk_start) begin
        request_pending <= 1'b0;
      end

      if (flush) begin
        walk_active <= is_up || is_down;
        walk_ptr <= head_ptr;
        walk_addr <= head_addr;
      end else if (walk_start) begin
        walk_active <= 1'b1;
        walk_ptr <= head_ptr;
        walk_addr <= head_addr;
      end else if (lead_end) begin
        walk_ptr <= head_ptr;
        walk_addr <= head_addr;
      end else if (walk_bumped) begin
        walk_ptr <= walk_ptr + 1'b1;
        walk_addr <= head_addr_next;
      end else if (walk_step) begin
        walk_ptr <= walk_ptr + 1'b1;
        walk_addr <= walk_addr + ADDR_W'(rq_len) + 1'b1;
      end else if (!phase && walk_active && !walk_hold && walk_ptr == alloc_ptr) begin
        // Wrap around during failover until every frame is done, and stop a local replay at the end.
        if (is_down) begin
          walk_ptr <= head_ptr;
          walk_addr <= head_addr;
        end else begin
          walk_active <= 1'b0;
        end
      end
    end
  end

  // Lead each replay of all VCs with the frames of one VC, the next VC at each such replay, and walk
  // the buffer again for the rest. The frame that a VC waits for then comes right behind a MARK of all
  // VCs within NUM_VC such replays, with no frame of this member's own ahead of it that the far end
  // could refuse. A replay of one VC keeps buffer order, so frames left by an interrupted replay are
  // never starved by a run of replays of that VC.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_lead <= 1'b0;
      walk_first <= 1'b0;
      lead_all <= 1'b0;
      lead_vc <= '0;
      lead_next <= '0;
    end else begin
      if (flush) begin
        walk_lead <= 1'b0;
        walk_first <= 1'b0;
      end else if (walk_start) begin
        walk_lead <= request_all;
        walk_first <= !request_all;
        lead_all <= request_all;
        lead_vc <= lead_next;
        if (request_all) begin
          lead_next <= vc_in_use(lead_next + 1'b1);
        end
      end else begin
        if (lead_end) begin
          walk_lead <= 1'b0;
        end
        if (walk_send || !walk_active) begin
          walk_first <= 1'b0;
        end
      end
    end
  end

  // Hold new frames behind the lead frames of a replay of all VCs, and behind the first frame of a
  // replay of one VC, which a new frame of its VC would otherwise pass. The read stream keeps its
  // order, so once the MARK ahead of them is taken, each stamp is one of the held frames.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_left <= '0;
      lead_due <= 1'b0;
    end else begin
      if (!is_up || flush || walk_start) begin
        lead_left <= '0;
      end else begin
        lead_left <= lead_left + PTR_W'(walk_send && (walk_lead || walk_first))
                     - PTR_W'(stamp_valid && marks_queued == '0 && lead_left != '0);
      end
      lead_due <= is_up && !flush && (walk_lead || walk_first || lead_left != '0);
    end
  end

  // queue one frame for reading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_mark <= 1'b0;
    end else if (flush) begin
      desc_valid <= 1'b0;
    end else if (walk_start) begin
      desc_valid <= 1'b1;
      desc_mark <= 1'b1;
    end else if (walk_send) begin
      desc_valid <= 1'b1;
      desc_mark <= 1'b0;
    end else if (iss_take) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      desc_mark_fields <= {request_vc, request_all, request_from};
    end
    if (walk_send) begin
      desc_slot <= walk_ptr[INDEX_W-1:0];
      desc_addr <= walk_addr;
      desc_info <= rq_info;
    end
  end

  // issue row reads
  assign iss_take = desc_valid && !iss_active && !flush;
  assign credit_ok = 2'(queue_count) + 2'(pend_valid) < 2'd2;
  assign issue = iss_active && credit_ok && !flush && !bist_active && (iss_mark || !ram_write);
  assign iss_two = !iss_word[0] && iss_left >= 7'd2;
  assign iss_last = iss_left <= (iss_two ? 7'd2 : 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_active <= 1'b0;
    end else if (flush) begin
      iss_active <= 1'b0;
    end else if (iss_take) begin
      iss_active <= 1'b1;
    end else if (issue && (iss_mark || iss_last)) begin
      iss_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (iss_take) begin
      iss_mark <= desc_mark;
      iss_slot <= desc_slot;
      iss_word <= desc_addr;
      iss_left <= 7'(desc_info[LEN_W-1:0]) + 1'b1;
      iss_first <= 1'b1;
      iss_info <= desc_info;
      iss_mark_fields <= desc_mark_fields;
    end else if (issue) begin
      iss_word <= iss_word + (iss_two ? ADDR_W'(2) : ADDR_W'(1));
      iss_left <= iss_left - (iss_two ? 7'd2 : 7'd1);
      iss_first <= 1'b0;
    end
  end

  assign ram_read = issue && !iss_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pend_mark <= iss_mark;
      pend_lo <= iss_mark || !iss_word[0];
      pend_hi <= !iss_mark && (iss_word[0] || iss_two);
      pend_sop <= iss_first || iss_mark;
      pend_eop <= iss_last || iss_mark;
      pend_bypass <= asm_valid && asm_row == iss_word[ADDR_W-1:1];
      pend_slot <= iss_slot;
      pend_info <= iss_info;
      pend_mark_fields <= iss_mark_fields;
    end
  end

  // drive ring macros
  assign ram_ce = ram_write || ram_read;
  assign ram_we = ram_write;
  assign ram_addr = ram_write ? wr_addr[ADDR_W-1:1] : iss_word[ADDR_W-1:1];

  for (genvar k = 0; k < 3; k++) begin : ram
    sram_256x128 u_sram (
      .clk        (clk),
      .ce         (ram_ce),
      .we         (ram_we),
      .addr       (ram_addr),
      .wdata      (ram_wdata[128*k +: 128]),
      .rdata      (ram_rdata[128*k +: 128]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ram_ce),
      .bist_we    (bist_ram_we),
      .bist_addr  (bist_ram_addr),
      .bist_wdata (bist_ram_wdata)
    );
  end

  assign bist_ram_rdata = ram_rdata;

  // Take the even word from the assembly register when its row has not been written yet.
  always_comb begin
    cap_lo = pend_bypass ? asm_data : ram_rdata[WORD_W-1:0];
    if (pend_mark) begin
      cap_lo = '0;
      cap_lo[MARK_FROM_LO +: 16] = pend_mark_fields;
    end
    cap_hi = ram_rdata[2*WORD_W-1:WORD_W];
  end

  // queue returned rows
  logic queue_wr_ptr;
  logic queue_rd_ptr;

  assign queue_wr = pend_valid && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_wr_ptr <= 1'b0;
    end else if (queue_wr) begin
      queue_wr_ptr <= !queue_wr_ptr;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (queue_wr && queue_wr_ptr == e),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WORD_W-1:0]  lo;
    logic [WORD_W-1:0]  hi;
    logic               lo_valid;
    logic               hi_valid;
    logic               sop;
    logic               eop;
    logic               mark;
    logic [INDEX_W-1:0] slot;
    logic [INFO_W-1:0]  info;

    always_ff @(posedge entry_clk) begin
      lo <= cap_lo;
      hi <= cap_hi;
      lo_valid <= pend_lo;
      hi_valid <= pend_hi;
      sop <= pend_sop;
      eop <= pend_eop;
      mark <= pend_mark;
      slot <= pend_slot;
      info <= pend_info;
    end

    assign entry_lo[e] = lo;
    assign entry_hi[e] = hi;
    assign entry_lo_valid[e] = lo_valid;
    assign entry_hi_valid[e] = hi_valid;
    assign entry_sop[e] = sop;
    assign entry_eop[e] = eop;
    assign entry_mark[e] = mark;
    assign entry_slot[e] = slot;
    assign entry_info[e] = info;
  end

  // unpack words
  assign cur_lo = entry_lo_valid[queue_rd_ptr] && !lo_taken;
  assign cur_last = !cur_lo || !entry_hi_valid[queue_rd_ptr];
  assign cur_word = cur_lo ? entry_lo[queue_rd_ptr] : entry_hi[queue_rd_ptr];
  assign cur_sop = entry_sop[queue_rd_ptr] && (cur_lo || !entry_lo_valid[queue_rd_ptr]);
  assign cur_eop = entry_eop[queue_rd_ptr] && cur_last;

  // Close a failover frame cut short by a flush with one more word, since the bus carries whole frames.
  assign out_free = !out_valid || (out_rpl ? rpl_ready : (rd_valid && rd_ready));
  assign pick_due = !rpl_close_due && queue_count != '0 && !flush && (is_up || is_down);
  assign pick_close = out_free && rpl_close_due;
  assign pick_queue = out_free && pick_due;
  assign out_load = out_free && (rpl_close_due || pick_due);
  assign queue_rd = pick_queue && cur_last;

  // Form the next state of the output stage for either value of rpl_ready, register both, and pick
  // one with rpl_ready registered, so that the port, which arrives late, reaches only registers.
  logic [1:0]           queue_count_held [2];
  logic                 queue_rd_ptr_held [2];
  logic                 lo_taken_held [2];
  logic                 out_valid_held [2];
  logic                 out_rpl_held [2];
  logic                 rpl_open_held [2];
  logic                 rpl_close_due_held [2];
  logic                 ready_q;
  logic                 ready_out_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        queue_count_held[r] <= '0;
        queue_rd_ptr_held[r] <= 1'b0;
        lo_taken_held[r] <= 1'b0;
        out_valid_held[r] <= 1'b0;
        out_rpl_held[r] <= 1'b0;
        rpl_open_held[r] <= 1'b0;
        rpl_close_due_held[r] <= 1'b0;
      end
      ready_q <= 1'b0;
      ready_out_n <= 1'b1;
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic freed;
        freed = !out_valid || (out_rpl ? r == 1 : (rd_valid && rd_ready));

        // queue
        if (flush) begin
          queue_count_held[r] <= '0;
          queue_rd_ptr_held[r] <= 1'b0;
          lo_taken_held[r] <= 1'b0;
        end else if (freed && pick_due) begin
          queue_count_held[r] <= queue_count + queue_wr - cur_last;
          queue_rd_ptr_held[r] <= queue_rd_ptr ^ cur_last;
          lo_taken_held[r] <= !cur_last;
        end else begin
          queue_count_held[r] <= queue_count + queue_wr;
          queue_rd_ptr_held[r] <= queue_rd_ptr;
          lo_taken_held[r] <= lo_taken;
        end

        // output word
        out_valid_held[r] <= out_valid;
        out_rpl_held[r] <= out_rpl;
        if (freed) begin
          out_valid_held[r] <= rpl_close_due || pick_due;
          if (rpl_close_due || pick_due) begin
            out_rpl_held[r] <= rpl_close_due || is_down;
          end
        end else if (flush && !out_rpl) begin
          out_valid_held[r] <= 1'b0;
        end

        // closing word
        rpl_open_held[r] <= rpl_open;
        rpl_close_due_held[r] <= rpl_close_due;
        if (freed && rpl_close_due) begin
          rpl_open_held[r] <= 1'b0;
          rpl_close_due_held[r] <= 1'b0;
        end else begin
          if (flush && rpl_open) begin
            rpl_close_due_held[r] <= 1'b1;
          end
          if (freed && pick_due && is_down) begin
            rpl_open_held[r] <= !cur_eop;
          end
        end
      end
      ready_q <= rpl_ready;
      ready_out_n <= !rpl_ready;
    end
  end

  assign queue_count = queue_count_held[ready_q];
  assign queue_rd_ptr = queue_rd_ptr_held[ready_q];
  assign lo_taken = lo_taken_held[ready_q];
  assign out_valid = out_valid_held[ready_q];
  assign out_rpl = out_rpl_held[ready_q];
  assign rpl_open = rpl_open_held[ready_q];
  assign rpl_close_due = rpl_close_due_held[ready_q];

  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  // Clear the word for a closing one, which is loaded only when the output is free
  always_ff @(posedge out_clk) begin
    if (rpl_close_due) begin
      out_data <= '0;
      out_sop <= 1'b0;
      out_eop <= 1'b1;
      out_mark <= 1'b0;
      out_info <= '0;
    end else begin
      out_data <= cur_word;
      out_sop <= cur_sop;
      out_eop <= cur_eop;
      out_mark <= entry_mark[queue_rd_ptr];
      out_info <= entry_info[queue_rd_ptr];
    end
    out_slot <= entry_slot[queue_rd_ptr];
  end

  // drive the local replay
  assign rd_valid = out_valid && !out_rpl && is_up && !flush;
  assign rd_data = out_data;
  assign rd_eop = out_eop;
  assign rd_bytes = out_info[LEN_W +: BYTES_W];
  assign rd_mark = out_mark;
  assign rd_slot = SLOT_W'(out_slot);
  assign mark_taken = rd_valid && rd_ready && out_mark;

  // drive the replay bus
  assign rpl_valid = ready_out_n ? out_valid_held[0] && out_rpl_held[0] : out_valid_held[1] && out_rpl_held[1];
  assign rpl_data = out_data;
  assign rpl_sop = out_sop;
  assign rpl_eop = out_eop;
  assign rpl_bytes = out_info[LEN_W +: BYTES_W];
  assign rpl_oslot = SLOT_W'(out_slot);

  // Hold new frames back from a replay request until its MARK is sent. The replay chooses only the
  // frames written before it starts, and the far end drops a frame of the named VCs that arrives
  // ahead of the MARK. A restarted walk can queue a second MARK behind the first, so the MARKs
  // between the walker and the lane are counted.
  assign marks_next = marks_queued + 3'(walk_start) - 3'(mark_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_queued <= '0;
      mark_due <= 1'b0;
    end else begin
      marks_queued <= flush ? '0 : marks_next;
      mark_due <= is_up && !flush && (replay_valid || request_pending || marks_next != '0);
    end
  end

  // track bus frames
  bus_table u_bus (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_state     (link_state),
    .resync         (resync),
    .ack_mseq       (ack_mseq),
    .replay_room    (replay_room),
    .mark_valid     (mark_taken),
    .mark_all       (out_data[MARK_ALL_BIT]),
    .mark_vc        (out_data[MARK_VC_LO +: VC_W]),
    .etx_bus_taken  (etx_bus_taken),
    .record_valid   (bus_valid),
    .record_origin  (bus_origin),
    .record_oslot   (bus_oslot),
    .record_vc      (bus_vc),
    .record_mseq    (bus_mseq),
    .etx_busok      (etx_busok),
    .rpl_ret_valid  (rpl_ret_valid),
    .rpl_ret_ready  (rpl_ret_ready),
    .rpl_ret_nak    (rpl_ret_nak),
    .rpl_ret_member (rpl_ret_member),
    .rpl_ret_oslot  (rpl_ret_oslot)
  );

endmodule
