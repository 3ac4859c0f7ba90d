-- LLR link messages

const
  MEMBERS: 2;
  VCS: 2;
  RB_FRAMES: 2;
  BANK_DESC: 3;
  BUS_SLOTS: 2;
  CHAN_DEPTH: 1;
  REV_DEPTH: 1;
  VSEQ_MOD: 4;
  MSEQ_MOD: 32;
  GIVE_UP: 2;

  -- Bound the frames and the disturbances in one run. Five frames let one
  -- VC wrap its numbers. Frame faults are losses and corruptions, events
  -- are link drops, resets are core resets.
  FRAMES: 2;
  FAULTS: 1;
  EVENTS: 0;
  RESETS: 0;

  -- Select the rule changes that this model found. Setting one to false
  -- restores the rule as first written, and the checker then finds the
  -- counterexample again.
  FIX_MARK_ACCEPT: true;
  FIX_SYNC_SEEN: true;
  FIX_DOWN_EXIT: true;
  FIX_BUS_RETURN: true;
  FIX_MSEQ_HALF: true;
  FIX_R_PORT: true;
  FIX_SYNC_PHASE: true;
  FIX_REPLAY_HOLD: true;
  FIX_DUP_HALF: true;

type
  member_t: scalarset(MEMBERS);
  vc_t: 0..VCS-1;
  vseq_t: 0..VSEQ_MOD-1;
  label_t: 0..2*VSEQ_MOD-1;
  mseq_t: 0..MSEQ_MOD-1;
  epoch_t: 0..RESETS;
  session_t: 0..3;
  slot_t: 0..RB_FRAMES-1;
  slot_or_none_t: 0..RB_FRAMES;
  bus_slot_t: 0..BUS_SLOTS-1;
  desc_slot_t: 0..BANK_DESC-1;
  depth_t: 0..CHAN_DEPTH;

  state_t: enum {DOWN, SYNCING, UP};
  kind_t: enum {DATA, MARK, CTRL, SYNC};
  msg_t: enum {ACK, NAK_VC, NAK_ALL};
  status_t: enum {QUEUED, SENT, RESEND, BUSWAIT, ONBUS};
  fault_t: enum {CLEAN, LOST, BAD_TAG, BAD_BODY};
  loss_t: enum {NO_LOSS, LOSS_VC, LOSS_ALL};

  -- A label is vseq with one more bit, so that a frame from the last lap
  -- of the number space can be told from the current one. Only the
  -- checks read the extra bit.
  frame_t: record
    valid: boolean;
    status: status_t;
    vc: vc_t;
    label: label_t;
    epoch: epoch_t;
    mseq: mseq_t;
  end;

  bus_entry_t: record
    valid: boolean;
    origin: member_t;
    vc: vc_t;
    label: label_t;
    epoch: epoch_t;
    mseq: mseq_t;
  end;

  desc_t: record
    valid: boolean;
    vc: vc_t;
    label: label_t;
    epoch: epoch_t;
  end;

  word_t: record
    kind: kind_t;
    vc: vc_t;
    label: label_t;
    epoch: epoch_t;
    mseq: mseq_t;
    msg: msg_t;
    msg_mseq: mseq_t;
    msg_vc: vc_t;
    from: mseq_t;
    all: boolean;
    r: boolean;
    seen: boolean;
    phase: boolean;
    next: array [vc_t] of label_t;
    next_epoch: epoch_t;
    session: session_t;
    echo: session_t;
  end;

  chan_t: record
    count: depth_t;
    word: array [0..CHAN_DEPTH-1] of word_t;
  end;

  rev_chan_t: record
    count: 0..REV_DEPTH;
    word: array [0..REV_DEPTH-1] of word_t;
  end;

  link_end_t: record
    st: state_t;
    seen: boolean;
    got_seen: boolean;
    sent_seen: boolean;
    r: boolean;
    session: session_t;
    peer: session_t;
  end;

  sender_t: record
    link: link_end_t;
    rb: array [slot_t] of frame_t;
    bus: array [bus_slot_t] of bus_entry_t;
    tx_next: mseq_t;
    acked: mseq_t;
    mark: boolean;
    mark_from: mseq_t;
    mark_all: boolean;
    mark_vc: vc_t;
    expiries: 0..GIVE_UP;
    disturbed: boolean;
  end;

  receiver_t: record
    link: link_end_t;
    rx_next: mseq_t;
    loss: loss_t;
    loss_vc: vc_t;
    loss_from: mseq_t;
    ack_dirty: boolean;
    nak_due: boolean;
    bank: array [desc_slot_t] of desc_t;
  end;

  port_t: record
    resync: boolean;
    r_pending: boolean;
    numbers_set: boolean;
    expect_r: boolean;
  end;

var
  tx: array [member_t] of sender_t;
  rx: array [member_t] of receiver_t;
  fwd: array [member_t] of chan_t;
  rev: array [member_t] of rev_chan_t;
  link_up: array [member_t] of boolean;
  stamp: array [vc_t] of label_t;
  stamp_epoch: epoch_t;
  release: array [vc_t] of label_t;
  release_epoch: epoch_t;
  port_a: port_t;
  port_b: port_t;
  epoch: epoch_t;
  frames_left: 0..FRAMES;
  faults_left: 0..FAULTS;
  events_left: 0..EVENTS;
  resets_left: 0..RESETS;

-- Serial-number arithmetic

function mseq_gap(a: mseq_t; b: mseq_t): mseq_t;
begin
  return (a + MSEQ_MOD - b) % MSEQ_MOD;
end;

function mseq_before(a: mseq_t; b: mseq_t): boolean;
begin
  return mseq_gap(b, a) >= 1 & mseq_gap(b, a) <= MSEQ_MOD / 2 - 1;
end;

function mseq_upto(a: mseq_t; b: mseq_t): boolean;
begin
  return a = b | mseq_before(a, b);
end;

function vseq_of(l: label_t): vseq_t;
begin
  return l % VSEQ_MOD;
