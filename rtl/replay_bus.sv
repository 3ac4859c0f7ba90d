// Shared replay bus and outcome return

module replay_bus
  import llr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_MEMBERS-1:0]                rpl_valid,
  output logic [NUM_MEMBERS-1:0]                rpl_ready,
  input  logic [NUM_MEMBERS-1:0][WORD_W-1:0]    rpl_data,
  input  logic [NUM_MEMBERS-1:0]                rpl_sop,
  input  logic [NUM_MEMBERS-1:0]                rpl_eop,
  input  logic [NUM_MEMBERS-1:0][BYTES_W-1:0]   rpl_bytes,
  input  logic [NUM_MEMBERS-1:0][SLOT_W-1:0]    rpl_oslot,
  input  logic [NUM_MEMBERS-1:0]                rpl_ret_valid,
  output logic [NUM_MEMBERS-1:0]                rpl_ret_ready,
  input  logic [NUM_MEMBERS-1:0]                rpl_ret_nak,
  input  logic [NUM_MEMBERS-1:0][2:0]           rpl_ret_member,
  input  logic [NUM_MEMBERS-1:0][SLOT_W-1:0]    rpl_ret_oslot,
  output logic [NUM_MEMBERS-1:0]                rpl_done_valid,
  output logic [NUM_MEMBERS-1:0]                rpl_done_nak,
  output logic [NUM_MEMBERS-1:0][SLOT_W-1:0]    rpl_done_oslot,
  input  logic [NUM_MEMBERS-1:0]                member_busok,
  input  logic [NUM_MEMBERS-1:0]                member_up,
  output logic [NUM_MEMBERS-1:0]                bus_valid,
  output logic [WORD_W-1:0]                     bus_data,
  output logic                                  bus_sop,
  output logic                                  bus_eop,
  output logic [BYTES_W-1:0]                    bus_bytes,
  output logic [2:0]                            bus_origin,
  output logic [SLOT_W-1:0]                     bus_oslot,
  input  logic [NUM_MEMBERS-1:0]                bus_credit,
  input  logic [NUM_MEMBERS-1:0]                bounce_valid,
  input  logic [NUM_MEMBERS-1:0][2:0]           bounce_origin,
  input  logic [NUM_MEMBERS-1:0][SLOT_W-1:0]    bounce_oslot,
  output logic [NUM_MEMBERS-1:0]                bounce_credit
);

  localparam int MEMBERS = NUM_MEMBERS;
  localparam int WORD_ITEM_W = WORD_W + 2 + BYTES_W + SLOT_W;
  localparam int RET_ITEM_W = 1 + 3 + SLOT_W;

  // Match the entries of the bus queue in every egress slice.
  localparam int CREDITS = 4;

  // queue failover words
  logic [MEMBERS-1:0]                  head_valid;
  logic [MEMBERS-1:0][WORD_ITEM_W-1:0] head_item;
  logic [MEMBERS-1:0]                  head_pop;

  for (genvar m = 0; m < MEMBERS; m++) begin : g_source
    spine_queue #(
      .WIDTH(WORD_ITEM_W),
      .DEPTH(2)
    ) u_words (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(rpl_valid[m]),
      .in_data({rpl_data[m], rpl_sop[m], rpl_eop[m], rpl_bytes[m], rpl_oslot[m]}),
      .in_ready(rpl_ready[m]),
      .out_valid(head_valid[m]),
      .out_data(head_item[m]),
      .out_pop(head_pop[m])
    );
  end

  // register status and credits
  logic [MEMBERS-1:0]      busok_q;
  logic [MEMBERS-1:0]      up_q;
  logic [MEMBERS-1:0]      credit_back_q;
  logic [MEMBERS-1:0][2:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busok_q <= '0;
      up_q <= '0;
      credit_back_q <= '0;
    end else begin
      busok_q <= member_busok;
      up_q <= member_up;
      credit_back_q <= bus_credit;
    end
  end

  // arbitrate frame by frame
  logic                     active_q;
  logic [2:0]               source_q;
  logic [2:0]               target_q;
  logic [2:0]               source_turn_q;
  logic [2:0]               target_turn_q;
  logic [WORD_ITEM_W-1:0]   item;
  logic [WORD_W-1:0]        item_data;
  logic                     item_sop;
  logic                     item_eop;
  logic [BYTES_W-1:0]       item_bytes;
  logic [SLOT_W-1:0]        item_oslot;
  logic                     send;
  logic                     choose;
  logic                     source_found;
  logic                     target_found;
  logic [2:0]               source_pick;
  logic [2:0]               target_pick;

  assign item = head_item[source_q];
  assign {item_data, item_sop, item_eop, item_bytes, item_oslot} = item;
  assign send = active_q && head_valid[source_q] && (credit_q[target_q] != '0);

  always_comb begin
    source_found = 1'b0;
    source_pick = '0;
    target_found = 1'b0;
    target_pick = '0;
    for (int i = 0; i < MEMBERS; i++) begin
      logic [2:0] source;
      logic [2:0] target;

      source = source_turn_q + 3'(i);
      target = target_turn_q + 3'(i);
      if (!source_found && head_valid[source]) begin
        source_found = 1'b1;
        source_pick = source;
      end
      if (!target_found && busok_q[target] && up_q[target]) begin
        target_found = 1'b1;
        target_pick = target;
      end
    end
  end

  assign choose = !active_q && source_found && target_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      source_q <= '0;
      target_q <= '0;
      source_turn_q <= '0;
      target_turn_q <= '0;
    end else begin
      if (choose) begin
        active_q <= 1'b1;
        source_q <= source_pick;
        target_q <= target_pick;
        source_turn_q <= source_pick + 1'b1;
        target_turn_q <= target_pick + 1'b1;
      end else if (send && item_eop) begin
        active_q <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      head_pop[m] = send && (source_q == 3'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= {MEMBERS{3'(CREDITS)}};
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        logic used;

        used = send && (target_q == 3'(m));
        credit_q[m] <= credit_q[m] - (used ? 3'd1 : 3'd0) + (credit_back_q[m] ? 3'd1 : 3'd0);
      end
    end
  end

  // drive the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        bus_valid[m] <= send && (target_q == 3'(m));
      end
    end
  end

  logic bus_gclk;

  clock_gate u_bus_cg (
    .clk(clk),
    .en(send),
    .test_en(scan_en),
    .gclk(bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    bus_data <= item_data;
    bus_sop <= item_sop;
    bus_eop <= item_eop;
    bus_bytes <= item_bytes;
    bus_origin <= source_q;
    bus_oslot <= item_oslot;
  end

  // queue outcomes
  logic [MEMBERS-1:0]                 ret_valid;
  logic [MEMBERS-1:0][RET_ITEM_W-1:0] ret_item;
  logic [MEMBERS-1:0]                 ret_pop;

  for (genvar m = 0; m < MEMBERS; m++) begin : g_return
    spine_queue #(
      .WIDTH(RET_ITEM_W),
      .DEPTH(2)
    ) u_outcomes (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(rpl_ret_valid[m]),
      .in_data({rpl_ret_nak[m], rpl_ret_member[m], rpl_ret_oslot[m]}),
      .in_ready(rpl_ret_ready[m]),
      .out_valid(ret_valid[m]),
      .out_data(ret_item[m]),
      .out_pop(ret_pop[m])
    );
  end

  // hold returned frames
  logic [MEMBERS-1:0]              bounce_q;
  logic [MEMBERS-1:0][2:0]         bounce_origin_q;
  logic [MEMBERS-1:0][SLOT_W-1:0]  bounce_oslot_q;
  logic [MEMBERS-1:0]              bounce_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bounce_q <= '0;
      bounce_credit <= '0;
    end else begin
      bounce_q <= (bounce_q & ~bounce_pop) | bounce_valid;
      bounce_credit <= bounce_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMBERS; m++) begin
      if (bounce_valid[m]) begin
        bounce_origin_q[m] <= bounce_origin[m];
        bounce_oslot_q[m] <= bounce_oslot[m];
      end
    end
  end

  // Pick one outcome per origin member in each cycle, in an order that rotates every cycle.
  localparam int REQUESTERS = 2 * MEMBERS;

  logic [3:0] outcome_turn_q;
  logic [MEMBERS-1:0]             done_valid;
  logic [MEMBERS-1:0]             done_nak;
  logic [MEMBERS-1:0][SLOT_W-1:0] done_oslot;

  always_comb begin
    ret_pop = '0;
    bounce_pop = '0;
    for (int o = 0; o < MEMBERS; o++) begin
      done_valid[o] = 1'b0;
      done_nak[o] = 1'b0;
      done_oslot[o] = '0;
      for (int i = 0; i < REQUESTERS; i++) begin
        logic [3:0] r;
        logic [2:0] m;
        logic is_bounce;
        logic request;

        r = outcome_turn_q + 4'(i);
        m = r[2:0];
        is_bounce = r[3];
        if (is_bounce) begin
          request = bounce_q[m] && bounce_origin_q[m] == 3'(o);
        end else begin
          request = ret_valid[m] && ret_item[m][SLOT_W +: 3] == 3'(o);
        end
        if (request && !done_valid[o]) begin
          done_valid[o] = 1'b1;
          if (is_bounce) begin
            done_nak[o] = 1'b1;
            done_oslot[o] = bounce_oslot_q[m];
            bounce_pop[m] = 1'b1;
          end else begin
            done_nak[o] = ret_item[m][RET_ITEM_W-1];
            done_oslot[o] = ret_item[m][SLOT_W-1:0];
            ret_pop[m] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_turn_q <= '0;
      rpl_done_valid <= '0;
    end else begin
      outcome_turn_q <= outcome_turn_q + 1'b1;
      rpl_done_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    rpl_done_nak <= done_nak;
    rpl_done_oslot <= done_oslot;
  end

endmodule
