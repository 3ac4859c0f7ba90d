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
  localparam int ROWS = 16;
  localparam int CACHE_SLOT_W = 4;
  localparam int COUNT_W = 7;

  // Lay out the descriptor register file word
  localparam int RF_START_LO = LIST * PAGE_W;
  localparam int RF_LEN_LO = RF_START_LO + WORD_POS_W;
  localparam int RF_BYTES_LO = RF_LEN_LO + LEN_W;

  // Entry i of a page list sits at bits PAGE_W*i +: PAGE_W
  typedef logic [LIST*PAGE_W-1:0] page_list_t;

  // Keep the lowest set bit, with a log-depth prefix OR
  function automatic logic [DESCS-1:0] lowest_desc(input logic [DESCS-1:0] bits);
    logic [DESCS-1:0] below;
    below = bits << 1;
    for (int level = 0; level < DESC_W; level++)
      below = below | (below << (1 << level));
    return bits & ~below;
  endfunction

  function automatic logic [DESC_W-1:0] desc_index(input logic [DESCS-1:0] one_hot);
    logic [DESC_W-1:0] index;
    index = '0;
    for (int d = 0; d < DESCS; d++)
      index = index | (one_hot[d] ? DESC_W'(d) : '0);
    return index;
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
  logic [VSEQ_W*NUM_VC-1:0]   next_q;
  logic                       gnt_valid_q;
  logic [VC_W-1:0]            gnt_vc_q;
  logic [VSEQ_W-1:0]          gnt_vseq_q;
  logic                       hold_q;
  logic                       resync_q;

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
    gnt_vc_q <= rls_gnt_vc;
    gnt_vseq_q <= rls_gnt_vseq;
  end

  logic clear;

  assign clear = !rst_n || bist_active;

  // Hold descriptor state
  logic [DESCS-1:0]           desc_busy;
  logic [DESCS-1:0]           desc_valid;
  logic [DESCS-1:0]           desc_doomed;
  logic [DESCS-1:0]           desc_rsv;
  logic [VC_W-1:0]            desc_vc [DESCS];
  logic [VSEQ_W-1:0]          desc_vseq [DESCS];
  logic [LEN_W-1:0]           desc_len [DESCS];
  logic [DESCS*VC_W-1:0]      desc_vc_flat;
  logic [DESCS*VSEQ_W-1:0]    desc_vseq_flat;
  logic [DESCS*LEN_W-1:0]     desc_len_flat;
  logic [DESCS-1:0]           desc_stale;

  always_comb begin
    for (int d = 0; d < DESCS; d++) begin
      desc_vc_flat[VC_W*d +: VC_W] = desc_vc[d];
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
    .desc_valid (desc_valid),
    .desc_vc    (desc_vc_flat),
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

  // Count free resources, one cycle old
  logic [COUNT_W-1:0]         desc_free_q;
  logic                       desc_alloc_q;
  logic [PAGE_W:0]            page_free_q;
  logic                       page_alloc_q;
  logic [CACHE_SLOT_W:0]        slot_free_q;

  // Track pages
  logic [PAGES-1:0]           page_free;
  logic [REFS_W-1:0]          page_refs [PAGES];

  // Track the write position and the frame being written
  logic [PAGE_W-1:0]          cur_page;
  logic [WORD_POS_W-1:0]      cur_word;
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
  logic [CACHE_SLOT_W-1:0]      wb_ptr;
  logic [CACHE_SLOT_W-1:0]      victim;

  assign victim = head == CACHE_SLOT_W'(ROWS - 1) ? '0 : head + 1'b1;

  // Pick free resources
  logic [DESCS-1:0]           free_one;
  logic [DESC_W-1:0]          free_idx;
  logic [PAGES-1:0]           alloc_one;
  logic [PAGE_W-1:0]          alloc_page;
  logic                       alloc_any;

  always_comb begin
    logic [PAGES-1:0] below;
    free_one = lowest_desc(~desc_busy);
    free_idx = desc_index(free_one);
    below = page_free << 1;
    for (int level = 0; level < PAGE_W; level++)
      below = below | (below << (1 << level));
    alloc_one = page_free & ~below;
    alloc_page = '0;
    for (int p = 0; p < PAGES; p++)
      alloc_page = alloc_page | (alloc_one[p] ? PAGE_W'(p) : '0);
    alloc_any = |page_free;
  end

  // Decide admission at the first word
  logic [VC_W-1:0]            in_vc;
  logic [VSEQ_W-1:0]          in_vseq;
  logic [VSEQ_W-1:0]          in_next;
  logic [VSEQ_W-1:0]          in_gap;
  logic                       in_dup;
  logic                       in_is_next;
  logic [COUNT_W-1:0]         avail_desc;
  logic [PAGE_W:0]            avail_pages;
  logic                       shared_ok;
  logic                       rsv_ok;
  logic                       start;
  logic                       admit;
  logic                       take_rsv;

  always_comb begin
    in_vc = wr_data[TAG_VC_LO +: VC_W];
    in_vseq = wr_data[TAG_VSEQ_LO +: VSEQ_W];
    in_next = '0;
    for (int v = 0; v < NUM_VC; v++)
      in_next = in_next | (in_vc == VC_W'(v) ? next_q[VSEQ_W*v +: VSEQ_W] : '0);
    // Take the upper half of the number space behind next as duplicates
    in_gap = in_vseq - in_next;
    in_dup = in_gap[VSEQ_W-1];
    in_is_next = in_vseq == in_next;

    avail_desc = desc_free_q - COUNT_W'(desc_alloc_q);
    avail_pages = page_free_q - (PAGE_W+1)'(page_alloc_q);
    // Admit a shared frame only if it leaves one descriptor per unused VC
    // reserve and the four pages of a 64-word reserve frame, counting the
    // pages that a reserve frame already holds.
    shared_ok = avail_desc > COUNT_W'(rsv_open)
                && avail_pages + (PAGE_W+1)'(rsv_pages) >= (PAGE_W+1)'(8);
    rsv_ok = in_is_next && !rsv_desc_used[in_vc] && !rsv_space_used
             && avail_desc != '0 && avail_pages >= (PAGE_W+1)'(4);

    start = wr_valid && wr_sop;
    admit = start && int'(in_vc) < NUM_VC && !in_dup && !resync_q
            && slot_free_q >= (CACHE_SLOT_W+1)'(2) && (shared_ok || rsv_ok);
    take_rsv = !shared_ok;
  end

  // Place the word
  logic                       frame_word;
  logic                       writing;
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

  always_comb begin
    frame_word = wr_valid && !wr_sop && w_open;
    writing = start ? admit : frame_word && w_admit && !w_over && w_count < COUNT_W'(MAX_WORDS);
    fresh = start && (take_rsv || cur_word == '0);
    new_page = start ? fresh : cur_word == '0;
    word_pos = new_page ? '0 : cur_word;
    word_page = new_page ? alloc_page : cur_page;
    new_row = !word_pos[0];
    store = writing && (!new_row || !cache_pend[victim]) && (!new_page || alloc_any);
    overflow = writing && !store;

    frame_end = frame_word && wr_eop;
    close_end = frame_end && w_rsv;

    pages_after = w_pages;
    if (store && new_page && !start) begin
      for (int i = 0; i < LIST; i++) begin
        if (3'(i) > w_pidx)
          pages_after[PAGE_W*i +: PAGE_W] = word_page;
      end
    end
    count_after = w_count + COUNT_W'(store);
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

  // Compare the grant with every descriptor
  logic [DESCS-1:0]           match;
  logic [DESCS-1:0]           match_q;
  logic [VC_W-1:0]            match_vc;
  logic [VSEQ_W-1:0]          match_vseq;

  always_comb begin
    for (int d = 0; d < DESCS; d++)
      match[d] = gnt_valid_q && desc_valid[d] && desc_vc[d] == gnt_vc_q && desc_vseq[d] == gnt_vseq_q;
  end

  always_ff @(posedge clk) begin
    if (clear)
      match_q <= '0;
    else
      match_q <= match;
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
  logic [DESCS-1:0]           disc_one;
  logic                       disc_go;
  logic [DESC_W-1:0]          disc_idx;
  logic [NUM_VC-1:0]          cam_rsv_vc;
  logic [NUM_VC-1:0]          disc_rsv_vc;

  always_comb begin
    // Read only the lowest match, because a repeated frame can sit in two descriptors.
    cam_hit = |match_q && !bist_active;
    cam_one = cam_hit ? lowest_desc(match_q) : '0;
    cam_idx = desc_index(cam_one);

    // Discard nothing while a grant is being matched, so that a frame still
    // in the grant pipeline is never dropped as stale.
    doomed_or_stale = desc_doomed | (desc_valid & desc_stale);
    disc_go = |doomed_or_stale && !gnt_valid_q && !cam_hit && !bist_active;
    disc_one = disc_go ? lowest_desc(doomed_or_stale) : '0;
    disc_idx = desc_index(disc_one);

    // Find the reserves that these descriptors give back
    cam_rsv_vc = '0;
    disc_rsv_vc = '0;
    for (int d = 0; d < DESCS; d++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (desc_rsv[d] && desc_vc[d] == VC_W'(v)) begin
          cam_rsv_vc[v] = cam_rsv_vc[v] | cam_one[d];
          disc_rsv_vc[v] = disc_rsv_vc[v] | disc_one[d];
        end
      end
    end
  end

  // Update descriptors
  logic [DESCS-1:0]           busy_next;
  logic [DESCS-1:0]           valid_next;
  logic [DESCS-1:0]           doomed_next;
  logic [NUM_VC-1:0]          rsv_desc_next;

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

    rsv_desc_next = rsv_desc_used & ~rsv_return;
    if (abort_q && abort_rsv)
      rsv_desc_next[abort_vc] = 1'b0;
    if (start && store && take_rsv)
      rsv_desc_next[in_vc] = 1'b1;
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
      rsv_open <= 4'(NUM_VC - $countones(rsv_desc_next));
    end
  end

  always_ff @(posedge clk) begin
    if (start && store) begin
      desc_vc[free_idx] <= in_vc;
      desc_vseq[free_idx] <= in_vseq;
      desc_rsv[free_idx] <= take_rsv;
    end
    if (keep)
      desc_len[w_idx] <= LEN_W'(count_after - 1'b1);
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
      w_idx <= free_idx;
      w_vc <= in_vc;
      w_pidx <= '0;
      w_start <= word_pos;
      w_count <= COUNT_W'(1);
      w_pages <= {LIST{word_page}};
    end else if (resync_q) begin
      w_open <= 1'b0;
      w_admit <= 1'b0;
    end else if (frame_word) begin
      if (wr_eop)
        w_open <= 1'b0;
      if (overflow)
        w_over <= 1'b1;
      if (store && new_page)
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
  logic [PAGES-1:0]           ref_abort;
  logic [PAGES-1:0]           ref_read;
  logic [PAGES-1:0]           ref_disc;

  always_comb begin
    ref_add = '0;
    if (store && (start || new_page))
      ref_add[word_page] = 1'b1;
    ref_abort = abort_q ? list_pages(abort_pages) : '0;
    ref_read = read_done ? list_pages(read_done_pages) : '0;
    ref_disc = disc_data ? list_pages(rf_pages) : '0;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      page_free <= '1;
      for (int p = 0; p < PAGES; p++)
        page_refs[p] <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        page_refs[p] <= page_refs[p] + REFS_W'(ref_add[p]) - REFS_W'(ref_abort[p])
                        - REFS_W'(ref_read[p]) - REFS_W'(ref_disc[p]);
        // Return a page once no frame uses it and the writer has left it
        if (!page_free[p] && page_refs[p] == '0 && !(cur_word != '0 && cur_page == PAGE_W'(p)))
          page_free[p] <= 1'b1;
      end
      if (store && new_page)
        page_free[alloc_page] <= 1'b0;
    end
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
      desc_free_q <= COUNT_W'($countones(~desc_busy));
      desc_alloc_q <= start && store;
      page_free_q <= (PAGE_W+1)'($countones(page_free));
      page_alloc_q <= store && new_page;
      slot_free_q <= (CACHE_SLOT_W+1)'($countones(~cache_pend));
    end
  end

  // Write words into the row cache
  logic [ROWS-1:0]            fill_lo;
  logic [ROWS-1:0]            fill_hi;
  logic [ROW_ADDR_W-1:0]      word_row;

  assign word_row = {word_page, word_pos[WORD_POS_W-1:1]};

  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      fill_lo[s] = store && new_row && victim == CACHE_SLOT_W'(s);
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
  logic [CACHE_SLOT_W-1:0]      look_slot;
  logic                       ram_read;
  logic                       ram_write;
  logic [ROW_ADDR_W-1:0]      ram_addr;
  logic [ROW_W-1:0]           ram_wdata;
  logic [ROW_W-1:0]           ram_rdata;

  logic                       f_active;
  page_list_t                 f_pages;
  logic [2:0]                 f_pidx;
  logic [WORD_POS_W-1:0]      f_word;
  logic [COUNT_W-1:0]         f_left;
  logic                       f_first;
  logic [ROW_ADDR_W-1:0]      f_row;
  logic                       f_need;

  logic                       o_valid;
  logic                       o_need;
  logic                       o_hit;
  logic [CACHE_SLOT_W-1:0]      o_slot;
  logic                       o_half;
  logic                       o_first;
  logic                       o_last;
  logic [ROW_ADDR_W-1:0]      o_row;

  // Take the first row of a frame from the fetch already under way when the
  // frame starts in the odd half of the row that ends the previous frame.
  assign f_row = {f_pages[PAGE_W*f_pidx +: PAGE_W], f_word[WORD_POS_W-1:1]};
  assign f_need = f_first ? !(f_word[0] && o_valid && o_need && o_row == f_row) : !f_word[0];

  // Repeat the fetch of the waiting word in a held cycle, because the macro
  // output of the previous fetch is not kept.
  always_comb begin
    look_row = hold_q ? o_row : f_row;
    look_need = hold_q ? o_valid && o_need : f_active && f_need;
    for (int s = 0; s < ROWS; s++) begin
      // Read a written row in the next slot to be filled from the macro,
      // since that slot may change at this edge.
      look_hits[s] = cache_hit_ok[s] && cache_tag[s] == look_row
                     && !(CACHE_SLOT_W'(s) == victim && !cache_pend[s]);
    end
    look_hit = |look_hits;
    look_slot = '0;
    for (int s = ROWS - 1; s >= 0; s--) begin
      if (look_hits[s])
        look_slot = CACHE_SLOT_W'(s);
    end

    ram_read = look_need && !look_hit && !bist_active;
    ram_write = !ram_read && cache_pend[wb_ptr] && cache_done[wb_ptr] && !bist_active;
    ram_addr = ram_read ? look_row : cache_tag[wb_ptr];
    ram_wdata = {cache_hi[wb_ptr], cache_lo[wb_ptr]};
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
      wb_ptr <= '0;
    end else begin
      if (ram_write) begin
        cache_pend[wb_ptr] <= 1'b0;
        wb_ptr <= wb_ptr == CACHE_SLOT_W'(ROWS - 1) ? '0 : wb_ptr + 1'b1;
      end

      // Close a half-filled row when the writer leaves its page
      if (close_start || close_end_head)
        cache_done[head] <= 1'b1;

      if (store && new_row) begin
        for (int s = 0; s < ROWS; s++) begin
          if (cache_tag[s] == word_row)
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
      rf_wdata[RF_LEN_LO +: LEN_W] <= LEN_W'(count_after - 1'b1);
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
      disc_data_rsv <= |(disc_one & desc_rsv);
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
        if (f_word == '1)
          f_pidx <= f_pidx + 1'b1;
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
    row_src = o_hit ? {cache_hi[o_slot], cache_lo[o_slot]} : ram_rdata;
    if (!o_need)
      out_word = high_q;
    else
      out_word = o_half ? row_src[ROW_W-1:WORD_W] : row_src[WORD_W-1:0];
    // Rewrite the tag to carry only vc and vseq
    if (o_first)
      out_word[TAG_CRC_LO+7:0] = {37'd0, o_vseq, o_vc, KIND_DATA};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      o_valid <= 1'b0;
    end else if (hold_q) begin
      o_hit <= look_hit;
      o_slot <= look_slot;
    end else begin
      o_valid <= f_active;
      o_need <= f_need;
      o_hit <= look_hit;
      o_slot <= look_slot;
      o_half <= f_word[0];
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
