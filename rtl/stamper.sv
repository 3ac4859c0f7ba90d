// Egress sequence stamper

module stamper
  import llr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_MEMBERS-1:0]                stamp_request,
  input  logic [NUM_MEMBERS-1:0][VC_W-1:0]      stamp_request_vc,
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
  localparam int QUEUE_DEPTH = 2;
  localparam int QUARTER_W = VSEQ_W - 2;

  // Count up to 1023 frames per quarter, well above the 512 that the retry buffers and the egress path can hold.
  localparam int COUNT_W = 10;

  // Look one quarter ahead near a quarter's end, because up to eight frames a cycle are stamped on a stop bit one cycle old.
  localparam int MARGIN = 16;

  logic [LANES-1:0]             free_q;
  logic [LANES-1:0][VC_W-1:0]   free_vc_q;
  logic [LANES-1:0][1:0]        free_quarter_q;
  logic                         phase_q;

  // register release events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      phase_q <= 1'b1;
    end else begin
      free_q <= rpl_free_valid;
      phase_q <= resync_phase;
    end
  end

  always_ff @(posedge clk) begin
    free_vc_q <= rpl_free_vc;
    free_quarter_q <= rpl_free_quarter;
  end

  // Queue a request only when it cannot be stamped at once, so that an idle lane gets its number in the next cycle.
  logic [LANES-1:0]           pending;
  logic [LANES-1:0][VC_W-1:0] pending_vc;
  logic [LANES-1:0]           stamp;

  for (genvar i = 0; i < LANES; i++) begin : g_queue
    logic           empty;
    logic [VC_W-1:0] head_vc;

    spine_fifo #(
      .WIDTH(VC_W),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(stamp_request[i] && !(empty && stamp[i])),
      .push_data(stamp_request_vc[i]),
      .pop(stamp[i] && !empty),
      .head_data(head_vc),
      .empty(empty),
      .count()
    );

    assign pending[i] = !empty || stamp_request[i];
    assign pending_vc[i] = empty ? stamp_request_vc[i] : head_vc;
  end

  // stamp in lane order
  logic [VCS-1:0][VSEQ_W-1:0] next_q;
  logic [VCS-1:0]             blocked_q;
  logic [LANES-1:0][VSEQ_W-1:0] vseq;
  logic [VCS-1:0][3:0]        stamped_count;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      stamp[i] = pending[i] && !phase_q && !blocked_q[pending_vc[i]];
    end

    for (int i = 0; i < LANES; i++) begin
      logic [3:0] rank;

      rank = '0;
      for (int j = 0; j < i; j++) begin
        rank = rank + ((stamp[j] && pending_vc[j] == pending_vc[i]) ? 4'd1 : 4'd0);
      end
      vseq[i] = next_q[pending_vc[i]] + VSEQ_W'(rank);
    end

    for (int v = 0; v < VCS; v++) begin
      stamped_count[v] = '0;
      for (int i = 0; i < LANES; i++) begin
        stamped_count[v] = stamped_count[v] + ((stamp[i] && pending_vc[i] == VC_W'(v)) ? 4'd1 : 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q <= '0;
      stamp_ack <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        next_q[v] <= next_q[v] + VSEQ_W'(stamped_count[v]);
      end
      stamp_ack <= stamp;
    end
  end

  always_ff @(posedge clk) begin
    stamp_vseq <= vseq;
  end

  // Count the frames of a cycle into their quarters as they are stamped, since they run on from next_q and cross at most one boundary.
  logic [VCS-1:0][3:0][COUNT_W-1:0] outstanding_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        logic [1:0] quarter;
        logic [QUARTER_W:0] room;
        logic [3:0] first;

        quarter = next_q[v][VSEQ_W-1 -: 2];
        room = (QUARTER_W + 1)'(1 << QUARTER_W) - (QUARTER_W + 1)'(next_q[v][QUARTER_W-1:0]);
        first = (room < (QUARTER_W + 1)'(stamped_count[v])) ? 4'(room) : stamped_count[v];
        for (int q = 0; q < 4; q++) begin
          logic [3:0] added;
          logic [3:0] freed;

          if (2'(q) == quarter) begin
            added = first;
          end else if (2'(q) == quarter + 2'd1) begin
            added = stamped_count[v] - first;
          end else begin
            added = '0;
          end
          freed = '0;
          for (int i = 0; i < LANES; i++) begin
            freed = freed + ((free_q[i] && free_vc_q[i] == VC_W'(v) && free_quarter_q[i] == 2'(q)) ? 4'd1 : 4'd0);
          end
          outstanding_q[v][q] <= outstanding_q[v][q] + COUNT_W'(added) - COUNT_W'(freed);
        end
      end
    end
  end

  // apply the window rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_q <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        logic [1:0] quarter;
        logic near_end;

        quarter = next_q[v][VSEQ_W-1 -: 2];
        near_end = next_q[v][QUARTER_W-1:0] >= QUARTER_W'((1 << QUARTER_W) - MARGIN);
        blocked_q[v] <= (outstanding_q[v][quarter + 2'd2] != '0) || (near_end && outstanding_q[v][quarter + 2'd3] != '0);
      end
    end
  end

  // publish next numbers
  always_comb begin
    stamp_next = '0;
    for (int v = 0; v < VCS; v++) begin
      stamp_next[VSEQ_W*v +: VSEQ_W] = next_q[v];
    end
  end

  assign stamp_stop = blocked_q;

endmodule
