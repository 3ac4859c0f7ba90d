// LLR member partition

module llr_member
  import llr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // scan
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  // member receive lane
  input  logic                        mrx_valid,
  output logic                        mrx_ready,
  input  logic [WORD_W-1:0]           mrx_data,
  input  logic                        mrx_sop,
  input  logic                        mrx_eop,
  input  logic [BYTES_W-1:0]          mrx_bytes,
  input  logic                        mrx_link_up,

  // member transmit lane
  output logic                        mtx_valid,
  input  logic                        mtx_ready,
  output logic [WORD_W-1:0]           mtx_data,
  output logic                        mtx_sop,
  output logic                        mtx_eop,
  output logic [BYTES_W-1:0]          mtx_bytes,

  // frames to send
  input  logic                        etx_valid,
  output logic                        etx_ready,
  input  logic [WORD_W-1:0]           etx_data,
  input  logic                        etx_sop,
  input  logic                        etx_eop,
  input  logic [BYTES_W-1:0]          etx_bytes,
  input  logic                        etx_bus,
  input  logic [2:0]                  etx_origin,
  input  logic [SLOT_W-1:0]           etx_oslot,
  input  logic                        etx_claim,
  output logic                        etx_room,
  output logic                        etx_busok,
  input  logic [VSEQ_W*SYNC_SLOTS-1:0] etx_snext,

  // release interface
  input  logic [VSEQ_W*NUM_VC-1:0]    rls_next,
  input  logic                        rls_gnt_valid,
  input  logic [VC_W-1:0]             rls_gnt_vc,
  input  logic [VSEQ_W-1:0]           rls_gnt_vseq,
  input  logic                        rls_hold,
  input  logic                        rls_resync,
  input  logic                        rls_phase,
  output logic [MASK_W*NUM_VC-1:0]    rls_mask,
  output logic [2*LEN_W*NUM_VC-1:0]   rls_len,
  output logic                        rls_sync_valid,
  output logic                        rls_sync_r,
  output logic [VSEQ_W*SYNC_SLOTS-1:0] rls_sync_next,
  output logic                        rls_up,
  output logic                        rls_live,

  // released frames
  output logic                        rdat_valid,
  output logic [WORD_W-1:0]           rdat_data,
  output logic                        rdat_sop,
  output logic                        rdat_eop,
  output logic [BYTES_W-1:0]          rdat_bytes,

  // replay bus
  output logic                        rpl_valid,
  input  logic                        rpl_ready,
  output logic [WORD_W-1:0]           rpl_data,
  output logic                        rpl_sop,
  output logic                        rpl_eop,
  output logic [BYTES_W-1:0]          rpl_bytes,
  output logic [SLOT_W-1:0]           rpl_oslot,
  output logic                        rpl_ret_valid,
  input  logic                        rpl_ret_ready,
  output logic                        rpl_ret_nak,
  output logic [2:0]                  rpl_ret_member,
  output logic [SLOT_W-1:0]           rpl_ret_oslot,
  input  logic                        rpl_done_valid,
  input  logic                        rpl_done_nak,
  input  logic [SLOT_W-1:0]           rpl_done_oslot,
  output logic                        rpl_free_valid,
  output logic [VC_W-1:0]             rpl_free_vc,
  output logic [1:0]                  rpl_free_quarter,
  output logic                        rpl_down,
  input  logic                        rpl_peers_up,

  // register bus
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [3:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  input  logic                        reg_retire,
  input  logic                        reg_bist_start,
  output logic                        reg_bist_done,
  output logic [6:0]                  reg_bist_fail
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // link state
  logic [1:0]              link_state;
  logic                    rx_restart;
  logic                    link_up;

  // receiver status
  logic [MSEQ_W-1:0]       rx_ack_mseq;
  logic                    rx_loss;
  logic                    rx_loss_all;
  logic [VC_W-1:0]         rx_loss_vc;
  logic [MSEQ_W-1:0]       rx_loss_from;
  logic                    rx_loss_new;
  logic                    rx_msg_valid;
  logic [1:0]              rx_msg_type;
  logic [MSEQ_W-1:0]       rx_msg_mseq;
  logic [VC_W-1:0]         rx_msg_vc;
  logic                    rx_sync_valid;
  logic                    rx_sync_r;
  logic                    rx_sync_seen;
  logic                    rx_sync_seen_now;
  logic [VSEQ_W*SYNC_SLOTS-1:0] rx_sync_next;

  // bank write stream
  logic                    bank_wr_valid;
  logic                    bank_wr_sop;
  logic                    bank_wr_eop;
  logic [WORD_W-1:0]       bank_wr_data;
  logic [BYTES_W-1:0]      bank_wr_bytes;
  logic [NUM_VC-1:0]       bank_wr_hot;
  logic [NUM_VC-1:0]       bank_wr_hot_n;
  logic [VSEQ_W-1:0]       bank_wr_vseq_n;
  logic [VSEQ_W-1:0]       bank_wr_head_vseq;
  logic                    bank_wr_commit;
  logic                    bank_wr_duplicate;
  logic                    bank_wr_no_room;

  // transmit message choice
  logic [1:0]              msg_type;
  logic [MSEQ_W-1:0]       msg_mseq;
  logic [VC_W-1:0]         msg_vc;
  logic                    ctrl_due;
  logic                    sync_due;
  logic                    sync_r;
  logic                    sync_seen;
  logic                    msg_taken;
  logic                    sync_taken;
  logic [MSEQ_W-1:0]       tx_next_mseq;

  // retry control
  logic                    ring_empty;
  logic                    ring_resync;
  logic [MSEQ_W-1:0]       ack_mseq;
  logic                    mseq_room;
  logic                    span_room;
  logic                    replay_room;
  logic                    read_room;
  logic                    all_acked;
  logic                    replay_valid;
  logic                    replay_all;
  logic [VC_W-1:0]         replay_vc;
  logic [MSEQ_W-1:0]       replay_from;

  // ring write and read
  logic                    ring_wr_valid;
  logic [WORD_W-1:0]       ring_wr_data;
  logic                    ring_wr_sop;
  logic                    ring_wr_eop;
  logic [BYTES_W-1:0]      ring_wr_bytes;
  logic                    ring_wr_sent;
  logic [MSEQ_W-1:0]       ring_wr_mseq;
  logic                    etx_bus_taken;
  logic                    mark_due;
  logic                    lead_due;
  logic                    lead_all;
  logic [VC_W-1:0]         lead_vc;
  logic                    lane_idle;
  logic                    ring_rd_valid;
  logic                    ring_rd_ready;
  logic [WORD_W-1:0]       ring_rd_data;
  logic                    ring_rd_eop;
  logic [BYTES_W-1:0]      ring_rd_bytes;
  logic                    ring_rd_mark;
  logic [SLOT_W-1:0]       ring_rd_slot;
  logic                    stamp_valid;
  logic [SLOT_W-1:0]       stamp_slot;
  logic [MSEQ_W-1:0]       stamp_mseq;
  logic                    bus_valid;
  logic [2:0]              bus_origin;
  logic [SLOT_W-1:0]       bus_oslot;
  logic [VC_W-1:0]         bus_vc;
  logic [MSEQ_W-1:0]       bus_mseq;

  // counters and status
  logic                    cnt_rx_frames;
  logic                    cnt_rx_fcs_err;
  logic                    cnt_rx_tag_err;
  logic                    cnt_rx_no_room;
  logic                    cnt_rx_len_err;
  logic                    cnt_rx_dup;
  logic                    cnt_tx_frames;
  logic                    cnt_tx_replays;
  logic                    cnt_nak_sent;
  logic                    cnt_nak_rcvd;
  logic                    cnt_timeouts;
  logic [1:0]              st_link_state;
  logic                    st_gave_up;
  logic                    st_failover;
  logic [15:0]             cfg_timeout;
  logic [3:0]              cfg_giveup;

  // memory test buses
  logic                    bist_active;
  logic                    rb_bist_sel;
  logic                    rb_bist_ram_ce;
  logic                    rb_bist_ram_we;
  logic [7:0]              rb_bist_ram_addr;
  logic [127:0]            rb_bist_ram_wdata;
  logic [383:0]            rb_bist_ram_rdata;
  logic                    sb_bist_sel;
  logic                    sb_bist_ram_ce;
  logic                    sb_bist_ram_we;
  logic [7:0]              sb_bist_ram_addr;
  logic [127:0]            sb_bist_ram_wdata;
  logic [383:0]            sb_bist_ram_rdata;
  logic                    sb_bist_rf_we;
  logic [5:0]              sb_bist_rf_waddr;
  logic [63:0]             sb_bist_rf_wdata;
  logic                    sb_bist_rf_re;
  logic [5:0]              sb_bist_rf_raddr;
  logic [63:0]             sb_bist_rf_rdata;

  // Take the reset pipeline's last stage here, one copy for each unit, so that the port's input
  // delay is spent on one register and each unit's reset tree gets a whole cycle.
  logic [6:0] unit_rst_n;

  for (genvar u = 0; u < 7; u++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_n[u] <= rst_n;
    end
  end

  // receive lane
  rx_lane u_rx (
    .clk            (clk),
    .rst_n          (unit_rst_n[0]),
    .scan_en        (scan_en),
    .bist_active    (bist_active),
    .mrx_valid      (mrx_valid),
    .mrx_ready      (mrx_ready),
    .mrx_data       (mrx_data),
    .mrx_sop        (mrx_sop),
    .mrx_eop        (mrx_eop),
    .mrx_bytes      (mrx_bytes),
    .mrx_link_up    (mrx_link_up),
    .link_up        (link_up),
    .link_state     (link_state),
    .rx_restart     (rx_restart),
    .rx_ack_mseq    (rx_ack_mseq),
    .rx_loss        (rx_loss),
    .rx_loss_all    (rx_loss_all),
    .rx_loss_vc     (rx_loss_vc),
    .rx_loss_from   (rx_loss_from),
    .rx_loss_new    (rx_loss_new),
    .rx_msg_valid   (rx_msg_valid),
    .rx_msg_type    (rx_msg_type),
    .rx_msg_mseq    (rx_msg_mseq),
    .rx_msg_vc      (rx_msg_vc),
    .rx_sync_valid  (rx_sync_valid),
    .rx_sync_r      (rx_sync_r),
    .rx_sync_seen   (rx_sync_seen),
    .rx_sync_seen_now (rx_sync_seen_now),
    .rx_sync_next   (rx_sync_next),
    .rls_sync_valid (rls_sync_valid),
    .rls_sync_r     (rls_sync_r),
    .rls_sync_next  (rls_sync_next),
    .cnt_rx_frames  (cnt_rx_frames),
    .cnt_rx_fcs_err (cnt_rx_fcs_err),
    .cnt_rx_tag_err (cnt_rx_tag_err),
    .cnt_rx_no_room (cnt_rx_no_room),
    .cnt_rx_len_err (cnt_rx_len_err),
    .cnt_rx_dup     (cnt_rx_dup),
    .wr_valid       (bank_wr_valid),
    .wr_sop         (bank_wr_sop),
    .wr_eop         (bank_wr_eop),
    .wr_data        (bank_wr_data),
    .wr_bytes       (bank_wr_bytes),
    .wr_hot         (bank_wr_hot),
    .wr_hot_n       (bank_wr_hot_n),
    .wr_vseq_n      (bank_wr_vseq_n),
    .wr_head_vseq   (bank_wr_head_vseq),
    .wr_commit      (bank_wr_commit),
    .wr_duplicate   (bank_wr_duplicate),
    .wr_no_room     (bank_wr_no_room)
  );

  // resequence bank
  reseq_bank u_bank (
    .clk            (clk),
    .rst_n          (unit_rst_n[1]),
    .scan_en        (scan_en),
    .bist_active    (bist_active),
    .wr_valid       (bank_wr_valid),
    .wr_sop         (bank_wr_sop),
    .wr_eop         (bank_wr_eop),
    .wr_data        (bank_wr_data),
    .wr_bytes       (bank_wr_bytes),
    .wr_hot         (bank_wr_hot),
    .wr_hot_n       (bank_wr_hot_n),
    .wr_vseq_n      (bank_wr_vseq_n),
    .wr_head_vseq   (bank_wr_head_vseq),
    .wr_commit      (bank_wr_commit),
    .wr_duplicate   (bank_wr_duplicate),
    .wr_no_room     (bank_wr_no_room),
    .rls_next       (rls_next),
    .rls_gnt_valid  (rls_gnt_valid),
    .rls_gnt_vc     (rls_gnt_vc),
    .rls_gnt_vseq   (rls_gnt_vseq),
    .rls_hold       (rls_hold),
    .rls_resync     (rls_resync),
    .rls_mask       (rls_mask),
    .rls_len        (rls_len),
    .rdat_valid     (rdat_valid),
    .rdat_data      (rdat_data),
    .rdat_sop       (rdat_sop),
    .rdat_eop       (rdat_eop),
    .rdat_bytes     (rdat_bytes),
    .bist_sel       (sb_bist_sel),
    .bist_ram_ce    (sb_bist_ram_ce),
    .bist_ram_we    (sb_bist_ram_we),
    .bist_ram_addr  (sb_bist_ram_addr),
    .bist_ram_wdata (sb_bist_ram_wdata),
    .bist_ram_rdata (sb_bist_ram_rdata),
    .bist_rf_we     (sb_bist_rf_we),
    .bist_rf_waddr  (sb_bist_rf_waddr),
    .bist_rf_wdata  (sb_bist_rf_wdata),
    .bist_rf_re     (sb_bist_rf_re),
    .bist_rf_raddr  (sb_bist_rf_raddr),
    .bist_rf_rdata  (sb_bist_rf_rdata)
  );

  // link state, ACK and NAK
  ack_nak u_ack (
    .clk           (clk),
    .rst_n         (unit_rst_n[2]),
    .scan_en       (scan_en),
    .bist_active   (bist_active),
    .link_up       (link_up),
    .reg_retire    (reg_retire),
    .rls_resync    (rls_resync),
    .rls_phase     (rls_phase),
    .rpl_peers_up  (rpl_peers_up),
    .cfg_timeout   (cfg_timeout),
    .cfg_giveup    (cfg_giveup),
    .rx_ack_mseq   (rx_ack_mseq),
    .rx_loss       (rx_loss),
    .rx_loss_all   (rx_loss_all),
    .rx_loss_vc    (rx_loss_vc),
    .rx_loss_from  (rx_loss_from),
    .rx_loss_new   (rx_loss_new),
    .rx_msg_valid  (rx_msg_valid),
    .rx_msg_type   (rx_msg_type),
    .rx_msg_mseq   (rx_msg_mseq),
    .rx_msg_vc     (rx_msg_vc),
    .rx_sync_valid (rx_sync_valid),
    .rx_sync_seen  (rx_sync_seen),
    .rx_sync_seen_now (rx_sync_seen_now),
    .link_state    (link_state),
    .rx_restart    (rx_restart),
    .msg_type      (msg_type),
    .msg_mseq      (msg_mseq),
    .msg_vc        (msg_vc),
    .ctrl_due      (ctrl_due),
    .sync_due      (sync_due),
    .sync_r        (sync_r),
    .sync_seen     (sync_seen),
    .msg_taken     (msg_taken),
    .sync_taken    (sync_taken),
    .tx_next_mseq  (tx_next_mseq),
    .ring_empty    (ring_empty),
    .resync        (ring_resync),
    .ack_mseq      (ack_mseq),
    .mseq_room     (mseq_room),
    .span_room     (span_room),
    .replay_room   (replay_room),
    .read_room     (read_room),
    .all_acked     (all_acked),
    .replay_valid  (replay_valid),
    .replay_all    (replay_all),
    .replay_vc     (replay_vc),
    .replay_from   (replay_from),
    .st_link_state (st_link_state),
    .st_gave_up    (st_gave_up),
    .st_failover   (st_failover),
    .cnt_nak_sent  (cnt_nak_sent),
    .cnt_nak_rcvd  (cnt_nak_rcvd),
    .cnt_timeouts  (cnt_timeouts),
    .rls_up        (rls_up),
    .rls_live      (rls_live),
    .rpl_down      (rpl_down)
  );

  // transmit lane
  tx_lane u_tx (
    .clk            (clk),
    .rst_n          (unit_rst_n[3]),
    .scan_en        (scan_en),
    .bist_active    (bist_active),
    .etx_valid      (etx_valid),
    .etx_ready      (etx_ready),
    .etx_data       (etx_data),
    .etx_sop        (etx_sop),
    .etx_eop        (etx_eop),
    .etx_bytes      (etx_bytes),
    .etx_bus        (etx_bus),
    .etx_origin     (etx_origin),
    .etx_oslot      (etx_oslot),
    .etx_snext      (etx_snext),
    .mtx_valid      (mtx_valid),
    .mtx_ready      (mtx_ready),
    .mtx_data       (mtx_data),
    .mtx_sop        (mtx_sop),
    .mtx_eop        (mtx_eop),
    .mtx_bytes      (mtx_bytes),
    .link_state     (link_state),
    .msg_type       (msg_type),
    .msg_mseq       (msg_mseq),
    .msg_vc         (msg_vc),
    .ctrl_due       (ctrl_due),
    .sync_due       (sync_due),
    .sync_r         (sync_r),
    .sync_seen      (sync_seen),
    .msg_taken      (msg_taken),
    .sync_taken     (sync_taken),
    .tx_next_mseq   (tx_next_mseq),
    .mark_due       (mark_due),
    .lead_due       (lead_due),
    .lead_all       (lead_all),
    .lead_vc        (lead_vc),
    .span_room      (span_room),
    .replay_room    (replay_room),
    .all_acked      (all_acked),
    .lane_idle      (lane_idle),
    .rd_valid       (ring_rd_valid),
    .rd_ready       (ring_rd_ready),
    .rd_data        (ring_rd_data),
    .rd_eop         (ring_rd_eop),
    .rd_bytes       (ring_rd_bytes),
    .rd_mark        (ring_rd_mark),
    .rd_slot        (ring_rd_slot),
    .stamp_valid    (stamp_valid),
    .stamp_slot     (stamp_slot),
    .stamp_mseq     (stamp_mseq),
    .wr_valid       (ring_wr_valid),
    .wr_data        (ring_wr_data),
    .wr_sop         (ring_wr_sop),
    .wr_eop         (ring_wr_eop),
    .wr_bytes       (ring_wr_bytes),
    .wr_sent        (ring_wr_sent),
    .wr_mseq        (ring_wr_mseq),
    .etx_bus_taken  (etx_bus_taken),
    .bus_valid      (bus_valid),
    .bus_origin     (bus_origin),
    .bus_oslot      (bus_oslot),
    .bus_vc         (bus_vc),
    .bus_mseq       (bus_mseq),
    .cnt_tx_frames  (cnt_tx_frames),
    .cnt_tx_replays (cnt_tx_replays)
  );

  // retry buffer
  retry_buffer u_retry (
    .clk              (clk),
    .rst_n            (unit_rst_n[4]),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .link_state       (link_state),
    .resync           (ring_resync),
    .ack_mseq         (ack_mseq),
    .mseq_room        (mseq_room),
    .replay_room      (replay_room),
    .read_room        (read_room),
    .replay_valid     (replay_valid),
    .replay_all       (replay_all),
    .replay_vc        (replay_vc),
    .replay_from      (replay_from),
    .ring_empty       (ring_empty),
    .etx_room         (etx_room),
    .etx_busok        (etx_busok),
    .etx_claim        (etx_claim),
    .etx_bus_taken    (etx_bus_taken),
    .wr_valid         (ring_wr_valid),
    .wr_data          (ring_wr_data),
    .wr_sop           (ring_wr_sop),
    .wr_eop           (ring_wr_eop),
    .wr_bytes         (ring_wr_bytes),
    .wr_sent          (ring_wr_sent),
    .wr_mseq          (ring_wr_mseq),
    .mark_due         (mark_due),
    .lead_due         (lead_due),
    .lead_all         (lead_all),
    .lead_vc          (lead_vc),
    .lane_idle        (lane_idle),
    .rd_valid         (ring_rd_valid),
    .rd_ready         (ring_rd_ready),
    .rd_data          (ring_rd_data),
    .rd_eop           (ring_rd_eop),
    .rd_bytes         (ring_rd_bytes),
    .rd_mark          (ring_rd_mark),
    .rd_slot          (ring_rd_slot),
    .stamp_valid      (stamp_valid),
    .stamp_slot       (stamp_slot),
    .stamp_mseq       (stamp_mseq),
    .bus_valid        (bus_valid),
    .bus_origin       (bus_origin),
    .bus_oslot        (bus_oslot),
    .bus_vc           (bus_vc),
    .bus_mseq         (bus_mseq),
    .rpl_valid        (rpl_valid),
    .rpl_ready        (rpl_ready),
    .rpl_data         (rpl_data),
    .rpl_sop          (rpl_sop),
    .rpl_eop          (rpl_eop),
    .rpl_bytes        (rpl_bytes),
    .rpl_oslot        (rpl_oslot),
    .rpl_ret_valid    (rpl_ret_valid),
    .rpl_ret_ready    (rpl_ret_ready),
    .rpl_ret_nak      (rpl_ret_nak),
    .rpl_ret_member   (rpl_ret_member),
    .rpl_ret_oslot    (rpl_ret_oslot),
    .rpl_done_valid   (rpl_done_valid),
    .rpl_done_nak     (rpl_done_nak),
    .rpl_done_oslot   (rpl_done_oslot),
    .rpl_free_valid   (rpl_free_valid),
    .rpl_free_vc      (rpl_free_vc),
    .rpl_free_quarter (rpl_free_quarter),
    .bist_sel         (rb_bist_sel),
    .bist_ram_ce      (rb_bist_ram_ce),
    .bist_ram_we      (rb_bist_ram_we),
    .bist_ram_addr    (rb_bist_ram_addr),
    .bist_ram_wdata   (rb_bist_ram_wdata),
    .bist_ram_rdata   (rb_bist_ram_rdata)
  );

  // memory test
  mem_bist u_bist (
    .clk               (clk),
    .rst_n             (unit_rst_n[5]),
    .start             (reg_bist_start),
    .active            (bist_active),
    .done              (reg_bist_done),
    .fail              (reg_bist_fail),
    .rb_bist_sel       (rb_bist_sel),
    .rb_bist_ram_ce    (rb_bist_ram_ce),
    .rb_bist_ram_we    (rb_bist_ram_we),
    .rb_bist_ram_addr  (rb_bist_ram_addr),
    .rb_bist_ram_wdata (rb_bist_ram_wdata),
    .rb_bist_ram_rdata (rb_bist_ram_rdata),
    .sb_bist_sel       (sb_bist_sel),
    .sb_bist_ram_ce    (sb_bist_ram_ce),
    .sb_bist_ram_we    (sb_bist_ram_we),
    .sb_bist_ram_addr  (sb_bist_ram_addr),
    .sb_bist_ram_wdata (sb_bist_ram_wdata),
    .sb_bist_ram_rdata (sb_bist_ram_rdata),
    .sb_bist_rf_we     (sb_bist_rf_we),
    .sb_bist_rf_waddr  (sb_bist_rf_waddr),
    .sb_bist_rf_wdata  (sb_bist_rf_wdata),
    .sb_bist_rf_re     (sb_bist_rf_re),
    .sb_bist_rf_raddr  (sb_bist_rf_raddr),
    .sb_bist_rf_rdata  (sb_bist_rf_rdata)
  );

  // registers
  member_regs u_regs (
    .clk            (clk),
    .rst_n          (unit_rst_n[6]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cnt_rx_frames  (cnt_rx_frames),
    .cnt_rx_fcs_err (cnt_rx_fcs_err),
    .cnt_rx_tag_err (cnt_rx_tag_err),
    .cnt_rx_no_room (cnt_rx_no_room),
    .cnt_rx_len_err (cnt_rx_len_err),
    .cnt_rx_dup     (cnt_rx_dup),
    .cnt_tx_frames  (cnt_tx_frames),
    .cnt_tx_replays (cnt_tx_replays),
    .cnt_nak_sent   (cnt_nak_sent),
    .cnt_nak_rcvd   (cnt_nak_rcvd),
    .cnt_timeouts   (cnt_timeouts),
    .st_link_state  (st_link_state),
    .st_gave_up     (st_gave_up),
    .st_failover    (st_failover),
    .rx_loss        (rx_loss),
    .link_up        (link_up),
    .cfg_timeout    (cfg_timeout),
    .cfg_giveup     (cfg_giveup)
  );

endmodule
