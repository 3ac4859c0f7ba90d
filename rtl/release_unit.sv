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

  // Sum two start counts kept as thermometer codes, saturating at the code's width.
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

  // Sum two lane counts kept as thermometer codes.
  function automatic logic [LANES-1:0] add_lanes(input logic [LANES-1:0] a, input logic [LANES-1:0] b);
    logic [LANES-1:0] sum;

    for (int j = 0; j < LANES; j++) begin
      sum[j] = a[j] | b[j];
      for (int i = 0; i < j; i++) begin
        sum[j] = sum[j] | (a[i] & b[j - 1 - i]);
      end
    end
    return sum;
  endfunction

  // register partition outputs
  logic [BANKS-1:0][VCS-1:0][STARTS:0][STARTS-1:0] head_q;
  logic [BANKS-1:0][VCS-1:0][STARTS:0]             seen_q;
  logic [BANKS-1:0][VCS-1:0][STARTS:0]             two_q;
  logic [BANKS-1:0][VCS-1:0][1:0][LEN_W-1:0]       len_q;
  logic [BANKS-1:0]                                up_q;
  logic [BANKS-1:0]                                live_q;
  logic [LANES-1:0]                                hold_request_q;

  // hold SYNC state
  logic [BANKS-1:0]                                sync_in_valid_q;
  logic [BANKS-1:0]                                sync_in_r_q;
  logic [BANKS-1:0][VCS-1:0][VSEQ_W-1:0]           sync_in_next_q;
  logic [BANKS-1:0]                                sync_valid_q;
  logic [BANKS-1:0]                                sync_r_q;
  logic [VCS-1:0][VSEQ_W-1:0]                      sync_payload_q;

  // hold loop state
  logic [VCS-1:0][STARTS-1:0]      advance1_q;
  logic [VCS-1:0][STARTS-1:0]      advance2_q;

  // Shift each mask in the cycle before its use by the advances of the two older cycles. For
  // every last advance a that the loop may pick, register the head at each start, whether a
  // present frame lies behind the window, and whether two or more do.
  // Clear the heads of a bank whose count has not run out, and of a shift that would pass MAX_SHIFT.
  logic [VCS-1:0][MAX_SHIFT:0]                     older;
  logic [VCS-1:0][STARTS:0][MASK_W-1:0]            behind;
  logic [BANKS-1:0]                                idle_d;
  logic [BANKS-1:0][VCS-1:0][STARTS:0][STARTS-1:0] head_d;
  logic [BANKS-1:0][VCS-1:0][STARTS:0]             seen_d;
  logic [BANKS-1:0][VCS-1:0][STARTS:0]             two_d;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic [2*STARTS-1:0] total;

      for (int j = 0; j < 2 * STARTS; j++) begin
        total[j] = 1'b0;
        if (j < STARTS) begin
          total[j] = advance1_q[v][j] | advance2_q[v][j];
        end
        for (int i = 0; i < STARTS; i++) begin
          if (j - 1 - i >= 0 && j - 1 - i < STARTS) begin
            total[j] = total[j] | (advance1_q[v][i] & advance2_q[v][j - 1 - i]);
          end
        end
      end
      older[v][0] = ~total[0];
      for (int j = 1; j < 2 * STARTS; j++) begin
        older[v][j] = total[j - 1] & ~total[j];
      end
      older[v][MAX_SHIFT] = total[2 * STARTS - 1];

      // mark the mask positions behind each window
      for (int a = 0; a <= STARTS; a++) begin
        for (int j = 0; j < MASK_W; j++) begin
          behind[v][a][j] = 1'b0;
          for (int p = 0; p <= MAX_SHIFT; p++) begin
            if (j < p + a) begin
              behind[v][a][j] = behind[v][a][j] | older[v][p];
            end
          end
        end
      end
    end
  end

  // Decode each mask before the shift selects from it, since the shift settles first.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar v = 0; v < VCS; v++) begin : g_vc
      logic [MASK_W-1:0]              bits;
      logic [MASK_W-1:0]              some_before;
      logic [MAX_SHIFT:0][STARTS-1:0] first;
      logic [MAX_SHIFT:0]             shift;

      assign bits = rls_mask[b][MASK_W*v +: MASK_W];
      assign shift = older[v] & {(MAX_SHIFT + 1){idle_d[b]}};

      // Write every wide OR as a reduction, which synthesis builds as a balanced tree.
      always_comb begin
        for (int j = 0; j < MASK_W; j++) begin
          some_before[j] = |(bits & MASK_W'((1 << j) - 1));
        end
        for (int q = 0; q <= MAX_SHIFT; q++) begin
          for (int k = 0; k < STARTS; k++) begin
            first[q][k] = bits[q + k] & ~|(bits[q +: STARTS] & STARTS'((1 << k) - 1));
          end
        end
      end

      always_comb begin
        for (int a = 0; a <= STARTS; a++) begin
          for (int k = 0; k < STARTS; k++) begin
            logic [MAX_SHIFT:0] column;

            for (int p = 0; p <= MAX_SHIFT; p++) begin
              column[p] = (p + a <= MAX_SHIFT) ? first[p + a][k] : 1'b0;
            end
            head_d[b][v][a][k] = |(shift & column);
          end
          seen_d[b][v][a] = |(bits & behind[v][a]);
          two_d[b][v][a] = |(bits & some_before & behind[v][a]);
        end
      end
    end
  end

  // pick the SYNC payload from the input registers
  logic [VCS-1:0][VSEQ_W-1:0] sync_payload_d;

  always_comb begin
    logic found;

    found = 1'b0;
    sync_payload_d = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (sync_in_valid_q[b] && !found) begin
        sync_payload_d = sync_in_next_q[b];
      end
      found = found | sync_in_valid_q[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      seen_q <= '0;
      two_q <= '0;
      sync_in_valid_q <= '0;
      sync_valid_q <= '0;
      sync_r_q <= '0;
      up_q <= '0;
      live_q <= '0;
      hold_request_q <= '1;
    end else begin
      head_q <= head_d;
      seen_q <= seen_d;
      two_q <= two_d;
      sync_in_valid_q <= rls_sync_valid;
      sync_valid_q <= sync_in_valid_q;
      sync_r_q <= sync_in_r_q;
      up_q <= rls_up;
      live_q <= rls_live;
      hold_request_q <= hold_request;
    end
  end

  always_ff @(posedge clk) begin
    len_q <= rls_len;
    sync_in_r_q <= rls_sync_r;
    for (int b = 0; b < BANKS; b++) begin
      sync_in_next_q[b] <= rls_sync_next[b][VSEQ_W*VCS-1:0];
    end
    sync_payload_q <= sync_payload_d;
  end

  // hold bank and lane state
  logic [BANKS-1:0][VCS-1:0][STARTS:0] step_q;
  logic [VCS-1:0][BANKS-1:0]           open_q;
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

  // Drive the partitions from the loop register itself, so no copy of it is kept.
  logic [VCS-1:0][VSEQ_W-1:0]      next_q;

  assign rls_next = next_q;

  // hold resync state
  logic                            phase_q;
  logic                            synced_q;
  logic [3:0]                      settle_q;

  logic hold_now;

  assign hold_now = |hold_request_q;

  // Find the window heads of free banks. The step register holds each VC's last advance in one-hot code,
  // in a copy per bank, and the banks granted in the last cycle are masked here.
  logic [BANKS-1:0][VCS-1:0][STARTS-1:0] head_free;
  logic [BANKS-1:0][VCS-1:0]             none_behind;
  logic [BANKS-1:0][VCS-1:0][LEN_W-1:0]  frame_len;
  logic [VCS-1:0]                        unknown_len;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      unknown_len[v] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        head_free[b][v] = '0;
        none_behind[b][v] = 1'b0;
        for (int a = 0; a <= STARTS; a++) begin
          logic step_free;

          step_free = step_q[b][v][a] & open_q[v][b];
          head_free[b][v] = head_free[b][v] | ({STARTS{step_free}} & head_q[b][v][a]);
          none_behind[b][v] = none_behind[b][v] | (step_free & ~seen_q[b][v][a]);
          unknown_len[v] = unknown_len[v] | (step_free & two_q[b][v][a] & (|head_q[b][v][a]));
        end
        frame_len[b][v] = none_behind[b][v] ? len_q[b][v][0] : len_q[b][v][1];
      end
    end
  end

  // Pick the lowest bank with a head at each start, and keep which banks below each bank hold one.
  logic [VCS-1:0][STARTS-1:0][BANKS-1:0] head_below;
  logic [BANKS-1:0][VCS-1:0][STARTS-1:0] pick;
  logic [VCS-1:0][STARTS-1:0]            run;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic all_before;

      all_before = 1'b1;
      for (int k = 0; k < STARTS; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          head_below[v][k][b] = 1'b0;
          for (int c = 0; c < b; c++) begin
            head_below[v][k][b] = head_below[v][k][b] | head_free[c][v][k];
          end
          pick[b][v][k] = head_free[b][v][k] & ~head_below[v][k][b];
        end
        all_before = all_before & (head_below[v][k][BANKS - 1] | head_free[BANKS - 1][v][k]);
        run[v][k] = all_before;
      end
    end
  end

  // Cut each run at the first bank that a VC ahead in priority claims within its own candidate run.
  // Match the picks of every pair of VCs before the runs are known, so that only the runs remain to apply.
  logic [VCS-1:0][VCS-1:0][STARTS-1:0][STARTS-1:0] same_bank;
  logic [VCS-1:0][STARTS-1:0]                       clear;

  always_comb begin
    for (int u = 0; u < VCS; u++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int k = 0; k < STARTS; k++) begin
          for (int j = 0; j < STARTS; j++) begin
            same_bank[u][v][k][j] = 1'b0;
            for (int b = 0; b < BANKS; b++) begin
              same_bank[u][v][k][j] = same_bank[u][v][k][j] | (pick[b][v][k] & pick[b][u][j]);
            end
          end
        end
      end
    end

    for (int v = 0; v < VCS; v++) begin
      logic still_clear;

      still_clear = 1'b1;
      for (int k = 0; k < STARTS; k++) begin
        logic blocked;

        blocked = 1'b0;
        for (int u = 0; u < VCS; u++) begin
          for (int j = 0; j < STARTS; j++) begin
            blocked = blocked | (ahead[u][v] & run[u][j] & same_bank[u][v][k][j]);
          end
        end
        still_clear = still_clear & ~blocked;
        clear[v][k] = still_clear;
      end
    end
  end

  // assign lanes to last grants
  logic [STARTS-1:0][LANES-1:0]  free_lane_q;
  logic [LANES-1:0]              taken;
  logic [LANES-1:0]              lane_start;
  logic [LANES-1:0][2:0]         lane_bank;
  logic [LANES-1:0][LEN_W-1:0]   lane_load;
  logic [BANKS-1:0][LEN_W-1:0]   bank_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_load[b] = bank_len_q[b] - (hold_now ? LEN_W'(0) : LEN_W'(1));
    end

    for (int l = 0; l < LANES; l++) begin
      lane_start[l] = 1'b0;
      lane_bank[l] = '0;
      lane_load[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic match;

        match = 1'b0;
        for (int s = 0; s < STARTS; s++) begin
          match = match | (free_lane_q[s][l] & slot_q[b][s]);
        end
        match = match & rls_gnt_valid[b];
        lane_start[l] = lane_start[l] | match;
        lane_bank[l] = lane_bank[l] | ({3{match}} & 3'(b));
        lane_load[l] = lane_load[l] | ({LEN_W{match}} & bank_load[b]);
      end
    end
    taken = lane_start;
  end

  // Rank the lanes left free for the next cycle's grants, the s-th free lane taking start slot s.
  logic [LANES-1:0]             avail;
  logic [STARTS-1:0][LANES-1:0] free_lane_d;

  assign avail = lane_free_q & ~taken;

  always_comb begin
    logic [3:0] seen;

    seen = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STARTS; s++) begin
        free_lane_d[s][l] = avail[l] & (seen == 4'(s));
      end
      seen = seen + (avail[l] ? 4'd1 : 4'd0);
    end
  end

  // count start slots
  logic [STARTS-1:0] slots;
  logic              sync_any;
  logic              enter_phase;
  logic              take_sync;

  assign sync_any = |sync_valid_q;
  assign enter_phase = !phase_q && |(sync_valid_q & sync_r_q);
  assign take_sync = sync_any && (enter_phase || (phase_q && !synced_q));

  // Take the lanes that the last grants hold off the free lane count, which is kept in thermometer code.
  // Count those lanes from the grants themselves, not from the lane assignment: every grant holds its
  // own slot and every slot had a free lane, so both counts are equal.
  logic [LANES-1:0] free_lanes_q;

  always_comb begin
    logic [VCS-1:0][STARTS-1:0] level;
    logic [STARTS-1:0]          last_grants;
    logic [STARTS:0]            taken_count;

    level = '0;
    for (int v = 0; v < VCS; v = v + 2) begin
      level[v] = (v + 1 < VCS) ? add_starts(advance1_q[v], advance1_q[v + 1]) : advance1_q[v];
    end
    for (int width = 2; width < VCS; width = 2 * width) begin
      for (int v = 0; v + width < VCS; v = v + 2 * width) begin
        level[v] = add_starts(level[v], level[v + width]);
      end
    end
    last_grants = level[0];
    taken_count[0] = ~last_grants[0];
    for (int g = 1; g < STARTS; g++) begin
      taken_count[g] = last_grants[g - 1] & ~last_grants[g];
    end
    taken_count[STARTS] = last_grants[STARTS - 1];

    for (int s = 0; s < STARTS; s++) begin
      logic lane_left;

      lane_left = 1'b0;
      for (int g = 0; g <= STARTS; g++) begin
        lane_left = lane_left | (taken_count[g] & free_lanes_q[s + g]);
      end
      slots[s] = lane_left && enable_q && !hold_now && !take_sync;
    end
  end

  // Rank the starts by bank when the slots run short. Frames that end together were numbered in lane
  // order, and a deferral by VC priority leaves the banks' delays out of that order, which at line rate
  // no bank makes up.
  logic [VCS-1:0][STARTS-1:0] rising;
  logic [VCS-1:0][STARTS-1:0] eligible;

  // Keep a VC's starts of one cycle in rising bank order, so that their ranks give them lanes in order.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic still_rising;

      rising[v][0] = 1'b1;
      still_rising = 1'b1;
      for (int k = 1; k < STARTS; k++) begin
        logic above;

        above = 1'b0;
        for (int b = 1; b < BANKS; b++) begin
          above = above | (head_below[v][k - 1][b] & ~head_below[v][k][b]);
        end
        still_rising = still_rising & above;
        rising[v][k] = still_rising;
      end

      for (int k = 0; k < STARTS; k++) begin
        eligible[v][k] = run[v][k] & rising[v][k] & ~unknown_len[v];
      end
    end
  end

  // Compare the banks of the starts of every two VCs from the heads alone, ahead of the runs. A start
  // of VC u lies below bank b when VC u has a head at that position in a bank below b.
  logic [VCS-1:0][STARTS-1:0][VCS-1:0][STARTS-1:0] lower;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      for (int k = 0; k < STARTS; k++) begin
        for (int u = 0; u < VCS; u++) begin
          for (int j = 0; j < STARTS; j++) begin
            lower[v][k][u][j] = 1'b0;
            for (int b = 1; b < BANKS; b++) begin
              lower[v][k][u][j] = lower[v][k][u][j] | (head_below[u][j][b] & ~head_below[v][k][b] & (u != v));
            end
          end
        end
      end
    end
  end

  // Count the other VCs' starts in lower banks before the claims cut their runs, so that the count need
  // not wait for the claims. A VC's own earlier starts lie in lower banks too, so a start k fits when that
  // count plus k leaves a slot, and the sum is its slot.
  logic [VCS-1:0][STARTS-1:0]              granted;
  logic [VCS-1:0][STARTS-1:0][STARTS-1:0]  place;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      for (int k = 0; k < STARTS; k++) begin
        logic [VCS-1:0][STARTS-1:0] level;
        logic [STARTS-1:0]          below;
        logic [STARTS-1:0]          count;
        logic                       fits;

        for (int u = 0; u < VCS; u++) begin
          level[u] = eligible[u] & lower[v][k][u];
        end
        for (int width = 1; width < VCS; width = 2 * width) begin
          for (int u = 0; u + width < VCS; u = u + 2 * width) begin
            level[u] = add_starts(level[u], level[u + width]);
          end
        end
        below = level[0];

        count[0] = ~below[0];
        for (int x = 1; x < STARTS; x++) begin
          count[x] = below[x - 1] & ~below[x];
        end
        fits = slots[k];
        place[v][k] = '0;
        for (int x = 0; x + k < STARTS; x++) begin
          if (x + k + 1 < STARTS) begin
            fits = fits & (~below[x] | slots[x + k + 1]);
          end else begin
            fits = fits & ~below[x];
          end
          place[v][k][x + k] = count[x];
        end
        granted[v][k] = eligible[v][k] & clear[v][k] & fits;
      end
    end
  end

  // Form the next numbers plus zero to four from the loop register ahead of the grants, with the
  // upper bits chosen by the carry out of the low two bits.
  logic [VCS-1:0][STARTS:0][VSEQ_W-1:0] next_plus;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic [VSEQ_W-3:0] upper;
      logic [VSEQ_W-3:0] upper_inc;

      upper = next_q[v][VSEQ_W-1:2];
      upper_inc = upper + 1'b1;
      for (int a = 0; a <= STARTS; a++) begin
        logic [2:0] low;

        low = {1'b0, next_q[v][1:0]} + 3'(a);
        next_plus[v][a] = {low[2] ? upper_inc : upper, low[1:0]};
      end
    end
  end

  // Encode the bank grants. Every field but the grant itself settles from the heads, so that the
  // grants select last.
  logic [BANKS-1:0][VCS-1:0][STARTS-1:0] start_at;
  logic [BANKS-1:0]                      bank_granted;
  logic [BANKS-1:0][VC_W-1:0]            bank_vc;
  logic [BANKS-1:0][VSEQ_W-1:0]          bank_vseq;
  logic [BANKS-1:0][LEN_W-1:0]           bank_len;
  logic [BANKS-1:0][STARTS-1:0]          bank_slot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_granted[b] = 1'b0;
      bank_vc[b] = '0;
      bank_vseq[b] = '0;
      bank_len[b] = '0;
      bank_slot[b] = '0;
      for (int v = 0; v < VCS; v++) begin
        for (int k = 0; k < STARTS; k++) begin
          start_at[b][v][k] = granted[v][k] & pick[b][v][k];
          bank_granted[b] = bank_granted[b] | start_at[b][v][k];
          bank_vc[b] = bank_vc[b] | ({VC_W{start_at[b][v][k]}} & VC_W'(v));
          bank_vseq[b] = bank_vseq[b] | ({VSEQ_W{start_at[b][v][k]}} & next_plus[v][k]);
          bank_len[b] = bank_len[b] | ({LEN_W{start_at[b][v][k]}} & frame_len[b][v]);
          bank_slot[b] = bank_slot[b] | ({STARTS{start_at[b][v][k]}} & place[v][k]);
        end
      end
    end
  end

  // Advance the next numbers. Choose among candidates that already hold the SYNC payload and the reset,
  // so that the grants alone select late, in two levels of the thermometer code.
  logic [VCS-1:0][VSEQ_W-1:0] next_d;
  logic [VCS-1:0][STARTS:0]   step;
  logic [VCS-1:0][STARTS:0][VSEQ_W-1:0] candidate;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      step[v][0] = ~granted[v][0];
      for (int a = 1; a < STARTS; a++) begin
        step[v][a] = granted[v][a - 1] & ~granted[v][a];
      end
      step[v][STARTS] = granted[v][STARTS - 1];

      for (int a = 0; a <= STARTS; a++) begin
        candidate[v][a] = take_sync ? sync_payload_q[v] : next_plus[v][a];
        if (!rst_n) begin
          candidate[v][a] = '0;
        end
      end
      next_d[v] = granted[v][1] ? (granted[v][2] ? (granted[v][3] ? candidate[v][4] : candidate[v][3]) : candidate[v][2])
                                : (granted[v][0] ? candidate[v][1] : candidate[v][0]);
    end
  end

  always_ff @(posedge clk) begin
    next_q <= next_d;
  end

  // update loop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance1_q <= '0;
      advance2_q <= '0;
      rls_gnt_valid <= '0;
      free_lane_q <= '0;
      rls_hold <= 1'b1;
      held_q <= 1'b1;
    end else begin
      advance1_q <= granted;
      advance2_q <= advance1_q;
      rls_gnt_valid <= bank_granted;
      free_lane_q <= free_lane_d;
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
  logic [BANKS-1:0][LEN_W-1:0] bank_count_d;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      // Load the length one cycle late: a frame of three or more words keeps the bank busy through that cycle anyway.
      if (rls_gnt_valid[b]) begin
        bank_count_d[b] = bank_load[b];
      end else if (bank_count_q[b] != '0 && !hold_now) begin
        bank_count_d[b] = bank_count_q[b] - 1'b1;
      end else begin
        bank_count_d[b] = bank_count_q[b];
      end
    end
  end

  // Find the banks whose count runs out from the registers themselves, without the count's adder.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic count_zero;
      logic count_one;
      logic len_zero;
      logic len_one;

      count_zero = (bank_count_q[b] == LEN_W'(0));
      count_one = (bank_count_q[b] == LEN_W'(1));
      len_zero = (bank_len_q[b] == LEN_W'(0));
      len_one = (bank_len_q[b] == LEN_W'(1));
      if (rls_gnt_valid[b]) begin
        idle_d[b] = hold_now ? len_zero : len_one;
      end else begin
        idle_d[b] = count_zero | (count_one & !hold_now);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count_q <= '0;
    end else begin
      bank_count_q <= bank_count_d;
    end
  end

  // Keep a copy of the steps per bank, each with a keep, since synthesis merges equal registers.
  for (genvar b = 0; b < BANKS; b++) begin : g_step
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int v = 0; v < VCS; v++) begin
          step_q[b][v] <= (STARTS + 1)'(1);
        end
      end else begin
        step_q[b] <= step;
      end
    end
  end

  // Keep an inverted copy of the grants per VC for the loop, apart from the output register. Synthesis
  // merges equal registers, and only the keep on each block holds the copies apart.
  for (genvar v = 0; v < VCS; v++) begin : g_open
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_q[v] <= '1;
      end else begin
        open_q[v] <= ~bank_granted;
      end
    end
  end

  // count lane busy cycles
  logic [LANES-1:0][LEN_W-1:0] lane_count_d;
  logic [LANES-1:0]            lane_free_d;
  logic [LANES-1:0]            free_lanes_d;

  always_comb begin
    logic [LANES-1:0][LANES-1:0] level;

    for (int l = 0; l < LANES; l++) begin
      if (taken[l]) begin
        lane_count_d[l] = lane_load[l];
      end else if (lane_count_q[l] != '0 && !hold_now) begin
        lane_count_d[l] = lane_count_q[l] - 1'b1;
      end else begin
        lane_count_d[l] = lane_count_q[l];
      end
      lane_free_d[l] = (lane_count_d[l] == '0);
    end

    // merge the free lanes in pairs
    for (int l = 0; l < LANES; l++) begin
      level[l] = LANES'(lane_free_d[l]);
    end
    for (int width = 1; width < LANES; width = 2 * width) begin
      for (int l = 0; l + width < LANES; l = l + 2 * width) begin
        level[l] = add_lanes(level[l], level[l + width]);
      end
    end
    free_lanes_d = level[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count_q <= '0;
      lane_free_q <= '1;
      free_lanes_q <= '1;
    end else begin
      lane_count_q <= lane_count_d;
      lane_free_q <= lane_free_d;
      free_lanes_q <= free_lanes_d;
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
