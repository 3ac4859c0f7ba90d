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

  logic [1:0]           entry_state [ENTRIES];
  logic [1:0]           entry_next [ENTRIES];
  logic [2:0]           entry_origin [ENTRIES];
  logic [SLOT_W-1:0]    entry_oslot [ENTRIES];
  logic [VC_W-1:0]      entry_vc [ENTRIES];
  logic [MSEQ_W-1:0]    entry_mseq [ENTRIES];

  logic                 is_up;
  logic                 free_found;
  logic [INDEX_W-1:0]   free_index;
  logic                 done_found;
  logic [INDEX_W-1:0]   done_index;
  logic                 ret_ready;
  logic                 ret_push;
  logic [1:0]           pending;
  logic [1:0]           pending_next;
  logic [4:0]           occupied;
  logic [4:0]           occupied_next;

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
        end else if (!mseq_before(ack_mseq, entry_mseq[i])) begin
          entry_next[i] = ENTRY_ACKED;
        end else if (mark_valid && (mark_all || entry_vc[i] == mark_vc)) begin
          entry_next[i] = ENTRY_NAKED;
        end
      end
    end
  end

  // find free and finished entries
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    done_found = 1'b0;
    done_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_state[i] == ENTRY_FREE) begin
        free_found = 1'b1;
        free_index = INDEX_W'(i);
      end
      if (entry_state[i] == ENTRY_ACKED || entry_state[i] == ENTRY_NAKED) begin
        done_found = 1'b1;
        done_index = INDEX_W'(i);
      end
    end
  end

  assign ret_push = done_found && ret_ready && !resync;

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
        entry_state[i] <= entry_next[i];
      end
      if (ret_push) begin
        entry_state[done_index] <= ENTRY_FREE;
      end
      if (record_valid && free_found) begin
        entry_state[free_index] <= ENTRY_SENT;
      end
    end
  end

  // load entry fields
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (record_valid && free_found && free_index == e),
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
  assign pending_next = pending + etx_bus_taken - record_valid;
  assign occupied_next = resync ? '0 : occupied + (record_valid && free_found) - ret_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      occupied <= '0;
      etx_busok <= 1'b0;
    end else begin
      pending <= pending_next;
      occupied <= occupied_next;
      etx_busok <= is_up && !resync && (6'(pending_next) + 6'(occupied_next)) < 6'(ENTRIES);
    end
  end

  // Load the outcome register straight from the table, which holds the entry until it is taken.
  assign ret_ready = !rpl_ret_valid || rpl_ret_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_ret_valid <= 1'b0;
      rpl_ret_nak <= 1'b0;
      rpl_ret_member <= '0;
      rpl_ret_oslot <= '0;
    end else if (ret_ready) begin
      rpl_ret_valid <= ret_push;
      rpl_ret_nak <= entry_state[done_index] == ENTRY_NAKED;
      rpl_ret_member <= entry_origin[done_index];
      rpl_ret_oslot <= entry_oslot[done_index];
    end
  end

endmodule
