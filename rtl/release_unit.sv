// Release loop and grant issue

module release_unit
  import llr_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [NUM_MEMBERS-1:0][MASK_W*NUM_VC-1:0]     rls_mask,
  input  logic [NUM_MEMBERS-1:0][2*LEN_W*NUM_VC-1:0]    rls_len,
  input  logic [NUM_MEMBERS-1:0]                        rls_sync_valid,
  input  logic [NUM_MEMBERS-1:0]                        rls_sync_r,
  input  logic [NUM_MEMBERS-1:0][VSEQ_W*SYNC_SLOTS-1:0] rls_sync_next,
  input  logic [NUM_MEMBERS-1:0]                        rls_up,
  input  logic [NUM_MEMBERS-1:0]                        rls_live,
  output logic [VSEQ_W*NUM_VC-1:0]                      rls_next,
  output logic [NUM_MEMBERS-1:0]                        rls_gnt_valid,
  output logic [NUM_MEMBERS-1:0][VC_W-1:0]              rls_gnt_vc,
  output logic [NUM_MEMBERS-1:0][VSEQ_W-1:0]            rls_gnt_vseq,
  output logic                                          rls_hold,
  output logic                                          rls_resync,
  input  logic [NUM_MEMBERS-1:0]                        hold_request,
  output logic [NUM_MEMBERS-1:0]                        route_valid,
  output logic [NUM_MEMBERS-1:0][2:0]                   route_bank,
  output logic                                          resync_phase
);

  localparam int BANKS = NUM_MEMBERS;
  localparam int LANES = NUM_MEMBERS;
  localparam int VCS = NUM_VC;

  // Starts per cycle are capped at four, enough for 8/3 minimum frames a cycle, so only window positions 0 to 3 are examined.
  localparam int STARTS = 4;

  // A lane takes at most one frame in three cycles, so the masks, three cycles old, lag by at most eight frames.
  localparam int MAX_SHIFT = 8;
  localparam int SETTLE = 15;

  // register partition outputs
  logic [BANKS-1:0][VCS-1:0][MASK_W-1:0]   mask_q;
  logic [BANKS-1:0][VCS-1:0][1:0][LEN_W-1:0] len_q;
  logic [BANKS-1:0]                        sync_valid_q;
  logic [BANKS-1:0]                        sync_r_q;
  logic [BANKS-1:0][SYNC_SLOTS-1:0][VSEQ_W-1:0] sync_next_q;
  logic [BANKS-1:0]                        up_q;
  logic [BANKS-1:0]                        live_q;
  logic [LANES-1:0]                        hold_request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
      sync_valid_q <= '0;
      sync_r_q <= '0;
      up_q <= '0;
      live_q <= '0;
      hold_request_q <= '1;
    end else begin
      mask_q <= rls_mask;
      sync_valid_q <= rls_sync_valid;
      sync_r_q <= rls_sync_r;
      up_q <= rls_up;
      live_q <= rls_live;
      hold_request_q <= hold_request;
    end
  end

  always_ff @(posedge clk) begin
    len_q <= rls_len;
    sync_next_q <= rls_sync_next;
  end

  // hold loop state
  logic [VCS-1:0][MAX_SHIFT:0]     shift_q;
  logic [VCS-1:0][STARTS-1:0]      advance1_q;
  logic [VCS-1:0][STARTS-1:0]      advance2_q;
  logic [BANKS-1:0]                bank_free_q;
  logic [BANKS-1:0][LEN_W-1:0]     bank_count_q;
  logic [LANES-1:0]                lane_free_q;
  logic [LANES-1:0][LEN_W-1:0]     lane_count_q;
  logic [VCS-1:0][VCS-1:0]         ahead;
  logic [$clog2(VCS)-1:0]          pointer_q;
  logic                            enable_q;
  logic                            held_q;

  // hold lane assignment state
  logic [BANKS-1:0][STARTS-1:0]    slot_q;
  logic [BANKS-1:0][LEN_W-1:0]     bank_len_q;
  logic [LANES-1:0]                avail_q;

  // Drive the partitions from the loop register itself, so no copy of it is kept.
  logic [VCS-1:0][VSEQ_W-1:0]      next_q;

  assign rls_next = next_q;

  // hold resync state
  logic                            phase_q;
  logic                            synced_q;
  logic [3:0]                      settle_q;

  logic hold_now;

  assign hold_now = |hold_request_q;

  // find window heads
  logic [BANKS-1:0][VCS-1:0][STARTS-1:0] head;
  logic [BANKS-1:0][VCS-1:0]             any_head;
  logic [BANKS-1:0][VCS-1:0]             many_behind;
  logic [BANKS-1:0][VCS-1:0][LEN_W-1:0]  frame_len;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int v = 0; v < VCS; v++) begin
        logic [MASK_W-1:0] bits;
        logic none_behind;
        logic [STARTS-1:0] head_at;
        logic clear_before;
        logic seen_one;
        logic seen_two;

        bits = mask_q[b][v];
        head[b][v] = '0;
        none_behind = 1'b0;
        many_behind[b][v] = 1'b0;
        seen_one = 1'b0;
        seen_two = 1'b0;
        for (int s = 0; s <= MAX_SHIFT; s++) begin
          clear_before = 1'b1;
          for (int k = 0; k < STARTS; k++) begin
            head_at[k] = bits[s + k] & clear_before;
            clear_before = clear_before & ~bits[s + k];
          end
          head[b][v] = head[b][v] | ({STARTS{shift_q[v][s]}} & head_at);
          none_behind = none_behind | (shift_q[v][s] & ~seen_one);
          many_behind[b][v] = many_behind[b][v] | (shift_q[v][s] & seen_two);
          seen_two = seen_two | (seen_one & bits[s]);
          seen_one = seen_one | bits[s];
        end
        any_head[b][v] = |head[b][v];
        frame_len[b][v] = none_behind ? len_q[b][v][0] : len_q[b][v][1];
      end
    end
  end

  // build candidate runs
  logic [BANKS-1:0][VCS-1:0][STARTS-1:0] pick;
  logic [VCS-1:0][STARTS-1:0]            run;
  logic [VCS-1:0]                        unknown_len;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic present;
      logic all_before;

      all_before = 1'b1;
      for (int k = 0; k < STARTS; k++) begin
        logic taken_lower;

        taken_lower = 1'b0;
        present = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          pick[b][v][k] = head[b][v][k] & bank_free_q[b] & ~taken_lower;
          taken_lower = taken_lower | (head[b][v][k] & bank_free_q[b]);
        end
        present = taken_lower;
        all_before = all_before & present;
        run[v][k] = all_before;
      end

      unknown_len[v] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        unknown_len[v] = unknown_len[v] | (any_head[b][v] & bank_free_q[b] & many_behind[b][v]);
      end
    end
  end

  // collect bank claims
  logic [VCS-1:0][BANKS-1:0] claim;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      for (int b = 0; b < BANKS; b++) begin
        claim[v][b] = |(pick[b][v] & run[v]);
      end
    end
  end

  // Cut each run at the first bank that a VC ahead in priority claims, in one step against the candidate claims.
  logic [VCS-1:0][STARTS-1:0] clear;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic [BANKS-1:0] lost;
      logic still_clear;

      for (int b = 0; b < BANKS; b++) begin
        lost[b] = 1'b0;
        for (int u = 0; u < VCS; u++) begin
          lost[b] = lost[b] | (ahead[u][v] & claim[u][b]);
        end
      end

      still_clear = 1'b1;
      for (int k = 0; k < STARTS; k++) begin
        logic blocked;

        blocked = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          blocked = blocked | (pick[b][v][k] & lost[b]);
        end
        still_clear = still_clear & ~blocked;
        clear[v][k] = still_clear;
      end
    end
  end

  // assign lanes to last grants
  logic [STARTS-1:0][LANES-1:0]  free_lane;
  logic [LANES-1:0]              taken;
  logic [LANES-1:0]              lane_start;
  logic [LANES-1:0][2:0]         lane_bank;
  logic [LANES-1:0][LEN_W-1:0]   lane_len;

  always_comb begin
    logic [3:0] seen;

    seen = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STARTS; s++) begin
        free_lane[s][l] = avail_q[l] & (seen == 4'(s));
      end
      seen = seen + (avail_q[l] ? 4'd1 : 4'd0);
    end

    for (int l = 0; l < LANES; l++) begin
      lane_start[l] = 1'b0;
      lane_bank[l] = '0;
      lane_len[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic match;

        match = 1'b0;
        for (int s = 0; s < STARTS; s++) begin
          match = match | (free_lane[s][l] & slot_q[b][s]);
        end
        match = match & rls_gnt_valid[b];
        lane_start[l] = lane_start[l] | match;
        lane_bank[l] = lane_bank[l] | ({3{match}} & 3'(b));
        lane_len[l] = lane_len[l] | ({LEN_W{match}} & bank_len_q[b]);
      end
    end
    taken = lane_start;
  end

  // count start slots
  logic [LANES-1:0]  avail;
  logic [STARTS-1:0] slots;
  logic              sync_any;
  logic              enter_phase;
  logic              take_sync;

  assign sync_any = |sync_valid_q;
  assign enter_phase = !phase_q && |(sync_valid_q & sync_r_q);
  assign take_sync = sync_any && (enter_phase || (phase_q && !synced_q));
  assign avail = lane_free_q & ~taken;

  always_comb begin
    logic [3:0] free_count;

    free_count = '0;
    for (int l = 0; l < LANES; l++) begin
      free_count = free_count + (avail[l] ? 4'd1 : 4'd0);
    end
    for (int s = 0; s < STARTS; s++) begin
      slots[s] = (free_count > 4'(s)) && enable_q && !hold_now && !take_sync;
    end
  end

  // Sum the candidate runs of the VCs ahead, saturating at four starts.
  function automatic logic [STARTS-1:0] add_starts(input logic [STARTS-1:0] a, input logic [STARTS-1:0] b);
    logic [STARTS-1:0] sum;

    for (int j = 0; j < STARTS; j++) begin
      sum[j] = a[j] | b[j];
      for (int i = 0; i < j; i++) begin
        sum[j] = sum[j] | (a[i] & b[j - 1 - i]);
      end
    end
    return sum;
  endfunction

  logic [VCS-1:0][STARTS-1:0] offset_onehot;
  logic [VCS-1:0][STARTS-1:0] granted;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic [7:0][STARTS-1:0] level1;
      logic [3:0][STARTS-1:0] level2;
      logic [1:0][STARTS-1:0] level3;
      logic [STARTS-1:0] ahead_sum;

      for (int u = 0; u < 8; u++) begin
        if (u < VCS) begin
          level1[u] = run[u] & {STARTS{ahead[u][v]}};
        end else begin
          level1[u] = '0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        level2[i] = add_starts(level1[2 * i], level1[2 * i + 1]);
      end
      for (int i = 0; i < 2; i++) begin
        level3[i] = add_starts(level2[2 * i], level2[2 * i + 1]);
      end
      ahead_sum = add_starts(level3[0], level3[1]);

      offset_onehot[v][0] = ~ahead_sum[0];
      for (int j = 1; j < STARTS; j++) begin
        offset_onehot[v][j] = ahead_sum[j - 1] & ~ahead_sum[j];
      end

      for (int k = 0; k < STARTS; k++) begin
        logic slot_ok;

        slot_ok = 1'b0;
        for (int j = 0; j + k < STARTS; j++) begin
          slot_ok = slot_ok | (offset_onehot[v][j] & slots[j + k]);
        end
        granted[v][k] = run[v][k] & clear[v][k] & slot_ok & ~unknown_len[v];
      end
    end
  end

  // encode bank grants
  logic [BANKS-1:0]             bank_granted;
  logic [BANKS-1:0][VC_W-1:0]   bank_vc;
  logic [BANKS-1:0][VSEQ_W-1:0] bank_vseq;
  logic [BANKS-1:0][LEN_W-1:0]  bank_len;
  logic [BANKS-1:0][STARTS-1:0] bank_slot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_granted[b] = 1'b0;
      bank_vc[b] = '0;
      bank_vseq[b] = '0;
      bank_len[b] = '0;
      bank_slot[b] = '0;
      for (int v = 0; v < VCS; v++) begin
        logic chosen;
        logic [VSEQ_W-1:0] number;

        chosen = |(granted[v] & pick[b][v]);
        number = '0;
        for (int k = 0; k < STARTS; k++) begin
          number = number | ({VSEQ_W{pick[b][v][k]}} & (next_q[v] + VSEQ_W'(k)));
          bank_slot[b] = bank_slot[b] | ({STARTS{granted[v][k] & pick[b][v][k]}} & (offset_onehot[v] << k));
        end
        bank_granted[b] = bank_granted[b] | chosen;
        bank_vc[b] = bank_vc[b] | ({VC_W{chosen}} & VC_W'(v));
        bank_vseq[b] = bank_vseq[b] | ({VSEQ_W{chosen}} & number);
        bank_len[b] = bank_len[b] | ({LEN_W{chosen}} & frame_len[b][v]);
      end
    end
  end

  // advance next numbers
  logic [VCS-1:0][VSEQ_W-1:0]  next_d;
  logic [VCS-1:0][MAX_SHIFT:0] shift_d;
  logic [SYNC_SLOTS-1:0][VSEQ_W-1:0] sync_payload;

  always_comb begin
    logic found;

    found = 1'b0;
    sync_payload = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (sync_valid_q[b] && !found) begin
        sync_payload = sync_next_q[b];
      end
      found = found | sync_valid_q[b];
    end
  end

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic [STARTS:0] step;
      logic [MAX_SHIFT:0] older;
      logic [2:0] count1;
      logic [2:0] count2;

      step[0] = ~granted[v][0];
      for (int a = 1; a < STARTS; a++) begin
        step[a] = granted[v][a - 1] & ~granted[v][a];
      end
      step[STARTS] = granted[v][STARTS - 1];

      next_d[v] = '0;
      for (int a = 0; a <= STARTS; a++) begin
        next_d[v] = next_d[v] | ({VSEQ_W{step[a]}} & (next_q[v] + VSEQ_W'(a)));
      end
      if (take_sync) begin
        next_d[v] = sync_payload[v];
      end

      // Align the masks of three cycles on by the advances of those cycles.
      count1 = '0;
      count2 = '0;
      for (int a = 0; a < STARTS; a++) begin
        count1 = count1 + (advance1_q[v][a] ? 3'd1 : 3'd0);
        count2 = count2 + (advance2_q[v][a] ? 3'd1 : 3'd0);
      end
      for (int j = 0; j <= MAX_SHIFT; j++) begin
        older[j] = ({1'b0, count1} + {1'b0, count2}) == 4'(j);
      end
      for (int j = 0; j <= MAX_SHIFT; j++) begin
        shift_d[v][j] = 1'b0;
        for (int a = 0; a <= STARTS && a <= j; a++) begin
          shift_d[v][j] = shift_d[v][j] | (step[a] & older[j - a]);
        end
      end
    end
  end

  // update loop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q <= '0;
      for (int v = 0; v < VCS; v++) begin
        shift_q[v] <= (MAX_SHIFT + 1)'(1);
      end
      advance1_q <= '0;
      advance2_q <= '0;
      rls_gnt_valid <= '0;
      avail_q <= '0;
      rls_hold <= 1'b1;
      held_q <= 1'b1;
    end else begin
      next_q <= next_d;
      shift_q <= shift_d;
      advance1_q <= granted;
      advance2_q <= advance1_q;
      rls_gnt_valid <= bank_granted;
      avail_q <= avail;
      rls_hold <= hold_now;
      held_q <= rls_hold;
    end
  end

  always_ff @(posedge clk) begin
    rls_gnt_vc <= bank_vc;
    rls_gnt_vseq <= bank_vseq;
    bank_len_q <= bank_len;
    slot_q <= bank_slot;
  end

  // count bank busy cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count_q <= '0;
      bank_free_q <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic [LEN_W-1:0] count_d;

        // Load the length one cycle late: a frame of three or more words keeps the bank busy through that cycle anyway.
        if (rls_gnt_valid[b]) begin
          count_d = bank_len_q[b] - (hold_now ? LEN_W'(0) : LEN_W'(1));
        end else if (bank_count_q[b] != '0 && !hold_now) begin
          count_d = bank_count_q[b] - 1'b1;
        end else begin
          count_d = bank_count_q[b];
        end
        bank_count_q[b] <= count_d;
        bank_free_q[b] <= (count_d == '0) && !bank_granted[b];
      end
    end
  end

  // count lane busy cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count_q <= '0;
      lane_free_q <= '1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [LEN_W-1:0] count_d;

        if (taken[l]) begin
          count_d = lane_len[l] - (hold_now ? LEN_W'(0) : LEN_W'(1));
        end else if (lane_count_q[l] != '0 && !hold_now) begin
          count_d = lane_count_q[l] - 1'b1;
        end else begin
          count_d = lane_count_q[l];
        end
        lane_count_q[l] <= count_d;
        lane_free_q[l] <= (count_d == '0);
      end
    end
  end

  // rotate VC priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else begin
      pointer_q <= (pointer_q == ($clog2(VCS))'(VCS - 1)) ? '0 : pointer_q + 1'b1;
    end
  end

  // Decode the order from the pointer, which settles long before the runs that it masks.
  always_comb begin
    logic [VCS-1:0][$clog2(VCS)-1:0] rank;

    for (int u = 0; u < VCS; u++) begin
      int position;

      position = u - int'(pointer_q);
      if (position < 0) begin
        position = position + VCS;
      end
      rank[u] = ($clog2(VCS))'(position);
    end
    for (int u = 0; u < VCS; u++) begin
      for (int v = 0; v < VCS; v++) begin
        ahead[u][v] = rank[u] < rank[v];
      end
    end
  end

  // Route each lane's frame to the crossbar in the cycle its first word is on rdat.
  logic [RDAT_LAT-1:0][LANES-1:0]      route_stage_valid;
  logic [RDAT_LAT-1:0][LANES-1:0][2:0] route_stage_bank;

  // Step the stages only where the banks step, as held_q and the bank hold register load at the same edge.
  // Present the last stage in a held cycle too and then clear it, because the bank loaded that cycle's
  // rdat word before the hold arrived (rls_hold in cycle h drops rdat_valid in cycle h+2).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_stage_valid <= '0;
    end else begin
      route_stage_valid[0] <= lane_start;
      if (held_q) begin
        route_stage_valid[RDAT_LAT - 1] <= '0;
      end else begin
        for (int i = 1; i < RDAT_LAT; i++) begin
          route_stage_valid[i] <= route_stage_valid[i - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    route_stage_bank[0] <= lane_bank;
    if (!held_q) begin
      for (int i = 1; i < RDAT_LAT; i++) begin
        route_stage_bank[i] <= route_stage_bank[i - 1];
      end
    end
  end

  assign route_valid = route_stage_valid[RDAT_LAT - 1];
  assign route_bank = route_stage_bank[RDAT_LAT - 1];

  // track the resync phase
  logic all_up;

  assign all_up = &(up_q | ~live_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b1;
      synced_q <= 1'b0;
      settle_q <= '0;
      enable_q <= 1'b0;
      rls_resync <= 1'b0;
    end else begin
      logic synced_d;
      logic [3:0] settle_d;

      synced_d = synced_q;
      settle_d = (settle_q != '0) ? settle_q - 1'b1 : settle_q;
      // A SYNC that opens a phase also sets the numbers, since it carries the same payload as the later ones.
      if (take_sync) begin
        synced_d = 1'b1;
        settle_d = 4'(SETTLE);
      end

      if (enter_phase) begin
        phase_q <= 1'b1;
      end else if (phase_q && synced_q && settle_q == '0 && all_up) begin
        phase_q <= 1'b0;
      end
      synced_q <= synced_d;
      settle_q <= settle_d;
      enable_q <= synced_d && (settle_d == '0);
      rls_resync <= enter_phase;
    end
  end

  assign resync_phase = phase_q;

endmodule
