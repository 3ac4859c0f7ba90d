-- Release pipeline

const
  BANKS: 3;
  VCS: 2;
  LANES: 3;
  WINDOW: 4;
  BANK_DESC: 2;
  MASK_LAT: 2;
  MAX_LEN: 3;
  FRAMES: 4;
  DUPLICATES: 1;

  -- Select the rule changes that this model found. Setting one to false
  -- restores the rule as first written.
  FIX_HOLD_COUNTERS: true;
  FIX_ONE_COPY: true;

type
  bank_t: 0..BANKS-1;
  vc_t: 0..VCS-1;
  lane_t: 0..LANES-1;
  lane_or_none_t: 0..LANES;
  desc_slot_t: 0..BANK_DESC-1;
  frame_t: 0..FRAMES-1;
  number_t: 0..FRAMES;
  offset_t: 0..WINDOW-1;
  length_t: 1..MAX_LEN;
  busy_t: 0..MAX_LEN;
  arrival_t: 0..BANKS;

  desc_t: record
    valid: boolean;
    vc: vc_t;
    vseq: frame_t;
  end;

  -- A bank reports per VC which of the next WINDOW numbers it holds, and
  -- the lengths of the first two it holds.
  mask_t: record
    bit: array [offset_t] of boolean;
    first: 0..WINDOW;
    second: 0..WINDOW;
  end;

var
  bank: array [bank_t] of array [desc_slot_t] of desc_t;
  mask: array [bank_t] of array [vc_t] of mask_t;
  mask_base: array [vc_t] of number_t;
  history: array [0..MASK_LAT-1] of array [vc_t] of number_t;
  next: array [vc_t] of number_t;
  bank_busy: array [bank_t] of busy_t;
  lane_busy: array [lane_t] of busy_t;
  bank_words: array [bank_t] of busy_t;
  lane_words: array [lane_t] of busy_t;
  arrived: array [vc_t] of array [frame_t] of boolean;
  granted: array [vc_t] of array [frame_t] of boolean;
  duplicates_left: 0..DUPLICATES;

-- Frame lengths

-- Fix each frame's length so that mixed lengths meet in every window
-- without adding a choice to every arrival.
function length_of(v: vc_t; f: frame_t): length_t;
begin
  return (v + 2 * f) % MAX_LEN + 1;
end;

-- Bank view

function bank_next(v: vc_t): number_t;
begin
  return history[MASK_LAT - 1][v];
end;

function bank_free(b: bank_t): 0..BANK_DESC;
var n: 0..BANK_DESC;
begin
  n := 0;
  for d: desc_slot_t do
    if !bank[b][d].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function holds(b: bank_t; v: vc_t; f: number_t): boolean;
begin
  return f < FRAMES & exists d: desc_slot_t do
    bank[b][d].valid & bank[b][d].vc = v & bank[b][d].vseq = f
  endexists;
end;

-- Keep one descriptor per VC for the frame its VC waits for
function admits(b: bank_t; v: vc_t; f: frame_t): boolean;
var reserve: 0..VCS;
begin
  if f = bank_next(v) then return bank_free(b) >= 1; endif;
  reserve := 0;
  for k: vc_t do
    if !holds(b, k, bank_next(k)) & bank_next(k) < FRAMES then reserve := reserve + 1; endif;
  endfor;
  return bank_free(b) > reserve;
end;

procedure store(b: bank_t; v: vc_t; f: frame_t);
var placed: boolean;
begin
  placed := false;
  for d: desc_slot_t do
    if !placed & !bank[b][d].valid then
      bank[b][d].valid := true;
      bank[b][d].vc := v;
      bank[b][d].vseq := f;
      placed := true;
    endif;
  endfor;
end;

procedure remove(b: bank_t; v: vc_t; f: frame_t);
begin
  for d: desc_slot_t do
    if bank[b][d].valid & bank[b][d].vc = v & bank[b][d].vseq = f then
      undefine bank[b][d];
      bank[b][d].valid := false;
    endif;
  endfor;
end;

-- Drop descriptors that fell behind the number the bank has seen
procedure discard_behind();
begin
  for b: bank_t do
    for d: desc_slot_t do
      if bank[b][d].valid & bank[b][d].vseq < bank_next(bank[b][d].vc) then
        undefine bank[b][d];
        bank[b][d].valid := false;
      endif;
    endfor;
  endfor;
end;

procedure compute_masks();
var base: number_t;
begin
  for v: vc_t do
    base := bank_next(v);
    mask_base[v] := base;
    for b: bank_t do
      mask[b][v].first := WINDOW;
      mask[b][v].second := WINDOW;
      for k: offset_t do
        mask[b][v].bit[k] := base + k < FRAMES & holds(b, v, base + k);
        if mask[b][v].bit[k] then
          if mask[b][v].first = WINDOW then
            mask[b][v].first := k;
          elsif mask[b][v].second = WINDOW then
            mask[b][v].second := k;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
end;

-- Release unit

function known_length(b: bank_t; v: vc_t; k: offset_t): boolean;
begin
  return mask[b][v].first = k | mask[b][v].second = k;
