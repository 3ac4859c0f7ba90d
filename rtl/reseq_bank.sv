// Resequence bank

module reseq_bank
  import llr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        bist_active,

  input  logic                        wr_valid,
  input  logic                        wr_sop,
  input  logic                        wr_eop,
  input  logic [WORD_W-1:0]           wr_data,
  input  logic [BYTES_W-1:0]          wr_bytes,
  input  logic [NUM_VC-1:0]           wr_hot,
  input  logic [NUM_VC-1:0]           wr_hot_n,
  input  logic [VSEQ_W-1:0]           wr_vseq_n,
  input  logic [VSEQ_W-1:0]           wr_head_vseq,
  input  logic                        wr_commit,
  output logic                        wr_duplicate,
  output logic                        wr_no_room,

  input  logic [VSEQ_W*NUM_VC-1:0]    rls_next,
  input  logic                        rls_gnt_valid,
  input  logic [VC_W-1:0]             rls_gnt_vc,
  input  logic [VSEQ_W-1:0]           rls_gnt_vseq,
  input  logic                        rls_hold,
  input  logic                        rls_resync,
  output logic [MASK_W*NUM_VC-1:0]    rls_mask,
  output logic [2*LEN_W*NUM_VC-1:0]   rls_len,

  output logic                        rdat_valid,
  output logic [WORD_W-1:0]           rdat_data,
  output logic                        rdat_sop,
  output logic                        rdat_eop,
  output logic [BYTES_W-1:0]          rdat_bytes,

  input  logic                        bist_sel,
  input  logic                        bist_ram_ce,
  input  logic                        bist_ram_we,
  input  logic [7:0]                  bist_ram_addr,
  input  logic [127:0]                bist_ram_wdata,
  output logic [383:0]                bist_ram_rdata,
  input  logic                        bist_rf_we,
  input  logic [5:0]                  bist_rf_waddr,
  input  logic [63:0]                 bist_rf_wdata,
  input  logic                        bist_rf_re,
  input  logic [5:0]                  bist_rf_raddr,
  output logic [63:0]                 bist_rf_rdata
);

  localparam int DESCS = 64;
  localparam int DESC_W = 6;
  localparam int PAGES = 32;
  localparam int PAGE_W = 5;
  localparam int WORD_POS_W = 4;
  localparam int REFS_W = 4;
  localparam int ROW_ADDR_W = 8;
  localparam int ROW_W = 2 * WORD_W;
  // Bound the pages that one frame of up to 64 words can touch
  localparam int LIST = 5;
  // Keep the newest rows in flip-flops
  localparam int ROWS = 14;
  localparam int CACHE_SLOT_W = 4;
  localparam int COUNT_W = 7;
  // Copy the read selects once for each 48 row bits
  localparam int READ_COPIES = 8;
  localparam int COPY_W = WORD_W / READ_COPIES;

  // Lay out the descriptor register file word
  localparam int RF_START_LO = LIST * PAGE_W;
  localparam int RF_LEN_LO = RF_START_LO + WORD_POS_W;
  localparam int RF_BYTES_LO = RF_LEN_LO + LEN_W;

  // Entry i of a page list sits at bits PAGE_W*i +: PAGE_W
  typedef logic [LIST*PAGE_W-1:0] page_list_t;

  // Sign of a - b over the vseq number space, from a compare of the lower
  // bits split in two halves to keep the carry short
  function automatic logic vseq_sign(input logic [VSEQ_W-1:0] a, input logic [VSEQ_W-1:0] b);
    logic borrow;
    borrow = a[12:6] < b[12:6] || (a[12:6] == b[12:6] && a[5:0] < b[5:0]);
    return a[VSEQ_W-1] ^ b[VSEQ_W-1] ^ borrow;
  endfunction

  // Pick the lowest set bit in two steps: the lowest group of eight that
  // has one, then the lowest bit in each group. The index comes from the
  // same two steps rather than from a wide OR over the one-hot result.
  typedef struct packed {
    logic             any;
    logic [DESCS-1:0] one;
    logic [DESC_W-1:0] index;
  } pick_t;

  function automatic logic [7:0] lowest8(input logic [7:0] bits);
    logic [7:0] below;
    for (int i = 0; i < 8; i++)
      below[i] = |(bits & 8'((1 << i) - 1));
    return bits & ~below;
  endfunction

  function automatic logic [2:0] index8(input logic [7:0] one_hot);
    return {|(one_hot & 8'hF0), |(one_hot & 8'hCC), |(one_hot & 8'hAA)};
  endfunction

  function automatic pick_t pick_lowest(input logic [DESCS-1:0] bits);
    pick_t result;
    logic [DESCS/8-1:0] group_any;
    logic [DESCS/8-1:0] group_first;
    logic [2:0] inner [DESCS/8];
    for (int g = 0; g < DESCS/8; g++)
      group_any[g] = |bits[8*g +: 8];
    group_first = lowest8(group_any);
    result.any = |group_any;
    result.index = '0;
    result.index[5:3] = index8(group_first);
    for (int g = 0; g < DESCS/8; g++) begin
      logic [7:0] first;
      first = lowest8(bits[8*g +: 8]);
      result.one[8*g +: 8] = group_first[g] ? first : 8'd0;
      inner[g] = index8(first);
    end
    for (int b = 0; b < 3; b++) begin
      logic [DESCS/8-1:0] with_bit;
      for (int g = 0; g < DESCS/8; g++)
        with_bit[g] = inner[g][b];
      result.index[b] = |(group_first & with_bit);
    end
    return result;
  endfunction

  // Read a flag at the lowest set bit through the same two steps
  function automatic logic lowest_flag(input logic [DESCS-1:0] bits, input logic [DESCS-1:0] flags);
    logic [DESCS/8-1:0] group_any;
    logic [DESCS/8-1:0] group_flag;
    for (int g = 0; g < DESCS/8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_flag[g] = |(lowest8(bits[8*g +: 8]) & flags[8*g +: 8]);
    end
    return |(lowest8(group_any) & group_flag);
  endfunction

  typedef struct packed {
    logic             any;
    logic [PAGES-1:0] one;
    logic [PAGE_W-1:0] index;
  } page_pick_t;

  function automatic page_pick_t pick_page(input logic [PAGES-1:0] bits);
    page_pick_t result;
    logic [7:0] group_any;
    logic [7:0] group_first;
    logic [2:0] inner [PAGES/8];
    group_any = '0;
    for (int g = 0; g < PAGES/8; g++)
      group_any[g] = |bits[8*g +: 8];
    group_first = lowest8(group_any);
    result.any = |group_any;
    result.index[4:3] = index8(group_first)[1:0];
    for (int g = 0; g < PAGES/8; g++) begin
      logic [7:0] first;
      first = lowest8(bits[8*g +: 8]);
      result.one[8*g +: 8] = group_first[g] ? first : 8'd0;
      inner[g] = index8(first);
    end
    for (int b = 0; b < 3; b++) begin
      logic [PAGES/8-1:0] with_bit;
      for (int g = 0; g < PAGES/8; g++)
        with_bit[g] = inner[g][b];
      result.index[b] = |(group_first[PAGES/8-1:0] & with_bit);
    end
    return result;
  endfunction

  // Tally set bits as a thermometer code saturated at TALLY, where bit k-1
  // is set when at least k bits are. A tree of merges keeps it shallow and
  // free of carries, since only small counts are ever compared.
  localparam int TALLY = 9;
  typedef logic [TALLY-1:0] tally_t;

  function automatic tally_t merge_tally(input tally_t a, input tally_t b);
    tally_t sum;
    for (int k = 1; k <= TALLY; k++) begin
      logic [TALLY:0] terms;
      terms = '0;
      terms[0] = a[k-1];
      terms[k] = b[k-1];
      for (int i = 1; i < k; i++)
        terms[i] = a[i-1] && b[k-i-1];
      sum[k-1] = |terms;
    end
    return sum;
  endfunction

  function automatic tally_t tally_ones(input logic [DESCS-1:0] bits);
    tally_t level [2*DESCS];
    for (int i = 0; i < DESCS; i++)
      level[DESCS + i] = tally_t'(bits[i]);
    for (int i = DESCS - 1; i >= 1; i--)
      level[i] = merge_tally(level[2*i], level[2*i+1]);
    return level[1];
  endfunction

  // Mark every page of a list
  function automatic logic [PAGES-1:0] list_pages(input page_list_t pages);
    logic [PAGES-1:0] result;
    result = '0;
    for (int i = 0; i < LIST; i++)
      result[pages[PAGE_W*i +: PAGE_W]] = 1'b1;
    return result;
  endfunction

  // Register the release inputs
  // Keep a second copy of next, inverted so that it is kept apart, for a
  // quarter of the window and for the admission compare
  logic [VSEQ_W*NUM_VC-1:0]   next_q;
  logic [VSEQ_W*NUM_VC-1:0]   next_n_q;
  logic [VSEQ_W*NUM_VC-1:0]   next_in;
  logic [VSEQ_W*NUM_VC-1:0]   now_q;
  logic [VSEQ_W*NUM_VC-1:0]   now_n_q;
  logic                       gnt_valid_q;
  logic [VC_W-1:0]            gnt_vc_q;
  logic [VSEQ_W-1:0]          gnt_vseq_q;
  logic                       hold_q;
  logic                       resync_q;

  // Copy the grant once for each 16 descriptors, so that the compare of every
  // descriptor starts at a register with a small load
  localparam int GRANT_COPIES = 4;
  logic [GRANT_COPIES-1:0]    gnt_valid_copy;
  logic [NUM_VC-1:0]          gnt_hot_copy [GRANT_COPIES];
  logic [VSEQ_W-1:0]          gnt_vseq_copy [GRANT_COPIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid_q <= 1'b0;
      hold_q <= 1'b0;
      resync_q <= 1'b0;
    end else begin
      gnt_valid_q <= rls_gnt_valid;
      hold_q <= rls_hold;
      resync_q <= rls_resync;
    end
  end

  always_ff @(posedge clk) begin
    next_q <= rls_next;
    next_n_q <= ~rls_next;
    gnt_vc_q <= rls_gnt_vc;
    gnt_vseq_q <= rls_gnt_vseq;
  end

  assign next_in = ~next_n_q;

  for (genvar c = 0; c < GRANT_COPIES; c++) begin : g_grant_copy
    (* keep *)
    always_ff @(posedge clk) begin
      gnt_valid_copy[c] <= rst_n && rls_gnt_valid;
      gnt_vseq_copy[c] <= rls_gnt_vseq;
      for (int v = 0; v < NUM_VC; v++)
        gnt_hot_copy[c][v] <= rls_gnt_vc == VC_W'(v);
    end
  end

  // Keep a third and a fourth copy for the window, kept apart by a reset.
  // Their values just after a reset are never used, since the window is empty then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
      now_n_q <= '1;
    end else begin
      now_q <= rls_next;
      now_n_q <= ~rls_next;
    end
  end

  logic clear;

  assign clear = !rst_n || bist_active;

  // Hold descriptor state
  logic [DESCS-1:0]           desc_busy;
  logic [DESCS-1:0]           desc_valid;
  logic [DESCS-1:0]           desc_doomed;
  logic [DESCS-1:0]           desc_rsv;
  logic [NUM_VC-1:0]          desc_hot [DESCS];
  logic [NUM_VC-1:0]          desc_base_n [DESCS];
  logic [VSEQ_W-1:0]          desc_vseq [DESCS];
  logic [LEN_W-1:0]           desc_len [DESCS];
  logic [DESCS*NUM_VC-1:0]    desc_hot_flat;
  logic [DESCS*NUM_VC-1:0]    desc_base_flat;
  logic [DESCS*VSEQ_W-1:0]    desc_vseq_flat;
  logic [DESCS*LEN_W-1:0]     desc_len_flat;
  logic [DESCS-1:0]           desc_stale;

  always_comb begin
    for (int d = 0; d < DESCS; d++) begin
      desc_hot_flat[NUM_VC*d +: NUM_VC] = desc_hot[d];
      desc_base_flat[NUM_VC*d +: NUM_VC] = ~desc_base_n[d];
      desc_vseq_flat[VSEQ_W*d +: VSEQ_W] = desc_vseq[d];
      desc_len_flat[LEN_W*d +: LEN_W] = desc_len[d];
    end
  end

  // Compare the window
  reseq_window #(
    .DESCS (DESCS)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (bist_active || resync_q),
    .next       (next_q),
    .next_n     (next_n_q),
    .now        (now_q),
    .now_n      (now_n_q),
    .desc_valid (desc_valid),
    .desc_hot   (desc_hot_flat),
    .desc_base  (desc_base_flat),
    .desc_vseq  (desc_vseq_flat),
    .desc_len   (desc_len_flat),
    .mask       (rls_mask),
    .len        (rls_len),
    .stale      (desc_stale)
  );

  // Track the reserves
  logic [NUM_VC-1:0]          rsv_desc_used;
  logic [3:0]                 rsv_open;
  logic                       rsv_space_used;
  logic [2:0]                 rsv_pages;

  // Tally free resources, one cycle old
  tally_t                     desc_free_q;
  logic                       desc_alloc_q;
  tally_t                     page_free_q;
  logic                       page_alloc_q;
  tally_t                     slot_free_q;

  // Track pages
  logic [PAGES-1:0]           page_free;
  logic [REFS_W-1:0]          page_refs [PAGES];

  // Track the write position and the frame being written
  logic [PAGE_W-1:0]          cur_page;
  logic [WORD_POS_W-1:0]      cur_word;
  logic                       cur_vacant;
  logic                       w_open;
  logic                       w_admit;
  logic                       w_dup;
  logic                       w_over;
  logic                       w_rsv;
  logic [DESC_W-1:0]          w_idx;
  logic [VC_W-1:0]            w_vc;
  page_list_t                 w_pages;
  logic [2:0]                 w_pidx;
  logic [WORD_POS_W-1:0]      w_start;
  logic [COUNT_W-1:0]         w_count;

  // Hold the row cache
  logic [WORD_W-1:0]          cache_lo [ROWS];
  logic [WORD_W-1:0]          cache_hi [ROWS];
  logic [ROW_ADDR_W-1:0]      cache_tag [ROWS];
  logic [ROWS-1:0]            cache_hit_ok;
  logic [ROWS-1:0]            cache_pend;
  logic [ROWS-1:0]            cache_done;
  logic [CACHE_SLOT_W-1:0]      head;
  logic [ROWS-1:0]            wb_hot;
  logic [ROWS-1:0]            wb_copy [READ_COPIES];
  logic [CACHE_SLOT_W-1:0]      victim;

  // Hold the row on its way to the macro
  logic                       stage_valid;
  logic [ROW_ADDR_W-1:0]      stage_tag;
  logic [ROW_W-1:0]           stage_row;

  assign victim = head == CACHE_SLOT_W'(ROWS - 1) ? '0 : head + 1'b1;

  // Keep the slot after the head also as a one-hot register, for the room checks
  logic [ROWS-1:0]            victim_hot;

  // Pick free resources
  logic [DESCS-1:0]           free_one;
  logic [DESC_W-1:0]          free_idx;
  logic [PAGES-1:0]           alloc_one;
  logic [PAGE_W-1:0]          alloc_page;
  logic                       alloc_any;

  always_comb begin
    pick_t      free_pick;
    page_pick_t page_pick;
    free_pick = pick_lowest(~desc_busy);
    free_one = free_pick.one;
    free_idx = free_pick.index;
    page_pick = pick_page(page_free);
    alloc_one = page_pick.one;
    alloc_page = page_pick.index;
    alloc_any = page_pick.any;
  end

  // Decide admission at the first word
  logic [VC_W-1:0]            in_vc;
  logic [VSEQ_W-1:0]          in_vseq;
  logic [NUM_VC-1:0]          in_hot;
  logic                       in_dup;
  logic                       in_is_next;
  logic [3:0]                 desc_need;
  logic [3:0]                 page_need;
  logic                       shared_ok;
  logic                       rsv_ok;
  logic                       start;
  logic                       admit;
  logic                       take_rsv;

  always_comb begin
    in_vc = wr_data[TAG_VC_LO +: VC_W];
    in_vseq = wr_head_vseq;
    // Take the upper half of the number space behind next as duplicates,
    // comparing with the next of every VC at once. A VC out of range is
    // never a duplicate, so that it is refused for room and counted there.
    in_hot = wr_hot;
    in_dup = 1'b0;
    in_is_next = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      in_dup = in_dup || (in_hot[v] && vseq_sign(in_vseq, next_in[VSEQ_W*v +: VSEQ_W]));
      in_is_next = in_is_next || (in_hot[v] && in_vseq == next_in[VSEQ_W*v +: VSEQ_W]);
    end

    // Compare the free tallies with the need, counting the allocation of
    // the cycle before, which the tallies do not yet show
    desc_need = 4'(rsv_open) + 4'd1 + 4'(desc_alloc_q);
    page_need = 4'd8 - 4'(rsv_pages) + 4'(page_alloc_q);
    // Admit a shared frame only if it leaves one descriptor per unused VC
    // reserve and the four pages of a 64-word reserve frame, counting the
    // pages that a reserve frame already holds.
    shared_ok = desc_free_q[desc_need - 1'b1] && page_free_q[page_need - 1'b1];
    rsv_ok = in_is_next && !(|(rsv_desc_used & in_hot)) && !rsv_space_used
             && desc_free_q[4'(desc_alloc_q)] && page_free_q[4'd3 + 4'(page_alloc_q)];

    start = wr_valid && wr_sop;
    admit = start && |in_hot && !in_dup && !resync_q
            && slot_free_q[1] && (shared_ok || rsv_ok);
    take_rsv = !shared_ok;
  end

  // Place the word
  logic                       frame_word;
  logic                       fresh;
  logic                       new_page;
  logic [WORD_POS_W-1:0]      word_pos;
  logic [PAGE_W-1:0]          word_page;
  logic                       new_row;
  logic                       store;
  logic                       overflow;
  logic                       frame_end;
  logic                       close_end;
  page_list_t                 pages_after;
  logic [COUNT_W-1:0]         count_after;
  logic [LEN_W-1:0]           length_after;
  logic                       frame_store;

  // Judge the room for a first word and for a later word apart, so that the
  // admission never reaches the frame end. The overflow of a first word is
  // left out, since the receive lane reads it only at a frame end.
  logic                       victim_pend;
  logic                       fresh_start;
  logic                       start_room;
  logic                       frame_room;
  logic                       frame_writing;

  always_comb begin
    victim_pend = |(cache_pend & victim_hot);
    // Start on a fresh page when the writer's page holds no frame, so that the
    // page returns whole. The words left behind the writer would otherwise
    // keep a 64-word frame out beside the reserve.
    fresh_start = take_rsv || cur_word == '0 || cur_vacant;
    start_room = (!(fresh_start || !cur_word[0]) || !victim_pend) && (!fresh_start || alloc_any);
    frame_room = (cur_word[0] || !victim_pend) && (cur_word != '0 || alloc_any);

    frame_word = wr_valid && !wr_sop && w_open;
    frame_writing = frame_word && w_admit && !w_over && w_count < COUNT_W'(MAX_WORDS);
    fresh = start && fresh_start;
    new_page = start ? fresh : cur_word == '0;
    word_pos = new_page ? '0 : cur_word;
    word_page = new_page ? alloc_page : cur_page;
    new_row = !word_pos[0];
    frame_store = frame_writing && frame_room;
    store = (admit && start_room) || frame_store;
    overflow = frame_writing && !frame_room;

    frame_end = frame_word && wr_eop;
    close_end = frame_end && w_rsv;

    // Form the state after a later word from its own store, since a first word resets it
    pages_after = w_pages;
    if (frame_store && cur_word == '0) begin
      for (int i = 0; i < LIST; i++) begin
        if (3'(i) > w_pidx)
          pages_after[PAGE_W*i +: PAGE_W] = word_page;
      end
    end
    count_after = w_count + COUNT_W'(frame_store);
    length_after = frame_store ? LEN_W'(w_count) : LEN_W'(w_count - 1'b1);
  end

  assign wr_duplicate = w_dup;
  assign wr_no_room = !w_admit || w_over || overflow;

  // Settle the frame at its last word
  logic                       keep;
  logic                       abort;

  always_comb begin
    keep = frame_end && w_admit && !w_over && !overflow && wr_commit && !resync_q;
    abort = w_open && w_admit && (resync_q || start || (frame_end && !keep));
  end

  // Return an aborted frame's resources one cycle later, off the verdict path
  logic                       abort_q;
  page_list_t                 abort_pages;
  logic                       abort_rsv;
  logic [DESC_W-1:0]          abort_idx;
  logic [VC_W-1:0]            abort_vc;

  always_ff @(posedge clk) begin
    if (clear)
      abort_q <= 1'b0;
    else
      abort_q <= abort;
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      abort_pages <= (start || resync_q) ? w_pages : pages_after;
      abort_rsv <= w_rsv;
      abort_idx <= w_idx;
      abort_vc <= w_vc;
    end
  end

  // Compare the grant with every descriptor. Read only the lowest match,
  // because a repeated frame can sit in two descriptors, and pick it here
  // so that the read address leaves a register.
  logic [DESCS-1:0]           match;
  pick_t                      match_pick;
  logic [DESCS-1:0]           match_q;
  logic                       match_any_q;
  logic [DESC_W-1:0]          match_idx_q;
  logic [VC_W-1:0]            match_vc;
  logic [VSEQ_W-1:0]          match_vseq;

  always_comb begin
    for (int d = 0; d < DESCS; d++)
      match[d] = gnt_valid_copy[d*GRANT_COPIES/DESCS] && desc_valid[d]
                 && |(desc_hot[d] & gnt_hot_copy[d*GRANT_COPIES/DESCS])
                 && desc_vseq[d] == gnt_vseq_copy[d*GRANT_COPIES/DESCS];
    match_pick = pick_lowest(match);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      match_q <= '0;
      match_any_q <= 1'b0;
    end else begin
      match_q <= match_pick.one;
      match_any_q <= match_pick.any;
    end
  end

  always_ff @(posedge clk) begin
    match_idx_q <= match_pick.index;
  end

  always_ff @(posedge clk) begin
    match_vc <= gnt_vc_q;
    match_vseq <= gnt_vseq_q;
  end

  // Share the register file port between reads and discards
  logic [DESCS-1:0]           cam_one;
  logic                       cam_hit;
  logic [DESC_W-1:0]          cam_idx;
  logic [DESCS-1:0]           doomed_or_stale;
  pick_t                      disc_pick;
  logic [DESCS-1:0]           disc_one;
  logic                       disc_go;
  logic [DESC_W-1:0]          disc_idx;
  logic [NUM_VC-1:0]          cam_rsv_vc;
  logic [NUM_VC-1:0]          disc_rsv_vc;

  always_comb begin
    cam_hit = match_any_q && !bist_active;
    cam_one = cam_hit ? match_q : '0;
    cam_idx = match_idx_q;

    // Discard nothing while a grant is being matched, so that a frame still
    // in the grant pipeline is never dropped as stale.
    doomed_or_stale = desc_doomed | (desc_valid & desc_stale);
    disc_pick = pick_lowest(doomed_or_stale);
    disc_go = disc_pick.any && !gnt_valid_q && !cam_hit && !bist_active;
    disc_one = disc_go ? disc_pick.one : '0;
    disc_idx = disc_go ? disc_pick.index : '0;

    // Find the reserves that these descriptors give back
    for (int v = 0; v < NUM_VC; v++) begin
      logic [DESCS-1:0] rsv_of_vc;
      for (int d = 0; d < DESCS; d++)
        rsv_of_vc[d] = desc_rsv[d] && desc_hot[d][v];
      cam_rsv_vc[v] = |(cam_one & rsv_of_vc);
      disc_rsv_vc[v] = disc_go && lowest_flag(doomed_or_stale, rsv_of_vc);
    end
  end

  // Update descriptors
  logic [DESCS-1:0]           busy_next;
  logic [DESCS-1:0]           valid_next;
  logic [DESCS-1:0]           doomed_next;
  logic [NUM_VC-1:0]          rsv_desc_next;
  logic [NUM_VC-1:0]          rsv_desc_kept;

  // Give back VC reserves one cycle after their descriptors leave
  logic [NUM_VC-1:0]          rsv_return;

  always_ff @(posedge clk) begin
    if (clear)
      rsv_return <= '0;
    else
      rsv_return <= cam_rsv_vc | disc_rsv_vc;
  end

  always_comb begin
    busy_next = desc_busy & ~cam_one & ~disc_one;
    if (abort_q)
      busy_next[abort_idx] = 1'b0;
    if (start && store)
      busy_next = busy_next | free_one;

    valid_next = resync_q ? '0 : desc_valid & ~cam_one & ~disc_one;
    if (keep)
      valid_next[w_idx] = 1'b1;

    doomed_next = (desc_doomed | (resync_q ? desc_valid : '0)) & ~cam_one & ~disc_one;

    rsv_desc_kept = rsv_desc_used & ~rsv_return;
    if (abort_q && abort_rsv)
      rsv_desc_kept[abort_vc] = 1'b0;
    rsv_desc_next = rsv_desc_used & ~rsv_return;
    if (abort_q && abort_rsv)
      rsv_desc_next[abort_vc] = 1'b0;
    if (start && store && take_rsv)
      rsv_desc_next = rsv_desc_next | in_hot;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      desc_busy <= '0;
      desc_valid <= '0;
      desc_doomed <= '0;
      rsv_desc_used <= '0;
      rsv_open <= 4'(NUM_VC);
    end else begin
      desc_busy <= busy_next;
      desc_valid <= valid_next;
      desc_doomed <= doomed_next;
      rsv_desc_used <= rsv_desc_next;
      // Count the open reserves both with and without the new one, and pick last
      rsv_open <= start && store && take_rsv ? 4'(NUM_VC - $countones(rsv_desc_kept | in_hot))
                                             : 4'(NUM_VC - $countones(rsv_desc_kept));
    end
  end

  always_ff @(posedge clk) begin
    // Write the lowest free descriptor in every cycle, since a free
    // descriptor is never read, so the fields need not wait for the store.
    // The VC is kept twice, the second copy inverted so that it stays apart,
    // to select the window's base with a small load.
    for (int d = 0; d < DESCS; d++) begin
      if (free_one[d]) begin
        desc_hot[d] <= ~wr_hot_n;
        desc_base_n[d] <= wr_hot_n;
        desc_vseq[d] <= ~wr_vseq_n;
        desc_rsv[d] <= take_rsv;
      end
    end
    if (keep)
      desc_len[w_idx] <= length_after;
  end

  // Check that no descriptor turns valid in the cycle after its fields are
  // written, since the window compare measures its distance a cycle ahead
  logic [DESCS-1:0]           fields_written;

  always_ff @(posedge clk) begin
    fields_written <= free_one;
    if (rst_n)
      assert (!(|(fields_written & desc_valid)));
  end

  // Track the frame being written
  always_ff @(posedge clk) begin
    if (clear) begin
      w_open <= 1'b0;
      w_admit <= 1'b0;
      w_dup <= 1'b0;
      w_over <= 1'b0;
      w_rsv <= 1'b0;
    end else if (start) begin
      w_open <= !wr_eop;
      w_admit <= store;
      w_dup <= in_dup;
      w_over <= 1'b0;
      w_rsv <= store && take_rsv;
    end else if (resync_q) begin
      w_open <= 1'b0;
      w_admit <= 1'b0;
    end else if (frame_word) begin
      if (wr_eop)
        w_open <= 1'b0;
      if (overflow)
        w_over <= 1'b1;
    end
  end

  // Let the fields of the frame ignore clear and resync, which drop w_admit,
  // since they are read only while a frame is admitted
  always_ff @(posedge clk) begin
    if (start) begin
      w_idx <= free_idx;
      w_vc <= in_vc;
      w_pidx <= '0;
      w_start <= word_pos;
      w_count <= COUNT_W'(1);
      w_pages <= {LIST{word_page}};
    end else if (frame_word) begin
      if (frame_store && cur_word == '0)
        w_pidx <= w_pidx + 1'b1;
      w_count <= count_after;
      w_pages <= pages_after;
    end
  end

  // Move the write position
  always_ff @(posedge clk) begin
    if (clear) begin
      cur_word <= '0;
      cur_page <= '0;
    end else if (store) begin
      cur_page <= word_page;
      cur_word <= close_end ? '0 : word_pos + 1'b1;
    end else if (close_end) begin
      cur_word <= '0;
    end
  end

  // Hold back reserve space
  logic                       read_done;
  logic                       read_done_rsv;
  page_list_t                 read_done_pages;
  logic                       disc_data;
  logic                       disc_data_rsv;
  logic [63:0]                rf_rdata;
  page_list_t                 rf_pages;

  assign rf_pages = rf_rdata[LIST*PAGE_W-1:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      rsv_space_used <= 1'b0;
      rsv_pages <= '0;
    end else if ((abort_q && abort_rsv) || (read_done && read_done_rsv) || (disc_data && disc_data_rsv)) begin
      rsv_space_used <= 1'b0;
      rsv_pages <= '0;
    end else if (start && store && take_rsv) begin
      rsv_space_used <= 1'b1;
      rsv_pages <= 3'd1;
    end else if (frame_word && store && new_page && w_rsv) begin
      rsv_pages <= rsv_pages + 1'b1;
    end
  end

  // Count page references
  logic [PAGES-1:0]           ref_add;
  logic [PAGES-1:0]           cur_page_hot;
  logic [PAGES-1:0]           ref_abort;
  logic [PAGES-1:0]           ref_read;
  logic [PAGES-1:0]           ref_disc;

  always_comb begin
    // Take the page one-hot straight from the pick or the register, not from a decode
    for (int p = 0; p < PAGES; p++)
      cur_page_hot[p] = cur_page == PAGE_W'(p);
    ref_add = '0;
    if (store && (start || new_page))
      ref_add = new_page ? alloc_one : cur_page_hot;
    ref_abort = abort_q ? list_pages(abort_pages) : '0;
    ref_read = read_done ? list_pages(read_done_pages) : '0;
    ref_disc = disc_data ? list_pages(rf_pages) : '0;
  end

  // Note whether the writer's page holds a frame, one cycle late to keep the
  // admission short. A stale flag is harmless: a fresh start is safe from any
  // page, as for a reserve frame, and a missed one keeps the old position.
  logic [PAGES-1:0]           page_used;

  always_comb begin
    for (int p = 0; p < PAGES; p++)
      page_used[p] = page_refs[p] != '0;
  end

  always_ff @(posedge clk) begin
    if (clear)
      cur_vacant <= 1'b1;
    else
      cur_vacant <= !(|(page_used & cur_page_hot));
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      page_free <= '1;
      for (int p = 0; p < PAGES; p++)
        page_refs[p] <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        logic [REFS_W-1:0] refs_left;
        // Add the new reference last, since it waits for the store
        refs_left = page_refs[p] - REFS_W'(ref_abort[p]) - REFS_W'(ref_read[p]) - REFS_W'(ref_disc[p]);
        page_refs[p] <= ref_add[p] ? refs_left + 1'b1 : refs_left;
        // Return a page once no frame uses it and the writer has left it
        if (!page_free[p] && page_refs[p] == '0 && !(cur_word != '0 && cur_page == PAGE_W'(p)))
          page_free[p] <= 1'b1;
        if (store && new_page && alloc_one[p])
          page_free[p] <= 1'b0;
      end
    end
  end

  // Count the free descriptors as they change, with each step formed ahead.
  // A valid or doomed descriptor is always busy, and an aborted one is busy
  // and neither, so a discard and an abort each free exactly one. A repeated
  // grant can name a descriptor freed a cycle before, so a grant is checked.
  logic [COUNT_W-1:0]         free_count;
  logic [COUNT_W-1:0]         free_step [-1:2];
  logic                       freed_cam;
  logic                       taken;

  always_comb begin
    freed_cam = |(desc_busy & cam_one);
    taken = start && store && free_count != '0;
    for (int k = -1; k <= 2; k++)
      free_step[k] = free_count + COUNT_W'(k);
  end

  always_ff @(posedge clk) begin
    if (clear)
      free_count <= COUNT_W'(DESCS);
    else
      free_count <= free_step[int'(freed_cam || disc_go) + int'(abort_q) - int'(taken)];
  end

  // Keep free counts
  always_ff @(posedge clk) begin
    if (clear) begin
      desc_free_q <= '0;
      desc_alloc_q <= 1'b0;
      page_free_q <= '0;
      page_alloc_q <= 1'b0;
      slot_free_q <= '0;
    end else begin
      for (int k = 1; k <= TALLY; k++)
        desc_free_q[k-1] <= free_count >= COUNT_W'(k);
      desc_alloc_q <= start && store;
      page_free_q <= tally_ones({{(DESCS-PAGES){1'b0}}, page_free});
      page_alloc_q <= store && new_page;
      slot_free_q <= tally_ones({{(DESCS-ROWS){1'b0}}, ~cache_pend});
    end
  end

  // Write words into the row cache
  logic [ROWS-1:0]            fill_lo;
  logic [ROWS-1:0]            fill_hi;
  logic [ROW_ADDR_W-1:0]      word_row;

  assign word_row = {word_page, word_pos[WORD_POS_W-1:1]};

  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      fill_lo[s] = store && new_row && victim_hot[s];
      fill_hi[s] = store && !new_row && head == CACHE_SLOT_W'(s);
    end
  end

  for (genvar s = 0; s < ROWS; s++) begin : g_slot
    logic              lo_clk;
    logic              hi_clk;
    logic [WORD_W-1:0] lo_word;
    logic [WORD_W-1:0] hi_word;

    clock_gate u_lo_gate (
      .clk     (clk),
      .en      (fill_lo[s]),
      .test_en (scan_en),
      .gclk    (lo_clk)
    );

    clock_gate u_hi_gate (
      .clk     (clk),
      .en      (fill_hi[s]),
      .test_en (scan_en),
      .gclk    (hi_clk)
    );

    always_ff @(posedge lo_clk)
      lo_word <= wr_data;

    always_ff @(posedge hi_clk)
      hi_word <= wr_data;

    assign cache_lo[s] = lo_word;
    assign cache_hi[s] = hi_word;
  end

  // Choose the macro access
  logic [ROW_ADDR_W-1:0]      look_row;
  logic                       look_need;
  logic [ROWS-1:0]            look_hits;
  logic                       look_hit;
  logic [ROWS-1:0]            fetch_hits;
  logic [ROWS-1:0]            held_hits;
  logic [ROW_ADDR_W-1:0]      wb_tag;
  logic [ROW_W-1:0]           wb_row;
  logic [ROW_W-1:0]           hit_row;
  logic                       ram_read;
  logic                       ram_write;
  logic [ROW_ADDR_W-1:0]      ram_addr;
  logic [ROW_W-1:0]           ram_wdata;
  logic [ROW_W-1:0]           ram_rdata;

  logic                       f_active;
  page_list_t                 f_pages;
  logic [2:0]                 f_pidx;
  logic [PAGE_W-1:0]          f_page;
  logic [WORD_POS_W-1:0]      f_word;
  logic [COUNT_W-1:0]         f_left;
  logic                       f_first;
  logic [ROW_ADDR_W-1:0]      f_row;
  logic                       f_need;

  logic                       o_valid;
  logic                       o_need;
  logic [READ_COPIES-1:0]     o_hit;
  logic [ROWS-1:0]            o_hot [READ_COPIES];
  logic [READ_COPIES-1:0]     o_half;
  logic                       o_first;
  logic                       o_last;
  logic [ROW_ADDR_W-1:0]      o_row;

  // Take the first row of a frame from the fetch already under way when the
  // frame starts in the odd half of the row that ends the previous frame.
  assign f_row = {f_page, f_word[WORD_POS_W-1:1]};
  assign f_need = f_first ? !(f_word[0] && o_valid && o_need && o_row == f_row) : !f_word[0];

  // Repeat the fetch of the waiting word in a held cycle, because the macro
  // output of the previous fetch is not kept. Both rows are compared with the
  // tags at once, and the hold picks between the results.
  always_comb begin
    look_row = hold_q ? o_row : f_row;
    look_need = hold_q ? o_valid && o_need : f_active && f_need;
    for (int s = 0; s < ROWS; s++) begin
      logic open;
      // Read a written row in the next slot to be filled from the macro,
      // since that slot may change at this edge.
      open = cache_hit_ok[s] && !(victim_hot[s] && !cache_pend[s]);
      fetch_hits[s] = open && cache_tag[s] == f_row;
      held_hits[s] = open && cache_tag[s] == o_row;
    end
    // At most one slot hits, because a new row takes the hit from every
    // other slot with its tag.
    look_hits = hold_q ? held_hits : fetch_hits;
    look_hit = hold_q ? |held_hits : |fetch_hits;

    ram_read = look_need && !look_hit && !bist_active;
    ram_write = stage_valid && !ram_read && !bist_active;
    ram_addr = ram_read ? look_row : stage_tag;
    ram_wdata = stage_row;
  end

  // Read the rows by one-hot slot, since a binary index into the rows builds
  // a wide shifter
  always_comb begin
    for (int b = 0; b < ROW_ADDR_W; b++) begin
      logic [ROWS-1:0] column;
      for (int s = 0; s < ROWS; s++)
        column[s] = cache_tag[s][b];
      wb_tag[b] = |(wb_hot & column);
    end
  end

  for (genvar b = 0; b < ROW_W; b++) begin : g_column
    localparam int COPY = (b % WORD_W) / COPY_W;
    logic [ROWS-1:0] column;

    for (genvar s = 0; s < ROWS; s++) begin : g_cell
      if (b < WORD_W) begin : g_lo
        assign column[s] = cache_lo[s][b];
      end else begin : g_hi
        assign column[s] = cache_hi[s][b - WORD_W];
      end
    end

    assign wb_row[b] = |(wb_copy[COPY] & column);
    assign hit_row[b] = |(o_hot[COPY] & column);
  end

  // Stage the oldest completed row for its macro write. The stage loads only
  // when the write is certain from early signals, because the late hit would
  // otherwise reach every stage register. A write in a cycle with a cache hit
  // empties the stage for one cycle. The slot keeps its row and stays pending
  // until the write, so that reads of that row still hit the cache.
  logic                       wb_ready;
  logic                       write_free;
  logic                       stage_load;
  logic [ROWS-1:0]            stage_hot;
  logic                       stage_clk;

  assign wb_ready = |(cache_pend & cache_done & wb_hot);
  assign write_free = !look_need && !bist_active;
  assign stage_load = wb_ready && (!stage_valid || write_free);
  assign stage_hot = {wb_hot[0], wb_hot[ROWS-1:1]};

  always_ff @(posedge clk) begin
    if (clear)
      stage_valid <= 1'b0;
    else
      stage_valid <= stage_load || (stage_valid && !ram_write);
  end

  clock_gate u_stage_gate (
    .clk     (clk),
    .en      (stage_load),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag <= wb_tag;
    stage_row <= wb_row;
  end

  // Give each slice of the staged row its own copy of the write-back slot
  for (genvar k = 0; k < READ_COPIES; k++) begin : g_write_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (clear)
        wb_copy[k] <= ROWS'(1);
      else if (stage_load)
        wb_copy[k] <= {wb_copy[k][ROWS-2:0], wb_copy[k][ROWS-1]};
    end
  end

  // Compare the cache tags with both rows that a word can open
  logic [ROWS-1:0]            tag_at_alloc;
  logic [ROWS-1:0]            tag_at_cur;

  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      tag_at_alloc[s] = cache_tag[s] == {alloc_page, 3'b000};
      tag_at_cur[s] = cache_tag[s] == {cur_page, cur_word[WORD_POS_W-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      victim_hot <= ROWS'(1);
    else if (store && new_row)
      victim_hot <= {victim_hot[ROWS-2:0], victim_hot[ROWS-1]};
  end

  // Keep cache row state
  logic                       close_start;
  logic                       close_end_half;
  logic                       close_end_head;

  assign close_start = store && start && fresh && cur_word != '0 && cur_word[0];
  assign close_end_half = store && close_end && new_row;
  assign close_end_head = !store && close_end && cur_word != '0 && cur_word[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      cache_hit_ok <= '0;
      cache_pend <= '0;
      cache_done <= '0;
      head <= CACHE_SLOT_W'(ROWS - 1);
      wb_hot <= ROWS'(1);
    end else begin
      if (ram_write)
        cache_pend <= cache_pend & ~stage_hot;
      if (stage_load)
        wb_hot <= {wb_hot[ROWS-2:0], wb_hot[ROWS-1]};

      // Close a half-filled row when the writer leaves its page
      if (close_start || close_end_head)
        cache_done[head] <= 1'b1;

      if (store && new_row) begin
        for (int s = 0; s < ROWS; s++) begin
          if (new_page ? tag_at_alloc[s] : tag_at_cur[s])
            cache_hit_ok[s] <= 1'b0;
        end
        cache_tag[victim] <= word_row;
        cache_hit_ok[victim] <= 1'b1;
        cache_pend[victim] <= 1'b1;
        cache_done[victim] <= close_end_half;
        head <= victim;
      end else if (store) begin
        cache_done[head] <= 1'b1;
      end
    end
  end

  // Instantiate the row store macros
  for (genvar k = 0; k < 3; k++) begin : g_ram
    sram_256x128 u_sram (
      .clk        (clk),
      .ce         (ram_read || ram_write),
      .we         (ram_write),
      .addr       (ram_addr),
      .wdata      (ram_wdata[128*k +: 128]),
      .rdata      (ram_rdata[128*k +: 128]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ram_ce),
      .bist_we    (bist_ram_we),
      .bist_addr  (bist_ram_addr),
      .bist_wdata (bist_ram_wdata)
    );
  end

  assign bist_ram_rdata = ram_rdata;

  // Write descriptors to the register file
  logic                       rf_we;
  logic [63:0]                rf_wdata;
  logic                       rf_re;
  logic [DESC_W-1:0]          rf_raddr;

  logic [DESC_W-1:0]          rf_waddr;

  // Write the descriptor one cycle after the verdict. The frame cannot be
  // granted that early, since its mask bit appears two cycles later.
  always_ff @(posedge clk) begin
    if (clear)
      rf_we <= 1'b0;
    else
      rf_we <= keep;
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      rf_waddr <= w_idx;
      rf_wdata <= '0;
      rf_wdata[RF_START_LO-1:0] <= pages_after;
      rf_wdata[RF_START_LO +: WORD_POS_W] <= w_start;
      rf_wdata[RF_LEN_LO +: LEN_W] <= length_after;
      rf_wdata[RF_BYTES_LO +: BYTES_W] <= wr_bytes;
    end
  end

  assign rf_re = cam_hit || disc_go;
  assign rf_raddr = cam_hit ? cam_idx : disc_idx;

  regfile_64x64 u_desc_rf (
    .clk         (clk),
    .we          (rf_we),
    .waddr       (rf_waddr),
    .wdata       (rf_wdata),
    .re          (rf_re),
    .raddr       (rf_raddr),
    .rdata       (rf_rdata),
    .bist_sel    (bist_sel),
    .bist_we     (bist_rf_we),
    .bist_waddr  (bist_rf_waddr),
    .bist_wdata  (bist_rf_wdata),
    .bist_re     (bist_rf_re),
    .bist_raddr  (bist_rf_raddr)
  );

  assign bist_rf_rdata = rf_rdata;

  // Step the grant pipeline
  logic                       rf_grant_q;
  logic                       cam_step;
  logic                       desc_step;
  logic [VC_W-1:0]            cam_vc;
  logic [VSEQ_W-1:0]          cam_vseq;
  logic                       cam_rsv;
  logic                       f_free;
  logic                       f_load;

  assign f_free = !f_active || f_left == COUNT_W'(1);
  assign f_load = !hold_q && desc_step && f_free;

  always_ff @(posedge clk) begin
    if (clear) begin
      rf_grant_q <= 1'b0;
      disc_data <= 1'b0;
      cam_step <= 1'b0;
      desc_step <= 1'b0;
    end else begin
      rf_grant_q <= cam_hit;
      disc_data <= disc_go;
      if (hold_q) begin
        cam_step <= cam_step || cam_hit;
      end else begin
        cam_step <= 1'b0;
        desc_step <= cam_hit || cam_step || (desc_step && !f_load);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cam_hit) begin
      cam_vc <= match_vc;
      cam_vseq <= match_vseq;
      cam_rsv <= |(cam_one & desc_rsv);
    end
    if (disc_go)
      disc_data_rsv <= lowest_flag(doomed_or_stale, desc_rsv);
  end

  // Land the descriptor read, which is valid for one cycle only. The fetch
  // stage takes it straight from the register file when it can start at once.
  page_list_t                 r_pages;
  logic [WORD_POS_W-1:0]      r_start;
  logic [LEN_W-1:0]           r_len;
  logic [BYTES_W-1:0]         r_bytes;
  logic [VC_W-1:0]            r_vc;
  logic [VSEQ_W-1:0]          r_vseq;
  logic                       r_rsv;
  logic                       desc_clk;

  clock_gate u_desc_gate (
    .clk     (clk),
    .en      (rf_grant_q),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    r_pages <= rf_pages;
    r_start <= rf_rdata[RF_START_LO +: WORD_POS_W];
    r_len <= rf_rdata[RF_LEN_LO +: LEN_W];
    r_bytes <= rf_rdata[RF_BYTES_LO +: BYTES_W];
    r_vc <= cam_vc;
    r_vseq <= cam_vseq;
    r_rsv <= cam_rsv;
  end

  page_list_t                 load_pages;
  logic [WORD_POS_W-1:0]      load_start;
  logic [LEN_W-1:0]           load_len;
  logic [BYTES_W-1:0]         load_bytes;

  always_comb begin
    load_pages = rf_grant_q ? rf_pages : r_pages;
    load_start = rf_grant_q ? rf_rdata[RF_START_LO +: WORD_POS_W] : r_start;
    load_len = rf_grant_q ? rf_rdata[RF_LEN_LO +: LEN_W] : r_len;
    load_bytes = rf_grant_q ? rf_rdata[RF_BYTES_LO +: BYTES_W] : r_bytes;
  end

  // Fetch one word a cycle
  logic [BYTES_W-1:0]         f_bytes;
  logic [VC_W-1:0]            f_vc;
  logic [VSEQ_W-1:0]          f_vseq;
  logic                       f_rsv;

  always_ff @(posedge clk) begin
    if (clear) begin
      f_active <= 1'b0;
    end else if (!hold_q) begin
      if (f_load) begin
        f_active <= 1'b1;
        f_pages <= load_pages;
        f_pidx <= '0;
        f_page <= load_pages[PAGE_W-1:0];
        f_word <= load_start;
        f_left <= COUNT_W'(load_len) + 1'b1;
        f_first <= 1'b1;
        f_bytes <= load_bytes;
        f_vc <= rf_grant_q ? cam_vc : r_vc;
        f_vseq <= rf_grant_q ? cam_vseq : r_vseq;
        f_rsv <= rf_grant_q ? cam_rsv : r_rsv;
      end else if (f_active) begin
        f_active <= f_left != COUNT_W'(1);
        f_word <= f_word + 1'b1;
        // Keep the page of the next list entry ready, so that the row needs no select
        if (f_word == '1) begin
          f_pidx <= f_pidx + 1'b1;
          f_page <= f_pages[PAGE_W*(int'(f_pidx) + 1) +: PAGE_W];
        end
        f_left <= f_left - 1'b1;
        f_first <= 1'b0;
      end
    end
  end

  // Send the word
  logic [BYTES_W-1:0]         o_bytes;
  logic [VC_W-1:0]            o_vc;
  logic [VSEQ_W-1:0]          o_vseq;
  logic                       o_rsv;
  page_list_t                 o_pages;
  logic [WORD_W-1:0]          high_q;
  logic [ROW_W-1:0]           row_src;
  logic [WORD_W-1:0]          out_word;

  // Keep only the upper word of a fetched row, because a word that needs no
  // fetch is always the upper half of the row fetched before it.
  always_comb begin
    for (int b = 0; b < ROW_W; b++)
      row_src[b] = o_hit[(b % WORD_W) / COPY_W] ? hit_row[b] : ram_rdata[b];
    for (int b = 0; b < WORD_W; b++) begin
      if (!o_need)
        out_word[b] = high_q[b];
      else
        out_word[b] = o_half[b / COPY_W] ? row_src[WORD_W + b] : row_src[b];
    end
    // Rewrite the tag to carry only vc and vseq
    if (o_first)
      out_word[TAG_CRC_LO+7:0] = {37'd0, o_vseq, o_vc, KIND_DATA};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      o_valid <= 1'b0;
    end else if (!hold_q) begin
      o_valid <= f_active;
      o_need <= f_need;
      o_first <= f_first;
      o_last <= f_left == COUNT_W'(1);
      o_row <= f_row;
      o_bytes <= f_bytes;
      o_vc <= f_vc;
      o_vseq <= f_vseq;
      o_rsv <= f_rsv;
      o_pages <= f_pages;
    end
  end

  // Give each slice of the read word its own copy of the selects, so that a
  // select drives 48 row bits instead of 384. Synthesis merges equal
  // registers, and only the keep on each block holds the copies apart.
  for (genvar k = 0; k < READ_COPIES; k++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!clear) begin
        o_hit[k] <= look_hit;
        o_hot[k] <= look_hits;
        if (!hold_q)
          o_half[k] <= f_word[0];
      end
    end
  end

  assign read_done = !hold_q && o_valid && o_last && !bist_active;
  assign read_done_rsv = o_rsv;
  assign read_done_pages = o_pages;

  logic row_clk;
  logic out_clk;

  clock_gate u_row_gate (
    .clk     (clk),
    .en      (!hold_q && o_valid && o_need),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (!hold_q && o_valid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge row_clk)
    high_q <= row_src[ROW_W-1:WORD_W];

  always_ff @(posedge out_clk) begin
    rdat_data <= out_word;
    rdat_sop <= o_first;
    rdat_eop <= o_last;
    rdat_bytes <= o_last ? o_bytes : '0;
  end

  always_ff @(posedge clk) begin
    if (clear)
      rdat_valid <= 1'b0;
    else
      rdat_valid <= o_valid && !hold_q;
  end

endmodule