end;

function vseq_before(a: vseq_t; b: vseq_t): boolean;
var d: vseq_t;
begin
  d := (b + VSEQ_MOD - a) % VSEQ_MOD;
  return d >= 1 & d <= VSEQ_MOD / 2 - 1;
end;

-- Count a frame exactly half the space behind as a duplicate, because the
-- quarter rule lets the next expected number run that far past a frame
-- that still waits in a retry buffer.
function vseq_behind(a: vseq_t; b: vseq_t): boolean;
begin
  return vseq_before(a, b) | FIX_DUP_HALF & (b + VSEQ_MOD - a) % VSEQ_MOD = VSEQ_MOD / 2;
end;

function label_gap(a: label_t; b: label_t): label_t;
begin
  return (a + 2 * VSEQ_MOD - b) % (2 * VSEQ_MOD);
end;

function quarter(v: vseq_t): 0..3;
begin
  return v / (VSEQ_MOD / 4);
end;

-- Ghost queries

-- A frame from before the last core reset may be acknowledged after it, and
-- is then no longer counted by the release unit.

function in_bank(c: vc_t; l: label_t; e: epoch_t): boolean;
begin
  return exists m: member_t do exists d: desc_slot_t do
    rx[m].bank[d].valid & rx[m].bank[d].vc = c & rx[m].bank[d].label = l & rx[m].bank[d].epoch = e
  endexists endexists;
end;

function released(c: vc_t; l: label_t; e: epoch_t): boolean;
begin
  return !isundefined(release_epoch) & release_epoch = e
         & label_gap(release[c], l) >= 1 & label_gap(release[c], l) <= VSEQ_MOD;
end;

function in_buffer(c: vc_t; l: label_t; e: epoch_t): boolean;
begin
  return exists m: member_t do exists i: slot_t do
    tx[m].rb[i].valid & tx[m].rb[i].vc = c & tx[m].rb[i].label = l & tx[m].rb[i].epoch = e
  endexists endexists;
end;

procedure check_delivered(c: vc_t; l: label_t; e: epoch_t);
begin
  assert in_bank(c, l, e) | released(c, l, e) | e != epoch "frame freed before the far end stored it";
end;

-- Channels

procedure push(var ch: chan_t; w: word_t);
begin
  assert ch.count < CHAN_DEPTH "push to a full channel";
  ch.word[ch.count] := w;
  ch.count := ch.count + 1;
end;

procedure pop(var ch: chan_t);
begin
  for i: 0..CHAN_DEPTH-1 do
    if i < CHAN_DEPTH - 1 then ch.word[i] := ch.word[i + 1]; endif;
  endfor;
  undefine ch.word[CHAN_DEPTH - 1];
  ch.count := ch.count - 1;
end;

procedure push_rev(var ch: rev_chan_t; w: word_t);
begin
  assert ch.count < REV_DEPTH "push to a full channel";
  ch.word[ch.count] := w;
  ch.count := ch.count + 1;
end;

procedure pop_rev(var ch: rev_chan_t);
begin
  for i: 0..REV_DEPTH-1 do
    if i < REV_DEPTH - 1 then ch.word[i] := ch.word[i + 1]; endif;
  endfor;
  undefine ch.word[REV_DEPTH - 1];
  ch.count := ch.count - 1;
end;

procedure disturb();
begin
  for m: member_t do
    tx[m].disturbed := true;
  endfor;
end;

-- Retry buffer

