// Member link state and ACK/NAK control

module ack_nak
  import llr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_active,

  // partition inputs
  input  logic                 link_up,
  input  logic                 reg_retire,
  input  logic                 rls_resync,
  input  logic                 rls_phase,
  input  logic                 rpl_peers_up,

  // configuration
  input  logic [15:0]          cfg_timeout,
  input  logic [3:0]           cfg_giveup,

  // receive lane
  input  logic [MSEQ_W-1:0]    rx_ack_mseq,
  input  logic                 rx_loss,
  input  logic                 rx_loss_all,
  input  logic [VC_W-1:0]      rx_loss_vc,
  input  logic [MSEQ_W-1:0]    rx_loss_from,
  input  logic                 rx_loss_new,
  input  logic                 rx_msg_valid,
  input  logic [1:0]           rx_msg_type,
  input  logic [MSEQ_W-1:0]    rx_msg_mseq,
  input  logic [VC_W-1:0]      rx_msg_vc,
  input  logic                 rx_sync_valid,
  input  logic                 rx_sync_seen,
  input  logic                 rx_sync_seen_now,
  output logic [1:0]           link_state,
  output logic                 rx_restart,

  // transmit lane
  output logic [1:0]           msg_type,
  output logic [MSEQ_W-1:0]    msg_mseq,
  output logic [VC_W-1:0]      msg_vc,
  output logic                 ctrl_due,
  output logic                 sync_due,
  output logic                 sync_r,
  output logic                 sync_seen,
  input  logic                 msg_taken,
  input  logic                 sync_taken,
  input  logic [MSEQ_W-1:0]    tx_next_mseq,

  // retry buffer
  input  logic                 ring_empty,
  output logic                 resync,
  output logic [MSEQ_W-1:0]    ack_mseq,
  output logic                 mseq_room,
  output logic                 span_room,
  output logic                 replay_room,
  output logic                 read_room,
  output logic                 all_acked,
  output logic                 replay_valid,
  output logic                 replay_all,
  output logic [VC_W-1:0]      replay_vc,
  output logic [MSEQ_W-1:0]    replay_from,

  // status and counters
  output logic [1:0]           st_link_state,
  output logic                 st_gave_up,
  output logic                 st_failover,
  output logic                 cnt_nak_sent,
  output logic                 cnt_nak_rcvd,
  output logic                 cnt_timeouts,

  // partition outputs
  output logic                 rls_up,
  output logic                 rls_live,
  output logic                 rpl_down
);

  localparam int SYNC_PERIOD = 16;
  localparam int NAK_REPEAT = 256;
  localparam int IDLE_LIMIT = 64;
  localparam int MSEQ_LIMIT = 1024;
  localparam int REPLAY_LIMIT = 1536;
  localparam int READ_AHEAD = 8;

  // Compare unsigned numbers with the carry split in two halves
  function automatic logic below(input logic [MSEQ_W-1:0] a, input logic [MSEQ_W-1:0] b);
    return a[11:6] < b[11:6] || (a[11:6] == b[11:6] && a[5:0] < b[5:0]);
  endfunction

  function automatic logic reached(input logic [15:0] count, input logic [15:0] limit);
    return !(count[15:8] < limit[15:8] || (count[15:8] == limit[15:8] && count[7:0] < limit[7:0]));
  endfunction

  logic                 link_up_q;
  logic                 retire_q;
  logic                 peers_up_q;
  logic                 gave_up;
  logic                 far_up;
  logic                 live;
  logic [1:0]           state;
  logic [1:0]           state_next;
  logic                 reset_phase;
  logic                 seen;
  logic                 restart_q;
  logic                 rx_settled;
  logic                 got_seen;
  logic                 sent_seen;
  logic                 answer_sync;
  logic [3:0]           sync_count;
  logic                 give_up;

  logic [MSEQ_W-1:0]    last_ack;
  logic [MSEQ_W-1:0]    last_ack_up;
  logic                 one_open;
  logic [MSEQ_W-1:0]    last_sent_ack;
  logic [MSEQ_W-1:0]    sent_span;
  logic [MSEQ_W-1:0]    msg_ack;
  logic                 is_ack;
  logic                 is_nak;
  logic                 ack_moves;
  logic                 nak_in_range;

  logic                 nak_pending;
  logic [7:0]           nak_count;
  logic                 nak_sent;
  logic [5:0]           idle_count;
  logic                 idle_full;

  logic [15:0]          timer;
  logic                 timer_expired;
  logic [3:0]           expiries;

  // register partition inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      retire_q <= 1'b0;
      peers_up_q <= 1'b0;
      resync <= 1'b0;
    end else begin
      link_up_q <= link_up;
      retire_q <= reg_retire;
      peers_up_q <= rpl_peers_up;
      resync <= rls_resync;
    end
  end

  assign live = link_up_q && !retire_q;

  // decode received messages
  assign is_ack = rx_msg_valid && rx_msg_type == MSG_ACK;
  assign is_nak = rx_msg_valid && (rx_msg_type == MSG_NAK_VC || rx_msg_type == MSG_NAK_ALL);
  assign msg_ack = is_nak ? rx_msg_mseq - 1'b1 : rx_msg_mseq;
  assign sent_span = tx_next_mseq - last_ack;
  // Compare with the ACK plus one, held in a register, in place of a span of one
  assign one_open = tx_next_mseq == last_ack_up;

  // Accept an ACK only inside the window that was sent, so that a stale value never frees a frame.
  // Each window test is a place in a ring interval, formed from plain compares rather than from
  // differences. A NAK acknowledges the number before its own, so its ring starts at the ACK plus one.
  logic                 ack_in;
  logic                 nak_in;
  logic                 nak_ack_in;

  always_comb begin
    logic ack_below_next;
    logic ack_is_next;
    logic up_below_next;
    logic up_is_next;
    logic msg_is_next;
    logic ack_below_msg;
    logic msg_below_next;
    logic up_below_msg;
    ack_below_next = below(last_ack, tx_next_mseq);
    ack_is_next = last_ack == tx_next_mseq;
    up_below_next = below(last_ack_up, tx_next_mseq);
    up_is_next = last_ack_up == tx_next_mseq;
    msg_is_next = rx_msg_mseq == tx_next_mseq;
    ack_below_msg = below(last_ack, rx_msg_mseq);
    msg_below_next = below(rx_msg_mseq, tx_next_mseq);
    up_below_msg = below(last_ack_up, rx_msg_mseq);
    // the message lies in (last_ack, next)
    ack_in = ack_below_next ? ack_below_msg && msg_below_next
                            : !ack_is_next && (ack_below_msg || msg_below_next);
    // the message lies in (last_ack, next]
    nak_in = ack_below_next ? ack_below_msg && (msg_below_next || msg_is_next)
                            : !ack_is_next && (ack_below_msg || msg_below_next || msg_is_next);
    // the message lies in (last_ack_up, next], with something sent
    nak_ack_in = !ack_is_next
                 && (up_below_next ? up_below_msg && (msg_below_next || msg_is_next)
                                   : !up_is_next && (up_below_msg || msg_below_next || msg_is_next));
  end

  assign ack_moves = state == LINK_UP && ((is_ack && ack_in) || (is_nak && nak_ack_in));
  assign nak_in_range = is_nak && state == LINK_UP && nak_in;

  // run the replay timer
  assign timer_expired = state == LINK_UP && !one_open && reached(timer, cfg_timeout);
  assign give_up = timer_expired && expiries + 1'b1 >= cfg_giveup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      expiries <= '0;
    end else if (state != LINK_UP || ack_moves || one_open) begin
      timer <= '0;
      if (state != LINK_UP || ack_moves) begin
        expiries <= '0;
      end
    end else if (timer_expired) begin
      timer <= '0;
      expiries <= expiries + 1'b1;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  // track the last ACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ack <= '1;
      last_ack_up <= '0;
    end else if (state != LINK_UP) begin
      last_ack <= '1;
      last_ack_up <= '0;
    end else if (ack_moves) begin
      last_ack <= msg_ack;
      last_ack_up <= is_nak ? rx_msg_mseq : rx_msg_mseq + 1'b1;
    end
  end

  assign ack_mseq = last_ack;

  // request replays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_all <= 1'b0;
      replay_vc <= '0;
      replay_from <= '0;
    end else begin
      replay_valid <= 1'b0;
      if (nak_in_range) begin
        replay_valid <= 1'b1;
        replay_all <= rx_msg_type == MSG_NAK_ALL;
        replay_vc <= rx_msg_vc;
        replay_from <= rx_msg_mseq;
      end else if (timer_expired && !give_up) begin
        replay_valid <= 1'b1;
        replay_all <= 1'b1;
        replay_vc <= '0;
        replay_from <= last_ack_up;
      end
    end
  end

  // choose the next link state
  always_comb begin
    state_next = state;
    case (state)
      LINK_DOWN: begin
        if (live && !gave_up && (ring_empty || !peers_up_q) && !bist_active) state_next = LINK_SYNC;
      end
      LINK_SYNC: begin
        if (!live) state_next = LINK_DOWN;
        else if ((got_seen || rx_sync_seen_now) && sent_seen) state_next = LINK_UP;
      end
      default: begin
        if (!live || give_up) state_next = LINK_DOWN;
        else if (resync || (rx_sync_valid && !rx_sync_seen)) state_next = LINK_SYNC;
      end
    endcase
  end

  // A SYNC with SEEN set while UP is a late copy from the handshake, or a far end that missed ours.
  // Answer it with one SYNC until the far end shows that it is UP, because leaving UP would restart
  // the handshake on both ends whenever the link delay exceeds the SYNC period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      reset_phase <= 1'b1;
      seen <= 1'b0;
      got_seen <= 1'b0;
      sent_seen <= 1'b0;
      answer_sync <= 1'b0;
      sync_count <= '0;
      restart_q <= 1'b0;
      gave_up <= 1'b0;
      far_up <= 1'b0;
    end else begin
      state <= state_next;
      restart_q <= rx_restart;

      // Keep R only until the resync phase after the core reset ends
      if (!rls_phase) begin
        reset_phase <= 1'b0;
      end

      if (state != LINK_SYNC && state_next == LINK_SYNC) begin
        seen <= rx_sync_valid;
        got_seen <= 1'b0;
        sent_seen <= 1'b0;
        sync_count <= '0;
      end else if (state == LINK_SYNC) begin
        if (rx_sync_valid) begin
          seen <= 1'b1;
        end
        if (rx_sync_valid && rx_sync_seen) begin
          got_seen <= 1'b1;
        end
        if (sync_taken && seen) begin
          sent_seen <= 1'b1;
        end
        if (sync_taken) begin
          sync_count <= '0;
        end else if (sync_count != 4'(SYNC_PERIOD - 1)) begin
          sync_count <= sync_count + 1'b1;
        end
      end

      if (state != LINK_UP) begin
        far_up <= 1'b0;
      end else if (rx_msg_valid) begin
        far_up <= 1'b1;
      end

      if (state == LINK_UP && !restart_q && rx_sync_valid && rx_sync_seen && !far_up) begin
        answer_sync <= 1'b1;
      end else if (sync_taken || state != LINK_UP) begin
        answer_sync <= 1'b0;
      end

      if (give_up) begin
        gave_up <= 1'b1;
      end else if (!link_up_q || !peers_up_q) begin
        gave_up <= 1'b0;
      end
    end
  end

  assign link_state = state;

  // Restart the receive lane in the cycle that decides UP, so that a frame right behind the SYNC that
  // completes the handshake is taken as a frame of UP.
  assign rx_restart = state == LINK_SYNC && state_next == LINK_UP;

  assign st_gave_up = gave_up;
  assign sync_due = (state == LINK_SYNC && sync_count == 4'(SYNC_PERIOD - 1)) || answer_sync;
  assign sync_r = reset_phase;
  assign sync_seen = seen || state == LINK_UP;

  // The receive lane clears its ACK and loss record on rx_restart, and its ACK register follows a cycle
  // later. Send ACK 4095 until then, so that no value from the previous UP period goes out.
  assign rx_settled = state == LINK_UP && !restart_q;

  // time NAK repeats and idle frames
  assign nak_sent = msg_taken && (msg_type == MSG_NAK_VC || msg_type == MSG_NAK_ALL);
  assign idle_full = idle_count == 6'(IDLE_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_pending <= 1'b0;
      nak_count <= '0;
      idle_count <= '0;
    end else begin
      if (!rx_loss || !rx_settled) begin
        nak_pending <= 1'b0;
      end else if (rx_loss_new) begin
        nak_pending <= 1'b1;
      end else if (nak_sent) begin
        nak_pending <= 1'b0;
      end else if (nak_count == 8'(NAK_REPEAT - 1)) begin
        nak_pending <= 1'b1;
      end

      if (nak_sent || rx_loss_new) begin
        nak_count <= '0;
      end else if (nak_count != 8'(NAK_REPEAT - 1)) begin
        nak_count <= nak_count + 1'b1;
      end

      if (msg_taken || state != LINK_UP) begin
        idle_count <= '0;
      end else if (!idle_full) begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

  // Load the last sent ACK through a clock gate, so that the late take from
  // the transmit lane reaches only the enable
  logic                 sent_clk;

  clock_gate u_sent_gate (
    .clk     (clk),
    .en      (!rst_n || state != LINK_UP || msg_taken),
    .test_en (scan_en),
    .gclk    (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (!rst_n || state != LINK_UP)
      last_sent_ack <= '1;
    else if (msg_type == MSG_NAK_VC || msg_type == MSG_NAK_ALL)
      last_sent_ack <= msg_mseq - 1'b1;
    else
      last_sent_ack <= msg_mseq;
  end

  // choose the next message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_type <= MSG_ACK;
      msg_mseq <= '1;
      msg_vc <= '0;
      ctrl_due <= 1'b0;
    end else begin
      // Skip the NAK in the cycle that takes it, since nak_pending clears only at its end
      if (nak_pending && rx_loss && !nak_sent) begin
        msg_type <= rx_loss_all ? MSG_NAK_ALL : MSG_NAK_VC;
        msg_mseq <= rx_loss_from;
        msg_vc <= rx_loss_all ? '0 : rx_loss_vc;
      end else begin
        msg_type <= MSG_ACK;
        msg_mseq <= rx_settled ? rx_ack_mseq : '1;
        msg_vc <= '0;
      end
      ctrl_due <= state == LINK_UP && !msg_taken
                  && ((nak_pending && rx_loss) || (rx_settled && rx_ack_mseq != last_sent_ack) || idle_full);
    end
  end

  // Limit unacknowledged numbers. New frames from etx stop at MSEQ_LIMIT and replayed frames at
  // REPLAY_LIMIT, which leaves the last 511 numbers to MARKs, so that a MARK can always be numbered
  // while the far end's loss holds the ACK. Every frame stops short of half the space, because the far
  // end's rx_next lies after the last ACK and a number half the space or more ahead of it reads as an
  // old one. The span is one cycle old when it is used, and a cycle adds at most one number.
  // The retry buffer reads a replayed frame only READ_AHEAD numbers short of REPLAY_LIMIT. At most
  // four frames or MARKs wait ahead of it in its read stream, each with at most one bus frame right
  // behind, so the frame never waits at the lane for room with a MARK queued behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mseq_room <= 1'b0;
      replay_room <= 1'b0;
      read_room <= 1'b0;
      span_room <= 1'b0;
    end else begin
      mseq_room <= state != LINK_UP || sent_span <= MSEQ_W'(MSEQ_LIMIT);
      replay_room <= state != LINK_UP || sent_span < MSEQ_W'(REPLAY_LIMIT);
      read_room <= state != LINK_UP || sent_span < MSEQ_W'(REPLAY_LIMIT - READ_AHEAD);
      span_room <= state != LINK_UP || !sent_span[MSEQ_W-1];
    end
  end

  // Tell the lane when every number sent is acknowledged. The far end then holds no loss, so a bus frame
  // sent next reaches its bank. A NAK clears the flag until the retry buffer shows its MARK as due.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_acked <= 1'b0;
    end else begin
      all_acked <= state == LINK_UP && one_open && !is_nak && !replay_valid;
    end
  end

  // register status and outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_link_state <= LINK_DOWN;
      st_failover <= 1'b0;
      cnt_nak_sent <= 1'b0;
      cnt_nak_rcvd <= 1'b0;
      cnt_timeouts <= 1'b0;
      rls_up <= 1'b0;
      rls_live <= 1'b0;
      rpl_down <= 1'b1;
    end else begin
      st_link_state <= state_next;
      st_failover <= state_next == LINK_DOWN && !ring_empty;
      cnt_nak_sent <= nak_sent;
      cnt_nak_rcvd <= is_nak && state == LINK_UP;
      cnt_timeouts <= timer_expired;
      rls_up <= state_next == LINK_UP;
      rls_live <= live;
      rpl_down <= state_next == LINK_DOWN;
    end
  end

endmodule