end;

procedure grant(b: bank_t; l: lane_t; v: vc_t; f: frame_t);
begin
  assert !granted[v][f] "frame granted twice";
  granted[v][f] := true;
  assert bank_words[b] = 0 "bank given a frame while it still sends another";
  assert lane_words[l] = 0 "lane given a frame while it still carries another";
  assert holds(b, v, f) "grant for a frame that the bank does not hold";
  remove(b, v, f);
  bank_busy[b] := length_of(v, f);
  lane_busy[l] := length_of(v, f);
  bank_words[b] := length_of(v, f);
  lane_words[l] := length_of(v, f);
end;

-- Grant, for each VC in turn, the run of present frames that can start
-- now. Each grant of a VC takes the lowest free lane above the lane of its
-- previous grant in the cycle, so that same-cycle starts follow lane order.
procedure release_cycle();
var k: 0..WINDOW; lane: lane_or_none_t; used: array [bank_t] of boolean;
    floor: 0..LANES; go: boolean; chosen: arrival_t;
begin
  for b: bank_t do used[b] := false; endfor;
  for v: vc_t do
    go := true;
    floor := 0;
    for step: offset_t do
      if go & next[v] < FRAMES & next[v] - mask_base[v] < WINDOW then
        k := next[v] - mask_base[v];
        chosen := BANKS;
        for b: bank_t do
          if chosen = BANKS & mask[b][v].bit[k] & known_length(b, v, k)
             & bank_busy[b] = 0 & !used[b] then
            chosen := b;
          endif;
        endfor;
        lane := LANES;
        for l: lane_t do
          if lane = LANES & l >= floor & lane_busy[l] = 0 then lane := l; endif;
        endfor;
        if chosen < BANKS & lane < LANES then
          used[chosen] := true;
          grant(chosen, lane, v, next[v]);
          floor := lane + 1;

          -- Grant every copy, as a release unit that only ORs the masks would.
          if !FIX_ONE_COPY then
            for b: bank_t do
              if mask[b][v].bit[k] & b != chosen then
                error "frame granted twice";
              endif;
            endfor;
          endif;

          next[v] := next[v] + 1;
        else
          go := false;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure tick(hold: boolean);
begin
  for b: bank_t do
    if bank_busy[b] > 0 & (!hold | !FIX_HOLD_COUNTERS) then bank_busy[b] := bank_busy[b] - 1; endif;
    if bank_words[b] > 0 & !hold then bank_words[b] := bank_words[b] - 1; endif;
  endfor;
  for l: lane_t do
    if lane_busy[l] > 0 & (!hold | !FIX_HOLD_COUNTERS) then lane_busy[l] := lane_busy[l] - 1; endif;
    if lane_words[l] > 0 & !hold then lane_words[l] := lane_words[l] - 1; endif;
  endfor;
end;

procedure shift_history();
begin
  for i := MASK_LAT - 1 to 1 by -1 do
    history[i] := history[i - 1];
  endfor;
  history[0] := next;
end;

procedure cycle(hold: boolean);
begin
  if !hold | !FIX_HOLD_COUNTERS then
    release_cycle();
  endif;
  tick(hold);
  shift_history();
  discard_behind();
  compute_masks();
end;

startstate "empty banks"
begin
  undefine bank;
  for b: bank_t do
    for d: desc_slot_t do bank[b][d].valid := false; endfor;
    bank_busy[b] := 0;
    bank_words[b] := 0;
  endfor;
  for l: lane_t do
    lane_busy[l] := 0;
    lane_words[l] := 0;
  endfor;
  for v: vc_t do
    next[v] := 0;
    for i: 0..MASK_LAT-1 do history[i][v] := 0; endfor;
    for f: frame_t do
      arrived[v][f] := false;
      granted[v][f] := false;
    endfor;
  endfor;
  duplicates_left := DUPLICATES;
  compute_masks();
end;

-- One clock cycle with no arrival
ruleset hold: boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(hold);
  end;
endruleset;

-- One clock cycle in which a frame is written into a bank. A frame that
-- arrived before arrives again only as a duplicate after a failover.
ruleset hold: boolean; b: bank_t; v: vc_t; f: frame_t do
  rule "cycle with an arrival"
    (!arrived[v][f] | duplicates_left > 0 & !holds(b, v, f))
    & f >= bank_next(v) & admits(b, v, f)
  ==>
  begin
    if arrived[v][f] then duplicates_left := duplicates_left - 1; endif;
    arrived[v][f] := true;
    cycle(hold);
    if f >= bank_next(v) then store(b, v, f); endif;
    compute_masks();
  end;
endruleset;

invariant "only frames that arrived are granted, in vseq order"
  forall v: vc_t do forall f: frame_t do
    (f < next[v] -> granted[v][f] & arrived[v][f]) & (f >= next[v] -> !granted[v][f])
  endforall endforall;

liveness "every arrived frame is released"
  forall v: vc_t do forall f: frame_t do !arrived[v][f] | f < next[v] endforall endforall;
