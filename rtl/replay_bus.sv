// Shared replay bus and outcome return

module replay_bus
  import llr_pkg::*;
#(
  parameter int BUS_SLOTS = 6,
  localparam int ITEM_W = WORD_W + 2 + BYTES_W + SLOT_W + 3,
  localparam int DONE_W = SLOT_W + 1,
  localparam int LANE_W = 7,
  localparam int DOWN_W = ITEM_W + DONE_W + 4 * LANE_W,
  localparam int UP_W = 4 + (SLOT_W + 5) + (SLOT_W + 4),
  localparam int SOURCE_W = WORD_W + 2 + BYTES_W + SLOT_W
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_MEMBERS-1:0]                member_up,
  input  logic [NUM_MEMBERS-1:0]                member_down,
  output logic [NUM_MEMBERS-1:0]                peers_up,
  output logic [NUM_MEMBERS-1:0]                status_up,
  output logic [NUM_MEMBERS-1:0]                status_down,
  output logic [1:0][DOWN_W-1:0]                relay_down,
  input  logic [NUM_MEMBERS-1:0][UP_W-1:0]      relay_up,
  input  logic [NUM_MEMBERS-1:0]                relay_valid,
  input  logic [1:0][SOURCE_W-1:0]              relay_word
);

  localparam int MEMBERS = NUM_MEMBERS;
  localparam int CREDIT_W = $clog2(BUS_SLOTS + 1);

  // Size the word queue for the ready loop. A ready passes the arbiter's ready register, the relay, the
  // tap's ready register, the tap's word register, the relay's merge register and the merge register
  // here, and one more word leaves the queue as the next arrives, so seven entries keep a member at one
  // word a cycle.
  localparam int DEPTH = 7;
  localparam int LOOP = 5;
  localparam int COUNT_W = $clog2(DEPTH + 1) + 1;

  // Pick the first request at or after the turn. The turn is kept in one-hot code, and the members that
  // come before each member follow from it alone, so the requests pass only one AND-OR step.
  function automatic logic [MEMBERS-1:0] rotate_pick(input logic [MEMBERS-1:0] request, input logic [MEMBERS-1:0] turn);
    logic [MEMBERS-1:0] pick;

    for (int m = 0; m < MEMBERS; m++) begin
      logic [MEMBERS-1:0] earlier;

      earlier = '0;
      for (int j = 0; j < MEMBERS; j++) begin
        for (int t = 0; t < MEMBERS; t++) begin
          if (((j - t + MEMBERS) % MEMBERS) < ((m - t + MEMBERS) % MEMBERS)) begin
            earlier[j] = earlier[j] | turn[t];
          end
        end
      end
      pick[m] = request[m] & ~|(earlier & request);
    end
    return pick;
  endfunction

  // The turn after a pick is the next member.
  function automatic logic [MEMBERS-1:0] turn_after(input logic [MEMBERS-1:0] pick);
    return {pick[MEMBERS-2:0], pick[MEMBERS-1]};
  endfunction

  function automatic logic [2:0] encode(input logic [MEMBERS-1:0] onehot);
    logic [2:0] index;

    index = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      index = index | ({3{onehot[m]}} & 3'(m));
    end
    return index;
  endfunction

  // Register everything that arrives from the relays before any logic.
  logic [MEMBERS-1:0]              accepts_q;
  logic [MEMBERS-1:0]              request_q;
  logic [MEMBERS-1:0]              closed_q;
  logic [MEMBERS-1:0]              credit_in_q;
  logic [MEMBERS-1:0]              outcome_seen_q;
  logic [MEMBERS-1:0]              outcome_nak_q;
  logic [MEMBERS-1:0][2:0]         outcome_member_q;
  logic [MEMBERS-1:0][SLOT_W-1:0]  outcome_oslot_q;
  logic [MEMBERS-1:0]              bounce_seen_q;
  logic [MEMBERS-1:0][2:0]         bounce_origin_q;
  logic [MEMBERS-1:0][SLOT_W-1:0]  bounce_oslot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepts_q <= '0;
      request_q <= '0;
      closed_q <= '0;
      credit_in_q <= '0;
      outcome_seen_q <= '0;
      bounce_seen_q <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        {request_q[m], closed_q[m], credit_in_q[m], accepts_q[m], outcome_seen_q[m]} <= relay_up[m][UP_W-1 -: 5];
        bounce_seen_q[m] <= relay_up[m][SLOT_W+3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMBERS; m++) begin
      {outcome_nak_q[m], outcome_member_q[m], outcome_oslot_q[m]} <= relay_up[m][SLOT_W+4 +: SLOT_W+4];
      {bounce_origin_q[m], bounce_oslot_q[m]} <= relay_up[m][SLOT_W+2:0];
    end
  end

  // Hold every output to the relays inverted. The kit's flip-flops have only an inverting output, and the
  // registers then keep the arbiter's names, by which placement holds them at the centre.
  logic [MEMBERS-1:0]           open_n;
  logic [MEMBERS-1:0]           stop_n;
  logic [MEMBERS-1:0]           ready_n;
  logic [MEMBERS-1:0]           send_n;
  logic [MEMBERS-1:0]           outcome_taken_n;
  logic [MEMBERS-1:0]           bounce_taken_n;
  logic [MEMBERS-1:0]           done_valid_n;
  logic [1:0][ITEM_W-1:0]       bus_item_n;
  logic [1:0][DONE_W-1:0]       done_item_n;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic [4*LANE_W-1:0] lanes;

      for (int lane = 0; lane < 4; lane++) begin
        int m;

        m = 4 * side + lane;
        lanes[lane*LANE_W +: LANE_W] = ~{send_n[m], done_valid_n[m], open_n[m], stop_n[m], ready_n[m],
                                         outcome_taken_n[m], bounce_taken_n[m]};
      end
      relay_down[side] = {~bus_item_n[side], ~done_item_n[side], lanes};
    end
  end

  // Merge the relays' words. Each relay has masked its taps' words already, and only the open member's
  // tap holds a word.
  logic [MEMBERS-1:0]   merge_valid_q;
  logic [SOURCE_W-1:0]  merge_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= '0;
    end else begin
      merge_valid_q <= relay_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_word_q <= relay_word[0] | relay_word[1];
  end

  // queue bus words
  logic              push;
  logic              pop;
  logic              empty;
  logic [ITEM_W-1:0] head;
  logic              head_sop;
  logic              head_eop;

  assign push = |merge_valid_q;

  spine_fifo #(
    .WIDTH(ITEM_W),
    .DEPTH(DEPTH)
  ) u_words (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({merge_word_q, encode(merge_valid_q)}),
    .pop(pop),
    .head_data(head),
    .empty(empty),
    .count()
  );

  assign head_sop = head[ITEM_W-WORD_W-1];
  assign head_eop = head[ITEM_W-WORD_W-2];

  // Serve one failed member at a time. Ask it to stop when another member waits, and open the next one
  // once its tap reports that it closed at a frame boundary.
  logic               serving_q;
  logic               stopping_q;
  logic [MEMBERS-1:0] current_q;
  logic [MEMBERS-1:0] source_turn_q;
  logic [MEMBERS-1:0] source_pick;
  logic               closed;
  logic               open_now;
  logic               stop_now;
  logic [MEMBERS-1:0] serve_d;

  assign source_pick = rotate_pick(request_q, source_turn_q);
  assign closed = serving_q && stopping_q && |(closed_q & current_q);
  assign open_now = (!serving_q || closed) && |request_q;
  assign stop_now = serving_q && !stopping_q && |(request_q & ~current_q);

  always_comb begin
    serve_d = '0;
    if (open_now) begin
      serve_d = source_pick;
    end else if (serving_q && !closed) begin
      serve_d = current_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving_q <= 1'b0;
      stopping_q <= 1'b0;
      current_q <= '0;
      source_turn_q <= MEMBERS'(1);
      open_n <= '1;
      stop_n <= '1;
    end else begin
      if (open_now) begin
        serving_q <= 1'b1;
        stopping_q <= 1'b0;
        current_q <= source_pick;
        source_turn_q <= turn_after(source_pick);
      end else if (closed) begin
        serving_q <= 1'b0;
        stopping_q <= 1'b0;
      end else if (stop_now) begin
        stopping_q <= 1'b1;
      end
      open_n <= ~(open_now ? source_pick : '0);
      stop_n <= ~(stop_now ? current_q : '0);
    end
  end

  // Reserve a queue entry for every ready sent out, and free it when the ready comes back through the
  // merge register without a word. Ready in cycle c meets the merge register in cycle c + LOOP. The
  // count is formed for both values of the late pop and chosen at the end.
  logic [LOOP-1:0]    issued_q;
  logic [COUNT_W-1:0] reserved_q;
  logic               unused;
  logic [1:0]         room_by;
  logic [1:0][COUNT_W-1:0] reserved_by;

  assign unused = issued_q[LOOP-1] && !push;

  always_comb begin
    for (int popped = 0; popped < 2; popped++) begin
      logic [COUNT_W-1:0] kept;

      kept = reserved_q - COUNT_W'(popped) - COUNT_W'(unused);
      room_by[popped] = kept < COUNT_W'(DEPTH);
      reserved_by[popped] = kept + COUNT_W'(room_by[popped] && |serve_d);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      reserved_q <= '0;
      ready_n <= '1;
    end else begin
      issued_q <= {issued_q[LOOP-2:0], |(~ready_n)};
      reserved_q <= reserved_by[pop];
      ready_n <= ~(room_by[pop] ? serve_d : '0);
    end
  end

  // Send each frame to a member that is up and has room for a word in its slice, and follow it with the
  // rest of the frame as credits return. The next frame's member is picked a cycle ahead from registers,
  // so that a send waits only on the pick's own credit and the queue's head, and each member's credit
  // flag is formed for both outcomes of its send and chosen at the end.
  logic [MEMBERS-1:0][CREDIT_W-1:0]  credit_q;
  logic [MEMBERS-1:0]                has_credit_q;
  logic [MEMBERS-1:0]                has_credit;
  logic                              routing_q;
  logic [MEMBERS-1:0]                target_q;
  logic [MEMBERS-1:0]                next_q;
  logic [MEMBERS-1:0]                target_turn_q;
  logic                              start;
  logic                              follow;
  logic                              head_gone;
  logic                              drop;
  logic                              dropping_q;
  logic [MEMBERS-1:0]                send_to;
  logic                              aim_west;

  // Drop a frame whose failed member has left DOWN before the frame started toward a member. That member
  // now sends its frames itself, and it cut the open frame short with a filler word when it left.
  assign drop = !routing_q && !empty && (dropping_q || (head_sop && head_gone));

  assign has_credit = has_credit_q | credit_in_q;
  assign start = !routing_q && !dropping_q && !empty && head_sop && !head_gone && |(next_q & has_credit);
  assign follow = routing_q && !empty && |(target_q & has_credit);
  assign pop = start || follow || drop;
  assign send_to = ({MEMBERS{start}} & next_q) | ({MEMBERS{follow}} & target_q);
  assign aim_west = routing_q ? |target_q[MEMBERS/2-1:0] : |next_q[MEMBERS/2-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      routing_q <= 1'b0;
      dropping_q <= 1'b0;
      target_q <= '0;
      next_q <= '0;
      target_turn_q <= MEMBERS'(1);
      send_n <= '1;
      has_credit_q <= '1;
      for (int t = 0; t < MEMBERS; t++) begin
        credit_q[t] <= CREDIT_W'(BUS_SLOTS);
      end
    end else begin
      for (int t = 0; t < MEMBERS; t++) begin
        logic [CREDIT_W-1:0] held;

        held = credit_q[t] + CREDIT_W'(credit_in_q[t]);
        credit_q[t] <= send_to[t] ? held - 1'b1 : held;
        has_credit_q[t] <= send_to[t] ? held > CREDIT_W'(1) : held != '0;
      end
      if (start) begin
        target_q <= next_q;
        target_turn_q <= turn_after(next_q);
        next_q <= rotate_pick(accepts_q & has_credit_q, turn_after(next_q));
      end else begin
        next_q <= rotate_pick(accepts_q & has_credit_q, target_turn_q);
      end
      if (start || follow) begin
        routing_q <= !head_eop;
      end
      if (drop) begin
        dropping_q <= !head_eop;
      end
      send_n <= ~send_to;
    end
  end

  // Keep one copy of the bus word for each relay, loaded only for its own members, so that synthesis
  // cannot merge the two.
  always_ff @(posedge clk) begin
    if (pop && aim_west) begin
      bus_item_n[0] <= ~head;
    end
    if (pop && !aim_west) begin
      bus_item_n[1] <= ~head;
    end
  end

  // Ignore an outcome that was taken until its holder has seen the take and let it go, which shows here
  // as at least one cycle without it.
  logic [MEMBERS-1:0] outcome_wait_q;
  logic [MEMBERS-1:0] bounce_wait_q;
  logic [MEMBERS-1:0] outcome_request;
  logic [MEMBERS-1:0] bounce_request;
  logic [MEMBERS-1:0] outcome_turn_q;
  logic [MEMBERS-1:0] bounce_turn_q;
  logic [MEMBERS-1:0] outcome_pick;
  logic [MEMBERS-1:0] bounce_pick;
  logic               bounce_first_q;
  logic               take_bounce;
  logic               take_outcome;

  assign outcome_request = outcome_seen_q & ~outcome_wait_q;
  assign bounce_request = bounce_seen_q & ~bounce_wait_q;
  assign outcome_pick = rotate_pick(outcome_request, outcome_turn_q);
  assign bounce_pick = rotate_pick(bounce_request, bounce_turn_q);

  // Give a waiting bounce the turn after every member outcome, so that neither side starves.
  assign take_bounce = |bounce_request && (bounce_first_q || !(|outcome_request));
  assign take_outcome = |outcome_request && !take_bounce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_wait_q <= '0;
      bounce_wait_q <= '0;
      outcome_turn_q <= MEMBERS'(1);
      bounce_turn_q <= MEMBERS'(1);
      bounce_first_q <= 1'b0;
      outcome_taken_n <= '1;
      bounce_taken_n <= '1;
    end else begin
      outcome_wait_q <= outcome_seen_q & (outcome_wait_q | (take_outcome ? outcome_pick : '0));
      bounce_wait_q <= bounce_seen_q & (bounce_wait_q | (take_bounce ? bounce_pick : '0));
      if (take_outcome) begin
        outcome_turn_q <= turn_after(outcome_pick);
        bounce_first_q <= 1'b1;
      end
      if (take_bounce) begin
        bounce_turn_q <= turn_after(bounce_pick);
        bounce_first_q <= 1'b0;
      end
      outcome_taken_n <= ~(take_outcome ? outcome_pick : '0);
      bounce_taken_n <= ~(take_bounce ? bounce_pick : '0);
    end
  end

  // Register each member's UP and DOWN level at the centre before any logic, and pass them on to the port
  // registers from the same registers. They are held inverted like the other outputs, and have no reset, so
  // that synthesis does not merge them with the slices' registers of the same inputs.
  logic [MEMBERS-1:0] up_n;
  logic [MEMBERS-1:0] down_n;
  logic [MEMBERS-1:0] peers_n;

  always_ff @(posedge clk) begin
    up_n <= ~member_up;
    down_n <= ~member_down;
  end

  assign status_up = ~up_n;
  assign status_down = ~down_n;

  // flag a head frame whose member is no longer DOWN
  assign head_gone = down_n[head[2:0]];

  // tell each member whether another member is UP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peers_n <= '1;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        peers_n[m] <= !(|(~up_n & ~(MEMBERS'(1) << m)));
      end
    end
  end

  assign peers_up = ~peers_n;

  // route outcomes to the failed member
  logic [2:0]        done_member;
  logic              done_nak_d;
  logic [SLOT_W-1:0] done_oslot_d;
  logic              done_any;

  always_comb begin
    done_member = '0;
    done_nak_d = 1'b0;
    done_oslot_d = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      logic use_outcome;
      logic use_bounce;

      use_outcome = take_outcome && outcome_pick[m];
      use_bounce = take_bounce && bounce_pick[m];
      done_member = done_member | ({3{use_outcome}} & outcome_member_q[m]) | ({3{use_bounce}} & bounce_origin_q[m]);
      done_nak_d = done_nak_d | (use_outcome & outcome_nak_q[m]) | use_bounce;
      done_oslot_d = done_oslot_d | ({SLOT_W{use_outcome}} & outcome_oslot_q[m]) | ({SLOT_W{use_bounce}} & bounce_oslot_q[m]);
    end
  end

  assign done_any = take_outcome || take_bounce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_n <= '1;
    end else begin
      for (int o = 0; o < MEMBERS; o++) begin
        done_valid_n[o] <= !(done_any && done_member == 3'(o));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_any && !done_member[2]) begin
      done_item_n[0] <= ~{done_nak_d, done_oslot_d};
    end
    if (done_any && done_member[2]) begin
      done_item_n[1] <= ~{done_nak_d, done_oslot_d};
    end
  end

endmodule
