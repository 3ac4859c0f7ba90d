// Replay-bus frame table

module bus_table
  import llr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           link_state,
  input  logic                 resync,

  // acknowledgements and replay markers of this member
  input  logic [MSEQ_W-1:0]    ack_mseq,
  input  logic                 replay_room,
  input  logic                 mark_valid,
  input  logic                 mark_all,
  input  logic [VC_W-1:0]      mark_vc,

  // bus frames from the transmit lane
  input  logic                 etx_bus_taken,
  input  logic                 record_valid,
  input  logic [2:0]           record_origin,
  input  logic [SLOT_W-1:0]    record_oslot,
  input  logic [VC_W-1:0]      record_vc,
  input  logic [MSEQ_W-1:0]    record_mseq,
  output logic                 etx_busok,

  // outcomes to the replay bus
  output logic                 rpl_ret_valid,
  input  logic                 rpl_ret_ready,
  output logic                 rpl_ret_nak,
  output logic [2:0]           rpl_ret_member,
  output logic [SLOT_W-1:0]    rpl_ret_oslot
);

  localparam int ENTRIES = 16;
  localparam int INDEX_W = 4;

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_SENT = 2'd1;
  localparam logic [1:0] ENTRY_ACKED = 2'd2;
  localparam logic [1:0] ENTRY_NAKED = 2'd3;

  // Serial-number order: a is before b when b - a is nonzero and below half
  // the number space. The sign of the difference comes from a compare of
  // the lower bits split in two halves, which keeps the carry short.
  function automatic logic earlier(input logic [MSEQ_W-1:0] a, input logic [MSEQ_W-1:0] b);
    logic borrow;
    borrow = b[10:5] < a[10:5] || (b[10:5] == a[10:5] && b[4:0] < a[4:0]);
    return a != b && !(a[MSEQ_W-1] ^ b[MSEQ_W-1] ^ borrow);
  endfunction

  logic [1:0]           entry_state [ENTRIES];
  logic [1:0]           entry_next [ENTRIES];
  // Entry fields are packed, because each entry loads on its own gated clock and a tool that infers
  // memories from unpacked arrays cannot map one with 64 write clocks.
  logic [ENTRIES-1:0][2:0]        entry_origin;
  logic [ENTRIES-1:0][SLOT_W-1:0] entry_oslot;
  logic [ENTRIES-1:0][VC_W-1:0]   entry_vc;
  logic [ENTRIES-1:0][MSEQ_W-1:0] entry_mseq;

  logic                 is_up;
  logic                 free_found;
  logic [INDEX_W-1:0]   free_index;
  logic                 done_found;
  logic [INDEX_W-1:0]   done_index;
  logic                 ret_ready;
  logic                 ret_push;
  logic [1:0]           pending;
  logic [4:0]           occupied;

  assign is_up = link_state == LINK_UP;

  // Judge bus frames when the MARK is sent rather than when the NAK arrives, because the far end drops
  // every frame of the named VCs that reaches it before that MARK. Test the ACK first: while a MARK is
  // due the ACK stands exactly one before its from, so the ACK alone tells the frames before it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_next[i] = entry_state[i];
      if (entry_state[i] == ENTRY_SENT) begin
        if (!is_up) begin
          entry_next[i] = ENTRY_NAKED;
        end else if (!earlier(ack_mseq, entry_mseq[i])) begin
          entry_next[i] = ENTRY_ACKED;
        end else if (mark_valid && (mark_all || entry_vc[i] == mark_vc)) begin
          entry_next[i] = ENTRY_NAKED;
        end
      end
    end
  end

  // Keep the lowest set bit, with a log-depth prefix OR
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int level = 0; level < INDEX_W; level++)
      below = below | (below << (1 << level));
    return bits & ~below;
  endfunction

  function automatic logic [INDEX_W-1:0] index_of(input logic [ENTRIES-1:0] one_hot);
    logic [INDEX_W-1:0] index;
    for (int b = 0; b < INDEX_W; b++) begin
      logic [ENTRIES-1:0] with_bit;
      for (int i = 0; i < ENTRIES; i++)
        with_bit[i] = 1'((i >> b) & 1);
      index[b] = |(one_hot & with_bit);
    end
    return index;
  endfunction

  // find free and finished entries
  logic [ENTRIES-1:0]   is_free;
  logic [ENTRIES-1:0]   is_done;
  logic [ENTRIES-1:0]   is_naked;
  logic [ENTRIES-1:0]   free_one;
  logic [ENTRIES-1:0]   done_one;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_free[i] = entry_state[i] == ENTRY_FREE;
      is_done[i] = entry_state[i] == ENTRY_ACKED || entry_state[i] == ENTRY_NAKED;
      is_naked[i] = entry_state[i] == ENTRY_NAKED;
    end
    free_one = lowest(is_free);
    done_one = lowest(is_done);
    free_found = |is_free;
    done_found = |is_done;
    free_index = index_of(free_one);
    done_index = index_of(done_one);
  end

  assign ret_push = done_found && ret_ready && !resync;

  // Entries written and handed on this cycle
  logic                 done_take;
  logic [ENTRIES-1:0]   done_here;
  logic [ENTRIES-1:0]   record_here;

  assign done_take = done_found && !resync;

  assign done_here = done_one;
  assign record_here = record_valid ? free_one : '0;

  // update entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= ENTRY_FREE;
      end
    end else if (resync) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= ENTRY_FREE;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic [1:0] kept;
        logic [1:0] handed;
        logic [1:0] waiting;
        kept = record_here[i] ? ENTRY_SENT : entry_next[i];
        handed = record_here[i] ? ENTRY_SENT : done_here[i] ? ENTRY_FREE : entry_next[i];
        // Let rpl_ret_ready pick last, since it arrives late
        waiting = rpl_ret_valid ? kept : handed;
        entry_state[i] <= rpl_ret_ready ? handed : waiting;
      end
    end
  end

  // load entry fields
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (record_here[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_origin[e] <= record_origin;
      entry_oslot[e] <= record_oslot;
      entry_vc[e] <= record_vc;
      entry_mseq[e] <= record_mseq;
    end
  end

  // Count bus frames taken at the port before they reach the table, so that each one finds an entry.
  logic [1:0]           pending_after [2];
  logic [4:0]           occupied_after [2];
  logic                 room [2][2];

  // Form each outcome for a record from the transmit lane as well, which also arrives late
  logic [1:0]           pending_by [2][2];
  logic [4:0]           occupied_by [2][2];
  logic                 room_by [2][2][2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pending_by[k][0] = pending - 2'(k);
      pending_by[k][1] = pending + 1'b1 - 2'(k);
      occupied_by[k][0] = occupied + 5'(k == 1 && free_found);
      occupied_by[k][1] = occupied + 5'(k == 1 && free_found) - 5'(done_take);
      for (int t = 0; t < 2; t++) begin
        for (int r = 0; r < 2; r++)
          room_by[k][t][r] = (6'(pending_by[k][t]) + 6'(occupied_by[k][r])) < 6'(ENTRIES);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      pending_after[t] = pending_by[record_valid][t];
      occupied_after[t] = occupied_by[record_valid][t];
      for (int r = 0; r < 2; r++)
        room[t][r] = room_by[record_valid][t][r];
    end
  end

  // Register every outcome of the take at the port and of rpl_ret_ready,
  // and both of them, so that the two ports select after the registers.
  logic [1:0]           pending_held [2];
  logic [4:0]           occupied_held [2];
  logic                 busok_held [2][2];
  logic                 took;
  logic                 returned;
  logic                 took_ok_n;
  logic                 returned_ok_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 2; t++) begin
        pending_held[t] <= '0;
        occupied_held[t] <= '0;
        for (int r = 0; r < 2; r++)
          busok_held[t][r] <= 1'b0;
      end
      took <= 1'b0;
      returned <= 1'b0;
      took_ok_n <= 1'b1;
      returned_ok_n <= 1'b1;
    end else begin
      for (int t = 0; t < 2; t++) begin
        pending_held[t] <= pending_after[t];
        occupied_held[t] <= resync ? '0 : occupied_after[t];
        for (int r = 0; r < 2; r++)
          busok_held[t][r] <= is_up && !resync && replay_room && room[t][r];
      end
      took <= etx_bus_taken;
      returned <= ret_ready;
      took_ok_n <= !etx_bus_taken;
      returned_ok_n <= !ret_ready;
    end
  end

  assign pending = pending_held[took];
  assign occupied = occupied_held[returned];
  // Give the port its own copies of the selects, inverted so that synthesis keeps them apart
  assign etx_busok = busok_held[!took_ok_n][!returned_ok_n];

  // Load the outcome register straight from the table, which holds the entry until it is taken.
  logic [2:0]           done_origin;
  logic [SLOT_W-1:0]    done_oslot;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [ENTRIES-1:0] with_bit;
      for (int i = 0; i < ENTRIES; i++)
        with_bit[i] = entry_origin[i][b];
      done_origin[b] = |(done_one & with_bit);
    end
    for (int b = 0; b < SLOT_W; b++) begin
      logic [ENTRIES-1:0] with_bit;
      for (int i = 0; i < ENTRIES; i++)
        with_bit[i] = entry_oslot[i][b];
      done_oslot[b] = |(done_one & with_bit);
    end
  end

  assign ret_ready = !rpl_ret_valid || rpl_ret_ready;

  // Load through a clock gate, so that rpl_ret_ready reaches only its enable
  logic ret_clk;

  clock_gate u_ret_gate (
    .clk     (clk),
    .en      (!rst_n || ret_ready),
    .test_en (scan_en),
    .gclk    (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    if (!rst_n) begin
      rpl_ret_valid <= 1'b0;
      rpl_ret_nak <= 1'b0;
      rpl_ret_member <= '0;
      rpl_ret_oslot <= '0;
    end else begin
      rpl_ret_valid <= done_take;
      rpl_ret_nak <= |(done_one & is_naked);
      rpl_ret_member <= done_found ? done_origin : entry_origin[0];
      rpl_ret_oslot <= done_found ? done_oslot : entry_oslot[0];
    end
  end

endmodule
