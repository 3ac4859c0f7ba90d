// Shared replay bus and outcome return

module replay_bus
  import llr_pkg::*;
#(
  parameter int BUS_SLOTS = 4
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_MEMBERS-1:0]                member_busok,
  input  logic [NUM_MEMBERS-1:0]                member_up,
  input  logic [NUM_MEMBERS-1:0]                member_down,
  output logic [NUM_MEMBERS-1:0]                peers_up,
  output logic [NUM_MEMBERS-1:0]                status_up,
  output logic [NUM_MEMBERS-1:0]                status_down,
  output logic [NUM_MEMBERS-1:0]                source_open,
  output logic [NUM_MEMBERS-1:0]                source_stop,
  output logic [NUM_MEMBERS-1:0]                source_ready,
  input  logic [NUM_MEMBERS-1:0]                source_request,
  input  logic [NUM_MEMBERS-1:0]                source_closed,
  input  logic [NUM_MEMBERS-1:0]                source_valid,
  input  logic [NUM_MEMBERS-1:0][WORD_W-1:0]    source_data,
  input  logic [NUM_MEMBERS-1:0]                source_sop,
  input  logic [NUM_MEMBERS-1:0]                source_eop,
  input  logic [NUM_MEMBERS-1:0][BYTES_W-1:0]   source_bytes,
  input  logic [NUM_MEMBERS-1:0][SLOT_W-1:0]    source_oslot,
  output logic [NUM_MEMBERS-1:0]                bus_valid,
  output logic [WORD_W-1:0]                     bus_data,
  output logic                                  bus_sop,
  output logic                                  bus_eop,
  output logic [BYTES_W-1:0]                    bus_bytes,
  output logic [2:0]                            bus_origin,
  output logic [SLOT_W-1:0]                     bus_oslot,
  input  logic [NUM_MEMBERS-1:0]                bus_credit,
  input  logic [NUM_MEMBERS-1:0]                outcome_valid,
  input  logic [NUM_MEMBERS-1:0]                outcome_nak,
  input  logic [NUM_MEMBERS-1:0][2:0]           outcome_member,
  input  logic [NUM_MEMBERS-1:0][SLOT_W-1:0]    outcome_oslot,
  output logic [NUM_MEMBERS-1:0]                outcome_taken,
  input  logic [NUM_MEMBERS-1:0]                bounce_valid,
  input  logic [NUM_MEMBERS-1:0][2:0]           bounce_origin,
  input  logic [NUM_MEMBERS-1:0][SLOT_W-1:0]    bounce_oslot,
  output logic [NUM_MEMBERS-1:0]                bounce_taken,
  output logic [NUM_MEMBERS-1:0]                done_valid,
  output logic                                  done_nak,
  output logic [SLOT_W-1:0]                     done_oslot
);

  localparam int MEMBERS = NUM_MEMBERS;
  localparam int ITEM_W = WORD_W + 2 + BYTES_W + SLOT_W + 3;
  localparam int CREDIT_W = $clog2(BUS_SLOTS + 1);

  // Size the word queue for the ready loop. A ready takes four cycles through the tap's ready and word
  // registers and the merge register, and one more word leaves the queue as the next arrives, so five
  // entries keep a member at one word a cycle.
  localparam int DEPTH = 5;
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

  // Register member status combined. The slices register the same two inputs apart, and a copy equal to
  // theirs would be merged with them in synthesis and placed above the partitions.
  logic [MEMBERS-1:0] accepts_q;
  logic [MEMBERS-1:0] request_q;
  logic [MEMBERS-1:0] closed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepts_q <= '0;
      request_q <= '0;
      closed_q <= '0;
    end else begin
      accepts_q <= member_busok & member_up;
      request_q <= source_request;
      closed_q <= source_closed;
    end
  end

  // Hold every output to the slices inverted. The kit's flip-flops have only an inverting output, and the
  // registers then keep the arbiter's names, by which placement holds them at the centre.
  logic [MEMBERS-1:0] open_n;
  logic [MEMBERS-1:0] stop_n;
  logic [MEMBERS-1:0] ready_n;
  logic [MEMBERS-1:0] send_n;
  logic [MEMBERS-1:0] outcome_taken_n;
  logic [MEMBERS-1:0] bounce_taken_n;
  logic [MEMBERS-1:0] done_valid_n;
  logic [ITEM_W-1:0]  bus_item_n;
  logic [SLOT_W:0]    done_item_n;

  assign source_open = ~open_n;
  assign source_stop = ~stop_n;
  assign source_ready = ~ready_n;
  assign bus_valid = ~send_n;
  assign outcome_taken = ~outcome_taken_n;
  assign bounce_taken = ~bounce_taken_n;
  assign done_valid = ~done_valid_n;
  assign {bus_data, bus_sop, bus_eop, bus_bytes, bus_oslot, bus_origin} = ~bus_item_n;
  assign {done_nak, done_oslot} = ~done_item_n;

  // Merge the taps' words. Only the open member's tap holds a word, and every other tap holds zero.
  logic              merge_valid_q;
  logic [ITEM_W-1:0] merge_item_q;
  logic [ITEM_W-1:0] merge_item_d;

  always_comb begin
    merge_item_d = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      merge_item_d = merge_item_d | {source_data[m], source_sop[m], source_eop[m], source_bytes[m], source_oslot[m], 3'b000};
    end
    merge_item_d[2:0] = encode(source_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= |source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|source_valid) begin
      merge_item_q <= merge_item_d;
    end
  end

  // queue bus words
  logic              push;
  logic              pop;
  logic              empty;
  logic [ITEM_W-1:0] head;
  logic [WORD_W-1:0] head_data;
  logic              head_sop;
  logic              head_eop;
  logic [BYTES_W-1:0] head_bytes;
  logic [SLOT_W-1:0] head_oslot;
  logic [2:0]        head_origin;

  assign push = merge_valid_q;

  spine_fifo #(
    .WIDTH(ITEM_W),
    .DEPTH(DEPTH)
  ) u_words (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(merge_item_q),
    .pop(pop),
    .head_data(head),
    .empty(empty),
    .count()
  );

  assign {head_data, head_sop, head_eop, head_bytes, head_oslot, head_origin} = head;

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
  // merge register without a word. Ready in cycle c meets the merge register in cycle c + 3.
  logic [2:0]         issued_q;
  logic [COUNT_W-1:0] reserved_q;
  logic [COUNT_W-1:0] reserved_kept;
  logic               unused;
  logic               room;

  assign unused = issued_q[2] && !merge_valid_q;
  assign reserved_kept = reserved_q - COUNT_W'(pop) - COUNT_W'(unused);
  assign room = reserved_kept < COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      reserved_q <= '0;
      ready_n <= '1;
    end else begin
      issued_q <= {issued_q[1:0], |source_ready};
      reserved_q <= reserved_kept + COUNT_W'(room && |serve_d);
      ready_n <= ~(room ? serve_d : '0);
    end
  end

  // Send each frame to a member that is up and has room for a word in its slice, and follow it with the
  // rest of the frame as credits return.
  logic [MEMBERS-1:0]                credit_in_q;
  logic [MEMBERS-1:0][CREDIT_W-1:0]  credit_q;
  logic [MEMBERS-1:0]                has_credit;
  logic                              routing_q;
  logic [MEMBERS-1:0]                target_q;
  logic [MEMBERS-1:0]                target_turn_q;
  logic [MEMBERS-1:0]                target_pick;
  logic                              start;
  logic [MEMBERS-1:0]                send_to;

  always_comb begin
    for (int t = 0; t < MEMBERS; t++) begin
      has_credit[t] = credit_q[t] != '0 || credit_in_q[t];
    end
  end

  assign target_pick = rotate_pick(accepts_q & has_credit, target_turn_q);
  assign start = !routing_q && !empty && head_sop && |target_pick;
  assign send_to = start ? target_pick : ((routing_q && !empty) ? (target_q & has_credit) : '0);
  assign pop = |send_to;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      routing_q <= 1'b0;
      target_q <= '0;
      target_turn_q <= MEMBERS'(1);
      send_n <= '1;
      for (int t = 0; t < MEMBERS; t++) begin
        credit_q[t] <= CREDIT_W'(BUS_SLOTS);
      end
    end else begin
      credit_in_q <= bus_credit;
      for (int t = 0; t < MEMBERS; t++) begin
        credit_q[t] <= credit_q[t] + CREDIT_W'(credit_in_q[t]) - CREDIT_W'(send_to[t]);
      end
      if (start) begin
        target_q <= target_pick;
        target_turn_q <= turn_after(target_pick);
      end
      if (pop) begin
        routing_q <= !head_eop;
      end
      send_n <= ~send_to;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      bus_item_n <= ~head;
    end
  end

  // register the outcomes that the taps and slices hold
  logic [MEMBERS-1:0]              outcome_seen_q;
  logic [MEMBERS-1:0]              outcome_nak_q;
  logic [MEMBERS-1:0][2:0]         outcome_member_q;
  logic [MEMBERS-1:0][SLOT_W-1:0]  outcome_oslot_q;
  logic [MEMBERS-1:0]              bounce_seen_q;
  logic [MEMBERS-1:0][2:0]         bounce_origin_q;
  logic [MEMBERS-1:0][SLOT_W-1:0]  bounce_oslot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_seen_q <= '0;
      bounce_seen_q <= '0;
    end else begin
      outcome_seen_q <= outcome_valid;
      bounce_seen_q <= bounce_valid;
    end
  end

  always_ff @(posedge clk) begin
    outcome_nak_q <= outcome_nak;
    outcome_member_q <= outcome_member;
    outcome_oslot_q <= outcome_oslot;
    bounce_origin_q <= bounce_origin;
    bounce_oslot_q <= bounce_oslot;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_n <= '1;
    end else begin
      for (int o = 0; o < MEMBERS; o++) begin
        done_valid_n[o] <= !((take_outcome || take_bounce) && done_member == 3'(o));
      end
    end
  end

  always_ff @(posedge clk) begin
    done_item_n <= ~{done_nak_d, done_oslot_d};
  end

endmodule
