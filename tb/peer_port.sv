// Far-end port on the member links

module peer_port
  import llr_tb_pkg::*;
  import llr_peer_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic                 clk,
  input  logic [7:0]           link_up,
  output logic [7:0]           tx_valid,
  input  logic [7:0]           tx_ready,
  output logic [7:0][191:0]    tx_data,
  output logic [7:0]           tx_sop,
  output logic [7:0]           tx_eop,
  output logic [7:0][4:0]      tx_bytes,
  input  logic [7:0]           rx_valid,
  output logic [7:0]           rx_ready,
  input  logic [7:0][191:0]    rx_data,
  input  logic [7:0]           rx_sop,
  input  logic [7:0]           rx_eop,
  input  logic [7:0][4:0]      rx_bytes
);

  peer_core core;
  logic [7:0] tx_valid_next;
  logic [7:0][191:0] tx_data_next;
  logic [7:0] tx_sop_next;
  logic [7:0] tx_eop_next;
  logic [7:0][4:0] tx_bytes_next;
  logic [7:0] rx_ready_next;
  logic [7:0] rx_stalled;
  logic [7:0][198:0] rx_stalled_word;

  initial begin
    core = get_core(SIDE);
    tx_valid = '0;
    rx_ready = '0;
    tx_valid_next = '0;
    rx_ready_next = '0;
    rx_stalled = '0;
  end

  always @(posedge clk) begin
    bit [191:0] words [$];
    peer_link link;
    int vc;
    int length;

    // take the words that moved
    for (int m = 0; m < LANES; m++) begin
      link = core.links[m];
      link.link_up = link_up[m];
      if (rx_stalled[m] && !dut_in_reset && link_up[m])
        if (!rx_valid[m] || {rx_sop[m], rx_eop[m], rx_bytes[m], rx_data[m]} != rx_stalled_word[m])
          fail($sformatf("member %0d: mtx word withdrawn or changed while stalled", m));
      rx_stalled[m] = rx_valid[m] && !rx_ready[m];
      rx_stalled_word[m] = {rx_sop[m], rx_eop[m], rx_bytes[m], rx_data[m]};
      if (tx_valid[m] && tx_ready[m])
        link.word_taken();
      if (dut_in_reset) begin
        link.rx_words.delete();
        link.rx_pipe.delete();
      end
      else if (rx_valid[m] && rx_ready[m])
        link.take_word(rx_data[m], rx_sop[m], rx_eop[m], rx_bytes[m]);
      link.receive_delayed();
    end

    // release in order
    core.end_of_phase();
    core.release_frames();
    if (SIDE == 0)
      while (core.released_frames.size() > 0) begin
        tb_frame frame;
        frame = core.released_frames.pop_front();
        words.delete();
        foreach (frame.data[i])
          words.push_back(frame.data[i]);
        egress_release(words, frame.last_bytes, frame.vc, frame.vseq);
      end

    // keep one stamped frame ready on every sending member
    if (SIDE == 0)
      for (int m = 0; m < LANES; m++) begin
        link = core.links[m];
        if (ingress_traffic.enable[m] && link.state == LINK_UP && !core.resync && link.new_frames.size() == 0)
          if (ingress_traffic.starts(m, link.current.size() == 0)) begin
            vc = ingress_traffic.pick_vc(m);
            length = ingress_traffic.pick_length(m);
            core.new_frame(m, vc, length, ingress_traffic.lane_random[m], STREAM_INGRESS + m);
          end
      end

    // advance every link and present its next word
    for (int m = 0; m < LANES; m++) begin
      link = core.links[m];
      link.tick();
      tx_valid_next[m] = link.presenting();
      if (link.outgoing.size() > 0) begin
        tx_data_next[m] = link.outgoing[0].data;
        tx_sop_next[m] = link.outgoing[0].sop;
        tx_eop_next[m] = link.outgoing[0].eop;
        tx_bytes_next[m] = link.outgoing[0].bytes;
      end
      rx_ready_next[m] = link.taking();
    end
  end

  always @(negedge clk) begin
    tx_valid <= tx_valid_next;
    tx_data <= tx_data_next;
    tx_sop <= tx_sop_next;
    tx_eop <= tx_eop_next;
    tx_bytes <= tx_bytes_next;
    rx_ready <= rx_ready_next;
  end

endmodule
