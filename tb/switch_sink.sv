// Switch core on the ingress lanes

module switch_sink
  import llr_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        valid,
  output logic [7:0]        ready,
  input  logic [7:0][191:0] data,
  input  logic [7:0]        sop,
  input  logic [7:0]        eop,
  input  logic [7:0][4:0]   bytes
);

  int ready_low_rate = 0;
  int stall_length = 0;
  int stall_left = 0;
  random_source random = new("switch sink");
  bit ready_next = 0;
  bit [191:0] words [LANES][$];
  logic [7:0] stalled;
  logic [7:0][198:0] stalled_word;

  initial begin
    ready = '0;
    ready_next = 0;
    stalled = '0;
    stall_length = 1;
  end

  // check order and latency at the start of a frame
  function automatic void frame_start(int lane, bit [191:0] word);
    int vc = 0;
    int vseq = 0;
    int id = 0;
    int latency = 0;
    tb_frame expected;
    vc = tag_vc(word);
    vseq = tag_vseq(word);
    if (word[1:0] != 0 || word[55:19] != 0 || word[63:56] != 8'hD5)
      fail($sformatf("swi lane %0d: preamble %016h carries more than VC, vseq and the SFD", lane, word[63:0]));
    if (ingress_rebase_armed[vc] && vseq == ingress_rebase_value[vc]) begin
      ingress_rebase_armed[vc] = 0;
      ingress_expect[vc] = vseq;
      latency_prefix_eop[vc] = 0;
    end
    if (vseq != ingress_expect[vc])
      fail($sformatf("swi lane %0d: VC %0d starts vseq %0d, expected %0d", lane, vc, vseq, ingress_expect[vc]));
    ingress_expect[vc] = vseq_add(vseq, 1);
    id = frame_id(word);
    expected = find_frame(id);
    if (expected == null)
      return;
    if (expected.lane >= 0)
      return;
    if (expected.eop_cycle >= latency_prefix_eop[vc] && expected.eop_cycle <= cycle) begin
      latency = int'(cycle - expected.eop_cycle);
      if (latency_enable) begin
        latency_count++;
        latency_sum += latency;
        if (latency > latency_max || latency_worst == null) begin
          latency_max = latency;
          latency_worst = expected;
          latency_worst_lane = lane;
          latency_worst_cycle = cycle;
        end
        if (latency_goal > 0 && latency > latency_goal)
          latency_over++;
        if (latency_limit > 0 && latency > latency_limit)
          fail($sformatf("swi lane %0d: VC %0d vseq %0d left %0d cycles after its last word arrived", lane, vc, vseq, latency));
      end
    end
    if (expected.eop_cycle > latency_prefix_eop[vc])
      latency_prefix_eop[vc] = expected.eop_cycle;
  endfunction

  // check the whole frame against what the far end sent
  function automatic void frame_end(int lane, int last_bytes);
    int id = 0;
    string problem;
    tb_frame expected;
    id = frame_id(words[lane][0]);
    expected = find_frame(id);
    if (expected == null) begin
      fail($sformatf("swi lane %0d: frame carries unknown id %0d", lane, id));
      return;
    end
    if (expected.lane >= 0) begin
      fail($sformatf("swi lane %0d: frame %0d came from the switch core's own egress", lane, id));
      return;
    end
    if (expected.vc != tag_vc(words[lane][0]) || expected.vseq != tag_vseq(words[lane][0]))
      fail($sformatf("swi lane %0d: frame %0d stamped VC %0d vseq %0d arrived as VC %0d vseq %0d", lane, id, expected.vc, expected.vseq, tag_vc(words[lane][0]), tag_vseq(words[lane][0])));
    problem = frame_mismatch(expected, words[lane], last_bytes);
    if (problem != "")
      fail($sformatf("swi lane %0d: %s", lane, problem));
    ingress_released++;
  endfunction

  always @(posedge clk) begin

    // forget frames cut off by a core reset, and judge nothing until the lanes leave reset
    if (!rst_n || dut_in_reset)
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane].delete();
        stalled[lane] = 0;
      end

    // take the words that moved, in lane order
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || dut_in_reset)
        break;
      if (stalled[lane])
        if (!valid[lane] || {sop[lane], eop[lane], bytes[lane], data[lane]} != stalled_word[lane])
          fail($sformatf("swi lane %0d: word withdrawn or changed while stalled", lane));
      stalled[lane] = valid[lane] && !ready[lane];
      stalled_word[lane] = {sop[lane], eop[lane], bytes[lane], data[lane]};
      if (!(valid[lane] && ready[lane]))
        continue;
      ingress_meter.word(lane, sop[lane], eop[lane]);
      if (sop[lane]) begin
        if (words[lane].size() > 0)
          fail($sformatf("swi lane %0d: new frame before the end of the last", lane));
        words[lane].delete();
        frame_start(lane, data[lane]);
      end
      else if (words[lane].size() == 0) begin
        fail($sformatf("swi lane %0d: word without sop", lane));
        continue;
      end
      words[lane].push_back(data[lane]);
      if (eop[lane]) begin
        frame_end(lane, bytes_value(bytes[lane]));
        words[lane].delete();
      end
    end

    // drive every ready alike
    if (stall_left > 0) begin
      stall_left--;
      ready_next = 0;
    end
    else if (random.chance(ready_low_rate)) begin
      stall_left = random.random_below(stall_length);
      ready_next = 0;
    end
    else
      ready_next = 1;
  end

  always @(negedge clk)
    ready <= {8{ready_next}};

endmodule
