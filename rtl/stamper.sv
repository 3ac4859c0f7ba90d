// Egress sequence stamper

module stamper
  import llr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [NUM_MEMBERS-1:0][NUM_VC-1:0]    stamp_request,
  output logic [NUM_MEMBERS-1:0]                stamp_ack,
  output logic [NUM_MEMBERS-1:0][VSEQ_W-1:0]    stamp_vseq,
  input  logic [NUM_MEMBERS-1:0]                rpl_free_valid,
  input  logic [NUM_MEMBERS-1:0][VC_W-1:0]      rpl_free_vc,
  input  logic [NUM_MEMBERS-1:0][1:0]           rpl_free_quarter,
  input  logic                                  resync_phase,
  output logic [VSEQ_W*SYNC_SLOTS-1:0]          stamp_next,
  output logic [NUM_VC-1:0]                     stamp_stop
);

  localparam int LANES = NUM_MEMBERS;
  localparam int VCS = NUM_VC;
  localparam int QUARTER_W = VSEQ_W - 2;

  // Count up to 1023 frames per quarter, well above the 512 that the retry buffers and the egress path can hold.
  localparam int COUNT_W = 10;

  // Look one quarter ahead near a quarter's end, because up to eight frames a cycle are stamped on a stop bit one cycle old.
  localparam int MARGIN = 16;

  // Sum two frame counts kept as thermometer codes.
  function automatic logic [LANES-1:0] add_counts(input logic [LANES-1:0] a, input logic [LANES-1:0] b);
    logic [LANES-1:0] sum;

    for (int j = 0; j < LANES; j++) begin
      sum[j] = a[j] | b[j];
      for (int i = 0; i < j; i++) begin
        sum[j] = sum[j] | (a[i] & b[j - 1 - i]);
      end
    end
    return sum;
  endfunction

  // Turn a thermometer count into a binary count.
  function automatic logic [3:0] count_binary(input logic [LANES-1:0] count);
    logic [LANES:0] onehot;
    logic [3:0]     value;

    onehot = count_onehot(count);
    value = '0;
    for (int j = 1; j <= LANES; j++) begin
      value = value | ({4{onehot[j]}} & 4'(j));
    end
    return value;
  endfunction

  // Turn a thermometer count into a one-hot count.
  function automatic logic [LANES:0] count_onehot(input logic [LANES-1:0] count);
    logic [LANES:0] onehot;

    onehot[0] = ~count[0];
    for (int j = 1; j < LANES; j++) begin
      onehot[j] = count[j - 1] & ~count[j];
    end
    onehot[LANES] = count[LANES - 1];
    return onehot;
  endfunction

  // Register the frees from the slices before any logic, since they cross up to half the die. A free
  // counted late only keeps its quarter held a little longer.
  logic [LANES-1:0]            free_valid_q;
  logic [LANES-1:0][VC_W-1:0]  free_vc_q;
  logic [LANES-1:0][1:0]       free_quarter_q;
  logic [VCS-1:0][3:0][3:0]    freed_q;
  logic                        phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q <= rpl_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_vc_q <= rpl_free_vc;
    free_quarter_q <= rpl_free_quarter;
  end

  // count the frees of each VC and quarter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= '0;
      phase_q <= 1'b1;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        for (int q = 0; q < 4; q++) begin
          logic [3:0] freed;

          freed = '0;
          for (int i = 0; i < LANES; i++) begin
            freed = freed + ((free_valid_q[i] && free_vc_q[i] == VC_W'(v) && free_quarter_q[i] == 2'(q)) ? 4'd1 : 4'd0);
          end
          freed_q[v][q] <= freed;
        end
      end
      phase_q <= resync_phase;
    end
  end

  // register the requests at the hub
  logic [LANES-1:0][VCS-1:0]  request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= stamp_request;
    end
  end

  // Queue a request only when it cannot be stamped at once, so that an idle lane gets its number in the
  // next cycle. The queue shifts towards its head, so that the head is a register and needs no read select.
  logic [LANES-1:0][VCS-1:0]  head_q;
  logic [LANES-1:0][VCS-1:0]  tail_q;
  logic [LANES-1:0]           head_valid_q;
  logic [LANES-1:0]           tail_valid_q;
  logic [LANES-1:0]           stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= '0;
      tail_valid_q <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (stamp[i]) begin
          if (tail_valid_q[i]) begin
            head_valid_q[i] <= 1'b1;
            tail_valid_q[i] <= |request_q[i];
          end else if (head_valid_q[i]) begin
            head_valid_q[i] <= |request_q[i];
          end
        end else if (!head_valid_q[i]) begin
          head_valid_q[i] <= |request_q[i];
        end else if (!tail_valid_q[i]) begin
          tail_valid_q[i] <= |request_q[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (stamp[i] ? tail_valid_q[i] : !head_valid_q[i]) begin
        head_q[i] <= stamp[i] ? tail_q[i] : request_q[i];
      end else if (stamp[i] && head_valid_q[i]) begin
        head_q[i] <= request_q[i];
      end
      if (stamp[i] ? tail_valid_q[i] : head_valid_q[i] && !tail_valid_q[i]) begin
        tail_q[i] <= request_q[i];
      end
    end
  end

  // Stamp in lane order. A VC stamps all of its requests or none, so count the requests of each VC and
  // let the stop bits and the resync phase clear the counts at the end.
  logic [VCS-1:0][VSEQ_W-1:0]  next_q;
  logic [VCS-1:0]              blocked_q;
  logic [LANES-1:0][VCS-1:0]   request_of;
  logic [VCS-1:0]              open_vc;
  logic [VCS-1:0][LANES-1:0]   stamped_count;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      request_of[i] = head_valid_q[i] ? head_q[i] : request_q[i];
    end
    open_vc = ~blocked_q & {VCS{!phase_q}};

    for (int i = 0; i < LANES; i++) begin
      stamp[i] = |(request_of[i] & open_vc);
    end

    // merge the requests of each VC in pairs
    for (int v = 0; v < VCS; v++) begin
      logic [LANES-1:0][LANES-1:0] level;

      for (int i = 0; i < LANES; i++) begin
        level[i] = LANES'(request_of[i][v]);
      end
      for (int width = 1; width < LANES; width = 2 * width) begin
        for (int i = 0; i + width < LANES; i = i + 2 * width) begin
          level[i] = add_counts(level[i], level[i + width]);
        end
      end
      stamped_count[v] = level[0] & {LANES{open_vc[v]}};
    end
  end

  // Add each lane's rank among the earlier requests of its VC to the VC's number, choosing among the
  // number plus zero to seven with the carry out of the low three bits. The number of a lane that does
  // not stamp is never used, so the rank is not masked by the stop bits.
  logic [LANES-1:0][VSEQ_W-1:0] vseq;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [VSEQ_W-1:0]           base;
      logic [VSEQ_W-4:0]           upper_inc;
      logic [LANES-1:0][LANES-1:0] level;
      logic [LANES:0]              rank_onehot;

      base = '0;
      for (int v = 0; v < VCS; v++) begin
        base = base | ({VSEQ_W{request_of[i][v]}} & next_q[v]);
      end
      upper_inc = base[VSEQ_W-1:3] + 1'b1;

      for (int j = 0; j < LANES; j++) begin
        level[j] = (j < i) ? LANES'(|(request_of[j] & request_of[i])) : '0;
      end
      for (int width = 1; width < LANES; width = 2 * width) begin
        for (int j = 0; j + width < LANES; j = j + 2 * width) begin
          level[j] = add_counts(level[j], level[j + width]);
        end
      end
      rank_onehot = count_onehot(level[0]);

      vseq[i] = '0;
      for (int r = 0; r < LANES; r++) begin
        logic [3:0] low;

        low = {1'b0, base[2:0]} + 4'(r);
        vseq[i] = vseq[i] | ({VSEQ_W{rank_onehot[r]}} & {low[3] ? upper_inc : base[VSEQ_W-1:3], low[2:0]});
      end
    end
  end

  // Advance each VC's number by its stamps, choosing in the same way among the number plus zero to eight.
  logic [VCS-1:0][VSEQ_W-1:0] next_d;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      logic [VSEQ_W-4:0] upper_inc;
      logic [LANES:0]    count;

      upper_inc = next_q[v][VSEQ_W-1:3] + 1'b1;
      count = count_onehot(stamped_count[v]);
      next_d[v] = '0;
      for (int c = 0; c <= LANES; c++) begin
        logic [3:0] low;

        low = {1'b0, next_q[v][2:0]} + 4'(c);
        next_d[v] = next_d[v] | ({VSEQ_W{count[c]}} & {low[3] ? upper_inc : next_q[v][VSEQ_W-1:3], low[2:0]});
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q <= '0;
    end else begin
      next_q <= next_d;
    end
  end

  // Hold every output to the slices and the port registers inverted. The kit's flip-flops have only an
  // inverting output, and the registers then keep the stamper's names, by which placement holds them at
  // the centre. The copy of next_q is kept apart, because synthesis would merge it with next_q.
  logic [LANES-1:0]             ack_n;
  logic [LANES-1:0][VSEQ_W-1:0] vseq_n;
  logic [VCS-1:0][VSEQ_W-1:0]   next_copy_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_n <= '1;
    end else begin
      ack_n <= ~stamp;
    end
  end

  always_ff @(posedge clk) begin
    vseq_n <= ~vseq;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_copy_n <= '1;
    end else begin
      next_copy_n <= ~next_d;
    end
  end

  assign stamp_ack = ~ack_n;
  assign stamp_vseq = ~vseq_n;

  // Count the frames of a cycle into their quarters as they are stamped, since they run on from next_q
  // and cross at most one boundary. The split of a cycle's stamps is registered and added to the quarter
  // counts one cycle later, so the window rule sees a quarter as held while its count or its part of the
  // split is not zero.
  logic [VCS-1:0][3:0]              first_q;
  logic [VCS-1:0][3:0]              second_q;
  logic [VCS-1:0][1:0]              quarter_q;
  logic [VCS-1:0][3:0][3:0]         added;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      for (int q = 0; q < 4; q++) begin
        if (2'(q) == quarter_q[v]) begin
          added[v][q] = first_q[v];
        end else if (2'(q) == quarter_q[v] + 2'd1) begin
          added[v][q] = second_q[v];
        end else begin
          added[v][q] = '0;
        end
      end
    end
  end

  // split the stamps at the quarter boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
      second_q <= '0;
      quarter_q <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        logic               near_end;
        logic [LANES-1:0]   room_left;
        logic [LANES-1:0]   first;
        logic [LANES-1:0]   second;

        // Only the last eight numbers of a quarter leave less room than eight stamps.
        near_end = &next_q[v][QUARTER_W-1:3];
        for (int j = 0; j < LANES; j++) begin
          room_left[j] = !near_end || (next_q[v][2:0] <= 3'(LANES - 1 - j));
        end
        first = stamped_count[v] & room_left;
        second = '0;
        for (int r = 1; r < LANES; r++) begin
          if (near_end && next_q[v][2:0] == 3'(LANES - r)) begin
            second = stamped_count[v] >> r;
          end
        end
        first_q[v] <= count_binary(first);
        second_q[v] <= count_binary(second);
        quarter_q[v] <= next_q[v][VSEQ_W-1 -: 2];
      end
    end
  end

  // Count stamps and frees of each quarter apart, so that each count adds one small value and a quarter
  // holds frames while the two differ. Both wrap together, and the difference stays below 1024.
  logic [VCS-1:0][3:0][COUNT_W-1:0] stamped_total_q;
  logic [VCS-1:0][3:0][COUNT_W-1:0] freed_total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamped_total_q <= '0;
      freed_total_q <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        for (int q = 0; q < 4; q++) begin
          stamped_total_q[v][q] <= stamped_total_q[v][q] + COUNT_W'(added[v][q]);
          freed_total_q[v][q] <= freed_total_q[v][q] + COUNT_W'(freed_q[v][q]);
        end
      end
    end
  end

  // Apply the window rule. A second copy of the stop bits goes to the port registers.
  logic [VCS-1:0] stop_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_q <= '0;
      stop_n <= '1;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        logic [1:0] quarter;
        logic       near_end;
        logic [3:0] any_held;
        logic       blocked;

        for (int q = 0; q < 4; q++) begin
          any_held[q] = (stamped_total_q[v][q] != freed_total_q[v][q]) || (added[v][q] != '0);
        end
        quarter = next_q[v][VSEQ_W-1 -: 2];
        near_end = next_q[v][QUARTER_W-1:0] >= QUARTER_W'((1 << QUARTER_W) - MARGIN);
        blocked = any_held[quarter + 2'd2] || (near_end && any_held[quarter + 2'd3]);
        blocked_q[v] <= blocked;
        stop_n[v] <= !blocked;
      end
    end
  end

  // publish next numbers
  always_comb begin
    stamp_next = '0;
    for (int v = 0; v < VCS; v++) begin
      stamp_next[VSEQ_W*v +: VSEQ_W] = ~next_copy_n[v];
    end
  end

  assign stamp_stop = ~stop_n;

endmodule