function own_frames(m: member_t): 0..RB_FRAMES;
var n: 0..RB_FRAMES;
begin
  n := 0;
  for i: slot_t do
    if tx[m].rb[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function first_status(m: member_t; s: status_t): slot_or_none_t;
var found: slot_or_none_t;
begin
  found := RB_FRAMES;
  for i: slot_t do
    if found = RB_FRAMES & tx[m].rb[i].valid & tx[m].rb[i].status = s then found := i; endif;
  endfor;
  return found;
end;

function find_frame(m: member_t; c: vc_t; l: label_t; e: epoch_t): slot_or_none_t;
var found: slot_or_none_t;
begin
  found := RB_FRAMES;
  for i: slot_t do
    if tx[m].rb[i].valid & tx[m].rb[i].vc = c & tx[m].rb[i].label = l & tx[m].rb[i].epoch = e then
      found := i;
    endif;
  endfor;
  return found;
end;

procedure rb_remove(m: member_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < RB_FRAMES - 1 then tx[m].rb[j] := tx[m].rb[j + 1]; endif;
  endfor;
  undefine tx[m].rb[RB_FRAMES - 1];
  tx[m].rb[RB_FRAMES - 1].valid := false;
end;

procedure rb_clear(m: member_t);
begin
  undefine tx[m].rb;
  for i: slot_t do tx[m].rb[i].valid := false; endfor;
end;

procedure bus_clear_slot(m: member_t; s: bus_slot_t);
begin
  undefine tx[m].bus[s];
  tx[m].bus[s].valid := false;
end;

-- Give an outcome back to the failed member that owns a bus frame
procedure bus_outcome(m: member_t; s: bus_slot_t; acked: boolean);
var o: member_t; i: slot_or_none_t;
begin
  o := tx[m].bus[s].origin;
  i := find_frame(o, tx[m].bus[s].vc, tx[m].bus[s].label, tx[m].bus[s].epoch);
  assert i < RB_FRAMES "bus outcome for a frame that its member no longer holds";
  assert tx[o].rb[i].status = ONBUS "bus outcome for a frame that is not on the bus";
  if acked then
    check_delivered(tx[o].rb[i].vc, tx[o].rb[i].label, tx[o].rb[i].epoch);
    rb_remove(o, i);
  elsif tx[o].link.st = DOWN then
    tx[o].rb[i].status := BUSWAIT;
  else
    tx[o].rb[i].status := QUEUED;
  endif;
  bus_clear_slot(m, s);
end;

procedure return_bus_frames(m: member_t);
begin
  for s: bus_slot_t do
    if tx[m].bus[s].valid then bus_outcome(m, s, false); endif;
  endfor;
end;

-- Free every frame up to a, own and carried for the bus
procedure free_upto(m: member_t; a: mseq_t);
var i: slot_or_none_t;
begin
  for pass: slot_t do
    i := RB_FRAMES;
    for j: slot_t do
      if i = RB_FRAMES & tx[m].rb[j].valid
         & (tx[m].rb[j].status = SENT | tx[m].rb[j].status = RESEND & !FIX_REPLAY_HOLD)
         & mseq_upto(tx[m].rb[j].mseq, a) then
        i := j;
      endif;
    endfor;
    if i < RB_FRAMES then
      check_delivered(tx[m].rb[i].vc, tx[m].rb[i].label, tx[m].rb[i].epoch);
      rb_remove(m, i);
    endif;
  endfor;

  for s: bus_slot_t do
    if tx[m].bus[s].valid & mseq_upto(tx[m].bus[s].mseq, a) then
      bus_outcome(m, s, true);
    endif;
  endfor;

  if a != tx[m].acked then
    tx[m].acked := a;
    tx[m].expiries := 0;
  endif;
end;

procedure start_replay(m: member_t; from: mseq_t; all: boolean; c: vc_t);
begin
  tx[m].mark := true;
  tx[m].mark_from := from;
  tx[m].mark_all := all;
  if all then undefine tx[m].mark_vc; else tx[m].mark_vc := c; endif;

  for i: slot_t do
    if tx[m].rb[i].valid & (tx[m].rb[i].status = SENT | tx[m].rb[i].status = RESEND) then
      if (all | tx[m].rb[i].vc = c) & mseq_upto(from, tx[m].rb[i].mseq) then
        tx[m].rb[i].status := RESEND;
      elsif !FIX_REPLAY_HOLD then
        tx[m].rb[i].status := SENT;
      endif;
    endif;
  endfor;

  for s: bus_slot_t do
    if tx[m].bus[s].valid & (all | tx[m].bus[s].vc = c) & mseq_upto(from, tx[m].bus[s].mseq) then
      bus_outcome(m, s, false);
    endif;
  endfor;
end;

function has_unacked(m: member_t): boolean;
begin
  return (exists i: slot_t do tx[m].rb[i].valid
            & (tx[m].rb[i].status = SENT | tx[m].rb[i].status = RESEND) endexists)
         | (exists s: bus_slot_t do tx[m].bus[s].valid endexists);
end;

-- Count mseq values sent and not acknowledged
function unacked(m: member_t): mseq_t;
begin
  return mseq_gap(tx[m].tx_next, tx[m].acked) - 1;
end;

function new_ok(m: member_t): boolean;
begin
  return unacked(m) < MSEQ_MOD / 4;
end;

function replay_ok(m: member_t): boolean;
begin
  return !FIX_MSEQ_HALF | unacked(m) < MSEQ_MOD / 2 - 2;
end;

function bus_free_slot(m: member_t): boolean;
begin
  return exists s: bus_slot_t do !tx[m].bus[s].valid endexists;
end;

function bus_waiting(m: member_t): boolean;
begin
  return exists o: member_t do o != m & tx[o].link.st = DOWN & first_status(o, BUSWAIT) < RB_FRAMES endexists;
end;

function can_send(m: member_t): boolean;
begin
  return tx[m].link.st = UP & fwd[m].count < CHAN_DEPTH
         & ((tx[m].mark | first_status(m, RESEND) < RB_FRAMES) & replay_ok(m)
            | first_status(m, QUEUED) < RB_FRAMES & new_ok(m)
            | !tx[m].mark & bus_waiting(m) & bus_free_slot(m) & new_ok(m));
end;

-- Link ends

procedure end_enter_sync(var e: link_end_t);
begin
  e.st := SYNCING;
  e.seen := false;
  e.got_seen := false;
  e.sent_seen := false;
  e.session := (e.session + 1) % 4;
  undefine e.peer;
end;

procedure tx_enter_down(m: member_t);
begin
  tx[m].link.st := DOWN;
  tx[m].link.seen := false;
  tx[m].link.got_seen := false;
  tx[m].link.sent_seen := false;
  undefine tx[m].link.peer;
  tx[m].mark := false;
  undefine tx[m].mark_from;
  undefine tx[m].mark_all;
  undefine tx[m].mark_vc;
  tx[m].expiries := 0;
  return_bus_frames(m);
  for i: slot_t do
    if tx[m].rb[i].valid & tx[m].rb[i].status != ONBUS then
      tx[m].rb[i].status := BUSWAIT;
      undefine tx[m].rb[i].mseq;
    endif;
  endfor;
  undefine tx[m].tx_next;
  undefine tx[m].acked;
end;

procedure tx_enter_sync(m: member_t);
begin
  if tx[m].link.st = UP & FIX_BUS_RETURN then
    return_bus_frames(m);
  endif;
  end_enter_sync(tx[m].link);
  tx[m].mark := false;
  undefine tx[m].mark_from;
  undefine tx[m].mark_all;
  undefine tx[m].mark_vc;
  tx[m].expiries := 0;
  for i: slot_t do
    if tx[m].rb[i].valid & tx[m].rb[i].status != ONBUS then
      tx[m].rb[i].status := QUEUED;
      undefine tx[m].rb[i].mseq;
    endif;
  endfor;
  undefine tx[m].tx_next;
  undefine tx[m].acked;
end;

procedure tx_enter_up(m: member_t);
begin
  tx[m].link.st := UP;
  port_a.r_pending := false;
  tx[m].tx_next := 0;
  tx[m].acked := MSEQ_MOD - 1;
  tx[m].expiries := 0;
  if !FIX_R_PORT then tx[m].link.r := false; endif;
end;

procedure rx_enter_down(m: member_t);
begin
  rx[m].link.st := DOWN;
  rx[m].link.seen := false;
  rx[m].link.got_seen := false;
  rx[m].link.sent_seen := false;
  undefine rx[m].link.peer;
  undefine rx[m].rx_next;
  rx[m].loss := NO_LOSS;
  undefine rx[m].loss_vc;
  undefine rx[m].loss_from;
  rx[m].ack_dirty := false;
  rx[m].nak_due := false;
end;

procedure rx_enter_sync(m: member_t);
begin
  end_enter_sync(rx[m].link);
  undefine rx[m].rx_next;
  rx[m].loss := NO_LOSS;
  undefine rx[m].loss_vc;
  undefine rx[m].loss_from;
  rx[m].ack_dirty := false;
  rx[m].nak_due := false;
end;

procedure rx_enter_up(m: member_t);
begin
  rx[m].link.st := UP;
  port_b.r_pending := false;
  rx[m].rx_next := 0;
  if !FIX_R_PORT then rx[m].link.r := false; endif;
end;

function ready_for_up(e: link_end_t): boolean;
begin
  return e.st = SYNCING & e.got_seen & e.sent_seen;
end;

-- Release unit

function next_of(c: vc_t): vseq_t;
begin
  return vseq_of(release[c]);
end;

function releasable(c: vc_t): boolean;
begin
  return exists m: member_t do exists d: desc_slot_t do
    rx[m].bank[d].valid & rx[m].bank[d].vc = c & vseq_of(rx[m].bank[d].label) = next_of(c)
  endexists endexists;
end;

-- Release every frame that continues its VC, then drop what fell behind
procedure release_all();
var done: boolean;
begin
  if port_b.numbers_set | !port_b.resync then
    for round: 0..MEMBERS*BANK_DESC do
      for c: vc_t do
        done := false;
        for m: member_t do
          for d: desc_slot_t do
            if !done & rx[m].bank[d].valid & rx[m].bank[d].vc = c
               & vseq_of(rx[m].bank[d].label) = next_of(c) then
              if isundefined(release_epoch) then
                error "frame released before the release numbers were set";
              endif;
              assert rx[m].bank[d].epoch = release_epoch & rx[m].bank[d].label = release[c]
                "frame released out of order, twice, or from before a reset";
              undefine rx[m].bank[d];
              rx[m].bank[d].valid := false;
              release[c] := (release[c] + 1) % (2 * VSEQ_MOD);
              done := true;
            endif;
          endfor;
        endfor;

        for m: member_t do
          for d: desc_slot_t do
            if rx[m].bank[d].valid & rx[m].bank[d].vc = c
               & vseq_behind(vseq_of(rx[m].bank[d].label), next_of(c)) then
              undefine rx[m].bank[d];
              rx[m].bank[d].valid := false;
            endif;
          endfor;
        endfor;
      endfor;
    endfor;
  endif;
end;

-- Check room, keeping one descriptor per VC for its next frame
function room(m: member_t; c: vc_t; v: vseq_t): boolean;
var free: 0..BANK_DESC; reserve: 0..VCS;
begin
  free := 0;
  for d: desc_slot_t do
    if !rx[m].bank[d].valid then free := free + 1; endif;
  endfor;
  if v = next_of(c) then return free >= 1; endif;
  reserve := 0;
  for k: vc_t do
    if !(exists d: desc_slot_t do rx[m].bank[d].valid & rx[m].bank[d].vc = k
           & vseq_of(rx[m].bank[d].label) = next_of(k) endexists) then
      reserve := reserve + 1;
    endif;
  endfor;
  return free > reserve;
end;

procedure bank_store(m: member_t; w: word_t);
var placed: boolean;
begin
  placed := false;
  for d: desc_slot_t do
    if !placed & !rx[m].bank[d].valid then
      rx[m].bank[d].valid := true;
      rx[m].bank[d].vc := w.vc;
      rx[m].bank[d].label := w.label;
      rx[m].bank[d].epoch := w.epoch;
      placed := true;
    endif;
  endfor;
  release_all();
end;

-- Port resynchronization

procedure enter_phase_a();
begin
  assert port_a.expect_r "resync phase entered with no core reset of the far port";
  port_a.expect_r := false;
  port_a.resync := true;
  port_a.numbers_set := false;
  for m: member_t do
    rb_clear(m);
    undefine tx[m].bus;
    for s: bus_slot_t do tx[m].bus[s].valid := false; endfor;
    if tx[m].link.st = UP then tx_enter_sync(m); endif;
  endfor;
end;

procedure enter_phase_b();
begin
  assert port_b.expect_r "resync phase entered with no core reset of the far port";
  port_b.expect_r := false;
  port_b.resync := true;
  port_b.numbers_set := false;
  for m: member_t do
    undefine rx[m].bank;
    for d: desc_slot_t do rx[m].bank[d].valid := false; endfor;
    if rx[m].link.st = UP then rx_enter_sync(m); endif;
  endfor;
end;

procedure end_phases();
begin
  if port_a.resync
     & (forall m: member_t do !link_up[m] | tx[m].link.st = UP endforall)
     & (!FIX_R_PORT | exists m: member_t do tx[m].link.st = UP endexists) then
    port_a.resync := false;
  endif;
  if port_b.resync
     & (forall m: member_t do !link_up[m] | rx[m].link.st = UP endforall)
     & (!FIX_R_PORT | exists m: member_t do rx[m].link.st = UP endexists) then
    port_b.resync := false;
  endif;
end;

function sync_r(e: link_end_t; p: port_t): boolean;
begin
  if FIX_R_PORT then return p.r_pending; else return e.r; endif;
end;

-- Handle the SYNC handshake part of a received SYNC
procedure take_sync(var e: link_end_t; w: word_t; var knocked: boolean);
begin
  knocked := false;
  if e.st = UP then
    assert w.session != e.peer "a SYNC left over from the last exchange takes the link out of UP";
    knocked := true;
  endif;
end;

-- Record a received SYNC. With session echo, SEEN counts only when the
-- SYNC echoes this end's current session, and a new far-end session
-- needs a SYNC sent again.
procedure note_sync(var e: link_end_t; w: word_t);
begin
  if FIX_SYNC_SEEN then
    if e.seen & e.peer != w.session then e.sent_seen := false; endif;
    e.got_seen := w.seen & w.echo = e.session;
  elsif w.seen then
    e.got_seen := true;
  endif;
  e.seen := true;
  e.peer := w.session;
end;

-- Receive at port B

procedure rx_record_loss(m: member_t; all: boolean; c: vc_t; from: mseq_t);
begin
  if rx[m].loss = NO_LOSS then
    if all then
      rx[m].loss := LOSS_ALL;
      undefine rx[m].loss_vc;
    else
      rx[m].loss := LOSS_VC;
      rx[m].loss_vc := c;
    endif;
    rx[m].loss_from := from;
    rx[m].nak_due := true;
  else
    if mseq_before(from, rx[m].loss_from) then rx[m].loss_from := from; endif;
    if rx[m].loss != LOSS_ALL | mseq_before(from, rx[m].loss_from) then
      rx[m].nak_due := true;
    endif;
    rx[m].loss := LOSS_ALL;
    undefine rx[m].loss_vc;
  endif;
end;

function rx_ack(m: member_t): mseq_t;
begin
  if rx[m].loss != NO_LOSS then
    return (rx[m].loss_from + MSEQ_MOD - 1) % MSEQ_MOD;
  endif;
  return (rx[m].rx_next + MSEQ_MOD - 1) % MSEQ_MOD;
end;

function mark_clears(m: member_t; w: word_t): boolean;
begin
  return rx[m].loss != NO_LOSS & mseq_upto(w.from, rx[m].loss_from)
         & (w.all | rx[m].loss = LOSS_VC & w.vc = rx[m].loss_vc);
end;

procedure rx_sync(m: member_t; w: word_t);
var knocked: boolean;
begin
  if rx[m].link.st = UP & FIX_SYNC_SEEN & w.session = rx[m].link.peer then
    return;
  endif;
  if w.r & !port_b.resync then
    enter_phase_b();
  endif;
  if port_b.resync & !port_b.numbers_set & (!FIX_SYNC_PHASE | w.phase | w.r) then
    for c: vc_t do release[c] := w.next[c]; endfor;
    release_epoch := w.next_epoch;
    port_b.numbers_set := true;
  endif;
  if FIX_R_PORT & w.phase then
    port_b.r_pending := false;
  endif;

  take_sync(rx[m].link, w, knocked);
  if knocked then rx_enter_sync(m); endif;
  if rx[m].link.st = SYNCING then
    note_sync(rx[m].link, w);
    if ready_for_up(rx[m].link) then rx_enter_up(m); endif;
  endif;
end;

procedure rx_data(m: member_t; w: word_t; f: fault_t);
begin
  if w.mseq != rx[m].rx_next then
    if w.kind = MARK & FIX_MARK_ACCEPT & f = CLEAN & rx[m].loss = LOSS_ALL & mark_clears(m, w)
       & mseq_before(rx[m].rx_next, w.mseq) then
      rx[m].rx_next := (w.mseq + 1) % MSEQ_MOD;
      rx[m].loss := NO_LOSS;
      rx[m].nak_due := false;
      undefine rx[m].loss_vc;
      undefine rx[m].loss_from;
    elsif mseq_before(rx[m].rx_next, w.mseq) then
      rx_record_loss(m, true, 0, rx[m].rx_next);
    endif;
    return;
  endif;

  rx[m].rx_next := (rx[m].rx_next + 1) % MSEQ_MOD;

  if w.kind = MARK then
    assert mseq_upto(w.from, w.mseq) "MARK names frames sent after itself";
    if f = CLEAN & mark_clears(m, w) then
      rx[m].loss := NO_LOSS;
      rx[m].nak_due := false;
      undefine rx[m].loss_vc;
      undefine rx[m].loss_from;
    endif;
    return;
  endif;

  if rx[m].loss = LOSS_ALL | rx[m].loss = LOSS_VC & rx[m].loss_vc = w.vc then
    return;
  endif;
  if f = BAD_BODY | !room(m, w.vc, vseq_of(w.label)) then
    rx_record_loss(m, false, w.vc, w.mseq);
    return;
  endif;
  if vseq_behind(vseq_of(w.label), next_of(w.vc)) then
    return;
  endif;
  bank_store(m, w);
end;

-- Receive at port A

procedure tx_sync(m: member_t; w: word_t);
var knocked: boolean;
begin
  if tx[m].link.st = UP & FIX_SYNC_SEEN & w.session = tx[m].link.peer then
    return;
  endif;
  if w.r & !port_a.resync then
    enter_phase_a();
  endif;
  if port_a.resync & !port_a.numbers_set & (!FIX_SYNC_PHASE | w.phase | w.r) then
    port_a.numbers_set := true;
  endif;
  if FIX_R_PORT & w.phase then
    port_a.r_pending := false;
  endif;

  take_sync(tx[m].link, w, knocked);
  if knocked then tx_enter_sync(m); endif;
  if tx[m].link.st = SYNCING then
    note_sync(tx[m].link, w);
    if ready_for_up(tx[m].link) then tx_enter_up(m); endif;
  endif;
end;

procedure tx_ctrl(m: member_t; w: word_t);
var a: mseq_t;
begin
  if w.msg = ACK then
    a := w.msg_mseq;
  else
    a := (w.msg_mseq + MSEQ_MOD - 1) % MSEQ_MOD;
  endif;
  assert mseq_upto(tx[m].acked, a) & mseq_before(a, tx[m].tx_next)
         | a = tx[m].acked
    "ACK or NAK outside the range of sent mseq values";
  free_upto(m, a);
  if w.msg = NAK_VC then
    start_replay(m, w.msg_mseq, false, w.msg_vc);
  elsif w.msg = NAK_ALL then
    start_replay(m, w.msg_mseq, true, 0);
  endif;
end;

function tx_may_leave_down(m: member_t): boolean;
begin
  return tx[m].link.st = DOWN & link_up[m]
         & (own_frames(m) = 0
            | FIX_DOWN_EXIT & !(exists o: member_t do tx[o].link.st = UP endexists)
              & !(exists i: slot_t do tx[m].rb[i].valid & tx[m].rb[i].status = ONBUS endexists));
end;

-- Quiet member, whose timer may expire. Its own link has nothing in
-- flight and nothing to send, and no other member has a new frame to send,
-- the frame that a VC waits for on its wire, or a DOWN state it can leave.
-- A member that repeats replays or SYNC frames does not keep another
-- member's timer from expiring.
function waited_for(o: member_t): boolean;
begin
  return fwd[o].count > 0 & fwd[o].word[0].kind = DATA
         & vseq_of(fwd[o].word[0].label) = next_of(fwd[o].word[0].vc);
end;

function quiet(m: member_t): boolean;
begin
  return fwd[m].count = 0 & rev[m].count = 0 & !can_send(m)
         & !(rx[m].nak_due | rx[m].ack_dirty) & rx[m].link.st = UP
         & forall o: member_t do
             o = m
             | !waited_for(o)
               & !(tx[o].link.st = UP & first_status(o, QUEUED) < RB_FRAMES & new_ok(o))
               & !(link_up[o] & (tx_may_leave_down(o) | rx[o].link.st = DOWN))
           endforall;
end;

procedure settle();
begin
  end_phases();
end;

startstate "members up"
begin
  undefine tx;
  undefine rx;
  for m: member_t do
    tx[m].link.st := UP;
    tx[m].link.seen := false;
    tx[m].link.got_seen := false;
    tx[m].link.sent_seen := false;
    tx[m].link.r := false;
    tx[m].link.session := 0;
    tx[m].link.peer := 0;
    rb_clear(m);
    for s: bus_slot_t do tx[m].bus[s].valid := false; endfor;
    tx[m].tx_next := 0;
    tx[m].acked := MSEQ_MOD - 1;
    tx[m].mark := false;
    tx[m].expiries := 0;
    tx[m].disturbed := false;

    rx[m].link.st := UP;
    rx[m].link.seen := false;
    rx[m].link.got_seen := false;
    rx[m].link.sent_seen := false;
    rx[m].link.r := false;
    rx[m].link.session := 0;
    rx[m].link.peer := 0;
    rx[m].rx_next := 0;
    rx[m].loss := NO_LOSS;
    rx[m].ack_dirty := false;
    rx[m].nak_due := false;
    for d: desc_slot_t do rx[m].bank[d].valid := false; endfor;

    undefine fwd[m];
    fwd[m].count := 0;
    undefine rev[m];
    rev[m].count := 0;
    link_up[m] := true;
  endfor;
  for c: vc_t do
    stamp[c] := 0;
    release[c] := 0;
  endfor;
  stamp_epoch := 0;
  release_epoch := 0;
  port_a.resync := false;
  port_a.r_pending := false;
  port_a.numbers_set := true;
  port_a.expect_r := false;
  port_b := port_a;
  epoch := 0;
  frames_left := FRAMES;
  faults_left := FAULTS;
  events_left := EVENTS;
  resets_left := RESETS;
end;

-- Stamper

-- Stamp only when no frame of the VC from the stop quarter is on a wire.
-- This stands for a wire latency far below the time to stamp a quarter
-- of the number space, which the model has no clock to show.
ruleset m: member_t; c: vc_t do
  rule "stamp a new frame"
    frames_left > 0 & !port_a.resync & tx[m].link.st != DOWN & own_frames(m) < RB_FRAMES
    & !(exists o: member_t do exists i: slot_t do
          tx[o].rb[i].valid & tx[o].rb[i].vc = c
          & quarter(vseq_of(tx[o].rb[i].label)) = (quarter(vseq_of(stamp[c])) + 2) % 4
        endexists endexists)
    & !(exists o: member_t do exists k: 0..CHAN_DEPTH-1 do
          k < fwd[o].count & fwd[o].word[k].kind = DATA & fwd[o].word[k].vc = c
          & quarter(vseq_of(fwd[o].word[k].label)) = (quarter(vseq_of(stamp[c])) + 2) % 4
        endexists endexists)
  ==>
  var i: slot_t;
  begin
    frames_left := frames_left - 1;
    i := own_frames(m);
    tx[m].rb[i].valid := true;
    tx[m].rb[i].status := QUEUED;
    tx[m].rb[i].vc := c;
    tx[m].rb[i].label := stamp[c];
    tx[m].rb[i].epoch := stamp_epoch;
    stamp[c] := (stamp[c] + 1) % (2 * VSEQ_MOD);
  end;
endruleset;

-- Transmitter at port A

ruleset m: member_t do
  rule "send a frame"
    can_send(m)
    & ((tx[m].mark | first_status(m, RESEND) < RB_FRAMES) & replay_ok(m)
       | first_status(m, QUEUED) < RB_FRAMES & new_ok(m))
  ==>
  var w: word_t; i: slot_or_none_t;
  begin
    assert mseq_gap(tx[m].tx_next, tx[m].acked) <= MSEQ_MOD / 2 - 1
      "mseq of a sent frame lies half the space or more after the last acknowledged";
    undefine w;
    w.mseq := tx[m].tx_next;
    if tx[m].mark & replay_ok(m) then
      w.kind := MARK;
      w.from := tx[m].mark_from;
      w.all := tx[m].mark_all;
      if !tx[m].mark_all then w.vc := tx[m].mark_vc; endif;
      tx[m].mark := false;
      undefine tx[m].mark_from;
      undefine tx[m].mark_all;
      undefine tx[m].mark_vc;
    else
      i := first_status(m, RESEND);
      if i = RB_FRAMES | !replay_ok(m) then i := first_status(m, QUEUED); endif;
      w.kind := DATA;
      w.vc := tx[m].rb[i].vc;
      w.label := tx[m].rb[i].label;
      w.epoch := tx[m].rb[i].epoch;
      tx[m].rb[i].status := SENT;
      tx[m].rb[i].mseq := tx[m].tx_next;
    endif;
    tx[m].tx_next := (tx[m].tx_next + 1) % MSEQ_MOD;
    push(fwd[m], w);
  end;

  rule "take a frame from the replay bus"
    tx[m].link.st = UP & fwd[m].count < CHAN_DEPTH & !tx[m].mark
    & bus_waiting(m) & bus_free_slot(m) & new_ok(m)
  ==>
  var w: word_t; o: member_t; i: slot_or_none_t; s: bus_slot_t;
  begin
    assert mseq_gap(tx[m].tx_next, tx[m].acked) <= MSEQ_MOD / 2 - 1
      "mseq of a sent frame lies half the space or more after the last acknowledged";
    for k: member_t do
      if k != m & tx[k].link.st = DOWN & first_status(k, BUSWAIT) < RB_FRAMES then o := k; endif;
    endfor;
    i := first_status(o, BUSWAIT);
    for k: bus_slot_t do
      if !tx[m].bus[k].valid then s := k; endif;
    endfor;
    tx[o].rb[i].status := ONBUS;
    tx[m].bus[s].valid := true;
    tx[m].bus[s].origin := o;
    tx[m].bus[s].vc := tx[o].rb[i].vc;
    tx[m].bus[s].label := tx[o].rb[i].label;
    tx[m].bus[s].epoch := tx[o].rb[i].epoch;
    tx[m].bus[s].mseq := tx[m].tx_next;
    undefine w;
    w.kind := DATA;
    w.vc := tx[o].rb[i].vc;
    w.label := tx[o].rb[i].label;
    w.epoch := tx[o].rb[i].epoch;
    w.mseq := tx[m].tx_next;
    tx[m].tx_next := (tx[m].tx_next + 1) % MSEQ_MOD;
    push(fwd[m], w);
  end;

  rule "send SYNC from port A"
    tx[m].link.st = SYNCING & fwd[m].count < CHAN_DEPTH
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := SYNC;
    w.r := sync_r(tx[m].link, port_a);
    w.seen := tx[m].link.seen;
    if tx[m].link.seen then w.echo := tx[m].link.peer; endif;
    w.phase := port_a.resync;
    w.session := tx[m].link.session;
    for c: vc_t do w.next[c] := stamp[c]; endfor;
    w.next_epoch := stamp_epoch;
    if tx[m].link.seen then tx[m].link.sent_seen := true; endif;
    push(fwd[m], w);
    if ready_for_up(tx[m].link) then tx_enter_up(m); endif;
    settle();
  end;

  rule "replay timer expires"
    tx[m].link.st = UP & has_unacked(m) & quiet(m)
  ==>
  begin
    assert tx[m].disturbed "replay timer expired with no fault since it last expired";
    tx[m].disturbed := false;
    tx[m].expiries := tx[m].expiries + 1;
    if tx[m].expiries = GIVE_UP then
      tx_enter_down(m);
    else
      start_replay(m, (tx[m].acked + 1) % MSEQ_MOD, true, 0);
    endif;
    settle();
  end;

  rule "port A member leaves DOWN"
    tx_may_leave_down(m)
  ==>
  begin
    tx[m].link.st := SYNCING;
    end_enter_sync(tx[m].link);
    for i: slot_t do
      if tx[m].rb[i].valid & tx[m].rb[i].status = BUSWAIT then tx[m].rb[i].status := QUEUED; endif;
    endfor;
    settle();
  end;
endruleset;

-- Receiver and control sender at port B

ruleset m: member_t do
  rule "send CTRL from port B"
    rx[m].link.st = UP & rev[m].count < REV_DEPTH
    & (rx[m].nak_due | rx[m].ack_dirty | rev[m].count = 0 & fwd[m].count = 0)
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := CTRL;
    if rx[m].loss != NO_LOSS & (rx[m].nak_due | !rx[m].ack_dirty) then
      if rx[m].loss = LOSS_ALL then
        w.msg := NAK_ALL;
      else
        w.msg := NAK_VC;
        w.msg_vc := rx[m].loss_vc;
      endif;
      w.msg_mseq := rx[m].loss_from;
      rx[m].nak_due := false;
    else
      w.msg := ACK;
      w.msg_mseq := rx_ack(m);
    endif;
    rx[m].ack_dirty := false;
    push_rev(rev[m], w);
  end;

  rule "send SYNC from port B"
    rx[m].link.st = SYNCING & rev[m].count < REV_DEPTH
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := SYNC;
    w.r := sync_r(rx[m].link, port_b);
    w.seen := rx[m].link.seen;
    if rx[m].link.seen then w.echo := rx[m].link.peer; endif;
    w.phase := port_b.resync;
    w.session := rx[m].link.session;
    if rx[m].link.seen then rx[m].link.sent_seen := true; endif;
    push_rev(rev[m], w);
    if ready_for_up(rx[m].link) then rx_enter_up(m); endif;
    settle();
  end;

  rule "port B member leaves DOWN"
    rx[m].link.st = DOWN & link_up[m]
  ==>
  begin
    rx_enter_sync(m);
    settle();
  end;
endruleset;

-- Delivery, with a fault taken from the budget

ruleset m: member_t; f: fault_t do
  rule "deliver to port B"
    fwd[m].count > 0 & (f = CLEAN | faults_left > 0)
    & (f != BAD_BODY | fwd[m].word[0].kind != CTRL)
  ==>
  var w: word_t; old_ack: mseq_t;
  begin
    w := fwd[m].word[0];
    pop(fwd[m]);
    if f != CLEAN then
      faults_left := faults_left - 1;
      disturb();
    endif;

    if f = LOST | rx[m].link.st = DOWN then
      settle();
      return;
    endif;

    if f = BAD_TAG then
      if rx[m].link.st = UP then
        old_ack := rx_ack(m);
        rx_record_loss(m, true, 0, rx[m].rx_next);
        if rx_ack(m) != old_ack then rx[m].ack_dirty := true; endif;
      endif;
      settle();
      return;
    endif;

    if w.kind = SYNC then
      if f = CLEAN then rx_sync(m, w); endif;
      settle();
      return;
    endif;

    if rx[m].link.st = SYNCING & FIX_SYNC_SEEN & f != BAD_TAG
       & rx[m].link.seen & rx[m].link.sent_seen then
      rx_enter_up(m);
    endif;

    if rx[m].link.st = UP then
      old_ack := rx_ack(m);
      rx_data(m, w, f);
      if rx_ack(m) != old_ack then rx[m].ack_dirty := true; endif;
    endif;
    settle();
  end;

  rule "deliver to port A"
    rev[m].count > 0 & (f = CLEAN | faults_left > 0 & f = LOST)
  ==>
  var w: word_t;
  begin
    w := rev[m].word[0];
    pop_rev(rev[m]);
    if f != CLEAN then
      faults_left := faults_left - 1;
      disturb();
    elsif tx[m].link.st != DOWN then
      if w.kind = SYNC then
        tx_sync(m, w);
      else
        if tx[m].link.st = SYNCING & FIX_SYNC_SEEN & tx[m].link.seen & tx[m].link.sent_seen then
          tx_enter_up(m);
        endif;
        if tx[m].link.st = UP then tx_ctrl(m, w); endif;
      endif;
    endif;
    settle();
  end;
endruleset;

-- Environment

ruleset m: member_t do
  rule "link drops"
    link_up[m] & events_left > 0
  ==>
  begin
    events_left := events_left - 1;
    disturb();
    link_up[m] := false;
    tx_enter_down(m);
    rx_enter_down(m);
    undefine fwd[m];
    fwd[m].count := 0;
    undefine rev[m];
    rev[m].count := 0;
    settle();
  end;

  rule "link returns"
    !link_up[m]
  ==>
  begin
    link_up[m] := true;
  end;
endruleset;

rule "core reset of port A"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  disturb();
  epoch := epoch + 1;
  port_b.expect_r := true;
  port_a.resync := true;
  port_a.r_pending := true;
  port_a.numbers_set := false;
  port_a.expect_r := false;
  for c: vc_t do stamp[c] := 0; endfor;
  stamp_epoch := epoch;
  for m: member_t do
    rb_clear(m);
    undefine tx[m].bus;
    for s: bus_slot_t do tx[m].bus[s].valid := false; endfor;
    if link_up[m] then
      tx_enter_sync(m);
    else
      tx_enter_down(m);
    endif;
    tx[m].link.r := true;
    tx[m].disturbed := true;
  endfor;
  settle();
end;

rule "core reset of port B"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  disturb();
  epoch := epoch + 1;
  stamp_epoch := epoch;
  port_a.expect_r := true;
  port_b.resync := true;
  port_b.r_pending := true;
  port_b.numbers_set := false;
  port_b.expect_r := false;
  for c: vc_t do release[c] := 0; endfor;
  undefine release_epoch;
  for m: member_t do
    undefine rx[m].bank;
    for d: desc_slot_t do rx[m].bank[d].valid := false; endfor;
    if link_up[m] then
      rx_enter_sync(m);
    else
      rx_enter_down(m);
    endif;
    rx[m].link.r := true;
  endfor;
  settle();
end;

-- Ownership

invariant "a frame is held by one retry buffer"
  forall m1: member_t do forall i1: slot_t do forall m2: member_t do forall i2: slot_t do
    !(tx[m1].rb[i1].valid & tx[m2].rb[i2].valid & !(m1 = m2 & i1 = i2)
      & tx[m1].rb[i1].vc = tx[m2].rb[i2].vc & tx[m1].rb[i1].label = tx[m2].rb[i2].label
      & tx[m1].rb[i1].epoch = tx[m2].rb[i2].epoch)
  endforall endforall endforall endforall;

invariant "a bus frame is carried by one member"
  forall o: member_t do forall i: slot_t do
    !(tx[o].rb[i].valid & tx[o].rb[i].status = ONBUS)
    | (exists m: member_t do exists s: bus_slot_t do
         tx[m].bus[s].valid & tx[m].bus[s].origin = o & tx[m].bus[s].vc = tx[o].rb[i].vc
         & tx[m].bus[s].label = tx[o].rb[i].label & tx[m].bus[s].epoch = tx[o].rb[i].epoch
       endexists endexists)
  endforall endforall;

invariant "a carried frame is still held by its failed member"
  forall m: member_t do forall s: bus_slot_t do
    !tx[m].bus[s].valid
    | tx[tx[m].bus[s].origin].link.st = DOWN
      & find_frame(tx[m].bus[s].origin, tx[m].bus[s].vc, tx[m].bus[s].label, tx[m].bus[s].epoch) < RB_FRAMES
  endforall endforall;

-- Data

invariant "no stamped frame is lost"
  port_a.resync | port_b.resync | isundefined(release_epoch) | release_epoch != stamp_epoch
  | forall c: vc_t do forall k: 0..VSEQ_MOD-1 do
      k >= label_gap(stamp[c], release[c])
      | in_buffer(c, (release[c] + k) % (2 * VSEQ_MOD), stamp_epoch)
      | in_bank(c, (release[c] + k) % (2 * VSEQ_MOD), stamp_epoch)
    endforall endforall;

invariant "numbers in use span at most half the space"
  port_a.resync | port_b.resync | isundefined(release_epoch) | release_epoch != stamp_epoch
  | forall c: vc_t do label_gap(stamp[c], release[c]) <= VSEQ_MOD / 2 endforall;

-- Progress

liveness "every stamped frame is released"
  !port_a.resync & !port_b.resync
  & forall m: member_t do own_frames(m) = 0 endforall
  & forall c: vc_t do vseq_of(release[c]) = vseq_of(stamp[c]) endforall;
