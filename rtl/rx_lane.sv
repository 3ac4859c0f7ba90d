// Member receive lane

module rx_lane
  import llr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    bist_active,

  input  logic                    mrx_valid,
  output logic                    mrx_ready,
  input  logic [WORD_W-1:0]       mrx_data,
  input  logic                    mrx_sop,
  input  logic                    mrx_eop,
  input  logic [BYTES_W-1:0]      mrx_bytes,
  input  logic                    mrx_link_up,
  output logic                    link_up,

  input  logic [1:0]              link_state,
  input  logic                    rx_restart,

  output logic [MSEQ_W-1:0]       rx_ack_mseq,
  output logic                    rx_loss,
  output logic                    rx_loss_all,
  output logic [VC_W-1:0]         rx_loss_vc,
  output logic [MSEQ_W-1:0]       rx_loss_from,
  output logic                    rx_loss_new,
  output logic                    rx_msg_valid,
  output logic [1:0]              rx_msg_type,
  output logic [MSEQ_W-1:0]       rx_msg_mseq,
  output logic [VC_W-1:0]         rx_msg_vc,
  output logic                    rx_sync_valid,
  output logic                    rx_sync_r,
  output logic                    rx_sync_seen,
  output logic                    rx_sync_seen_now,
  output logic [VSEQ_W*SYNC_SLOTS-1:0] rx_sync_next,

  output logic                    rls_sync_valid,
  output logic                    rls_sync_r,
  output logic [VSEQ_W*SYNC_SLOTS-1:0] rls_sync_next,

  output logic                    cnt_rx_frames,
  output logic                    cnt_rx_fcs_err,
  output logic                    cnt_rx_tag_err,
  output logic                    cnt_rx_no_room,
  output logic                    cnt_rx_len_err,
  output logic                    cnt_rx_dup,

  output logic                    wr_valid,
  output logic                    wr_sop,
  output logic                    wr_eop,
  output logic [WORD_W-1:0]       wr_data,
  output logic [BYTES_W-1:0]      wr_bytes,
  output logic [NUM_VC-1:0]       wr_hot,
  output logic [NUM_VC-1:0]       wr_hot_n,
  output logic [VSEQ_W-1:0]       wr_vseq_n,
  output logic [VSEQ_W-1:0]       wr_head_vseq,
  output logic                    wr_commit,
  input  logic                    wr_duplicate,
  input  logic                    wr_no_room
);

  localparam logic [31:0] FCS_POLY = 32'hEDB88320;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;

  // Advance the reflected CRC-32 register over data bits, bit 0 first
  function automatic logic [31:0] fcs_bits(input logic [31:0] state, input logic [WORD_W-1:0] data, input int count);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < count; i++) begin
      if (crc[0] ^ data[i])
        crc = (crc >> 1) ^ FCS_POLY;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  // Check the last word with its unused bytes zeroed, so the register ends
  // at the residue advanced over that many zero bytes.
  function automatic logic [31:0] fcs_residue(input logic [BYTES_W-1:0] bytes);
    logic [31:0] value;
    logic [31:0] result;
    int used;
    used = (bytes == '0) ? 24 : int'(bytes);
    value = FCS_RESIDUE;
    result = FCS_RESIDUE;
    for (int n = 24; n >= 1; n--) begin
      if (used == n)
        result = value;
      value = fcs_bits(value, '0, 8);
    end
    return result;
  endfunction

  // Serial-number order: b - a lies in the lower half of the number space.
  // The sign of the difference comes from a compare of the lower bits split
  // in two halves, which keeps the carry short.
  function automatic logic forward(input logic [MSEQ_W-1:0] a, input logic [MSEQ_W-1:0] b);
    logic borrow;
    borrow = b[10:5] < a[10:5] || (b[10:5] == a[10:5] && b[4:0] < a[4:0]);
    return !(a[MSEQ_W-1] ^ b[MSEQ_W-1] ^ borrow);
  endfunction

  function automatic logic earlier(input logic [MSEQ_W-1:0] a, input logic [MSEQ_W-1:0] b);
    return a != b && forward(a, b);
  endfunction

  localparam logic [31:0] FCS_FIRST = fcs_bits(32'hFFFFFFFF, '0, 128);

  // Write each CRC as a constant XOR matrix, so that every result bit is a
  // balanced tree rather than the serial chain of the loops above.
  // Row j of a matrix holds the input bits that feed result bit j.
  typedef logic [32*WORD_W-1:0] fcs_data_matrix_t;
  typedef logic [32*32-1:0] fcs_state_matrix_t;

  function automatic fcs_data_matrix_t fcs_data_matrix();
    fcs_data_matrix_t matrix;
    logic [31:0] column;
    for (int i = 0; i < WORD_W; i++) begin
      column = fcs_bits('0, WORD_W'(1) << i, WORD_W);
      for (int j = 0; j < 32; j++)
        matrix[WORD_W*j + i] = column[j];
    end
    return matrix;
  endfunction

  function automatic fcs_state_matrix_t fcs_state_matrix();
    fcs_state_matrix_t matrix;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = fcs_bits(32'(1) << i, '0, WORD_W);
      for (int j = 0; j < 32; j++)
        matrix[32*j + i] = column[j];
    end
    return matrix;
  endfunction

  localparam fcs_data_matrix_t FCS_DATA = fcs_data_matrix();
  localparam fcs_state_matrix_t FCS_STATE = fcs_state_matrix();

  // Register the lane
  logic                 in_ready;
  logic                 in_offered;
  logic                 in_valid;
  logic [WORD_W-1:0]    in_data;
  logic                 in_sop;
  logic                 in_eop;
  logic [BYTES_W-1:0]   in_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrx_ready <= 1'b0;
      in_ready <= 1'b0;
      in_offered <= 1'b0;
      link_up <= 1'b0;
    end else begin
      mrx_ready <= 1'b1;
      in_ready <= mrx_ready;
      in_offered <= mrx_valid;
      link_up <= mrx_link_up;
    end
  end

  // Capture the lane unconditionally so that no logic sits ahead of these flops.
  always_ff @(posedge clk) begin
    in_data <= mrx_data;
    in_sop <= mrx_sop;
    in_eop <= mrx_eop;
    in_bytes <= mrx_bytes;
  end

  // Mark the bytes left out of the FCS, the preamble and the unused tail,
  // as the lane word is captured
  logic [WORD_W/8-1:0]  in_unused;

  always_ff @(posedge clk) begin
    int used;
    used = (mrx_bytes == '0) ? 24 : int'(mrx_bytes);
    for (int b = 0; b < 24; b++)
      in_unused[b] <= (mrx_sop && b < 8) || (mrx_eop && b >= used);
  end

  assign in_valid = in_offered && in_ready;

  // Decode the tag
  logic [1:0]           tag_kind;
  logic [VC_W-1:0]      tag_vc;
  logic [MSEQ_W-1:0]    tag_mseq;
  logic [1:0]           tag_msg_type;
  logic [MSEQ_W-1:0]    tag_msg_mseq;
  logic [VC_W-1:0]      tag_msg_vc;
  logic [7:0]           tag_crc;
  logic [7:0]           payload_crc;
  logic                 tag_ok;
  logic                 payload_ok;

  assign tag_kind = in_data[TAG_KIND_LO +: 2];
  assign tag_vc = in_data[TAG_VC_LO +: VC_W];
  assign tag_mseq = in_data[TAG_MSEQ_LO +: MSEQ_W];
  assign tag_msg_type = in_data[TAG_MSG_TYPE_LO +: 2];
  assign tag_msg_mseq = in_data[TAG_MSG_MSEQ_LO +: MSEQ_W];
  assign tag_msg_vc = in_data[TAG_MSG_VC_LO +: VC_W];
  assign tag_crc = crc8_tag(in_data[47:0]);
  assign payload_crc = crc8_payload(in_data[183:64]);

  assign tag_ok = tag_crc == in_data[TAG_CRC_LO +: 8];
  assign payload_ok = payload_crc == in_data[PAYLOAD_CRC_LO +: 8];

  // Track frames
  logic                 in_frame;
  logic                 bank_frame;
  logic [6:0]           word_count;
  logic                 word_used;
  logic                 frame_end;
  logic                 bank_start;
  logic [6:0]           count_next;

  assign word_used = in_valid && (in_sop || in_frame);
  assign frame_end = word_used && in_eop;
  // Store DATA frames of UP, from the one right behind the SYNC that decides UP on
  assign bank_start = in_valid && in_sop && !in_eop && tag_ok && tag_kind == KIND_DATA
                      && (link_state == LINK_UP || rx_restart) && !bist_active;
  assign count_next = in_sop ? 7'd1 : (word_count == 7'd127 ? word_count : word_count + 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      bank_frame <= 1'b0;
      word_count <= '0;
    end else if (word_used) begin
      in_frame <= !in_eop;
      bank_frame <= in_sop ? bank_start : bank_frame && !in_eop;
      word_count <= count_next;
    end
  end

  // Hold the tag of the open frame
  logic [1:0]           frame_kind;
  logic [VC_W-1:0]      frame_vc;
  logic [MSEQ_W-1:0]    frame_mseq;
  logic [1:0]           frame_msg_type;
  logic [MSEQ_W-1:0]    frame_msg_mseq;
  logic [VC_W-1:0]      frame_msg_vc;
  logic                 frame_tag_ok;
  logic                 frame_clk;

  clock_gate u_frame_gate (
    .clk     (clk),
    .en      (in_valid && in_sop),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_kind <= tag_kind;
    frame_vc <= tag_vc;
    frame_mseq <= tag_mseq;
    frame_msg_type <= tag_msg_type;
    frame_msg_mseq <= tag_msg_mseq;
    frame_msg_vc <= tag_msg_vc;
    frame_tag_ok <= tag_ok;
  end

  // Zero the preamble and the unused tail before the FCS
  logic [WORD_W-1:0]    fcs_data;

  always_comb begin
    for (int b = 0; b < 24; b++)
      fcs_data[8*b +: 8] = in_unused[b] ? 8'h00 : in_data[8*b +: 8];
  end

  // Fold the data word into the FCS
  logic [31:0]          fcs_part;

  always_comb begin
    for (int j = 0; j < 32; j++)
      fcs_part[j] = ^(fcs_data & FCS_DATA[WORD_W*j +: WORD_W]);
  end

  // Register the first stage
  logic                 s1_word;
  logic                 s1_first;
  logic [31:0]          s1_fcs_part;
  logic [31:0]          s1_fcs_target;
  logic                 s1_end;
  logic                 s1_bank;
  logic [1:0]           s1_kind;
  logic [VC_W-1:0]      s1_vc;
  logic [MSEQ_W-1:0]    s1_mseq;
  logic [1:0]           s1_msg_type;
  logic [MSEQ_W-1:0]    s1_msg_mseq;
  logic [VC_W-1:0]      s1_msg_vc;
  logic                 s1_tag_ok;
  logic                 s1_payload_ok;
  logic [6:0]           s1_count;
  logic [WORD_W-1:64]   s1_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_word <= 1'b0;
      s1_end <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      s1_word <= word_used;
      s1_end <= frame_end;
      wr_valid <= in_valid && (bank_start || (bank_frame && in_frame && !in_sop));
    end
  end

  logic                 stage_clk;

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (word_used),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s1_first <= in_sop;
    s1_fcs_part <= fcs_part;
    s1_fcs_target <= fcs_part ^ fcs_residue(in_bytes);
    s1_bank <= in_sop ? bank_start : bank_frame;
    s1_kind <= in_sop ? tag_kind : frame_kind;
    s1_vc <= in_sop ? tag_vc : frame_vc;
    s1_mseq <= in_sop ? tag_mseq : frame_mseq;
    s1_msg_type <= in_sop ? tag_msg_type : frame_msg_type;
    s1_msg_mseq <= in_sop ? tag_msg_mseq : frame_msg_mseq;
    s1_msg_vc <= in_sop ? tag_msg_vc : frame_msg_vc;
    s1_tag_ok <= in_sop ? tag_ok : frame_tag_ok;
    s1_payload_ok <= payload_ok;
    s1_count <= count_next;
    s1_payload <= in_data[WORD_W-1:64];
  end

  logic                 write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  // Also decode the VC of the word, and keep inverted copies of the VC and
  // vseq for the bank's descriptor writes, which load them heavily
  always_ff @(posedge write_clk) begin
    wr_sop <= in_sop;
    wr_eop <= in_eop;
    wr_data <= in_data;
    wr_bytes <= in_bytes;
    for (int v = 0; v < NUM_VC; v++) begin
      wr_hot[v] <= tag_vc == VC_W'(v);
      wr_hot_n[v] <= tag_vc != VC_W'(v);
    end
    wr_vseq_n <= ~in_data[TAG_VSEQ_LO +: VSEQ_W];
  end

  // Keep the vseq of a first word apart for the bank's admission compare,
  // away from the row cache that loads every bit of the word
  always_ff @(posedge clk) begin
    if (in_valid && in_sop)
      wr_head_vseq <= in_data[TAG_VSEQ_LO +: VSEQ_W];
  end

  // Keep the FCS state already carried over one more word, so that the
  // residue check is a plain compare with the target formed in stage 1.
  // Carrying over a word of zeros is linear, so the sum is carried once.
  // A one-word frame never passes, since every DATA frame is longer.
  logic [31:0]          fcs_carried;
  logic [31:0]          fcs_sum;
  logic [31:0]          fcs_sum_carried;
  logic                 fcs_ok;

  always_comb begin
    fcs_sum = (s1_first ? FCS_FIRST : fcs_carried) ^ s1_fcs_part;
    for (int j = 0; j < 32; j++)
      fcs_sum_carried[j] = ^(fcs_sum & FCS_STATE[32*j +: 32]);
  end

  assign fcs_ok = !s1_first && fcs_carried == s1_fcs_target;

  always_ff @(posedge clk) begin
    if (s1_word)
      fcs_carried <= fcs_sum_carried;
  end

  // Hold the receiver state
  logic [MSEQ_W-1:0]    rx_next;
  logic                 loss;
  logic                 loss_all;
  logic [VC_W-1:0]      loss_vc;
  logic [MSEQ_W-1:0]    loss_from;

  // Classify the frame
  logic                 state_up;
  logic                 state_live;
  logic                 is_data;
  logic                 is_ctrl;
  logic                 is_sync;
  logic                 is_mark;
  logic                 control_ok;
  logic                 length_ok;
  logic                 in_order;
  logic                 ahead;
  logic                 covered;
  logic                 mark_covers;
  logic                 mark_clears;
  logic [MSEQ_W-1:0]    mark_from;
  logic                 mark_all;
  logic [VC_W-1:0]      mark_vc;

  assign state_up = link_state == LINK_UP && !bist_active;
  assign state_live = link_state != LINK_DOWN && !bist_active;
  assign is_data = s1_kind == KIND_DATA;
  assign is_ctrl = s1_kind == KIND_CTRL;
  assign is_sync = s1_kind == KIND_SYNC;
  assign is_mark = s1_kind == KIND_MARK;
  assign control_ok = s1_count == 7'd1 && (is_ctrl || s1_payload_ok);
  assign length_ok = s1_count >= 7'(MIN_WORDS) && s1_count <= 7'(MAX_WORDS);
  assign in_order = s1_mseq == rx_next;
  assign ahead = earlier(rx_next, s1_mseq);
  assign covered = loss && (loss_all || loss_vc == s1_vc);
  assign mark_from = s1_payload[MARK_FROM_LO +: MSEQ_W];
  assign mark_all = s1_payload[MARK_ALL_BIT];
  assign mark_vc = s1_payload[MARK_VC_LO +: VC_W];
  assign mark_covers = loss && forward(mark_from, loss_from);
  assign mark_clears = mark_covers && !mark_all && !loss_all && mark_vc == loss_vc;

  // Apply the receiver rules in frame order
  logic                 end_up;
  logic                 tag_bad;
  logic                 sequenced;
  logic                 realign;
  logic                 advance;
  logic                 deliver;
  logic                 data_checked;
  logic                 bad_length;
  logic                 bad_fcs;
  logic                 duplicate;
  logic                 no_room;
  logic                 vc_tracked;
  logic                 commit;
  logic                 loss_event;
  logic                 loss_event_all;
  logic [MSEQ_W-1:0]    loss_event_from;
  logic                 sync_good;

  always_comb begin
    end_up = s1_end && state_up;
    // Treat a malformed CTRL or MARK frame as unreadable, since its message
    // or replay marker is lost.
    tag_bad = end_up && (!s1_tag_ok || ((is_ctrl || is_mark) && !control_ok));
    // Ignore a DATA frame that started before the member was UP. A one-word
    // DATA frame never reaches the bank but still fails the length check.
    sequenced = end_up && !tag_bad && (is_mark || (is_data && (s1_bank || s1_count == 7'd1)));
    // Let a MARK of all VCs that covers the loss move rx_next past the
    // numbers that the far end gave up, since it sends those frames again.
    realign = sequenced && is_mark && mark_all && mark_covers && !earlier(s1_mseq, rx_next);
    advance = sequenced && in_order && !realign;

    // Deliver the message once the first word is checked
    deliver = s1_word && s1_first && state_up && s1_tag_ok && s1_msg_type != MSG_NONE
              && (is_data || ((is_ctrl || is_mark) && s1_end && control_ok));

    data_checked = advance && is_data && !covered;
    bad_length = data_checked && !length_ok;
    bad_fcs = data_checked && length_ok && !fcs_ok;
    duplicate = data_checked && length_ok && fcs_ok && wr_duplicate;
    no_room = data_checked && length_ok && fcs_ok && !wr_duplicate && wr_no_room;
    commit = data_checked && length_ok && fcs_ok && !wr_duplicate && !wr_no_room;
    // The bank refuses a VC of NUM_VC or more as if it had no room. Count it
    // there but record no loss, because a frame sent again would be refused
    // the same way and the link would NAK it without end.
    vc_tracked = int'(s1_vc) < NUM_VC;
    loss_event = tag_bad || (sequenced && ahead && !realign) || bad_length || bad_fcs
                 || (no_room && vc_tracked);
    loss_event_all = tag_bad || (sequenced && ahead && !realign);
    loss_event_from = loss_event_all ? rx_next : s1_mseq;
    sync_good = s1_end && state_live && is_sync && s1_tag_ok && control_ok;
  end

  assign wr_commit = commit;
  assign rx_sync_seen_now = sync_good && s1_payload[SYNC_SEEN_BIT];

  // Move rx_next through a clock gate, so that the verdict reaches only the
  // enable and never the carry of the increment
  logic                 next_clk;

  clock_gate u_next_gate (
    .clk     (clk),
    .en      (!rst_n || rx_restart || realign || advance),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_n || rx_restart)
      rx_next <= '0;
    else if (realign)
      rx_next <= s1_mseq + 1'b1;
    else
      rx_next <= rx_next + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_restart) begin
      loss <= 1'b0;
      loss_all <= 1'b0;
      loss_vc <= '0;
      loss_from <= '0;
      rx_loss_new <= 1'b0;
    end else begin
      rx_loss_new <= 1'b0;
      if (realign || (advance && is_mark && mark_clears)) begin
        loss <= 1'b0;
        loss_all <= 1'b0;
      end else if (loss_event && !loss) begin
        loss <= 1'b1;
        loss_all <= loss_event_all;
        loss_vc <= s1_vc;
        loss_from <= loss_event_from;
        rx_loss_new <= 1'b1;
      end else if (loss_event && !loss_all) begin
        // Frames are handled in mseq order, so the recorded loss is the
        // earlier one and its first mseq stays.
        loss_all <= 1'b1;
        rx_loss_new <= 1'b1;
      end
    end
  end

  assign rx_loss = loss;
  assign rx_loss_all = loss_all;
  assign rx_loss_vc = loss_vc;
  assign rx_loss_from = loss_from;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_ack_mseq <= '1;
    else
      rx_ack_mseq <= (loss ? loss_from : rx_next) - 1'b1;
  end

  // Deliver messages and SYNC payloads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_msg_valid <= 1'b0;
      rx_sync_valid <= 1'b0;
    end else begin
      rx_msg_valid <= deliver;
      rx_sync_valid <= sync_good;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      rx_msg_type <= s1_msg_type;
      rx_msg_mseq <= s1_msg_mseq;
      rx_msg_vc <= s1_msg_vc;
    end
  end

  logic                 sync_clk;

  clock_gate u_sync_gate (
    .clk     (clk),
    .en      (sync_good),
    .test_en (scan_en),
    .gclk    (sync_clk)
  );

  // Open a port resync only for a SYNC with R set and SEEN clear
  always_ff @(posedge sync_clk) begin
    rx_sync_r <= s1_payload[SYNC_R_BIT];
    rx_sync_seen <= s1_payload[SYNC_SEEN_BIT];
    rx_sync_next <= s1_payload[64 +: VSEQ_W*SYNC_SLOTS];
    rls_sync_r <= s1_payload[SYNC_R_BIT] && !s1_payload[SYNC_SEEN_BIT];
  end

  assign rls_sync_valid = rx_sync_valid;
  assign rls_sync_next = rx_sync_next;

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_rx_frames <= 1'b0;
      cnt_rx_fcs_err <= 1'b0;
      cnt_rx_tag_err <= 1'b0;
      cnt_rx_no_room <= 1'b0;
      cnt_rx_len_err <= 1'b0;
      cnt_rx_dup <= 1'b0;
    end else begin
      cnt_rx_frames <= commit;
      cnt_rx_fcs_err <= bad_fcs;
      cnt_rx_tag_err <= s1_end && state_live && !s1_tag_ok;
      cnt_rx_no_room <= no_room;
      cnt_rx_len_err <= bad_length;
      cnt_rx_dup <= duplicate;
    end
  end

endmodule
