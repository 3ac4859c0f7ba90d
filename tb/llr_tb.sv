// LLR port testbench

module llr_tb;

  import llr_tb_pkg::*;
  import llr_peer_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [31:0] ID_VALUE = 32'h4C4C5201;
  localparam int REG_ID = 'h000;
  localparam int REG_PORT_STATUS = 'h004;
  localparam int REG_RETIRE = 'h008;
  localparam int REG_BIST_CTRL = 'h00C;
  localparam int REG_BIST_FAIL0 = 'h010;
  localparam int REG_BIST_FAIL1 = 'h014;
  localparam int REG_STAMP_STOP = 'h018;
  localparam int REG_TX_VSEQ = 'h020;
  localparam int REG_RX_VSEQ = 'h040;
  localparam int MEMBER_STATE = 'h00;
  localparam int MEMBER_CONFIG = 'h04;
  localparam int MEMBER_RX_FRAMES = 'h08;
  localparam int MEMBER_RX_FCS_ERR = 'h0C;
  localparam int MEMBER_RX_TAG_ERR = 'h10;
  localparam int MEMBER_RX_NO_ROOM = 'h14;
  localparam int MEMBER_RX_LEN_ERR = 'h18;
  localparam int MEMBER_RX_DUP = 'h1C;
  localparam int MEMBER_TX_FRAMES = 'h20;
  localparam int MEMBER_TX_REPLAYS = 'h24;
  localparam int MEMBER_NAK_SENT = 'h28;
  localparam int MEMBER_NAK_RCVD = 'h2C;
  localparam int MEMBER_TIMEOUTS = 'h30;
  localparam int LINK_DELAY = 20;
  localparam int OWN_REFUSE_DRAW = 171;

  // clocks, resets and lanes
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic [7:0] link_up = '0;
  logic [7:0] mrx_valid;
  logic [7:0] mrx_ready;
  logic [7:0][191:0] mrx_data;
  logic [7:0] mrx_sop;
  logic [7:0] mrx_eop;
  logic [7:0][4:0] mrx_bytes;
  logic [7:0] mtx_valid;
  logic [7:0] mtx_ready;
  logic [7:0][191:0] mtx_data;
  logic [7:0] mtx_sop;
  logic [7:0] mtx_eop;
  logic [7:0][4:0] mtx_bytes;
  logic [7:0] swe_valid;
  logic [7:0] swe_ready;
  logic [7:0][191:0] swe_data;
  logic [7:0] swe_sop;
  logic [7:0] swe_eop;
  logic [7:0][4:0] swe_bytes;
  logic [7:0] swi_valid;
  logic [7:0] swi_ready;
  logic [7:0][191:0] swi_data;
  logic [7:0] swi_sop;
  logic [7:0] swi_eop;
  logic [7:0][4:0] swi_bytes;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  real period_ns = 0.96;
  string test = "workload";
  int seed = 1;
  longint max_cycles = 12000;
  bit finished = 0;
  int traced = 0;
  peer_core far;
  bit quiet_check = 0;
  bit bist_running = 0;
  random_source test_random = new("test");
  bit keep_going = 0;
  length_mode_t mixed_lengths = LEN_MIX;
  bit [7:0] late_mask = 8'h20;
  int late_cycles = 5;
  int start_rate = 1000;
  int frame_budget = -1;

  llr_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .mrx0_valid(mrx_valid[0]),
    .mrx0_ready(mrx_ready[0]),
    .mrx0_data(mrx_data[0]),
    .mrx0_sop(mrx_sop[0]),
    .mrx0_eop(mrx_eop[0]),
    .mrx0_bytes(mrx_bytes[0]),
    .mrx0_link_up(link_up[0]),
    .mrx1_valid(mrx_valid[1]),
    .mrx1_ready(mrx_ready[1]),
    .mrx1_data(mrx_data[1]),
    .mrx1_sop(mrx_sop[1]),
    .mrx1_eop(mrx_eop[1]),
    .mrx1_bytes(mrx_bytes[1]),
    .mrx1_link_up(link_up[1]),
    .mrx2_valid(mrx_valid[2]),
    .mrx2_ready(mrx_ready[2]),
    .mrx2_data(mrx_data[2]),
    .mrx2_sop(mrx_sop[2]),
    .mrx2_eop(mrx_eop[2]),
    .mrx2_bytes(mrx_bytes[2]),
    .mrx2_link_up(link_up[2]),
    .mrx3_valid(mrx_valid[3]),
    .mrx3_ready(mrx_ready[3]),
    .mrx3_data(mrx_data[3]),
    .mrx3_sop(mrx_sop[3]),
    .mrx3_eop(mrx_eop[3]),
    .mrx3_bytes(mrx_bytes[3]),
    .mrx3_link_up(link_up[3]),
    .mrx4_valid(mrx_valid[4]),
    .mrx4_ready(mrx_ready[4]),
    .mrx4_data(mrx_data[4]),
    .mrx4_sop(mrx_sop[4]),
    .mrx4_eop(mrx_eop[4]),
    .mrx4_bytes(mrx_bytes[4]),
    .mrx4_link_up(link_up[4]),
    .mrx5_valid(mrx_valid[5]),
    .mrx5_ready(mrx_ready[5]),
    .mrx5_data(mrx_data[5]),
    .mrx5_sop(mrx_sop[5]),
    .mrx5_eop(mrx_eop[5]),
    .mrx5_bytes(mrx_bytes[5]),
    .mrx5_link_up(link_up[5]),
    .mrx6_valid(mrx_valid[6]),
    .mrx6_ready(mrx_ready[6]),
    .mrx6_data(mrx_data[6]),
    .mrx6_sop(mrx_sop[6]),
    .mrx6_eop(mrx_eop[6]),
    .mrx6_bytes(mrx_bytes[6]),
    .mrx6_link_up(link_up[6]),
    .mrx7_valid(mrx_valid[7]),
    .mrx7_ready(mrx_ready[7]),
    .mrx7_data(mrx_data[7]),
    .mrx7_sop(mrx_sop[7]),
    .mrx7_eop(mrx_eop[7]),
    .mrx7_bytes(mrx_bytes[7]),
    .mrx7_link_up(link_up[7]),
    .mtx0_valid(mtx_valid[0]),
    .mtx0_ready(mtx_ready[0]),
    .mtx0_data(mtx_data[0]),
    .mtx0_sop(mtx_sop[0]),
    .mtx0_eop(mtx_eop[0]),
    .mtx0_bytes(mtx_bytes[0]),
    .mtx1_valid(mtx_valid[1]),
    .mtx1_ready(mtx_ready[1]),
    .mtx1_data(mtx_data[1]),
    .mtx1_sop(mtx_sop[1]),
    .mtx1_eop(mtx_eop[1]),
    .mtx1_bytes(mtx_bytes[1]),
    .mtx2_valid(mtx_valid[2]),
    .mtx2_ready(mtx_ready[2]),
    .mtx2_data(mtx_data[2]),
    .mtx2_sop(mtx_sop[2]),
    .mtx2_eop(mtx_eop[2]),
    .mtx2_bytes(mtx_bytes[2]),
    .mtx3_valid(mtx_valid[3]),
    .mtx3_ready(mtx_ready[3]),
    .mtx3_data(mtx_data[3]),
    .mtx3_sop(mtx_sop[3]),
    .mtx3_eop(mtx_eop[3]),
    .mtx3_bytes(mtx_bytes[3]),
    .mtx4_valid(mtx_valid[4]),
    .mtx4_ready(mtx_ready[4]),
    .mtx4_data(mtx_data[4]),
    .mtx4_sop(mtx_sop[4]),
    .mtx4_eop(mtx_eop[4]),
    .mtx4_bytes(mtx_bytes[4]),
    .mtx5_valid(mtx_valid[5]),
    .mtx5_ready(mtx_ready[5]),
    .mtx5_data(mtx_data[5]),
    .mtx5_sop(mtx_sop[5]),
    .mtx5_eop(mtx_eop[5]),
    .mtx5_bytes(mtx_bytes[5]),
    .mtx6_valid(mtx_valid[6]),
    .mtx6_ready(mtx_ready[6]),
    .mtx6_data(mtx_data[6]),
    .mtx6_sop(mtx_sop[6]),
    .mtx6_eop(mtx_eop[6]),
    .mtx6_bytes(mtx_bytes[6]),
    .mtx7_valid(mtx_valid[7]),
    .mtx7_ready(mtx_ready[7]),
    .mtx7_data(mtx_data[7]),
    .mtx7_sop(mtx_sop[7]),
    .mtx7_eop(mtx_eop[7]),
    .mtx7_bytes(mtx_bytes[7]),
    .swe0_valid(swe_valid[0]),
    .swe0_ready(swe_ready[0]),
    .swe0_data(swe_data[0]),
    .swe0_sop(swe_sop[0]),
    .swe0_eop(swe_eop[0]),
    .swe0_bytes(swe_bytes[0]),
    .swe1_valid(swe_valid[1]),
    .swe1_ready(swe_ready[1]),
    .swe1_data(swe_data[1]),
    .swe1_sop(swe_sop[1]),
    .swe1_eop(swe_eop[1]),
    .swe1_bytes(swe_bytes[1]),
    .swe2_valid(swe_valid[2]),
    .swe2_ready(swe_ready[2]),
    .swe2_data(swe_data[2]),
    .swe2_sop(swe_sop[2]),
    .swe2_eop(swe_eop[2]),
    .swe2_bytes(swe_bytes[2]),
    .swe3_valid(swe_valid[3]),
    .swe3_ready(swe_ready[3]),
    .swe3_data(swe_data[3]),
    .swe3_sop(swe_sop[3]),
    .swe3_eop(swe_eop[3]),
    .swe3_bytes(swe_bytes[3]),
    .swe4_valid(swe_valid[4]),
    .swe4_ready(swe_ready[4]),
    .swe4_data(swe_data[4]),
    .swe4_sop(swe_sop[4]),
    .swe4_eop(swe_eop[4]),
    .swe4_bytes(swe_bytes[4]),
    .swe5_valid(swe_valid[5]),
    .swe5_ready(swe_ready[5]),
    .swe5_data(swe_data[5]),
    .swe5_sop(swe_sop[5]),
    .swe5_eop(swe_eop[5]),
    .swe5_bytes(swe_bytes[5]),
    .swe6_valid(swe_valid[6]),
    .swe6_ready(swe_ready[6]),
    .swe6_data(swe_data[6]),
    .swe6_sop(swe_sop[6]),
    .swe6_eop(swe_eop[6]),
    .swe6_bytes(swe_bytes[6]),
    .swe7_valid(swe_valid[7]),
    .swe7_ready(swe_ready[7]),
    .swe7_data(swe_data[7]),
    .swe7_sop(swe_sop[7]),
    .swe7_eop(swe_eop[7]),
    .swe7_bytes(swe_bytes[7]),
    .swi0_valid(swi_valid[0]),
    .swi0_ready(swi_ready[0]),
    .swi0_data(swi_data[0]),
    .swi0_sop(swi_sop[0]),
    .swi0_eop(swi_eop[0]),
    .swi0_bytes(swi_bytes[0]),
    .swi1_valid(swi_valid[1]),
    .swi1_ready(swi_ready[1]),
    .swi1_data(swi_data[1]),
    .swi1_sop(swi_sop[1]),
    .swi1_eop(swi_eop[1]),
    .swi1_bytes(swi_bytes[1]),
    .swi2_valid(swi_valid[2]),
    .swi2_ready(swi_ready[2]),
    .swi2_data(swi_data[2]),
    .swi2_sop(swi_sop[2]),
    .swi2_eop(swi_eop[2]),
    .swi2_bytes(swi_bytes[2]),
    .swi3_valid(swi_valid[3]),
    .swi3_ready(swi_ready[3]),
    .swi3_data(swi_data[3]),
    .swi3_sop(swi_sop[3]),
    .swi3_eop(swi_eop[3]),
    .swi3_bytes(swi_bytes[3]),
    .swi4_valid(swi_valid[4]),
    .swi4_ready(swi_ready[4]),
    .swi4_data(swi_data[4]),
    .swi4_sop(swi_sop[4]),
    .swi4_eop(swi_eop[4]),
    .swi4_bytes(swi_bytes[4]),
    .swi5_valid(swi_valid[5]),
    .swi5_ready(swi_ready[5]),
    .swi5_data(swi_data[5]),
    .swi5_sop(swi_sop[5]),
    .swi5_eop(swi_eop[5]),
    .swi5_bytes(swi_bytes[5]),
    .swi6_valid(swi_valid[6]),
    .swi6_ready(swi_ready[6]),
    .swi6_data(swi_data[6]),
    .swi6_sop(swi_sop[6]),
    .swi6_eop(swi_eop[6]),
    .swi6_bytes(swi_bytes[6]),
    .swi7_valid(swi_valid[7]),
    .swi7_ready(swi_ready[7]),
    .swi7_data(swi_data[7]),
    .swi7_sop(swi_sop[7]),
    .swi7_eop(swi_eop[7]),
    .swi7_bytes(swi_bytes[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  peer_port #(.SIDE(0)) u_peer (
    .clk(clk),
    .link_up(link_up),
    .tx_valid(mrx_valid),
    .tx_ready(mrx_ready),
    .tx_data(mrx_data),
    .tx_sop(mrx_sop),
    .tx_eop(mrx_eop),
    .tx_bytes(mrx_bytes),
    .rx_valid(mtx_valid),
    .rx_ready(mtx_ready),
    .rx_data(mtx_data),
    .rx_sop(mtx_sop),
    .rx_eop(mtx_eop),
    .rx_bytes(mtx_bytes)
  );

  switch_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .valid(swe_valid),
    .ready(swe_ready),
    .data(swe_data),
    .sop(swe_sop),
    .eop(swe_eop),
    .bytes(swe_bytes)
  );

  switch_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .valid(swi_valid),
    .ready(swi_ready),
    .data(swi_data),
    .sop(swi_sop),
    .eop(swi_eop),
    .bytes(swi_bytes)
  );

  apb_master u_apb (
    .pclk(pclk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // core clock from the period plusarg
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock, unrelated in phase
  initial begin
    #1.7;
    forever #5.0 pclk = ~pclk;
  end

  always @(negedge clk)
    cycle = cycle + 1;

  // watchdog
  always @(posedge clk)
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_run();
    end

  // stop shortly after the first failed check
  always @(posedge clk)
    if (errors > 0 && cycle >= first_error_cycle + 16 && !keep_going)
      finish_run();

  // lanes stay idle in a core reset and during BIST
  always @(posedge clk) begin
    if (quiet_check && (mrx_ready != 0 || swe_ready != 0 || mtx_valid != 0 || swi_valid != 0))
      fail($sformatf("lanes active in core reset: mrx ready %02h swe ready %02h mtx valid %02h swi valid %02h", mrx_ready, swe_ready, mtx_valid, swi_valid));
    if (bist_running && (mtx_valid != 0 || swi_valid != 0))
      fail($sformatf("frames leave during BIST: mtx valid %02h swi valid %02h", mtx_valid, swi_valid));
  end

  // port-side checks on every member
  member_watch watch [LANES];
  bit [7:0] retire_mask = '0;
  bit [7:0] link_was_up = '0;
  bit member_up_since_reset = 0;
  bit reset_phase_over = 0;

  initial
    for (int m = 0; m < LANES; m++)
      watch[m] = new(m);

  always @(posedge clk) begin
    bit all_up;

    // forget everything that a core reset clears
    if (!rst_n || dut_in_reset) begin
      for (int m = 0; m < LANES; m++)
        watch[m].link_lost();
      carried_vseq.delete();
      member_up_since_reset = 0;
      reset_phase_over = 0;
      link_was_up = link_up;
    end
    else begin
      for (int m = 0; m < LANES; m++) begin
        if (!link_up[m] && link_was_up[m])
          watch[m].link_lost();
        if (!link_up[m])
          continue;
        if (!mtx_ready[m])
          watch[m].stall();
        if (mrx_valid[m] && mrx_ready[m] && mrx_sop[m])
          watch[m].heard(mrx_data[m]);
        if (mtx_valid[m] && mtx_ready[m]) begin
          if (mtx_sop[m] && tag_crc_ok(mtx_data[m]) && tag_kind(mtx_data[m]) == KIND_SYNC && mtx_data[m][176] && reset_phase_over)
            fail($sformatf("mtx%0d: SYNC with R set after the port's resync phase ended, where R belongs only to the phase that follows a core reset", m));
          watch[m].sent(mtx_data[m], mtx_sop[m], mtx_eop[m], mtx_bytes[m]);
        end
        if (watch[m].up)
          member_up_since_reset = 1;
      end
      link_was_up = link_up;

      // The resync phase after a core reset ends once every live member is UP together.
      all_up = member_up_since_reset;
      for (int m = 0; m < LANES; m++)
        if (link_up[m] && !retire_mask[m] && !watch[m].up)
          all_up = 0;
      if (all_up && !reset_phase_over) begin
        reset_phase_over = 1;
        note("port resync phase over as seen on mtx");
      end
    end
  end

  // MARKs on mtx and NAKs on mrx of the members shown
  bit [7:0] shown_members = '0;
  int marks_seen [LANES] = '{default: 0};
  bit last_mark_all [LANES] = '{default: 0};
  int last_mark_mseq [LANES] = '{default: 0};
  int naks_seen [LANES] = '{default: 0};

  always @(posedge clk)
    for (int m = 0; m < LANES; m++)
      if (shown_members[m] && rst_n && !dut_in_reset) begin
        if (mtx_valid[m] && mtx_ready[m] && mtx_sop[m] && tag_crc_ok(mtx_data[m]) && tag_kind(mtx_data[m]) == KIND_MARK) begin
          marks_seen[m]++;
          last_mark_all[m] = mtx_data[m][76];
          last_mark_mseq[m] = tag_mseq(mtx_data[m]);
          note($sformatf("mtx%0d: MARK of %s from %0d as mseq %0d", m, mtx_data[m][76] ? "all VCs" : $sformatf("VC %0d", mtx_data[m][79:77]), mtx_data[m][75:64], tag_mseq(mtx_data[m])));
        end
        if (mrx_valid[m] && mrx_ready[m] && mrx_sop[m] && tag_crc_ok(mrx_data[m]) && tag_kind(mrx_data[m]) != KIND_SYNC && tag_msg_type(mrx_data[m]) >= MSG_NAK_VC) begin
          naks_seen[m]++;
          note($sformatf("mrx%0d: NAK of %s from %0d", m, tag_msg_type(mrx_data[m]) == MSG_NAK_ALL ? "all VCs" : $sformatf("VC %0d", tag_msg_vc(mrx_data[m])), tag_msg_mseq(mrx_data[m])));
        end
      end

  // words taken on the swe lanes
  longint swe_words = 0;

  always @(posedge clk)
    if (rst_n)
      swe_words += $countones(swe_valid & swe_ready);

  // DATA frames of the members in the mask, new, replayed or bus, against the replay limit
  localparam int REPLAY_SPAN = 1536;
  bit [7:0] span_members = '0;
  bit [7:0] span_reported = '0;
  int most_data_waiting [LANES] = '{default: 0};

  // The ACK heard on mrx is never older than the one the member used, so the count here is at
  // most the member's own.
  always @(posedge clk)
    for (int m = 0; m < LANES; m++)
      if (span_members[m] && rst_n && !dut_in_reset && link_up[m] && watch[m].ack_valid
          && mtx_valid[m] && mtx_ready[m] && mtx_sop[m] && tag_crc_ok(mtx_data[m]) && tag_kind(mtx_data[m]) == KIND_DATA) begin
        int waiting;
        tb_frame frame;
        waiting = mseq_add(tag_mseq(mtx_data[m]), -watch[m].ack_last) - 1;
        if (waiting > most_data_waiting[m])
          most_data_waiting[m] = waiting;
        if (waiting >= REPLAY_SPAN && !span_reported[m]) begin
          span_reported[m] = 1;
          frame = find_frame(frame_id(mtx_data[m]));
          fail($sformatf("mtx%0d: %s DATA frame VC %0d vseq %0d of swe%0d sent as mseq %0d with the ACK at %0d, so %0d values were unacknowledged, where DATA frames wait at %0d to leave the numbers up to 2046 to MARKs", m, data_origin(m, frame), tag_vc(mtx_data[m]), tag_vseq(mtx_data[m]), frame == null ? -1 : frame.lane, tag_mseq(mtx_data[m]), watch[m].ack_last, waiting, REPLAY_SPAN));
        end
      end

  // a DATA frame on mtx as the member's own new or replayed frame, or a bus frame
  function automatic string data_origin(int member, tb_frame frame);
    if (frame == null)
      return "unknown";
    if (frame.lane != member)
      return "bus";
    return carried_vseq.exists(frame.id) ? "replayed" : "new";
  endfunction

  // unacknowledged mseq values at the member's last DATA or MARK frame on mtx
  function automatic int current_span(int member);
    if (!watch[member].tx_valid || !watch[member].ack_valid)
      return 0;
    return mseq_add(watch[member].tx_last, -watch[member].ack_last);
  endfunction

  // a MARK on mtx answers each NAK heard on mrx by the members in the mask
  localparam int MARK_ANSWER = 150;
  bit [7:0] answer_members = '0;
  bit nak_waiting [LANES] = '{default: 0};
  longint nak_cycle [LANES] = '{default: 0};
  int nak_mseq [LANES] = '{default: 0};

  always @(posedge clk)
    for (int m = 0; m < LANES; m++)
      if (answer_members[m] && rst_n && !dut_in_reset && link_up[m]) begin
        if (mtx_valid[m] && mtx_ready[m] && mtx_sop[m] && tag_crc_ok(mtx_data[m]) && tag_kind(mtx_data[m]) == KIND_MARK)
          nak_waiting[m] = 0;
        if (mrx_valid[m] && mrx_ready[m] && mrx_sop[m] && tag_crc_ok(mrx_data[m]) && tag_kind(mrx_data[m]) != KIND_SYNC
            && tag_msg_type(mrx_data[m]) >= MSG_NAK_VC && !nak_waiting[m]) begin
          nak_waiting[m] = 1;
          nak_cycle[m] = cycle;
          nak_mseq[m] = tag_msg_mseq(mrx_data[m]);
        end
        if (nak_waiting[m] && cycle - nak_cycle[m] > MARK_ANSWER) begin
          fail($sformatf("mtx%0d: no MARK within %0d cycles of the NAK from mseq %0d heard at cycle %0d, where a MARK answers every NAK", m, MARK_ANSWER, nak_mseq[m], nak_cycle[m]));
          nak_waiting[m] = 0;
        end
      end

  // progress
  always @(posedge clk)
    if (cycle % 1000 == 0 && cycle > 0)
      note($sformatf("progress: %0d egress frames delivered, %0d ingress frames released, %0d failed checks", egress_delivered, ingress_released, errors));

  function automatic int member_address(int member, int offset);
    return 'h100 + 'h40 * member + offset;
  endfunction

  task automatic phase(string name);
    note($sformatf("phase: %s", name));
  endtask

  task automatic figure(string name, real value);
    $display("FIGURE %s %0.1f", name, value);
  endtask

  // print a figure against its limit, and fail on a miss
  task automatic figure_limit(string name, real value, real limit, bit upper);
    string bound;
    string verdict;
    bound = "at least";
    if (upper)
      bound = "at most";
    verdict = "MISS";
    if (upper ? value <= limit : value >= limit)
      verdict = "met";
    figure(name, value);
    note($sformatf("%s %0.1f against %s %0.1f: %s", name, value, bound, limit, verdict));
    if (verdict == "MISS")
      fail($sformatf("%s is %0.1f, limit %s %0.1f", name, value, bound, limit));
  endtask

  // read the mixed-length options over the defaults of the run
  task automatic read_mixed_options(length_mode_t lengths, bit [7:0] mask, int late);
    string name;
    mixed_lengths = lengths;
    late_mask = mask;
    late_cycles = late;
    if ($value$plusargs("lengths=%s", name))
      case (name)
        "min": mixed_lengths = LEN_MIN;
        "max": mixed_lengths = LEN_MAX;
        "random": mixed_lengths = LEN_RANDOM;
        "mix": mixed_lengths = LEN_MIX;
        "short": mixed_lengths = LEN_SHORT;
        "half": mixed_lengths = LEN_HALF;
        default: fail($sformatf("unknown length mix %s", name));
      endcase
    void'($value$plusargs("late_mask=%h", late_mask));
    void'($value$plusargs("late_cycles=%d", late_cycles));
    void'($value$plusargs("start_rate=%d", start_rate));
    void'($value$plusargs("frames=%d", frame_budget));
    note($sformatf("lengths %s, members %02h %0d cycles late, start rate %0d per 1000 idle cycles, frame budget %0d", mixed_lengths.name(), late_mask, late_cycles, start_rate, frame_budget));
  endtask

  // delay the late members beyond the others
  task automatic make_late(int cycles);
    for (int m = 0; m < LANES; m++)
      if (late_mask[m])
        far.links[m].skew += cycles;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic read_register(int address, output bit [31:0] value);
    bit error;
    u_apb.transfer(0, address, 32'd0, value, error);
    if (error)
      fail($sformatf("APB read of %03h ended with pslverr", address));
  endtask

  task automatic write_register(int address, bit [31:0] value);
    bit [31:0] unused;
    bit error;
    u_apb.transfer(1, address, value, unused, error);
    if (error)
      fail($sformatf("APB write of %03h ended with pslverr", address));
    if (address == REG_RETIRE && !error) begin
      for (int m = 0; m < LANES; m++)
        if (value[m])
          watch[m].link_lost();
      retire_mask = value[7:0];
    end
  endtask

  task automatic expect_register(int address, bit [31:0] expected, string name);
    bit [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic expect_counter(int member, int offset, int expected, string name);
    expect_register(member_address(member, offset), 32'(expected & 'hffff), $sformatf("member %0d %s", member, name));
  endtask

  task automatic read_counter(int member, int offset, output int value);
    bit [31:0] word;
    read_register(member_address(member, offset), word);
    value = int'(word[15:0]);
  endtask

  // wait until the members in mask are UP at both ends and no resync phase runs
  task automatic wait_links(bit [7:0] mask, int limit);
    bit [31:0] status;
    longint start;
    bit far_ready;
    start = cycle;
    status = '0;
    forever begin
      far_ready = !far.resync;
      for (int m = 0; m < LANES; m++)
        if (mask[m] && far.links[m].state != LINK_UP)
          far_ready = 0;
      if (far_ready) begin
        read_register(REG_PORT_STATUS, status);
        if (status[7:0] == mask && !status[16])
          break;
      end
      else
        wait_cycles(16);
      if (cycle - start > limit) begin
        fail($sformatf("members %02h not UP after %0d cycles (port status %08h)", mask, limit, status));
        break;
      end
    end
    note($sformatf("members %02h UP after %0d cycles", mask, cycle - start));
  endtask

  task automatic bring_up(bit [7:0] mask);
    link_up = mask;
    wait_links(mask, 3000);
  endtask

  // Run the throughput phases with 20 cycles of link delay each way, plus the one-cycle lane
  // register. A 64-frame retry buffer covers a one-way delay of up to 25 cycles at line rate.
  task automatic set_link_delay(int cycles);
    for (int m = 0; m < LANES; m++) begin
      far.links[m].skew = cycles;
      far.links[m].rx_delay = cycles;
    end
  endtask

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      egress_traffic.enable[lane] = 0;
      ingress_traffic.enable[lane] = 0;
    end
  endtask

  function automatic int ingress_outstanding();
    int total;
    total = 0;
    for (int v = 0; v < VCS; v++)
      total += vseq_add(far.stamp_next[v], -ingress_next(v));
    return total;
  endfunction

  // stop the sources and wait until every frame has arrived and been acknowledged
  task automatic drain(int limit);
    longint start;
    start = cycle;
    stop_traffic();
    forever begin
      wait_cycles(16);
      if (egress_outstanding() == 0 && ingress_outstanding() == 0 && far.held_frames() == 0)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("drain: after %0d cycles %0d egress frames and %0d ingress frames missing, far end holds %0d", limit, egress_outstanding(), ingress_outstanding(), far.held_frames()));
        break;
      end
    end
    note($sformatf("drained in %0d cycles: %0d egress frames delivered, %0d ingress frames released", cycle - start, egress_delivered, ingress_released));
  endtask

  function automatic int lane_taken(int lane);
    int total;
    total = 0;
    for (int v = 0; v < VCS; v++)
      total += egress_taken[lane][v];
    return total;
  endfunction

  // every lane in mask takes a frame on swe within the cycles given
  task automatic expect_lanes_move(bit [7:0] mask, int cycles, string when);
    int start_taken [LANES];
    bit [7:0] moved;
    longint start;
    start = cycle;
    for (int lane = 0; lane < LANES; lane++)
      start_taken[lane] = lane_taken(lane);
    moved = '0;
    while ((moved & mask) != mask && cycle - start < cycles) begin
      wait_cycles(8);
      for (int lane = 0; lane < LANES; lane++)
        moved[lane] = lane_taken(lane) != start_taken[lane];
    end
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && !moved[lane])
        fail($sformatf("swe%0d took no frame for %0d cycles %s", lane, cycles, when));
    if ((moved & mask) == mask)
      note($sformatf("swe lanes %02h each took a frame within %0d cycles %s", mask, cycle - start, when));
  endtask

  // every VC with frames outstanding has one released within the cycles given
  task automatic expect_vcs_move(int cycles, string when);
    int start_next [VCS];
    int outstanding;
    for (int v = 0; v < VCS; v++)
      start_next[v] = far.release_next[v];
    wait_cycles(cycles);
    for (int v = 0; v < VCS; v++) begin
      outstanding = 0;
      for (int lane = 0; lane < LANES; lane++)
        outstanding += egress_taken[lane][v] - released_before(lane, v);
      if (far.release_next[v] == start_next[v] && outstanding > 0)
        fail($sformatf("far end released no frame of VC %0d for %0d cycles %s, with %0d frames of it taken on swe and not released; it waits for vseq %0d", v, cycles, when, outstanding, far.release_next[v]));
    end
  endtask

  // port status and sequence registers after a drain
  task automatic check_port(bit [7:0] up_mask);
    bit [31:0] value;
    read_register(REG_PORT_STATUS, value);
    if (value[7:0] != up_mask || value[15:8] != ~up_mask || value[17:16] != 0)
      fail($sformatf("PORT_STATUS reads %08h with members %02h UP", value, up_mask));
    expect_register(REG_STAMP_STOP, 32'd0, "STAMP_STOP");
    for (int v = 0; v < VCS; v++) begin
      expect_register(REG_TX_VSEQ + 4 * v, 32'(egress_stamped_since_reset[v] & 'h3fff), $sformatf("TX_VSEQ%0d", v));
      expect_register(REG_RX_VSEQ + 4 * v, 32'(ingress_next(v)), $sformatf("RX_VSEQ%0d", v));
    end
  endtask

  // counters of a run without faults, failover or reset
  task automatic check_clean_counters(int member);
    peer_link link;
    link = far.links[member];
    if (link.sent_again != 0 || link.received_dup != 0)
      fail($sformatf("member %0d: far end sent %0d frames again and received %0d duplicates in a clean run", member, link.sent_again, link.received_dup));
    expect_counter(member, MEMBER_RX_FRAMES, link.sent_new, "RX_FRAMES");
    expect_counter(member, MEMBER_TX_FRAMES, link.received_new, "TX_FRAMES");
    expect_counter(member, MEMBER_RX_NO_ROOM, 0, "RX_NO_ROOM");
    expect_counter(member, MEMBER_NAK_SENT, 0, "NAK_SENT");
    expect_counter(member, MEMBER_TX_REPLAYS, 0, "TX_REPLAYS");
  endtask

  // Count only whole frames from the first sop to the last eop of each lane. A figure that the
  // project reports needs a steady window of at least 1000 cycles on every lane that carried frames.
  task automatic measure(int length, bit reported, output real ingress_rate, output real egress_rate);
    longint span;
    ingress_meter.start();
    egress_meter.start();
    latency_clear();
    latency_enable = 1;
    wait_cycles(length);
    ingress_meter.stop();
    egress_meter.stop();
    latency_enable = 0;
    ingress_rate = ingress_meter.per_kcycle();
    egress_rate = egress_meter.per_kcycle();
    note($sformatf("measured over %0d cycles: ingress %0.1f, egress %0.1f words per 1000 cycles, latency max %0d over %0d frames", length, ingress_rate, egress_rate, latency_max, latency_count));
    if (!reported)
      return;
    span = ingress_meter.shortest_span();
    if (span < 1000)
      fail($sformatf("ingress window of whole frames is %0d cycles, shorter than 1000", span));
    span = egress_meter.shortest_span();
    if (span < 1000)
      fail($sformatf("egress window of whole frames is %0d cycles, shorter than 1000", span));
  endtask

  task automatic require_rate(string name, real rate, real goal);
    if (rate < goal)
      fail($sformatf("%s is %0.1f words per 1000 cycles, below %0.1f", name, rate, goal));
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    for (int m = 0; m < LANES; m++)
      if (watch[m].most_frames > 0 || watch[m].widest_sync > 0)
        note($sformatf("member %0d on mtx: at most %0d own frames without ACK, %0d mseq values unacknowledged, SYNCs %0d cycles apart in SYNC state, %s", m, watch[m].most_frames, watch[m].most_span, watch[m].widest_sync,
                       watch[m].closest_repeat == 0 ? "no CTRL frame with an unmoved ACK" : $sformatf("CTRL frames with an unmoved ACK at least %0d cycles after the last frame", watch[m].closest_repeat)));
    if (far.most_needed_repeats() > 0)
      note($sformatf("far end: a frame that its VC waited for dropped at most %0d times in a row behind frames refused for room, against a limit of %0d", far.most_needed_repeats(), NEEDED_DROP_LIMIT));
    note($sformatf("summary: %0d egress frames delivered (%0d duplicates discarded), %0d ingress frames released, %0d APB accesses", egress_delivered, egress_duplicates, ingress_released, u_apb.accesses));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks, first: %s", errors, first_error);
    $finish(0);
  endtask

  // line rate in both directions, then a full retry buffer fails over
  task automatic test_workload();
    real ingress_rate;
    real egress_rate;
    phase("bring-up");
    set_link_delay(LINK_DELAY);
    bring_up(8'hFF);
    phase("minimum frames at line rate on every VC");
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    wait_cycles(300);
    measure(1200, 1, ingress_rate, egress_rate);
    figure("ingress_words_per_kcycle", ingress_rate);
    figure("egress_words_per_kcycle", egress_rate);
    require_rate("ingress at line rate", ingress_rate, 8000.0);
    require_rate("egress at line rate", egress_rate, 8000.0);
    if (latency_count == 0)
      fail("no frame gave a latency sample");
    figure_limit("release_latency_cycles", real'(latency_max), 17.0, 1);

    phase("member 3 loses its ACKs and its retry buffer fills");
    ingress_traffic.enable[3] = 0;
    far.links[3].tx_ctrl_drop_rate = 1000;
    wait_cycles(500);
    phase("member 3 goes down and its window replays over the other seven");
    figure("replay_window_start_ns", $realtime);
    link_up[3] = 0;
    wait_cycles(600);
    figure("replay_window_end_ns", $realtime);
    far.links[3].tx_ctrl_drop_rate = 0;
    ingress_traffic.enable[3] = 1;
    link_up[3] = 1;
    wait_links(8'hFF, 2000);
    wait_cycles(200);
    drain(4000);
    check_port(8'hFF);
  endtask

  // one member down at line rate
  task automatic test_degraded();
    real ingress_rate;
    real egress_rate;
    bit [31:0] state;
    longint start;
    phase("bring-up");
    set_link_delay(LINK_DELAY);
    bring_up(8'hFF);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    wait_cycles(300);
    phase("member 6 link down with frames in flight");
    link_up[6] = 0;
    wait_cycles(250);
    read_register(member_address(6, MEMBER_STATE), state);
    if (state[1:0] != 0 || state[2])
      fail($sformatf("member 6 STATE reads %08h with its link down", state));
    wait_cycles(250);
    read_register(member_address(6, MEMBER_STATE), state);
    if (state[4])
      fail("member 6 failover still running about 600 cycles after its link went down");
    // Pause the far end's frames until the port has released its backlog from the failover, because
    // a backlog drains only below line rate, then measure from a steady state.
    phase("backlog from the failover drains");
    for (int m = 0; m < LANES; m++)
      ingress_traffic.enable[m] = 0;
    start = cycle;
    while (ingress_outstanding() != 0 && cycle - start < 800)
      wait_cycles(16);
    note($sformatf("ingress backlog released in %0d cycles", cycle - start));
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    wait_cycles(300);
    phase("seven members at line rate");
    measure(1200, 1, ingress_rate, egress_rate);
    figure("degraded_ingress_words_per_kcycle", ingress_rate);
    figure("degraded_egress_words_per_kcycle", egress_rate);
    require_rate("ingress with one member down", ingress_rate, 7000.0);
    require_rate("egress with one member down", egress_rate, 7000.0);
    phase("member 6 returns");
    link_up[6] = 1;
    wait_links(8'hFF, 2000);
    wait_cycles(200);
    drain(4000);
    check_port(8'hFF);
  endtask

  // release unit: VC per member, one VC on all members, short out and long in
  task automatic test_release();
    real ingress_rate;
    real egress_rate;
    phase("bring-up");
    set_link_delay(LINK_DELAY);
    bring_up(8'hFF);
    phase("VC v only on member v, minimum frames");
    ingress_traffic.set_all(1, VC_FIXED, LEN_MIN, 0);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    wait_cycles(250);
    measure(800, 0, ingress_rate, egress_rate);
    figure("vc_per_member_ingress_words_per_kcycle", ingress_rate);
    require_rate("ingress with a VC per member", ingress_rate, 8000.0);

    phase("VC 0 on every member, last words in the same cycle");
    for (int m = 0; m < LANES; m++)
      ingress_traffic.vc_first[m] = 0;
    wait_cycles(150);
    latency_limit = 17;
    measure(800, 0, ingress_rate, egress_rate);
    latency_limit = 0;
    figure("one_vc_ingress_words_per_kcycle", ingress_rate);
    figure("one_vc_latency_cycles", real'(latency_max));
    require_rate("ingress with one VC", ingress_rate, 8000.0);
    if (latency_count == 0)
      fail("no latency sample with one VC");

    phase("minimum frames out while maximum frames come in");
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MAX, 0);
    wait_cycles(300);
    measure(800, 0, ingress_rate, egress_rate);
    figure("short_out_long_in_egress_words_per_kcycle", egress_rate);
    require_rate("egress against maximum frames", egress_rate, 8000.0);
    drain(3000);
    check_port(8'hFF);
    for (int m = 0; m < LANES; m++)
      check_clean_counters(m);
  endtask

  // member skew with mixed lengths, then the open mixed-length pattern
  task automatic test_skew();
    real ingress_rate;
    real egress_rate;
    int count;
    int no_room;
    int naks;
    read_mixed_options(LEN_MIX, 8'h20, 5);
    phase("bring-up");
    bring_up(8'hFF);
    phase($sformatf("members %02h %0d cycles late, %s frame lengths at line rate", late_mask, late_cycles, mixed_lengths.name()));
    make_late(late_cycles);
    ingress_traffic.set_all(1, VC_RANDOM, mixed_lengths, 0);
    egress_traffic.set_all(1, VC_RANDOM, mixed_lengths, 0);
    wait_cycles(300);
    measure(1000, 0, ingress_rate, egress_rate);

    // Allow 1.25 % below line rate here. With random lengths at full load even a release with
    // unbounded buffers leaves a lane idle now and then, and such a model measures about 7970.
    figure_limit("skew_ingress_words_per_kcycle", ingress_rate, 7900.0, 0);
    drain(3000);
    for (int m = 0; m < LANES; m++) begin
      expect_counter(m, MEMBER_RX_NO_ROOM, 0, "RX_NO_ROOM with skew");
      if (far.links[m].sent_again != 0)
        fail($sformatf("member %0d: far end sent %0d frames again with skew and no faults", m, far.links[m].sent_again));
    end

    phase("lane 0 long frames of VC 1 and 2, lanes 1 to 7 short frames of VC 1 and 2");
    make_late(-late_cycles);
    ingress_traffic.set_all(1, VC_ALTERNATE, LEN_MIN, 0);
    for (int m = 0; m < LANES; m++) begin
      ingress_traffic.vc_first[m] = 1;
      ingress_traffic.vc_second[m] = 2;
    end
    ingress_traffic.length_mode[0] = LEN_MAX;
    wait_cycles(300);
    measure(800, 0, ingress_rate, egress_rate);
    drain(4000);
    no_room = 0;
    naks = 0;
    for (int m = 0; m < LANES; m++) begin
      read_counter(m, MEMBER_RX_NO_ROOM, count);
      no_room += count;
      read_counter(m, MEMBER_NAK_SENT, count);
      naks += count;
    end
    note($sformatf("mixed pattern: %0d frames dropped for room, %0d NAKs sent", no_room, naks));
    check_port(8'hFF);
    figure("mixed_pattern_no_room_drops", real'(no_room));
    figure_limit("mixed_pattern_ingress_words_per_kcycle", ingress_rate, 8000.0, 0);
  endtask

  // mixed lengths from the plusargs, throughput over a window or latency over a frame budget
  task automatic test_mixed();
    real ingress_rate;
    real egress_rate;
    int count;
    int no_room;
    int naks;
    longint start;
    read_mixed_options(LEN_HALF, 8'h00, 0);
    phase("bring-up");
    set_link_delay(LINK_DELAY);
    bring_up(8'hFF);
    make_late(late_cycles);

    // set the budget ahead of the enables, so that it counts every frame
    phase($sformatf("%s frame lengths, members %02h %0d cycles late", mixed_lengths.name(), late_mask, late_cycles));
    ingress_traffic.frame_budget = frame_budget;
    for (int m = 0; m < LANES; m++)
      ingress_traffic.start_rate[m] = start_rate;
    ingress_traffic.set_all(1, VC_RANDOM, mixed_lengths, 0);
    egress_traffic.set_all(1, VC_RANDOM, mixed_lengths, 0);
    latency_goal = 17;
    ingress_rate = 0.0;
    if (frame_budget > 0) begin
      latency_clear();
      latency_enable = 1;
      start = cycle;
      while (ingress_traffic.frame_budget != 0 && cycle - start < 20000)
        wait_cycles(1);
      note($sformatf("far end started %0d frames in %0d cycles", frame_budget, cycle - start));
      drain(8000);
      latency_enable = 0;
    end
    else begin
      wait_cycles(1000);
      measure(3000, 1, ingress_rate, egress_rate);
      drain(8000);
    end

    // count the frames refused by the banks
    no_room = 0;
    naks = 0;
    for (int m = 0; m < LANES; m++) begin
      read_counter(m, MEMBER_RX_NO_ROOM, count);
      no_room += count;
      read_counter(m, MEMBER_NAK_SENT, count);
      naks += count;
    end
    note($sformatf("%0d frames dropped for room, %0d NAKs sent", no_room, naks));
    note($sformatf("%0d of %0d frames with nothing missing ahead left swi more than 17 cycles after their last word", latency_over, latency_count));
    if (latency_worst != null)
      note($sformatf("slowest: VC %0d vseq %0d, last word on mrx%0d at cycle %0d, first word on swi%0d at cycle %0d", latency_worst.vc, latency_worst.vseq, latency_worst.eop_member, latency_worst.eop_cycle, latency_worst_lane, latency_worst_cycle));
    latency_goal = 0;
    check_port(8'hFF);

    // print every figure before the first miss stops the run
    figure("mixed_no_room_drops", real'(no_room));
    figure("mixed_naks_sent", real'(naks));
    figure("mixed_latency_frames", real'(latency_count));
    figure("mixed_latency_over_limit", real'(latency_over));
    if (frame_budget <= 0)
      figure_limit("mixed_ingress_words_per_kcycle", ingress_rate, 8000.0, 0);
    figure_limit("mixed_latency_cycles", real'(latency_max), 17.0, 1);
  endtask

  // two members fail in turn at line rate while the survivors run full
  task automatic test_failover();
    real ingress_rate;
    real egress_rate;
    phase("bring-up");
    bring_up(8'hFF);
    for (int m = 2; m < LANES; m++)
      far.links[m].skew = 24;
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    wait_cycles(400);
    phase("member 0 fails");
    link_up[0] = 0;
    wait_cycles(120);
    phase("member 1 fails during the replay of member 0");
    link_up[1] = 0;
    wait_cycles(500);
    phase("six members keep running");
    measure(800, 0, ingress_rate, egress_rate);
    if (ingress_rate < 1000.0 || egress_rate < 1000.0)
      fail($sformatf("traffic stalled with two members down: ingress %0.1f egress %0.1f", ingress_rate, egress_rate));
    phase("members 0 and 1 return");
    link_up[1:0] = 2'b11;
    wait_links(8'hFF, 2000);
    wait_cycles(200);
    for (int m = 2; m < LANES; m++)
      far.links[m].skew = 0;
    drain(5000);
    check_port(8'hFF);
  endtask

  // An FCS or length error counts only when the frame gets past the mseq and loss rules, which the
  // far end follows for each link. A frame dropped for room adds a loss that the far end cannot
  // see, so then only the upper bound holds.
  task automatic expect_error_counter(int member, int offset, int checked, int sent, int no_room, string name);
    int count;
    read_counter(member, offset, count);
    if (no_room == 0 && count != (checked & 'hffff))
      fail($sformatf("member %0d %s reads %0d, expected %0d of the %0d sent", member, name, count, checked, sent));
    if (no_room != 0 && (count < 0 || count > sent))
      fail($sformatf("member %0d %s reads %0d with %0d sent", member, name, count, sent));
    if (no_room != 0)
      note($sformatf("member %0d %s reads %0d, %0d expected without the %0d frames dropped for room", member, name, count, checked, no_room));
  endtask

  // frame faults in both directions, lost NAKs and lost ACKs
  task automatic test_errors();
    int count;
    int naks_before;
    int no_room;
    bit [31:0] state;
    phase("bring-up");
    bring_up(8'hFF);
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    wait_cycles(200);

    phase("bad FCS, bad tags, lost frames and lost CTRL frames both ways");
    for (int m = 0; m < LANES; m++) begin
      far.links[m].tx_fcs_rate = 15;
      far.links[m].tx_tag_rate = 8;
      far.links[m].tx_drop_rate = 8;
      far.links[m].tx_length_rate = m >= 4 ? 8 : 0;
      far.links[m].tx_ctrl_drop_rate = 100;
      far.links[m].rx_fcs_rate = 15;
      far.links[m].rx_tag_rate = 8;
      far.links[m].rx_drop_rate = 8;
      far.links[m].rx_ctrl_drop_rate = 100;
    end
    wait_cycles(1200);
    for (int m = 0; m < LANES; m++) begin
      far.links[m].tx_fcs_rate = 0;
      far.links[m].tx_tag_rate = 0;
      far.links[m].tx_drop_rate = 0;
      far.links[m].tx_length_rate = 0;
      far.links[m].tx_ctrl_drop_rate = 0;
      far.links[m].rx_fcs_rate = 0;
      far.links[m].rx_tag_rate = 0;
      far.links[m].rx_drop_rate = 0;
      far.links[m].rx_ctrl_drop_rate = 0;
    end
    wait_cycles(400);

    phase("the NAK of a bad frame from the far end is lost");
    read_counter(2, MEMBER_NAK_SENT, naks_before);
    far.links[2].rx_nak_drops = 1;
    far.links[2].tx_fcs_rate = 1000;
    count = far.links[2].fcs_errors_sent;
    while (far.links[2].fcs_errors_sent == count)
      wait_cycles(1);
    far.links[2].tx_fcs_rate = 0;
    wait_cycles(500);
    read_counter(2, MEMBER_NAK_SENT, count);
    if (count - naks_before < 2)
      fail($sformatf("member 2 sent %0d NAKs after its first was lost, expected a repeat", count - naks_before));

    phase("the NAK of a lost frame from the port is lost");
    far.links[4].tx_nak_drops = 1;
    far.links[4].rx_drop_rate = 1000;
    count = far.links[4].naks_sent;
    while (far.links[4].naks_sent == count)
      wait_cycles(1);
    far.links[4].rx_drop_rate = 0;
    wait_cycles(500);

    phase("every ACK to member 5 is lost");
    write_register(member_address(5, MEMBER_CONFIG), 32'h000F0180);
    expect_register(member_address(5, MEMBER_CONFIG), 32'h000F0180, "member 5 CONFIG");
    ingress_traffic.enable[5] = 0;
    far.links[5].tx_ctrl_drop_rate = 1000;
    wait_cycles(900);
    far.links[5].tx_ctrl_drop_rate = 0;
    ingress_traffic.enable[5] = 1;
    read_counter(5, MEMBER_TIMEOUTS, count);
    if (count == 0)
      fail("member 5 replay timer never expired without ACKs");
    read_register(member_address(5, MEMBER_STATE), state);
    if (state[1:0] != 2 || state[3])
      fail($sformatf("member 5 STATE reads %08h after lost ACKs", state));
    write_register(member_address(5, MEMBER_CONFIG), 32'h00040400);

    drain(5000);
    check_port(8'hFF);
    for (int m = 0; m < LANES; m++) begin
      read_counter(m, MEMBER_RX_NO_ROOM, no_room);
      expect_counter(m, MEMBER_RX_TAG_ERR, far.links[m].tag_errors_sent, "RX_TAG_ERR");
      if (m < 4)
        expect_error_counter(m, MEMBER_RX_FCS_ERR, far.links[m].fcs_errors_checked, far.links[m].fcs_errors_sent, no_room, "RX_FCS_ERR");
      else
        expect_error_counter(m, MEMBER_RX_LEN_ERR, far.links[m].length_errors_checked, far.links[m].length_errors_sent, no_room, "RX_LEN_ERR");
      expect_counter(m, MEMBER_NAK_RCVD, far.links[m].naks_delivered, "NAK_RCVD");
    end
  endtask

  // one-way failure: the stamper window and the timer give-up
  task automatic test_oneway();
    bit [31:0] value;
    bit stopped;
    int timeouts;
    int base;
    int quarter;
    int limit;
    phase("bring-up");
    bring_up(8'hFF);
    read_register(REG_TX_VSEQ, value);
    base = int'(value[13:0]);

    // Member 0 keeps every VC 0 frame from vseq base on, so stamping must stop within the 16
    // numbers before the start of the second quarter after the quarter of base.
    quarter = base / 4096;
    limit = (4096 * (quarter + 2)) & 'h3fff;
    phase($sformatf("far end to member 0 goes silent while VC 0 runs on every lane from vseq %0d", base));
    far.links[0].tx_silent = 1;
    egress_traffic.set_all(1, VC_FIXED, LEN_MIN, 0);
    for (int lane = 0; lane < LANES; lane++)
      egress_traffic.vc_first[lane] = 0;
    stopped = 0;
    value = '0;
    while (!stopped && cycle < 6000) begin
      wait_cycles(100);
      read_register(REG_STAMP_STOP, value);
      if (value[0]) begin
        stopped = 1;
        read_register(REG_TX_VSEQ, value);
        note($sformatf("stamping of VC 0 stopped with TX_VSEQ0 at %0d", value));
        if (vseq_add(limit, -int'(value[13:0])) > 16)
          fail($sformatf("VC 0 stamping stopped at vseq %0d, expected %0d to %0d", value, vseq_add(limit, -16), limit));
      end
      read_register(member_address(0, MEMBER_STATE), value);
      if (value[3])
        break;
    end
    if (!stopped)
      fail("STAMP_STOP never showed VC 0 while member 0 held old frames");

    phase("member 0 replay timer gives up");
    value = '0;
    while (!value[3] && cycle < 8000)
      read_register(member_address(0, MEMBER_STATE), value);
    if (!value[3])
      fail("member 0 timer never gave up");
    read_counter(0, MEMBER_TIMEOUTS, timeouts);
    if (timeouts != 4)
      fail($sformatf("member 0 gave up after %0d timer expiries, expected 4", timeouts));
    wait_cycles(300);
    expect_register(REG_STAMP_STOP, 32'd0, "STAMP_STOP after failover");

    phase("far end to member 0 recovers, member 0 stays DOWN with link_up high");
    far.links[0].tx_silent = 0;
    wait_cycles(300);
    read_register(member_address(0, MEMBER_STATE), value);
    if (value[1:0] != 0 || !value[2] || !value[3])
      fail($sformatf("member 0 STATE reads %08h after its give-up with link_up high and other members UP, expected DOWN with the give-up", value));

    phase("member 0 link_up falls and rises");
    link_up[0] = 0;
    wait_cycles(30);
    link_up[0] = 1;
    wait_links(8'hFF, 2000);
    read_register(member_address(0, MEMBER_STATE), value);
    if (value[3])
      fail("member 0 still shows the give-up after its link went down and came back");
    drain(3000);
    check_port(8'hFF);
  endtask

  // let the port restart every link
  task automatic allow_port_restart();
    for (int m = 0; m < LANES; m++)
      far.links[m].restart_allowed = 1;
  endtask

  // APB reset, core reset and far-end reset in mid-traffic
  task automatic test_resets();
    bit [31:0] value;
    bit error;
    longint start;
    int received_before [LANES];
    phase("bring-up");
    bring_up(8'hFF);
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    wait_cycles(300);

    // Judge only that the access cut by the APB reset completes.
    phase("APB reset during an access");
    fork
      u_apb.transfer(0, REG_ID, 32'd0, value, error);
      begin
        @(negedge pclk);
        @(negedge pclk);
        presetn = 0;
      end
    join
    u_apb.transfer(0, REG_ID, 32'd0, value, error);
    if (!error || u_apb.last_waits != 1)
      fail($sformatf("access in APB reset ended after %0d wait states with pslverr %0d, expected one wait state and pslverr", u_apb.last_waits, error));
    @(negedge pclk);
    presetn = 1;
    u_apb.transfer(0, REG_ID, 32'd0, value, error, 1);
    if (error || value != ID_VALUE)
      fail($sformatf("first access after APB reset read %08h with pslverr %0d", value, error));
    wait_cycles(300);

    phase("core reset in mid-traffic");
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    dut_in_reset = 1;
    allow_port_restart();
    egress_forgive_all();
    for (int v = 0; v < VCS; v++)
      egress_stamped_since_reset[v] = 0;
    far.data_since_reset = 0;
    for (int m = 0; m < LANES; m++) begin
      far.links[m].rx_truncation_allowed = 1;
      received_before[m] = far.links[m].received_new + far.links[m].received_dup;
    end
    wait_cycles(16);
    quiet_check = 1;
    u_apb.transfer(0, REG_ID, 32'd0, value, error);
    if (!error || value != 0)
      fail($sformatf("access in core reset read %08h with pslverr %0d", value, error));
    wait_cycles(30);
    quiet_check = 0;
    @(negedge pclk);
    rst_n = 1;
    u_apb.transfer(0, REG_ID, 32'd0, value, error, 1);
    if (error ? value != 0 : value != ID_VALUE)
      fail($sformatf("access as the core reset ends read %08h with pslverr %0d", value, error));
    start = cycle;
    while (mrx_ready == 0 && swe_ready == 0 && cycle - start < 400)
      @(posedge clk);
    if (mrx_ready == 0 && swe_ready == 0)
      fail("lanes still in reset 400 cycles after rst_n rose");
    note($sformatf("lanes out of reset %0d cycles after rst_n rose", cycle - start));
    dut_in_reset = 0;
    @(negedge pclk);
    u_apb.transfer(0, REG_ID, 32'd0, value, error, 1);
    if (error || value != ID_VALUE)
      fail($sformatf("first access after the core left reset read %08h with pslverr %0d", value, error));
    wait_links(8'hFF, 2000);
    wait_cycles(300);
    drain(4000);
    for (int m = 0; m < LANES; m++)
      expect_counter(m, MEMBER_TX_FRAMES, far.links[m].received_new + far.links[m].received_dup - received_before[m], "TX_FRAMES since the core reset");

    phase("far end core reset in mid-traffic");
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    wait_cycles(300);
    far.core_reset();

    // Forgive the frames that the port may have stamped before its resync phase began, until its
    // first SYNC arrives. The phase empties its retry buffers, and frames taken later must arrive.
    start = cycle;
    while (!far.first_sync_taken && cycle - start < 400) begin
      egress_forgive_all();
      @(posedge clk);
    end
    egress_forgive_all();
    note($sformatf("first SYNC of the port's resync phase after %0d cycles", cycle - start));
    wait_links(8'hFF, 2000);
    wait_cycles(300);
    drain(4000);
    check_port(8'hFF);
  endtask

  // bank admission: idle latency, long frame ahead of short ones, crossed held-back space
  task automatic test_banks();
    tb_frame first_a;
    tb_frame first_b;
    int vc_a;
    int vc_b;
    int count;
    phase("bring-up");
    bring_up(8'hFF);

    phase("single frames on an idle link");
    latency_clear();
    latency_enable = 1;
    latency_limit = 17;
    for (int k = 0; k < 24; k++) begin
      far.new_frame(k % LANES, (k * 3) % VCS, k < 16 ? MIN_LENGTH + 24 * (k % 3) : MIN_LENGTH + test_random.random_below(200), test_random, STREAM_TEST);
      wait_cycles(30);
    end
    latency_enable = 0;
    latency_limit = 0;
    figure("idle_latency_cycles", real'(latency_max));
    if (latency_count < 24)
      fail($sformatf("only %0d of 24 single frames gave a latency sample", latency_count));

    phase("long frame ahead of short frames of its VC");
    for (int round = 0; round < 3; round++) begin
      far.new_frame(round, round % VCS, MAX_LENGTH, test_random, STREAM_TEST);
      for (int k = 0; k < 22; k++)
        for (int m = 0; m < LANES; m++)
          if (m != round)
            far.new_frame(m, round % VCS, MIN_LENGTH, test_random, STREAM_TEST);
      wait_cycles(150);
    end
    drain(2000);
    for (int m = 0; m < LANES; m++) begin
      expect_counter(m, MEMBER_RX_NO_ROOM, 0, "RX_NO_ROOM");
      if (far.links[m].naks_received != 0)
        fail($sformatf("member %0d sent %0d NAKs while admitting short frames", m, far.links[m].naks_received));
    end

    // Send eight long frames to each bank, one more than fits beside the held-back room, so that
    // both banks are full whatever their size when the crossed frames arrive.
    phase("crossed frames that need the other bank's held-back space");
    for (int round = 0; round < 3; round++) begin
      vc_a = (2 * round + 1) % VCS;
      vc_b = (2 * round + 2) % VCS;
      first_a = far.stamp_frame(vc_a, MAX_LENGTH, test_random, STREAM_TEST);
      first_b = far.stamp_frame(vc_b, MAX_LENGTH, test_random, STREAM_TEST);
      for (int k = 0; k < 8; k++) begin
        far.new_frame(0, vc_a, MAX_LENGTH, test_random, STREAM_TEST);
        far.new_frame(1, vc_b, MAX_LENGTH, test_random, STREAM_TEST);
      end
      far.links[0].new_frames.push_back(first_b);
      far.links[1].new_frames.push_back(first_a);
      wait_cycles(450);
    end
    drain(4000);
    for (int m = 0; m < 2; m++) begin
      read_counter(m, MEMBER_RX_NO_ROOM, count);
      note($sformatf("member %0d dropped %0d frames for room in the crossed rounds", m, count));
    end
    check_port(8'hFF);
  endtask

  // back-pressure on every lane, APB reads alongside
  task automatic test_backpressure();
    bit [31:0] value;
    longint end_cycle;
    phase("bring-up");
    bring_up(8'hFF);
    phase("gaps and stalls on mrx, mtx, swe and swi");
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 100);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 100);
    for (int m = 0; m < LANES; m++) begin
      far.links[m].gap_rate = 100;
      far.links[m].ready_low_rate = 250 + 50 * m;
    end
    u_sink.ready_low_rate = 150;
    u_sink.stall_length = 6;
    end_cycle = cycle + 1500;
    while (cycle < end_cycle) begin
      expect_register(REG_ID, ID_VALUE, "ID");
      read_register(REG_PORT_STATUS, value);
      if (value[7:0] != 8'hFF)
        fail($sformatf("PORT_STATUS reads %08h under back-pressure", value));
    end

    phase("VC 0 on every lane with common swi stalls");
    ingress_traffic.set_all(1, VC_FIXED, LEN_MIN, 0);
    for (int m = 0; m < LANES; m++) begin
      ingress_traffic.vc_first[m] = 0;
      far.links[m].gap_rate = 0;
    end
    u_sink.ready_low_rate = 300;
    u_sink.stall_length = 3;
    wait_cycles(700);
    u_sink.ready_low_rate = 0;
    for (int m = 0; m < LANES; m++)
      far.links[m].ready_low_rate = 0;
    drain(4000);
    check_port(8'hFF);
  endtask

  // registers, retire and memory BIST
  task automatic test_registers();
    bit [31:0] value;
    bit error;
    int unmapped [5] = '{'h01C, 'h060, 'h134, 'h2F4, 'hFFC};
    longint start;
    phase("reset values and access rules");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_RETIRE, 32'd0, "RETIRE");
    expect_register(REG_BIST_CTRL, 32'd0, "BIST_CTRL");
    expect_register(REG_STAMP_STOP, 32'd0, "STAMP_STOP");
    expect_register(member_address(0, MEMBER_CONFIG), 32'h00040400, "member 0 CONFIG");
    expect_register(member_address(7, MEMBER_CONFIG), 32'h00040400, "member 7 CONFIG");
    foreach (unmapped[i]) begin
      u_apb.transfer(0, unmapped[i], 32'd0, value, error);
      if (!error || value != 0)
        fail($sformatf("read of unmapped %03h gave %08h with pslverr %0d", unmapped[i], value, error));
    end
    u_apb.transfer(1, 'h070, 32'hFFFFFFFF, value, error);
    if (!error)
      fail("write of unmapped 070 ended without pslverr");
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_TX_VSEQ + 8, 32'h1234);
    expect_register(REG_TX_VSEQ + 8, 32'd0, "TX_VSEQ2 after a write");
    write_register(member_address(3, MEMBER_CONFIG), 32'hFFFFFFFF);
    expect_register(member_address(3, MEMBER_CONFIG), 32'h000FFFFF, "member 3 CONFIG");
    write_register(member_address(3, MEMBER_CONFIG), 32'h00040400);
    write_register(member_address(7, MEMBER_RX_FRAMES), 32'h55);
    expect_register(member_address(7, MEMBER_RX_FRAMES), 32'd0, "member 7 RX_FRAMES after a write");

    phase("clean traffic and counters");
    bring_up(8'hFF);
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    wait_cycles(400);
    drain(3000);
    check_clean_counters(0);
    check_clean_counters(7);

    // The far end gives up on member 2 while it is retired and stays DOWN until its link goes
    // down, so take link_up low for a moment after the retire ends.
    phase("member 2 retired in mid-traffic");
    far.timeout = 150;
    far.links[2].restart_allowed = 1;
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    wait_cycles(300);
    write_register(REG_RETIRE, 32'h04);
    expect_register(REG_RETIRE, 32'h04, "RETIRE");
    wait_cycles(150);
    read_register(REG_PORT_STATUS, value);
    if (value[2] || !value[10])
      fail($sformatf("PORT_STATUS reads %08h with member 2 retired", value));
    wait_cycles(600);
    write_register(REG_RETIRE, 32'h00);
    link_up[2] = 0;
    wait_cycles(30);
    link_up[2] = 1;
    wait_links(8'hFF, 3000);
    far.timeout = 1024;
    drain(4000);

    phase("memory BIST with every member retired");
    write_register(REG_RETIRE, 32'hFF);
    wait_cycles(100);
    read_register(REG_PORT_STATUS, value);
    if (value[15:8] != 8'hFF)
      fail($sformatf("PORT_STATUS reads %08h with every member retired", value));
    write_register(REG_BIST_CTRL, 32'h1);
    bist_running = 1;
    read_register(REG_PORT_STATUS, value);
    if (!value[17])
      fail($sformatf("PORT_STATUS reads %08h just after BIST start", value));
    write_register(REG_BIST_CTRL, 32'h1);
    start = cycle;
    value = '0;
    while (!value[1] && cycle - start < 8000) begin
      wait_cycles(200);
      read_register(REG_BIST_CTRL, value);
    end
    bist_running = 0;
    note($sformatf("BIST finished after about %0d cycles, BIST_CTRL %08h", cycle - start, value));
    if (value[2:0] != 3'b110)
      fail($sformatf("BIST_CTRL reads %08h, expected done and pass", value));
    expect_register(REG_BIST_FAIL0, 32'd0, "BIST_FAIL0");
    expect_register(REG_BIST_FAIL1, 32'd0, "BIST_FAIL1");

    // Let the port restart every link while the far end is still UP.
    phase("traffic after BIST");
    allow_port_restart();
    write_register(REG_RETIRE, 32'h00);
    wait_links(8'hFF, 3000);
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIX, 0);
    wait_cycles(500);
    drain(3000);
    check_port(8'hFF);
  endtask

  // core reset with every link down, far end and traffic back to their defaults
  task automatic restart_port();
    phase("core reset with every link down");
    stop_traffic();
    link_up = '0;
    wait_cycles(40);
    for (int m = 0; m < LANES; m++) begin
      far.links[m].clear_faults();
      egress_traffic.budget[m] = -1;
      egress_traffic.gap_rate[m] = 0;
      ingress_traffic.gap_rate[m] = 0;
    end
    far.timeout = 1024;
    far.give_up_after = 4;
    far.bank_ahead = 0;
    u_sink.ready_low_rate = 0;
    shown_members = '0;
    span_members = '0;
    span_reported = '0;
    answer_members = '0;
    for (int m = 0; m < LANES; m++) begin
      most_data_waiting[m] = 0;
      nak_waiting[m] = 0;
    end
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    dut_in_reset = 1;
    egress_forgive_all();
    for (int v = 0; v < VCS; v++)
      egress_stamped_since_reset[v] = 0;
    retire_mask = '0;
    far.core_reset();
    wait_cycles(30);
    @(negedge clk);
    rst_n = 1;
    wait_cycles(60);
    dut_in_reset = 0;
  endtask

  // own frames of swe0 held without ACK, then a NAK that must replay them all
  task automatic test_ring_limit();
    restart_port();
    phase("ring limit: member 0 alone, no ACK reaches it, 100 minimum frames on swe0");
    write_register(member_address(0, MEMBER_CONFIG), 32'h000F0BB8);
    far.links[0].tx_ctrl_drop_rate = 1000;
    bring_up(8'h01);
    far.links[0].rx_fcs_rate = 1000;
    egress_traffic.enable[0] = 1;
    egress_traffic.vc_mode[0] = VC_RANDOM;
    egress_traffic.length_mode[0] = LEN_MIN;
    egress_traffic.budget[0] = 100;
    while (far.links[0].received_fcs_errors == 0)
      wait_cycles(1);
    far.links[0].rx_fcs_rate = 0;
    wait_cycles(400);
    note($sformatf("ring limit: member 0 held at most %0d frames without ACK", watch[0].most_frames));
    phase("ring limit: ACKs and the NAK of the first frame get through");
    far.links[0].tx_ctrl_drop_rate = 0;
    drain(3000);
    check_port(8'h01);
  endtask

  // lane frames of a VC that are released or were forgiven by a reset
  function automatic int released_before(int lane, int v);
    return egress_expect[lane][v] > egress_forgive[lane][v] ? egress_expect[lane][v] : egress_forgive[lane][v];
  endfunction

  // retired members fail over while the far end refuses frames beyond 3 ahead
  task automatic test_failover_refuse();
    failover_refuse_round(600, 2000, 1500, 0);
  endtask

  // members of a mask as a list for the log
  function automatic string member_list(bit [7:0] mask);
    int picked [$];
    string text;
    for (int m = 0; m < LANES; m++)
      if (mask[m])
        picked.push_back(m);
    text = "";
    foreach (picked[i]) begin
      if (i > 0)
        text = {text, i == picked.size() - 1 ? " and " : ", "};
      text = {text, $sformatf("%0d", picked[i])};
    end
    return text;
  endfunction

  // swe words of each 1000 cycles against a floor, 0 for none
  task automatic swe_window(inout longint window, inout longint window_words, input int floor, input string when);
    if (cycle - window < 1000)
      return;
    note($sformatf("failover: swe lanes took %0d words in the %0d cycles from cycle %0d", swe_words - window_words, cycle - window, window));
    if (floor > 0 && swe_words - window_words < floor)
      fail($sformatf("failover: the swe lanes took %0d words in the %0d cycles from cycle %0d %s, below %0d, though the far end takes each VC's next expected frame", swe_words - window_words, cycle - window, window, when, floor));
    window = cycle;
    window_words = swe_words;
  endtask

  // Without a limit the links get 3000 cycles and the drain 4000. With one, every member must be
  // UP, every swe lane moving and every frame released that many cycles after RETIRE is cleared.
  // A floor asks for that many swe words in every 1000 cycles from the retire to the end of the
  // settle time, and leaves the retired lanes' frames to the limit instead of the end of the retire.
  task automatic failover_refuse_round(int lead, int retired_cycles, int settle, int limit, bit [7:0] retired = 8'h58, int ahead = 3, int floor = 0);
    int taken [LANES][VCS];
    bit complete;
    string names;
    longint start;
    longint moved;
    longint cleared;
    longint window;
    longint window_words;
    int left;
    int delivered;
    int errors_before;
    int refused;
    int refused_before [LANES];
    int needed;
    int needed_before [LANES];
    int missing;
    restart_port();
    errors_before = errors;
    names = member_list(retired);
    for (int m = 0; m < LANES; m++) begin
      refused_before[m] = far.links[m].received_refused;
      needed_before[m] = far.links[m].needed_dropped;
    end
    phase($sformatf("failover to a refusing far end: delays of 1 to 12 cycles, banks %0d frames ahead", ahead));
    for (int m = 0; m < LANES; m++) begin
      far.links[m].skew = 1 + test_random.random_below(12);
      far.links[m].rx_delay = far.links[m].skew;
    end
    far.timeout = 300;
    far.give_up_after = 3;
    far.bank_ahead = ahead;
    bring_up(8'hFF);
    egress_traffic.set_all(1, VC_RANDOM, LEN_SPREAD, 0);
    wait_cycles(lead);
    phase($sformatf("retire members %s", names));
    for (int m = 0; m < LANES; m++)
      if (retired[m])
        far.links[m].restart_allowed = 1;
    write_register(REG_RETIRE, 32'(retired));
    wait_cycles(100);
    taken = egress_taken;
    start = cycle;
    complete = 0;

    // Traffic must go on while the failover runs, so fail on 600 cycles without a release.
    delivered = egress_delivered;
    moved = cycle;
    window = cycle;
    window_words = swe_words;
    while (cycle - start < retired_cycles && errors == errors_before) begin
      wait_cycles(50);
      swe_window(window, window_words, floor, $sformatf("with members %s retired", names));
      complete = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int v = 0; v < VCS; v++)
          if (retired[lane] && taken[lane][v] > released_before(lane, v))
            complete = 0;
      if (egress_delivered != delivered) begin
        delivered = egress_delivered;
        moved = cycle;
      end
      if (cycle - moved >= 600)
        fail($sformatf("failover: the far end released no swe frame for %0d cycles after members %s were retired, while the switch offered frames; a failover needs no room in another buffer", cycle - moved, names));
    end
    if (!complete && floor == 0)
      for (int lane = 0; lane < LANES; lane++)
        for (int v = 0; v < VCS; v++)
          if (retired[lane] && taken[lane][v] > released_before(lane, v)) begin
            fail($sformatf("failover: swe%0d VC %0d frames %0d to %0d, taken before the retire, not released by the far end %0d cycles later; a failed member sends every frame it holds on the replay bus", lane, v, released_before(lane, v), taken[lane][v] - 1, cycle - start));
            break;
          end
    missing = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int v = 0; v < VCS; v++)
        if (retired[lane] && taken[lane][v] > released_before(lane, v))
          missing += taken[lane][v] - released_before(lane, v);
    refused = 0;
    needed = 0;
    for (int m = 0; m < LANES; m++)
      if (!retired[m]) begin
        refused += far.links[m].received_refused - refused_before[m];
        needed += far.links[m].needed_dropped - needed_before[m];
      end
    note($sformatf("failover: %0d cycles with members %s retired, far end refused %0d frames of the others and dropped %0d frames that their VC waited for behind a loss, %0d frames of the retired lanes not yet released", cycle - start, names, refused, needed, missing));
    phase($sformatf("retire cleared, links of members %s restart", names));
    write_register(REG_RETIRE, 32'h00);
    for (int m = 0; m < LANES; m++)
      if (retired[m])
        link_up[m] = 0;
    wait_cycles(30);
    link_up = 8'hFF;
    start = cycle;
    cleared = cycle;
    moved = cycle;
    window = cycle;
    window_words = swe_words;
    while (cycle - start < settle && errors == errors_before) begin
      wait_cycles(50);
      if (egress_delivered != delivered) begin
        delivered = egress_delivered;
        moved = cycle;
      end
      if (cycle - moved >= 600)
        fail($sformatf("failover: the far end released no swe frame for %0d cycles after RETIRE was cleared and links %s restarted, while the switch offered frames; the failed members' frames must reach the far end and traffic go on", cycle - moved, names));

      swe_window(window, window_words, floor, $sformatf("after RETIRE was cleared at cycle %0d", cleared));
    end
    if (limit > 0) begin
      wait_links(8'hFF, limit - int'(cycle - cleared));
      left = limit - int'(cycle - cleared);
      if (errors == errors_before)
        expect_lanes_move(8'hFF, left < 2000 ? left : 2000, "with every member UP after the retire");
      left = limit - int'(cycle - cleared);
      if (errors == errors_before)
        drain(left);
      if (errors == errors_before)
        note($sformatf("failover: UP and drained %0d cycles after RETIRE was cleared", cycle - cleared));
    end
    else begin
      wait_links(8'hFF, 3000);
      drain(4000);
    end
  endtask

  // restart every random stream of the bench from a seed
  task automatic reseed(int unsigned value);
    test_random.restart(value);
    u_sink.random.restart(value);
    for (int m = 0; m < LANES; m++) begin
      egress_traffic.lane_random[m].restart(value);
      ingress_traffic.lane_random[m].restart(value);
      far.links[m].random.restart(value);
    end
  endtask

  // the refusing failover again from further seeds, each after a core reset
  task automatic test_failover_refuse_seeds();
    int unsigned value;
    for (int round = 1; round <= 4; round++) begin
      value = 10 * run_seed() + round;
      phase($sformatf("refusing failover, round %0d from seed %0d", round, value));
      reseed(value);
      failover_refuse_round(300, 1500, 1000, 10000);
    end
  endtask

  // An APB reset alone must not repeat the last access. Write RETIRE, clear it with a core reset,
  // then take presetn low at each point from 0 to 9 clk cycles before a pclk edge.
  task automatic test_apb_reset();
    bit [31:0] value;
    restart_port();
    phase("APB reset alone at ten points against pclk");
    for (int point = 0; point < 10; point++) begin
      @(posedge pclk);
      #4.0;
      presetn = 0;
      wait_cycles(30);
      @(negedge pclk);
      presetn = 1;
      wait_cycles(20);
      write_register(REG_RETIRE, 32'h80);
      @(posedge clk);
      rst_n = 0;
      wait_cycles(20);
      @(negedge clk);
      rst_n = 1;
      wait_cycles(60);
      @(posedge pclk);
      #(10.0 - period_ns * point - 0.05);
      presetn = 0;
      wait_cycles(30);
      presetn = 1;
      wait_cycles(40);
      read_register(REG_RETIRE, value);
      if (value != 0)
        fail($sformatf("APB reset alone, falling %0d cycles before a pclk edge, repeated the last access: RETIRE reads %08h after a core reset cleared it", point, value));
      note($sformatf("APB reset point %0d: RETIRE reads %08h", point, value));
    end
  endtask

  // R belongs only to the resync phase after a core reset
  task automatic test_late_link();
    bit [7:0] others;
    longint start;
    restart_port();
    phase("late link: members 0 to 6 end the resync phase, then link 7 comes up");
    bring_up(8'h7F);
    for (int lane = 0; lane < 7; lane++) begin
      egress_traffic.enable[lane] = 1;
      ingress_traffic.enable[lane] = 1;
      egress_traffic.length_mode[lane] = LEN_MIN;
      ingress_traffic.length_mode[lane] = LEN_MIN;
    end
    wait_cycles(150);
    link_up[7] = 1;
    wait_links(8'hFF, 2000);
    drain(3000);

    restart_port();
    phase("late link: member 0 ends the phase and loses its link at once");
    far.links[0].skew = 40;
    far.links[0].rx_delay = 40;
    link_up = 8'hFF;
    others = 8'h00;
    while (others != 8'hFE) begin
      @(posedge clk);
      for (int m = 1; m < LANES; m++)
        others[m] = watch[m].up;
      others[0] = 0;
    end
    start = cycle;
    while (!(mrx_valid[0] && mrx_ready[0] && mrx_sop[0] && tag_kind(mrx_data[0]) == KIND_SYNC && mrx_data[0][177]) && cycle - start < 500)
      @(posedge clk);
    note($sformatf("member 0 took the far end's SYNC with SEEN set %0d cycles after the other members were UP", cycle - start));
    @(posedge clk);
    link_up[0] = 0;
    far.links[0].skew = 0;
    far.links[0].rx_delay = 0;
    wait_cycles(100);
    link_up[0] = 1;
    wait_links(8'hFF, 2000);
    drain(2000);
  endtask

  // a DATA frame of VC 5 is dropped and counted, with no loss
  task automatic test_bad_vc();
    tb_frame frame;
    int naks_before;
    int no_room_before;
    int no_room;
    restart_port();
    phase("bad VC: four members with traffic, one DATA frame of VC 5 on member 2");
    bring_up(8'h0F);
    for (int lane = 0; lane < 4; lane++) begin
      egress_traffic.enable[lane] = 1;
      ingress_traffic.enable[lane] = 1;
      egress_traffic.length_mode[lane] = LEN_MIN;
      ingress_traffic.length_mode[lane] = LEN_MIN;
    end
    wait_cycles(200);
    read_counter(2, MEMBER_RX_NO_ROOM, no_room_before);
    naks_before = far.links[2].naks_received;
    frame = make_frame(5, MIN_LENGTH, test_random, STREAM_TEST);
    frame.vseq = 0;
    far.links[2].new_frames.push_front(frame);
    wait_cycles(600);
    if (far.links[2].naks_received != naks_before)
      fail($sformatf("member 2 sent %0d NAKs after a DATA frame of VC 5, which a bank drops and counts without a loss", far.links[2].naks_received - naks_before));
    foreach (far.links[2].store[i])
      if (far.links[2].store[i].frame == frame)
        fail("member 2 never acknowledged the DATA frame of VC 5");
    read_counter(2, MEMBER_RX_NO_ROOM, no_room);
    if (no_room - no_room_before != 1)
      fail($sformatf("member 2 RX_NO_ROOM rose by %0d for one DATA frame of VC 5, expected 1", no_room - no_room_before));
    drain(3000);
    check_port(8'h0F);
  endtask

  // a bus frame cut by its member leaving DOWN is never sent
  task automatic test_cut_bus_frame();
    restart_port();
    phase("cut bus frame: members 0 and 1 hold frames of 200 to 600 bytes and fall together");
    bring_up(8'h03);
    for (int lane = 0; lane < 2; lane++) begin
      egress_traffic.enable[lane] = 1;
      egress_traffic.length_mode[lane] = LEN_MEDIUM;
    end
    wait_cycles(100);
    far.links[0].rx_silent = 1;
    far.links[1].rx_silent = 1;
    wait_cycles(120);
    link_up = 8'h00;
    far.links[0].rx_silent = 0;
    far.links[1].rx_silent = 0;
    wait_cycles(100);
    phase("cut bus frame: link 0 returns, link 1 stays down");
    link_up[0] = 1;
    wait_cycles(700);
    link_up[1] = 1;
    wait_links(8'h03, 2000);
    drain(3000);
  endtask

  // damaged frames toward the port, with the lanes partly idle so that CTRL frames carry NAKs
  task automatic test_nak_repeat();
    int naks;
    restart_port();
    phase("NAK repeat: traffic both ways, 4 in 100 frames toward the port damaged or lost");
    bring_up(8'hFF);
    egress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 300);
    ingress_traffic.set_all(1, VC_RANDOM, LEN_MIN, 0);
    for (int m = 0; m < LANES; m++) begin
      far.links[m].tx_fcs_rate = 10;
      far.links[m].tx_tag_rate = 10;
      far.links[m].tx_length_rate = 10;
      far.links[m].tx_drop_rate = 10;
    end
    wait_cycles(800);
    for (int m = 0; m < LANES; m++)
      far.links[m].clear_faults();
    naks = 0;
    for (int m = 0; m < LANES; m++)
      naks += far.links[m].naks_received;
    note($sformatf("NAK repeat: far end received %0d NAKs", naks));
    drain(4000);
  endtask

  // SYNC spacing while the switch offers long frames to a member in SYNC state
  task automatic test_sync_spacing();
    restart_port();
    phase("SYNC spacing: member 1 with long frames, the far end restarts its side twice");
    bring_up(8'h02);
    egress_traffic.enable[1] = 1;
    egress_traffic.length_mode[1] = LEN_MAX;
    for (int round = 0; round < 2; round++) begin
      wait_cycles(150);
      far.links[1].rx_silent = 1;
      far.links[1].enter_sync();
      wait_cycles(150);
      far.links[1].rx_silent = 0;
      wait_links(8'h02, 1000);
    end
    note($sformatf("SYNC spacing: widest gap in SYNC state %0d cycles", watch[1].widest_sync));
    drain(3000);
  endtask

  // DATA mseq 0 right behind the SYNC that takes the member UP
  task automatic test_data_after_sync();
    longint start;
    bit nak_seen;
    int nak_mseq;
    bit [31:0] no_room;
    restart_port();
    phase("DATA after SYNC: four members with traffic, link 3 restarts");
    bring_up(8'h0F);
    for (int lane = 0; lane < 4; lane++) begin
      egress_traffic.enable[lane] = 1;
      ingress_traffic.enable[lane] = 1;
      egress_traffic.length_mode[lane] = LEN_MIN;
      ingress_traffic.length_mode[lane] = LEN_MIN;
    end
    wait_cycles(200);
    link_up[3] = 0;
    wait_cycles(60);

    // Lose the port's SYNCs with SEEN clear, so that the far end's first SYNC with SEEN set is
    // its last one and its DATA follows in the next cycle.
    far.links[3].rx_unseen_syncs_lost = 1;
    link_up[3] = 1;

    // watch mtx3 for a NAK, which no fault explains
    start = cycle;
    nak_seen = 0;
    while (cycle - start < 600 && !nak_seen) begin
      @(posedge clk);
      if (mtx_valid[3] && mtx_ready[3] && mtx_sop[3] && tag_crc_ok(mtx_data[3]) && tag_kind(mtx_data[3]) != KIND_SYNC && tag_msg_type(mtx_data[3]) >= MSG_NAK_VC) begin
        nak_seen = 1;
        nak_mseq = tag_msg_mseq(mtx_data[3]);
      end
    end

    // Rule 9 allows a NAK after a refusal for room, but never one from mseq 0
    if (nak_seen) begin
      read_register(member_address(3, MEMBER_RX_NO_ROOM), no_room);
      if (nak_mseq == 0 || no_room == 0)
        fail($sformatf("member 3 sent a NAK from mseq %0d after its SYNC exchange with no fault and %0d frames refused for room, so it dropped the DATA frame with mseq 0 right behind the far end's SYNC with SEEN set", nak_mseq, no_room));
      else
        note($sformatf("member 3 sent a NAK from mseq %0d after %0d frames refused for room", nak_mseq, no_room));
    end
    far.links[3].rx_unseen_syncs_lost = 0;
    wait_links(8'h0F, 2000);
    drain(3000);
    check_port(8'h0F);
  endtask

  // replays while every MARK is lost must not take the mseq span past half the space
  task automatic test_span_limit();
    longint start;
    int span;
    restart_port();
    phase("mseq span: member 0, one lost frame, then every MARK lost");
    write_register(member_address(0, MEMBER_CONFIG), 32'h000FFFFF);
    bring_up(8'h01);

    // Keep to one retry buffer of frames, all behind the lost one, so that every NAK replays 64.
    far.links[0].rx_marks_lost = 1;
    far.links[0].rx_tag_rate = 1000;
    egress_traffic.enable[0] = 1;
    egress_traffic.length_mode[0] = LEN_MIN;
    egress_traffic.budget[0] = RING_FRAMES;
    while (far.links[0].received_tag_errors == 0)
      wait_cycles(1);
    far.links[0].rx_tag_rate = 0;

    // Stop once the span has not grown for three NAK intervals, or at half the space.
    start = cycle;
    span = -1;
    while (cycle - start < 9000 && errors == 0 && watch[0].most_span != span) begin
      span = watch[0].most_span;
      wait_cycles(3 * NAK_INTERVAL);
      note($sformatf("mseq span: %0d values unacknowledged at most, %0d MARKs lost", watch[0].most_span, far.links[0].marks_lost));
    end
    phase("mseq span: MARKs get through");
    far.links[0].rx_marks_lost = 0;
    drain(3000);
    check_port(8'h01);
  endtask

  // duplicates counted by the far end since the scenario began
  int duplicates_before [LANES];

  function automatic void expect_no_duplicates(string when);
    int count;
    for (int m = 0; m < LANES; m++) begin
      count = far.links[m].received_dup - duplicates_before[m];
      if (count != 0)
        fail($sformatf("member %0d: far end received %0d copies of frames that it had already taken, %s; a replay sends only frames at or after the NAK's mseq", m, count, when));
    end
  endfunction

  // A NAK of all VCs arrives while the replay of an earlier NAK of VC 0 is still going, after the
  // far end has taken some of its frames. The new replay starts at the second NAK's mseq, so the
  // far end must see no copy of a frame it already holds or released. A frame left out would need
  // a replay start more than 2048 numbers old, beyond the length of this scenario, so only the
  // copies are checked.
  task automatic test_replay_restart();
    peer_link link;
    int taken;
    int marks;
    longint start;
    restart_port();
    phase("replay restart: member 1 with VC 0 frames at line rate both ways, 20 cycles each way");
    link = far.links[1];
    link.skew = LINK_DELAY;
    link.rx_delay = LINK_DELAY;
    bring_up(8'hFF);
    for (int m = 0; m < LANES; m++)
      duplicates_before[m] = far.links[m].received_dup;
    shown_members = 8'h02;
    egress_traffic.enable[1] = 1;
    egress_traffic.vc_mode[1] = VC_FIXED;
    egress_traffic.vc_first[1] = 0;
    egress_traffic.length_mode[1] = LEN_MIN;
    ingress_traffic.enable[1] = 1;
    ingress_traffic.vc_mode[1] = VC_RANDOM;
    ingress_traffic.length_mode[1] = LEN_MIN;
    wait_cycles(200);

    phase("replay restart: bad FCS on one frame, then a lost frame once the replay's MARK and some frames are taken");
    marks = link.marks_received;
    link.rx_fcs_mseq = mseq_add(link.rx_next, 1);
    start = cycle;
    while (link.marks_received == marks && cycle - start < 500)
      wait_cycles(1);
    if (link.marks_received == marks)
      fail("replay restart: no MARK reached the far end within 500 cycles of the bad frame");
    taken = link.received_new;
    while (link.received_new < taken + 3 && cycle - start < 500)
      wait_cycles(1);
    link.rx_drop_mseq = mseq_add(link.rx_next, 1);
    note($sformatf("replay restart: far end loses mseq %0d", link.rx_drop_mseq));
    wait_cycles(300);
    expect_lanes_move(8'h02, 200, "after the second replay");
    expect_no_duplicates("after the second replay");
    drain(3000);
    expect_no_duplicates("after the drain");
    check_port(8'hFF);
  endtask

  // The far end NAKs VC 1 and then all VCs from the same mseq while the first replay's frame still
  // waits for the lane, then acknowledges that frame's first copy and loses the frame after the
  // MARK of all VCs. The frame of VC 1 is still owed, so a later replay must send it.
  task automatic test_double_pick();
    peer_link link;
    int first;
    int naks;
    int marks;
    int sent;
    longint start;
    restart_port();
    phase("double pick: member 0 with minimum frames of VC 0, 20 cycles each way, no frames toward the port");
    link = far.links[0];
    link.skew = LINK_DELAY;
    link.rx_delay = LINK_DELAY;
    bring_up(8'hFF);
    shown_members = 8'h01;
    egress_traffic.enable[0] = 1;
    egress_traffic.vc_mode[0] = VC_FIXED;
    egress_traffic.vc_first[0] = 0;
    egress_traffic.length_mode[0] = LEN_MIN;
    wait_cycles(200);

    // one frame of VC 1, the only frame that the first replay sends
    phase("double pick: one frame of VC 1 with a bad FCS, and a VC 0 frame behind it lost");
    sent = egress_sent[0][1];
    egress_traffic.vc_first[0] = 1;
    while (egress_sent[0][1] == sent)
      wait_cycles(1);
    egress_traffic.vc_first[0] = 0;
    start = cycle;
    while (!(mtx_valid[0] && mtx_ready[0] && mtx_sop[0] && tag_crc_ok(mtx_data[0]) && tag_kind(mtx_data[0]) == KIND_DATA && tag_vc(mtx_data[0]) == 1) && cycle - start < 200)
      @(posedge clk);
    if (cycle - start >= 200)
      fail("double pick: the frame of VC 1 never left on mtx0");
    first = tag_mseq(mtx_data[0]);
    link.rx_fcs_mseq = first;
    link.rx_drop_mseq = mseq_add(first, 6);
    note($sformatf("double pick: VC 1 vseq %0d left as mseq %0d, far end damages it and loses mseq %0d", tag_vseq(mtx_data[0]), first, link.rx_drop_mseq));

    // Hold mtx0 from the first NAK until well after the second, so that the first replay's frame
    // still waits for the lane when the NAK of all VCs restarts the replay.
    naks = naks_seen[0];
    while (naks_seen[0] == naks && cycle - start < 500)
      wait_cycles(1);
    if (naks_seen[0] == naks)
      fail("double pick: no NAK reached member 0 within 500 cycles of the bad frame");
    link.rx_stall = 80;

    // Hold mtx0 again behind the MARK of all VCs for the ACK that covers it to come back, and
    // lose the frame after it, so that the frame of VC 1 must come from a later replay.
    marks = marks_seen[0];
    while (!(marks_seen[0] != marks && last_mark_all[0]) && cycle - start < 800)
      wait_cycles(1);
    if (marks_seen[0] == marks || !last_mark_all[0])
      fail("double pick: member 0 sent no MARK of all VCs within 800 cycles of the bad frame");
    link.rx_stall = 80;
    link.rx_drop_mseq = mseq_add(last_mark_mseq[0], 1);
    note($sformatf("double pick: far end loses mseq %0d", link.rx_drop_mseq));

    phase("double pick: every VC on swe0");
    egress_traffic.vc_mode[0] = VC_RANDOM;
    wait_cycles(200);
    expect_vcs_move(600, "after the NAKs");
    expect_lanes_move(8'h01, 100, "after the NAKs");
    drain(3000);
    check_port(8'hFF);
  endtask

  // A carrier may send a retired member's bus frame right behind its own frame of the same VC. A
  // far end that refuses the carrier's frame for room then drops the bus frame for the loss (rule
  // 6), though the VC may wait for it. Banks that take 2 frames ahead make such refusals common.
  // The draw fixes the link delays and frame lengths.
  task automatic test_carrier_refuse();
    // Start where pclk stands in the same place against clk, as it repeats every 125 cycles, so
    // that the run meets the same APB timing alone and within the defects run.
    while (cycle % 125 != 33)
      @(negedge clk);
    phase("carrier refuse: draw 366, members 2, 5 and 6 retired, banks 2 frames ahead, at least 500 swe words in every 1000 cycles");
    reseed(366);
    failover_refuse_round(590, 1000, 1000, 10000, 8'h64, 2, 500);
  endtask

  // Member 0 loses one DATA frame and every MARK, so each NAK replays its buffer with new numbers
  // and its span climbs to the replay limit. Member 1's frames then come over the replay bus, and
  // only MARKs may take the numbers left.
  task automatic test_mark_numbers();
    longint start;
    longint fell;
    int waiting;
    int marks;
    restart_port();
    phase("MARK numbers: members 0 and 1 with minimum frames, member 0 loses mseq 22 and every MARK");
    write_register(member_address(0, MEMBER_CONFIG), 32'h000FFFFF);
    write_register(member_address(1, MEMBER_CONFIG), 32'h000FFFFF);
    bring_up(8'h03);
    span_members = 8'h01;
    answer_members = 8'h01;
    far.links[0].rx_drop_mseq = 22;
    far.links[0].rx_marks_lost = 1;
    for (int lane = 0; lane < 2; lane++) begin
      egress_traffic.enable[lane] = 1;
      egress_traffic.vc_mode[lane] = VC_RANDOM;
      egress_traffic.length_mode[lane] = LEN_MIN;
    end
    egress_traffic.budget[0] = 200;
    wait_cycles(100);

    // Stop swe1 at a count that member 1's retry buffer holds, so that no frame stays on the lane.
    phase("MARK numbers: nothing from the far end reaches member 1, which takes 48 more frames");
    far.links[1].tx_silent = 1;
    egress_traffic.budget[1] = 48;
    start = cycle;
    while ((egress_traffic.budget[1] != 0 || swe_valid[1]) && cycle - start < 400)
      wait_cycles(1);
    if (egress_traffic.budget[1] != 0 || swe_valid[1])
      fail($sformatf("MARK numbers: swe1 still offers frames %0d cycles after member 1 lost its ACKs", cycle - start));

    // wait for member 0's replays to stop at the limit
    phase("MARK numbers: member 0's replays take its span up to the replay limit");
    start = cycle;
    waiting = -1;
    while (cycle - start < 9000 && errors == 0 && (most_data_waiting[0] < 1400 || most_data_waiting[0] != waiting)) begin
      waiting = most_data_waiting[0];
      wait_cycles(NAK_INTERVAL + 64);
      note($sformatf("MARK numbers: at most %0d values unacknowledged at a DATA frame, %0d MARKs lost", most_data_waiting[0], far.links[0].marks_lost));
    end
    if (errors == 0 && (most_data_waiting[0] < 1400 || most_data_waiting[0] != waiting))
      fail($sformatf("MARK numbers: member 0's DATA frames did not settle below the replay limit within %0d cycles, at most %0d values unacknowledged", cycle - start, most_data_waiting[0]));

    // lose the MARKs for two NAK intervals more
    phase("MARK numbers: link 1 falls, member 1's frames go over the replay bus to member 0");
    link_up[1] = 0;
    fell = cycle;
    wait_cycles(2 * NAK_INTERVAL);
    note($sformatf("MARK numbers: %0d cycles after link 1 fell, at most %0d values unacknowledged at a DATA frame and %0d at any frame, %0d MARKs lost", cycle - fell, most_data_waiting[0], watch[0].most_span - 1, far.links[0].marks_lost));

    // The first MARK through must clear the loss, and every frame arrive after it.
    phase("MARK numbers: MARKs reach the far end again");
    marks = far.links[0].marks_received;
    far.links[0].rx_marks_lost = 0;
    start = cycle;
    while (far.links[0].marks_received == marks && cycle - start < NAK_INTERVAL + 2 * MARK_ANSWER)
      wait_cycles(1);
    if (far.links[0].marks_received == marks)
      fail($sformatf("MARK numbers: no MARK from member 0 reached the far end within %0d cycles after MARKs stopped being lost", cycle - start));
    else if (far.links[0].loss_valid)
      fail($sformatf("MARK numbers: the first MARK to reach the far end, %0d cycles after MARKs stopped being lost, left its loss from mseq %0d recorded", cycle - start, far.links[0].loss_mseq));
    else
      note($sformatf("MARK numbers: the first MARK through cleared the loss %0d cycles after MARKs stopped being lost", cycle - start));
    drain(2000);
    check_port(8'h01);
  endtask

  // the draw of a scenario, or the one given by +draw
  function automatic int unsigned scenario_draw(int unsigned fixed);
    int unsigned value;
    value = fixed;
    void'($value$plusargs("draw=%d", value));
    return value;
  endfunction

  // A member's own frame that its VC waits for can follow its own frames that the far end refuses
  // for room, and rule 6 then drops it at each replay that keeps the buffer order. Banks that take
  // 2 frames ahead make such refusals common, and the draw fixes the link delays and frame lengths.
  task automatic test_own_refuse();
    int unsigned draw;
    while (cycle % 125 != 33)
      @(negedge clk);
    draw = scenario_draw(OWN_REFUSE_DRAW);
    phase($sformatf("own refuse: draw %0d, members 1, 3 and 5 retired, banks 2 frames ahead, at least 500 swe words in every 1000 cycles", draw));
    reseed(draw);
    failover_refuse_round(590, 3000, 1000, 10000, 8'h2A, 2, 500);
  endtask

  // Member 0 loses one DATA frame and every MARK, and its replays of 64-byte frames take its span
  // to 1500. Link 1 then falls, and member 1's 200-byte frames come to member 0 over the replay bus
  // while its span climbs through the replay limit. No DATA frame, replayed, bus or new, may start
  // with 1536 or more values unacknowledged.
  task automatic test_replay_limit();
    longint start;
    longint reached;
    int marks;

    // Start where pclk stands in the same place against clk, as in carrier_refuse.
    while (cycle % 125 != 33)
      @(negedge clk);
    restart_port();
    phase("replay limit: members 0 and 1, member 0 loses mseq 22 and every MARK");
    write_register(member_address(0, MEMBER_CONFIG), 32'h000FFFFF);
    write_register(member_address(1, MEMBER_CONFIG), 32'h000FFFFF);
    bring_up(8'h03);
    span_members = 8'h01;
    answer_members = 8'h01;
    far.links[0].rx_drop_mseq = 22;
    far.links[0].rx_marks_lost = 1;
    for (int lane = 0; lane < 2; lane++) begin
      egress_traffic.enable[lane] = 1;
      egress_traffic.vc_mode[lane] = VC_RANDOM;
      egress_traffic.length_mode[lane] = LEN_FIXED;
    end
    egress_traffic.fixed_length[0] = MIN_LENGTH;
    egress_traffic.fixed_length[1] = 200;
    egress_traffic.budget[0] = 100;
    egress_traffic.budget[1] = 24;
    wait_cycles(90);

    // Let swe1 end at a count that member 1's retry buffer holds, so that no frame stays on the lane.
    phase("replay limit: nothing from the far end reaches member 1, which takes 24 frames of 200 bytes");
    far.links[1].tx_silent = 1;
    start = cycle;
    while ((egress_traffic.budget[1] != 0 || swe_valid[1]) && cycle - start < 400)
      wait_cycles(1);
    if (egress_traffic.budget[1] != 0 || swe_valid[1])
      fail($sformatf("replay limit: swe1 still offers frames %0d cycles after member 1 lost its ACKs", cycle - start));

    // wait for member 0's own replays to take its span to 1500
    while (current_span(0) < 1500 && cycle - start < 9000 && errors == 0)
      wait_cycles(1);
    if (errors == 0 && current_span(0) < 1500)
      fail($sformatf("replay limit: member 0's span reached only %0d in %0d cycles of replays", current_span(0), cycle - start));

    phase($sformatf("replay limit: link 1 falls with member 0's span at %0d, member 1's frames go over the replay bus to member 0", current_span(0)));
    link_up[1] = 0;
    start = cycle;
    while (current_span(0) < 1530 && cycle - start < 4000 && errors == 0) begin
      wait_cycles(NAK_INTERVAL);
      note($sformatf("replay limit: span %0d, at most %0d values unacknowledged at a DATA frame, %0d MARKs lost", current_span(0), most_data_waiting[0], far.links[0].marks_lost));
    end
    if (errors == 0 && current_span(0) < 1530)
      fail($sformatf("replay limit: member 0's span reached only %0d in %0d cycles after link 1 fell", current_span(0), cycle - start));

    // lose the MARKs for eight NAK intervals more
    phase($sformatf("replay limit: span at %0d, MARKs stay lost", current_span(0)));
    reached = cycle;
    while (cycle - reached < 8 * NAK_INTERVAL && errors == 0) begin
      wait_cycles(NAK_INTERVAL);
      note($sformatf("replay limit: span %0d, at most %0d values unacknowledged at a DATA frame, %0d MARKs lost", current_span(0), most_data_waiting[0], far.links[0].marks_lost));
    end

    // The first MARK through must clear the loss, and every frame arrive after it.
    phase("replay limit: MARKs reach the far end again");
    marks = far.links[0].marks_received;
    far.links[0].rx_marks_lost = 0;
    start = cycle;
    while (far.links[0].marks_received == marks && cycle - start < NAK_INTERVAL + 2 * MARK_ANSWER)
      wait_cycles(1);
    if (far.links[0].marks_received == marks)
      fail($sformatf("replay limit: no MARK from member 0 reached the far end within %0d cycles after MARKs stopped being lost", cycle - start));
    else if (far.links[0].loss_valid)
      fail($sformatf("replay limit: the first MARK to reach the far end, %0d cycles after MARKs stopped being lost, left its loss from mseq %0d recorded", cycle - start, far.links[0].loss_mseq));
    else
      note($sformatf("replay limit: the first MARK through cleared the loss %0d cycles after MARKs stopped being lost", cycle - start));
    drain(3000);
    check_port(8'h01);
  endtask

  task automatic run_scenario(string name);
    case (name)
      "ring_limit": test_ring_limit();
      "failover_refuse": test_failover_refuse();
      "apb_reset": test_apb_reset();
      "late_link": test_late_link();
      "bad_vc": test_bad_vc();
      "cut_bus_frame": test_cut_bus_frame();
      "nak_repeat": test_nak_repeat();
      "sync_spacing": test_sync_spacing();
      "data_after_sync": test_data_after_sync();
      "span_limit": test_span_limit();
      "replay_restart": test_replay_restart();
      "double_pick": test_double_pick();
      "failover_refuse_seeds": test_failover_refuse_seeds();
      "carrier_refuse": test_carrier_refuse();
      "mark_numbers": test_mark_numbers();
      "own_refuse": test_own_refuse();
      "replay_limit": test_replay_limit();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // every scenario in turn, each after a core reset
  task automatic test_defects();
    string names [17] = '{"ring_limit", "failover_refuse", "apb_reset", "late_link", "bad_vc", "cut_bus_frame", "nak_repeat", "sync_spacing", "data_after_sync", "span_limit",
                          "replay_restart", "double_pick", "failover_refuse_seeds", "carrier_refuse", "mark_numbers", "own_refuse", "replay_limit"};
    longint start;
    foreach (names[i]) begin
      start = cycle;
      note($sformatf("scenario %s", names[i]));
      run_scenario(names[i]);
      note($sformatf("scenario %s done in %0d cycles", names[i], cycle - start));
    end
  endtask

  // watchdog limit of each run, about half again its length
  function automatic longint run_limit(string name);
    case (name)
      "oneway": return 14000;
      "registers": return 20000;
      "mixed": return 30000;
      "errors": return 16000;
      "defects": return 120000;
      "failover_refuse_seeds": return 40000;
      "span_limit": return 20000;
      "carrier_refuse": return 14000;
      "mark_numbers": return 15000;
      "own_refuse": return 17000;
      "replay_limit": return 18000;
      default: return 12000;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    seed = int'(run_seed());
    max_cycles = run_limit(test);
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("shown_failures=%d", shown_failures));
    void'($value$plusargs("keep_going=%d", keep_going));
    far = get_core(0);
    if ($value$plusargs("trace=%d", traced))
      far.links[traced].trace = 1;
    far.show_needed = $test$plusargs("show_needed");
    dut_in_reset = 1;
    note($sformatf("test %s, seed %0d, clock period %0.3f ns", test, seed, period_ns));

    // reset both domains
    wait_cycles(24);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    dut_in_reset = 0;

    case (test)
      "workload": test_workload();
      "degraded": test_degraded();
      "release": test_release();
      "skew": test_skew();
      "failover": test_failover();
      "errors": test_errors();
      "oneway": test_oneway();
      "resets": test_resets();
      "banks": test_banks();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "mixed": test_mixed();
      "defects": test_defects();
      default: run_scenario(test);
    endcase
    finish_run();
  end

endmodule
