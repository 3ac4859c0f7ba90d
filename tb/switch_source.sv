// Switch core on the egress lanes

module switch_source
  import llr_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic [7:0]        valid,
  input  logic [7:0]        ready,
  output logic [7:0][191:0] data,
  output logic [7:0]        sop,
  output logic [7:0]        eop,
  output logic [7:0][4:0]   bytes
);

  tb_frame frame [LANES];
  int index [LANES] = '{default: 0};
  logic [7:0] valid_next;
  logic [7:0][191:0] data_next;
  logic [7:0] sop_next;
  logic [7:0] eop_next;
  logic [7:0][4:0] bytes_next;

  initial begin
    valid = '0;
    valid_next = '0;
    data_next = '0;
    sop_next = '0;
    eop_next = '0;
    bytes_next = '0;
  end

  always @(posedge clk) begin
    random_source random;
    int vc;
    int length;
    for (int lane = 0; lane < LANES; lane++) begin
      random = egress_traffic.lane_random[lane];

      // drop a frame that a core reset cut off
      if (!rst_n) begin
        frame[lane] = null;
        valid_next[lane] = 0;
        continue;
      end

      // advance on a moved word
      if (valid[lane] && ready[lane]) begin
        egress_meter.word(lane, sop[lane], eop[lane]);
        if (sop[lane]) begin
          egress_stamped_since_reset[frame[lane].vc]++;
          egress_taken[lane][frame[lane].vc]++;
        end
        index[lane]++;
        if (eop[lane])
          frame[lane] = null;
      end
      else if (valid[lane])
        continue;

      // start the next frame
      if (frame[lane] == null && egress_traffic.enable[lane] && egress_traffic.budget[lane] != 0) begin
        if (egress_traffic.budget[lane] > 0)
          egress_traffic.budget[lane]--;
        vc = egress_traffic.pick_vc(lane);
        length = egress_traffic.pick_length(lane);
        frame[lane] = make_frame(vc, length, random, STREAM_EGRESS + lane);
        egress_register(frame[lane], lane);
        index[lane] = 0;
      end

      // offer a word, with an idle cycle now and then
      valid_next[lane] = frame[lane] != null && !random.chance(egress_traffic.gap_rate[lane]);
      if (frame[lane] != null) begin
        data_next[lane] = frame[lane].data[index[lane]];
        sop_next[lane] = index[lane] == 0;
        eop_next[lane] = index[lane] == frame[lane].words - 1;
        bytes_next[lane] = eop_next[lane] ? bytes_field(frame[lane].last_bytes, random) : 5'd0;
        if (index[lane] == 0)
          data_next[lane][55:0] = {51'd0, 3'(frame[lane].vc), 2'd0};
      end
    end
  end

  always @(negedge clk) begin
    valid <= valid_next;
    data <= data_next;
    sop <= sop_next;
    eop <= eop_next;
    bytes <= bytes_next;
  end

endmodule
