// Far-end LLR port model

package llr_peer_pkg;

  import llr_tb_pkg::*;

  typedef class peer_core;

  // A transmitter that leads each replay of all VCs with the frames of one VC, the next VC at each
  // such replay, sends every VC's next expected frame ahead of any refusal within NUM_VC replays.
  // Twice that many drops in a row behind refused frames is taken as a stall.
  localparam int NEEDED_DROP_LIMIT = 8;

  class retry_entry;
    tb_frame frame;
    int mseq = 0;
    int clean_sends = 0;
    bit freed = 0;
  endclass

  // one member link of the far end
  class peer_link;
    int member = 0;
    peer_core core;
    link_state_t state;
    bit link_up = 0;

    // SYNC handshake
    bit seen_sync = 0;
    bit got_seen = 0;
    bit sent_seen = 0;
    int sync_timer = 0;

    // transmit side
    int tx_next = 0;
    int last_ack = 0;
    retry_entry store [$];
    retry_entry replay [$];
    bit mark_pending = 0;
    int mark_from = 0;
    bit mark_all = 0;
    int mark_vc = 0;
    tb_frame new_frames [$];
    lane_word_t current [$];
    lane_word_t outgoing [$];
    longint last_frame_cycle = 0;
    int ack_last_sent = 0;
    int timer = 0;
    int expiries = 0;
    bit gave_up = 0;
    bit sync_answer = 0;
    bit answer_last = 0;

    // receive side
    int rx_next = 0;
    bit loss_valid = 0;
    bit loss_all = 0;
    int loss_vc = 0;
    int loss_mseq = 0;
    bit nak_due = 0;
    int nak_timer = 0;
    bit [191:0] rx_words [$];
    lane_word_t rx_pipe [$];
    int rx_delay = 0;
    bit rx_truncation_allowed = 0;
    bit rx_data_kept = 0;
    bit rx_injected_fcs = 0;
    bit gap_allowed = 0;
    bit ack_seen = 0;
    int ack_seen_value = 0;

    // port side of the link as seen from here
    bit port_frame_seen = 0;
    longint port_frame_cycle = 0;
    bit restart_allowed = 0;

    // the port's receiver, replayed from what this end put on the lane
    int shadow_next = 0;
    bit shadow_loss_valid = 0;
    bit shadow_loss_all = 0;
    int shadow_loss_vc = 0;
    int shadow_loss_mseq = 0;
    int fcs_errors_checked = 0;
    int length_errors_checked = 0;

    // fault injection, in frames per 1000
    int tx_fcs_rate = 0;
    int tx_tag_rate = 0;
    int tx_drop_rate = 0;
    int tx_length_rate = 0;
    int tx_ctrl_drop_rate = 0;
    int tx_nak_drops = 0;
    bit tx_silent = 0;
    int rx_fcs_rate = 0;
    int rx_tag_rate = 0;
    int rx_drop_rate = 0;
    int rx_ctrl_drop_rate = 0;
    int rx_nak_drops = 0;
    bit rx_silent = 0;
    bit rx_marks_lost = 0;
    string cut_complaint = "";
    bit rx_unseen_syncs_lost = 0;

    // faults on one chosen mseq, -1 for none, and cycles of mtx held not ready
    int rx_fcs_mseq = -1;
    int rx_drop_mseq = -1;
    int rx_stall = 0;

    // last frame refused for room
    int refused_vc = -1;
    int refused_vseq = 0;
    int refused_mseq = 0;
    int refused_lane = -1;

    // the frame that each VC waits for, dropped in a row behind refused frames
    bit loss_refused = 0;
    int needed_vseq [VCS] = '{default: 0};
    int needed_repeats [VCS] = '{default: 0};
    int most_needed_repeats = 0;

    // lane behaviour
    int skew = 0;
    int gap_rate = 0;
    int ready_low_rate = 0;

    // resynchronization
    bit reset_announced = 0;

    // faults, gaps and stalls of this link
    random_source random;

    // trace of one link for diagnosis
    bit trace = 0;

    // counts
    int sent_new = 0;
    int sent_again = 0;
    int sent_ctrl = 0;
    int sent_mark = 0;
    int sent_sync = 0;
    int tag_errors_sent = 0;
    int fcs_errors_sent = 0;
    int length_errors_sent = 0;
    int frames_lost = 0;
    int naks_sent = 0;
    int naks_delivered = 0;
    int received_new = 0;
    int received_dup = 0;
    int received_tag_errors = 0;
    int received_fcs_errors = 0;
    int received_length_errors = 0;
    int received_refused = 0;
    int needed_dropped = 0;
    int marks_lost = 0;
    int naks_received = 0;
    int marks_received = 0;
    int syncs_received = 0;
    int sync_answers = 0;
    int timeouts = 0;
    int give_ups = 0;
    int ups = 0;

    function new(int index, peer_core owner);
      member = index;
      core = owner;
      random = new($sformatf("far end %0d member %0d", owner.side, index));
      state = LINK_DOWN;
      link_up = 0;
      last_ack = 12'hfff;
      ack_last_sent = -1;
    endfunction

    function void log(string text);
      if (trace)
        note($sformatf("far end member %0d %s", member, text));
    endfunction

    function void complain(string text);
      if (core.checks)
        fail(text);
    endfunction

    // back to a clean link between scenarios
    function void clear_faults();
      tx_fcs_rate = 0;
      tx_tag_rate = 0;
      tx_drop_rate = 0;
      tx_length_rate = 0;
      tx_ctrl_drop_rate = 0;
      tx_nak_drops = 0;
      tx_silent = 0;
      rx_fcs_rate = 0;
      rx_tag_rate = 0;
      rx_drop_rate = 0;
      rx_ctrl_drop_rate = 0;
      rx_nak_drops = 0;
      rx_silent = 0;
      rx_marks_lost = 0;
      rx_unseen_syncs_lost = 0;
      rx_fcs_mseq = -1;
      rx_drop_mseq = -1;
      rx_stall = 0;
      skew = 0;
      rx_delay = 0;
      gap_rate = 0;
      ready_low_rate = 0;
    endfunction

    function void enter_sync();
      log("enters SYNC");
      state = LINK_SYNC;
      seen_sync = 0;
      got_seen = 0;
      sent_seen = 0;
      sync_timer = 0;
      sync_answer = 0;
      replay.delete();
      mark_pending = 0;
    endfunction

    // enter UP and send the retry store again from mseq 0
    function void enter_up();
      log("enters UP");
      state = LINK_UP;
      ups++;
      restart_allowed = 0;
      port_frame_seen = 0;
      sync_answer = 0;
      tx_next = 0;
      rx_next = 0;
      last_ack = 12'hfff;
      loss_valid = 0;
      nak_due = 0;
      nak_timer = 0;
      timer = 0;
      expiries = 0;
      ack_last_sent = -1;
      ack_seen = 0;
      shadow_next = 0;
      shadow_loss_valid = 0;
      for (int v = 0; v < VCS; v++)
        needed_repeats[v] = 0;

      // The far end may enter UP first, and the frames it sends meanwhile are dropped here.
      gap_allowed = 1;
      last_frame_cycle = cycle;
      replay.delete();
      foreach (store[i]) begin
        store[i].mseq = -1;
        replay.push_back(store[i]);
      end
      mark_pending = 0;
    endfunction

    function void check_up();
      if (state == LINK_SYNC && got_seen && sent_seen)
        enter_up();
    endfunction

    function bit other_link_up();
      foreach (core.links[m])
        if (m != member && core.links[m].state == LINK_UP)
          return 1;
      return 0;
    endfunction

    // go DOWN and hand every held frame to the survivors
    function void go_down(bit link_lost);
      log("goes DOWN");
      state = LINK_DOWN;
      foreach (store[i])
        core.failover.push_back(store[i].frame);
      foreach (new_frames[i])
        core.failover.push_back(new_frames[i]);
      store.delete();
      new_frames.delete();
      replay.delete();
      mark_pending = 0;
      sync_answer = 0;
      loss_valid = 0;
      if (link_lost) begin
        rx_pipe.delete();
        current.delete();
        while (outgoing.size() > 1)
          void'(outgoing.pop_back());
        rx_words.delete();
        rx_truncation_allowed = 1;
      end
    endfunction

    function int unacknowledged();
      return mseq_add(tx_next, -mseq_add(last_ack, 1));
    endfunction

    // free every frame up to and including mseq
    function void free_upto(int mseq);
      retry_entry kept [$];
      foreach (store[i]) begin
        if (store[i].mseq >= 0 && seq_before_eq(store[i].mseq, mseq, 12)) begin
          if (store[i].clean_sends == 0)
            complain($sformatf("member %0d: ACK %0d frees frame %0d (mseq %0d) that never arrived intact", member, mseq, store[i].frame.id, store[i].mseq));
          store[i].freed = 1;
        end
        else
          kept.push_back(store[i]);
      end
      store = kept;
    endfunction

    // send a MARK and the named frames again
    // Keep frames still waiting from an earlier replay in the new one, so that a second NAK never strands them.
    function void start_replay(bit all, int vc, int from);
      free_upto(mseq_add(from, -1));
      replay.delete();
      foreach (store[i])
        if (all || store[i].mseq < 0 || (store[i].frame.vc == vc && seq_before_eq(from, store[i].mseq, 12))) begin
          store[i].mseq = -1;
          replay.push_back(store[i]);
        end
      mark_pending = 1;
      mark_from = from;
      mark_all = all;
      mark_vc = all ? 0 : vc;
    endfunction

    function void deliver_message(int msg_type, int msg_mseq, int msg_vc);
      case (msg_type)
        MSG_ACK: begin
          if (ack_seen && seq_before(msg_mseq, ack_seen_value, 12))
            complain($sformatf("member %0d: ACK went back from %0d to %0d", member, ack_seen_value, msg_mseq));
          ack_seen = 1;
          ack_seen_value = msg_mseq;
          free_upto(msg_mseq);
          if (msg_mseq != last_ack) begin
            last_ack = msg_mseq;
            timer = 0;
            expiries = 0;
          end
        end
        MSG_NAK_VC, MSG_NAK_ALL: begin
          naks_received++;
          start_replay(msg_type == MSG_NAK_ALL, msg_vc, msg_mseq);
        end
        default: complain($sformatf("member %0d: frame from the port carries no message", member));
      endcase
    endfunction

    function void record_loss(bit all, int vc, int mseq, bit refused = 0);
      bit changed = 0;
      if (!loss_valid) begin
        loss_valid = 1;
        loss_all = all;
        loss_vc = vc;
        loss_mseq = mseq;
        loss_refused = refused;
        changed = 1;
      end
      else begin
        changed = !loss_all || seq_before(mseq, loss_mseq, 12);
        if (seq_before(mseq, loss_mseq, 12))
          loss_mseq = mseq;
        loss_all = 1;
        loss_refused = loss_refused && refused;
      end
      if (changed) begin
        nak_due = 1;
        nak_timer = 0;
      end
    endfunction

    // Count the drops of a VC's next expected frame in a row behind losses that only refusals for
    // room recorded. A drop behind any other loss, or of another frame of the VC, starts again.
    function void needed_drop(int vc, int vseq, int mseq, int lane);
      if (!loss_refused) begin
        needed_repeats[vc] = 0;
        return;
      end
      if (needed_repeats[vc] > 0 && needed_vseq[vc] == vseq)
        needed_repeats[vc]++;
      else begin
        needed_vseq[vc] = vseq;
        needed_repeats[vc] = 1;
      end
      if (needed_repeats[vc] > most_needed_repeats)
        most_needed_repeats = needed_repeats[vc];
      if (needed_repeats[vc] == NEEDED_DROP_LIMIT + 1)
        complain($sformatf("member %0d: VC %0d vseq %0d of swe%0d, which its VC waits for, dropped %0d times in a row behind frames refused for room, now as mseq %0d behind the loss of %s from mseq %0d, where the far end takes each VC's next expected frame and at most %0d drops in a row are allowed",
                           member, vc, vseq, lane, needed_repeats[vc], mseq, loss_all ? "all VCs" : $sformatf("VC %0d", loss_vc), loss_mseq, NEEDED_DROP_LIMIT));
    endfunction

    // take one word from the port's mtx lane, to be handled after the link delay
    function void take_word(bit [191:0] data, bit sop, bit eop, bit [4:0] bytes);
      lane_word_t word;
      if (!link_up)
        return;
      word.data = data;
      word.sop = sop;
      word.eop = eop;
      word.bytes = bytes;
      word.produced = cycle;
      rx_pipe.push_back(word);
    endfunction

    function void receive_delayed();
      lane_word_t word;
      while (rx_pipe.size() > 0 && rx_pipe[0].produced + rx_delay <= cycle) begin
        word = rx_pipe.pop_front();
        receive_word(word.data, word.sop, word.eop, word.bytes);
      end
    endfunction

    // handle the head of a frame at its first word and the rest at its last
    function void receive_word(bit [191:0] data, bit sop, bit eop, bit [4:0] bytes);
      if (!link_up)
        return;
      if (sop) begin
        if (rx_words.size() > 0 && !rx_truncation_allowed && tag_kind(data) != KIND_SYNC)
          complain($sformatf("member %0d: mtx frame cut short by a new sop", member));
        rx_words.delete();
        rx_words.push_back(data);
        rx_data_kept = 0;
        receive_head(data);
      end
      else if (rx_words.size() == 0) begin
        if (!rx_truncation_allowed)
          complain($sformatf("member %0d: mtx word without sop", member));
        return;
      end
      else
        rx_words.push_back(data);
      if (eop) begin
        rx_truncation_allowed = 0;
        receive_tail(bytes_value(bytes));
        rx_words.delete();
      end
    endfunction

    // faults, tag, link protocol, mseq order and the message
    function void receive_head(bit [191:0] first);
      int kind = 0;
      int mseq = 0;
      int from = 0;
      bit injected_tag = 0;
      bit drop = 0;
      kind = tag_kind(first);
      mseq = tag_mseq(first);
      from = int'(first[75:64]);
      rx_injected_fcs = 0;
      if (cut_complaint != "" && !(tag_crc_ok(first) && kind == KIND_SYNC))
        complain(cut_complaint);
      cut_complaint = "";
      log($sformatf("receives kind %0d mseq %0d message %0d/%0d, R %0d SEEN %0d", kind, mseq, tag_msg_type(first), tag_msg_mseq(first), kind == KIND_SYNC && first[176], kind == KIND_SYNC && first[177]));

      // apply faults on the way in
      if (rx_silent)
        return;
      if (kind == KIND_SYNC && !first[177] && rx_unseen_syncs_lost)
        return;
      if (kind == KIND_MARK && rx_marks_lost && state == LINK_UP) begin
        marks_lost++;
        gap_allowed = 1;
        return;
      end
      if (kind == KIND_CTRL && random.chance(rx_ctrl_drop_rate))
        return;
      if (rx_nak_drops > 0 && kind != KIND_SYNC && tag_msg_type(first) >= MSG_NAK_VC) begin
        rx_nak_drops--;
        if (kind != KIND_CTRL)
          gap_allowed = 1;
        return;
      end
      if (kind == KIND_DATA && state == LINK_UP) begin
        drop = random.chance(rx_drop_rate);
        if (mseq == rx_drop_mseq) begin
          drop = 1;
          rx_drop_mseq = -1;
        end
        if (drop) begin
          gap_allowed = 1;
          return;
        end
        injected_tag = random.chance(rx_tag_rate);
        rx_injected_fcs = !injected_tag && random.chance(rx_fcs_rate);
        if (mseq == rx_fcs_mseq && !injected_tag) begin
          rx_injected_fcs = 1;
          rx_fcs_mseq = -1;
        end
      end

      // a tag that fails its CRC says nothing about the frame
      if (!tag_crc_ok(first) || injected_tag) begin
        received_tag_errors++;
        if (!injected_tag)
          complain($sformatf("member %0d: mtx tag CRC wrong", member));
        if (state == LINK_UP) begin
          gap_allowed = 1;
          record_loss(1, 0, rx_next);
        end
        return;
      end

      // check the framing that the port sent
      if (first[63:56] != 8'hD5)
        complain($sformatf("member %0d: mtx SFD is %02h", member, first[63:56]));
      if (kind != KIND_DATA) begin
        if (kind != KIND_CTRL && !payload_crc_ok(first))
          complain($sformatf("member %0d: payload CRC wrong in kind %0d", member, kind));
        if (kind != KIND_MARK && mseq != 0)
          complain($sformatf("member %0d: kind %0d carries mseq %0d", member, kind, mseq));
      end

      if (state == LINK_DOWN)
        return;
      if (kind == KIND_SYNC) begin
        receive_sync(first);
        return;
      end
      if (state != LINK_UP)
        return;
      if (!port_frame_seen) begin
        port_frame_seen = 1;
        port_frame_cycle = cycle;
      end
      if (kind == KIND_CTRL) begin
        if (first[191:64] != 0)
          complain($sformatf("member %0d: CTRL payload not zero", member));
        deliver_message(tag_msg_type(first), tag_msg_mseq(first), tag_msg_vc(first));
        return;
      end
      if (kind == KIND_MARK) begin
        marks_received++;
        if (first[183:80] != 0)
          complain($sformatf("member %0d: MARK unused bits set", member));
      end

      // a MARK of all VCs from at or before the loss takes rx_next to its own number
      if (kind == KIND_MARK && first[76] && loss_valid && seq_before_eq(from, loss_mseq, 12) && !seq_before(mseq, rx_next, 12)) begin
        loss_valid = 0;
        rx_next = mseq_add(mseq, 1);
        gap_allowed = 0;
        deliver_message(tag_msg_type(first), tag_msg_mseq(first), tag_msg_vc(first));
        return;
      end

      // mseq order
      if (mseq != rx_next) begin
        if (seq_before(rx_next, mseq, 12)) begin
          if (!gap_allowed)
            complain($sformatf("member %0d: mseq jumped from %0d to %0d", member, rx_next, mseq));
          record_loss(1, 0, rx_next);
        end
        deliver_message(tag_msg_type(first), tag_msg_mseq(first), tag_msg_vc(first));
        return;
      end
      gap_allowed = 0;
      deliver_message(tag_msg_type(first), tag_msg_mseq(first), tag_msg_vc(first));
      if (kind == KIND_MARK) begin
        rx_next = mseq_add(rx_next, 1);
        if (loss_valid && !first[76] && !loss_all && int'(first[79:77]) == loss_vc && seq_before_eq(from, loss_mseq, 12))
          loss_valid = 0;
        return;
      end
      rx_data_kept = 1;
    endfunction

    // length of control frames, then loss, FCS, length and duplicates of data frames
    function void receive_tail(int last_bytes);
      bit [191:0] first;
      bit good = 0;
      first = rx_words[0];
      if (tag_kind(first) != KIND_DATA && tag_crc_ok(first) && (rx_words.size() != 1 || last_bytes != 24))
        complain($sformatf("member %0d: control frame of kind %0d has %0d words and bytes %0d", member, tag_kind(first), rx_words.size(), last_bytes));
      if (!rx_data_kept)
        return;

      // Advance rx_next only once the frame has been checked, so that no ACK covers a frame whose
      // FCS is still unknown.
      rx_data_kept = 0;
      rx_next = mseq_add(rx_next, 1);

      // drop for the loss, and count a frame that its VC waits for
      if (loss_valid && (loss_all || loss_vc == tag_vc(first))) begin
        if (tag_vseq(first) == core.release_next[tag_vc(first)]) begin
          tb_frame frame;
          needed_dropped++;
          frame = find_frame(frame_id(first));
          if (trace || core.show_needed)
            note($sformatf("far end member %0d drops VC %0d vseq %0d of swe%0d as mseq %0d, which its VC waits for, for the loss of %s from mseq %0d, behind VC %0d vseq %0d of swe%0d mseq %0d as the last frame refused for room",
                           member, tag_vc(first), tag_vseq(first), frame == null ? -1 : frame.lane, tag_mseq(first), loss_all ? "all VCs" : $sformatf("VC %0d", loss_vc), loss_mseq, refused_vc, refused_vseq, refused_lane, refused_mseq));
          needed_drop(tag_vc(first), tag_vseq(first), tag_mseq(first), frame == null ? -1 : frame.lane);
        end
        return;
      end
      good = data_frame_good(rx_words, last_bytes);

      // A replayed frame cut on leaving UP ends with a word of zeros, and a SYNC must follow it
      if (!good && !rx_injected_fcs && last_bytes == 24 && rx_words.size() > 1 && rx_words[rx_words.size() - 1] == '0)
        cut_complaint = $sformatf("member %0d: mtx frame VC %0d vseq %0d has a bad FCS or length, and no SYNC follows it", member, tag_vc(first), tag_vseq(first));
      else if (!good && !rx_injected_fcs)
        complain($sformatf("member %0d: mtx frame VC %0d vseq %0d has a bad FCS or length", member, tag_vc(first), tag_vseq(first)));
      if (!good || rx_injected_fcs) begin
        if (rx_words.size() < 3 || rx_words.size() > 64)
          received_length_errors++;
        else
          received_fcs_errors++;
        record_loss(0, tag_vc(first), tag_mseq(first));
        return;
      end
      if (core.bank_refuses(member, tag_vc(first), tag_vseq(first))) begin
        tb_frame frame;
        frame = find_frame(frame_id(first));
        received_refused++;
        refused_lane = frame == null ? -1 : frame.lane;
        refused_vc = tag_vc(first);
        refused_vseq = tag_vseq(first);
        refused_mseq = tag_mseq(first);
        record_loss(0, tag_vc(first), tag_mseq(first), 1);
        return;
      end
      core.receive_data(this, tag_vc(first), tag_vseq(first), rx_words, last_bytes);
    endfunction

    // A SYNC with SEEN clear while UP, or after one with SEEN set, means that the port restarted the
    // link, which only a core reset, a retire or a link that went down may cause. A SYNC with SEEN
    // set while UP is the port's answer before it has heard from this end, so allow it for a round
    // trip after the port's first frame.
    function void receive_sync(bit [191:0] word);
      int next [VCS] = '{default: 0};
      syncs_received++;
      if (word[183:178] != 0)
        complain($sformatf("member %0d: SYNC unused bits set", member));
      for (int v = 0; v < VCS; v++)
        next[v] = int'(word[64 + 14 * v +: 14]);
      if (state == LINK_UP && word[177]) begin
        if (port_frame_seen && cycle - port_frame_cycle > 300)
          complain($sformatf("member %0d: SYNC with SEEN set from the port %0d cycles after its first frame in UP", member, cycle - port_frame_cycle));
        if (!port_frame_seen)
          sync_answer = 1;
        return;
      end
      if (state == LINK_UP) begin
        if (!restart_allowed)
          complain($sformatf("member %0d: the port restarted the link with a SYNC (R %0d) while UP, with no reset, retire or link loss", member, word[176]));
        enter_sync();
      end
      else if (got_seen && !word[177] && !restart_allowed)
        complain($sformatf("member %0d: the port sent a SYNC with SEEN clear after one with SEEN set, so it restarted the link", member));
      seen_sync = 1;
      got_seen = got_seen || word[177];
      core.sync_received(member, word[176], word[177], next);
      check_up();
    endfunction

    function void shadow_loss(bit all, int vc, int mseq);
      if (!shadow_loss_valid) begin
        shadow_loss_valid = 1;
        shadow_loss_all = all;
        shadow_loss_vc = vc;
        shadow_loss_mseq = mseq;
      end
      else begin
        if (seq_before(mseq, shadow_loss_mseq, 12))
          shadow_loss_mseq = mseq;
        shadow_loss_all = 1;
      end
    endfunction

    // Follow the port's receiver through the frames put on the lane, so that the FCS and length
    // errors it must count are known. A fault is 1 for a bad tag, 2 for a bad FCS, 3 for a bad length.
    function void shadow_frame(int kind, int mseq, int vc, bit all, int from, int fault);
      if (fault == 1) begin
        shadow_loss(1, 0, shadow_next);
        return;
      end
      if (kind == KIND_MARK && all && shadow_loss_valid && seq_before_eq(from, shadow_loss_mseq, 12) && !seq_before(mseq, shadow_next, 12)) begin
        shadow_loss_valid = 0;
        shadow_next = mseq_add(mseq, 1);
        return;
      end
      if (mseq != shadow_next) begin
        if (seq_before(shadow_next, mseq, 12))
          shadow_loss(1, 0, shadow_next);
        return;
      end
      shadow_next = mseq_add(shadow_next, 1);
      if (kind == KIND_MARK) begin
        if (shadow_loss_valid && !all && !shadow_loss_all && shadow_loss_vc == vc && seq_before_eq(from, shadow_loss_mseq, 12))
          shadow_loss_valid = 0;
        return;
      end
      if (shadow_loss_valid && (shadow_loss_all || shadow_loss_vc == vc))
        return;
      if (fault == 2)
        fcs_errors_checked++;
      if (fault == 3)
        length_errors_checked++;
      if (fault >= 2)
        shadow_loss(0, vc, mseq);
    endfunction

    // choose the message for the next frame
    function void pick_message(output int msg_type, output int msg_mseq, output int msg_vc);
      if (loss_valid && nak_due) begin
        msg_type = loss_all ? MSG_NAK_ALL : MSG_NAK_VC;
        msg_mseq = loss_mseq;
        msg_vc = loss_all ? 0 : loss_vc;
        nak_due = 0;
        nak_timer = 256;
        naks_sent++;
      end
      else begin
        msg_type = MSG_ACK;
        msg_mseq = loss_valid ? mseq_add(loss_mseq, -1) : mseq_add(rx_next, -1);
        msg_vc = 0;
        ack_last_sent = msg_mseq;
      end
    endfunction

    function int ack_value();
      return loss_valid ? mseq_add(loss_mseq, -1) : mseq_add(rx_next, -1);
    endfunction

    // put a data frame on the lane, with faults
    function void send_data(retry_entry entry, bit again);
      int msg_type = 0;
      int msg_mseq = 0;
      int msg_vc = 0;
      lane_word_t word;
      bit drop = 0;
      bit bad_tag = 0;
      bit bad_fcs = 0;
      bit bad_length = 0;
      int words = 0;
      pick_message(msg_type, msg_mseq, msg_vc);
      entry.mseq = tx_next;
      tx_next = mseq_add(tx_next, 1);
      last_frame_cycle = cycle;
      if (again)
        sent_again++;
      else
        sent_new++;
      drop = tx_silent || random.chance(tx_drop_rate);
      if (msg_type != MSG_ACK && tx_nak_drops > 0) begin
        tx_nak_drops--;
        drop = 1;
      end
      bad_tag = !drop && random.chance(tx_tag_rate);
      bad_fcs = !drop && !bad_tag && random.chance(tx_fcs_rate);
      bad_length = !drop && !bad_tag && !bad_fcs && random.chance(tx_length_rate);
      if (!(drop || bad_tag || bad_fcs || bad_length))
        entry.clean_sends++;
      if (msg_type != MSG_ACK && !drop && !bad_tag)
        naks_delivered++;
      if (drop) begin
        frames_lost++;
        return;
      end
      if (bad_tag)
        tag_errors_sent++;
      if (bad_fcs)
        fcs_errors_sent++;
      shadow_frame(KIND_DATA, entry.mseq, entry.frame.vc, 0, 0, bad_tag ? 1 : bad_fcs ? 2 : bad_length ? 3 : 0);

      // cut a frame to two words, or stretch a 64-word frame to 65
      words = entry.frame.words;
      if (bad_length) begin
        length_errors_sent++;
        words = words == 64 ? 65 : 2;
      end
      for (int w = 0; w < words; w++) begin
        word.data = entry.frame.data[w < entry.frame.words ? w : entry.frame.words - 1];
        word.sop = w == 0;
        word.eop = w == words - 1;
        word.bytes = word.eop ? bytes_field(bad_length ? 24 : entry.frame.last_bytes, random) : 5'd0;
        word.kind = KIND_DATA;
        word.id = entry.frame.id;
        word.seen = 0;
        if (w == 0)
          word.data[55:0] = make_tag(KIND_DATA, entry.frame.vc, entry.frame.vseq, entry.mseq, msg_type, msg_mseq, msg_vc);
        if (w == 0 && bad_tag)
          word.data[10] = !word.data[10];
        if (w == 1 && bad_fcs)
          word.data[7:0] = word.data[7:0] ^ 8'h5A;
        current.push_back(word);
      end
    endfunction

    function void send_control(bit [191:0] data, int kind, bit lossy);
      lane_word_t word;
      last_frame_cycle = cycle;
      if (tx_silent)
        return;
      if (lossy && kind == KIND_CTRL && random.chance(tx_ctrl_drop_rate))
        return;
      if (lossy && kind == KIND_MARK && random.chance(tx_drop_rate)) begin
        frames_lost++;
        return;
      end
      if (lossy && data[32:31] >= MSG_NAK_VC && tx_nak_drops > 0) begin
        tx_nak_drops--;
        frames_lost++;
        return;
      end
      if (lossy && kind != KIND_SYNC && data[32:31] >= MSG_NAK_VC)
        naks_delivered++;
      if (kind == KIND_MARK)
        shadow_frame(KIND_MARK, tag_mseq(data), int'(data[79:77]), data[76], int'(data[75:64]), 0);
      word.data = data;
      word.sop = 1;
      word.eop = 1;
      word.bytes = 5'd0;
      word.kind = kind;
      word.id = 0;
      word.seen = kind == KIND_SYNC && data[177];
      current.push_back(word);
    endfunction

    // start the next frame while UP
    function void pick_frame();
      int msg_type = 0;
      int msg_mseq = 0;
      int msg_vc = 0;
      retry_entry entry;
      tb_frame frame;
      // Send a frame between two answers, so that two ends that answer each other still
      // hear a frame that ends the answers.
      if (sync_answer && !answer_last) begin
        send_control(sync_word(core.stamp_next, reset_announced, 1), KIND_SYNC, 0);
        sync_answer = 0;
        answer_last = 1;
        sync_answers++;
        sent_sync++;
        return;
      end
      answer_last = 0;
      if (mark_pending) begin
        pick_message(msg_type, msg_mseq, msg_vc);
        send_control(mark_word(tx_next, mark_from, mark_all, mark_vc, msg_type, msg_mseq, msg_vc), KIND_MARK, 1);
        tx_next = mseq_add(tx_next, 1);
        mark_pending = 0;
        sent_mark++;
        return;
      end
      while (replay.size() > 0) begin
        entry = replay.pop_front();
        if (!entry.freed) begin
          send_data(entry, 1);
          return;
        end
      end
      if (unacknowledged() < 1024 && !core.resync) begin
        frame = null;
        if (core.failover.size() > 0)
          frame = core.failover.pop_front();
        else if (new_frames.size() > 0)
          frame = new_frames.pop_front();
        if (frame != null) begin
          entry = new();
          entry.frame = frame;
          store.push_back(entry);
          send_data(entry, 0);
          return;
        end
      end
      if (nak_due && loss_valid || ack_value() != ack_last_sent || cycle - last_frame_cycle >= 64) begin
        pick_message(msg_type, msg_mseq, msg_vc);
        send_control(ctrl_word(msg_type, msg_mseq, msg_vc), KIND_CTRL, 1);
        sent_ctrl++;
      end
    endfunction

    function void expire();
      timer = 0;
      timeouts++;
      expiries++;
      if (expiries >= core.give_up_after) begin
        give_ups++;
        gave_up = 1;
        note($sformatf("far end member %0d: replay timer gave up", member));
        go_down(0);
      end
      else
        start_replay(1, 0, mseq_add(last_ack, 1));
    endfunction

    // note the word that moved
    function void word_taken();
      lane_word_t word;
      tb_frame frame;
      word = outgoing.pop_front();
      if (word.sop)
        log($sformatf("sends kind %0d mseq %0d message %0d/%0d, R %0d SEEN %0d", word.kind, tag_mseq(word.data), tag_msg_type(word.data), tag_msg_mseq(word.data), word.kind == KIND_SYNC && word.data[176], word.kind == KIND_SYNC && word.data[177]));
      if (word.kind == KIND_SYNC && word.seen && state == LINK_SYNC && got_seen) begin
        sent_seen = 1;
        check_up();
      end
      frame = null;
      if (word.kind == KIND_DATA && word.eop)
        frame = find_frame(word.id);
      if (frame != null) begin
        frame.eop_cycle = cycle;
        frame.eop_member = member;
      end
    endfunction

    // one clock of the link
    function void tick();
      if (!link_up && state != LINK_DOWN)
        go_down(1);
      if (!link_up || !other_link_up())
        gave_up = 0;
      if (state == LINK_DOWN && link_up && !gave_up && (store.size() == 0 || !other_link_up()))
        enter_sync();
      if (state == LINK_UP) begin
        if (loss_valid && nak_timer > 0) begin
          nak_timer--;
          if (nak_timer == 0)
            nak_due = 1;
        end
        if (store.size() == 0)
          timer = 0;
        else begin
          timer++;
          if (timer >= core.timeout)
            expire();
        end
      end

      // produce one word
      if (state == LINK_SYNC && current.size() == 0) begin
        if (sync_timer == 0) begin
          send_control(sync_word(core.stamp_next, reset_announced, seen_sync), KIND_SYNC, 0);
          sent_sync++;
          sync_timer = 16;
        end
        sync_timer--;
      end
      if (state == LINK_UP && current.size() == 0)
        pick_frame();
      if (current.size() > 0 && outgoing.size() <= skew && !random.chance(gap_rate)) begin
        current[0].produced = cycle;
        outgoing.push_back(current.pop_front());
      end
    endfunction

    function bit presenting();
      return outgoing.size() > 0 && outgoing[0].produced + skew <= cycle;
    endfunction

    // mtx ready for the next cycle
    function bit taking();
      bit ready = 0;
      ready = !random.chance(ready_low_rate);
      if (rx_stall > 0) begin
        rx_stall--;
        ready = 0;
      end
      return ready;
    endfunction
  endclass

  // port level of the far end: stamper, resequencing and resynchronization
  class peer_core;
    int side = 0;
    peer_link links [LANES];
    tb_frame failover [$];
    int stamp_next [VCS] = '{default: 0};
    int release_next [VCS] = '{default: 0};
    tb_frame held [int];
    tb_frame released_frames [$];
    bit resync = 0;
    bit first_sync_taken = 0;
    int timeout = 0;
    int give_up_after = 0;
    bit data_since_reset = 0;
    int resyncs = 0;
    bit checks = 0;
    int bank_ahead = 0;
    bit show_needed = 0;

    function new(int index);
      side = index;
      timeout = 1024;
      give_up_after = 4;
      checks = 1;
      for (int m = 0; m < LANES; m++)
        links[m] = new(m, this);
      core_reset();
    endfunction

    // a reset of the far end's own core
    function void core_reset();
      failover.delete();
      held.delete();
      for (int v = 0; v < VCS; v++) begin
        stamp_next[v] = 0;
        release_next[v] = 0;
      end
      resync = 1;
      first_sync_taken = 0;
      data_since_reset = 0;
      if (side == 0)
        ingress_rebase(stamp_next);
      foreach (links[m]) begin
        links[m].reset_announced = 1;
        links[m].store.delete();
        links[m].new_frames.delete();
        links[m].rx_words.delete();
        links[m].rx_pipe.delete();
        links[m].rx_truncation_allowed = 1;
        if (links[m].link_up)
          links[m].enter_sync();
        else
          links[m].state = LINK_DOWN;
      end
    endfunction

    function int stamp(int vc);
      int value = 0;
      value = stamp_next[vc];
      stamp_next[vc] = vseq_add(stamp_next[vc], 1);
      return value;
    endfunction

    function tb_frame stamp_frame(int vc, int length, random_source random, int stream);
      tb_frame frame;
      frame = make_frame(vc, length, random, stream);
      frame.vseq = stamp(vc);
      frame.lane = -1;
      return frame;
    endfunction

    function void new_frame(int member, int vc, int length, random_source random, int stream);
      links[member].new_frames.push_back(stamp_frame(vc, length, random, stream));
    endfunction

    function void enter_resync();
      resync = 1;
      resyncs++;
      first_sync_taken = 0;
      held.delete();
      failover.delete();
      foreach (links[m]) begin
        links[m].store.delete();
        links[m].replay.delete();
        links[m].mark_pending = 0;
        links[m].new_frames.delete();
        if (links[m].state == LINK_UP)
          links[m].enter_sync();
      end
      if (side == 0)
        ingress_rebase(stamp_next);
      note($sformatf("far end %0d enters a resync phase", side));
    endfunction

    function void sync_received(int member, bit reset_bit, bit seen, int next [VCS]);
      if (reset_bit && !data_since_reset && checks)
        foreach (next[v])
          if (next[v] != 0)
            fail($sformatf("member %0d: SYNC with R set carries vseq %0d for VC %0d", member, next[v], v));
      if (reset_bit && !seen && !resync)
        enter_resync();
      if (resync && !first_sync_taken) begin
        first_sync_taken = 1;
        for (int v = 0; v < VCS; v++)
          release_next[v] = next[v];
      end
    endfunction

    // A bank of limited size takes a VC's next expected frame always, and at most bank_ahead
    // frames ahead of it from each member. A refused frame is a loss by rule 9.
    function bit bank_refuses(int member, int vc, int vseq);
      int count = 0;
      if (bank_ahead == 0 || vseq == release_next[vc] || vseq_add(vseq, -release_next[vc]) >= 8192 || held.exists(vc * 65536 + vseq))
        return 0;
      foreach (held[key])
        if (held[key].lane == member && held[key].vc == vc)
          count++;
      return count >= bank_ahead;
    endfunction

    function void receive_data(peer_link link, int vc, int vseq, bit [191:0] words [$], int last_bytes);
      int key = 0;
      data_since_reset = 1;
      key = vc * 65536 + vseq;
      if (vseq_add(vseq, -release_next[vc]) >= 8192) begin
        link.received_dup++;
        if (side == 0)
          egress_duplicate(words, vc, vseq);
        return;
      end
      if (held.exists(key)) begin
        link.received_dup++;
        if (frame_id(held[key].data[0]) != frame_id(words[0]) && checks)
          fail($sformatf("member %0d: two frames carry VC %0d vseq %0d", link.member, vc, vseq));
        return;
      end
      link.received_new++;
      held[key] = new();
      held[key].vc = vc;
      held[key].vseq = vseq;
      held[key].lane = link.member;
      held[key].last_bytes = last_bytes;
      held[key].data = new[words.size()];
      foreach (words[i])
        held[key].data[i] = words[i];
      held[key].words = words.size();
    endfunction

    // release every VC in order
    function void release_frames();
      int key = 0;
      for (int v = 0; v < VCS; v++) begin
        key = v * 65536 + release_next[v];
        while (held.exists(key)) begin
          released_frames.push_back(held[key]);
          held.delete(key);
          release_next[v] = vseq_add(release_next[v], 1);
          key = v * 65536 + release_next[v];
        end
      end
    endfunction

    function void end_of_phase();
      bit all_up = 0;
      all_up = 1;
      foreach (links[m])
        if (links[m].link_up && links[m].state != LINK_UP)
          all_up = 0;
      if (resync && all_up && first_sync_taken) begin
        resync = 0;
        note($sformatf("far end %0d resync phase over", side));

        // R stands for the phase after a core reset, so a late link sends SYNC without it
        foreach (links[m])
          links[m].reset_announced = 0;
      end
    endfunction

    // most drops in a row of one VC's next expected frame on any link
    function int most_needed_repeats();
      int most = 0;
      foreach (links[m])
        if (links[m].most_needed_repeats > most)
          most = links[m].most_needed_repeats;
      return most;
    endfunction

    function int held_frames();
      int total = 0;
      total = held.size() + failover.size();
      foreach (links[m])
        total += links[m].store.size() + links[m].new_frames.size();
      return total;
    endfunction
  endclass

  peer_core cores [2];

  function automatic peer_core get_core(int side);
    if (cores[side] == null)
      cores[side] = new(side);
    return cores[side];
  endfunction

endpackage
