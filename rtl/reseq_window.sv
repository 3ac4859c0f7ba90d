// Resequence bank window compare

module reseq_window
  import llr_pkg::*;
#(
  parameter int DESCS = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic [VSEQ_W*NUM_VC-1:0]    next,
  input  logic [DESCS-1:0]            desc_valid,
  input  logic [DESCS*VC_W-1:0]       desc_vc,
  input  logic [DESCS*VSEQ_W-1:0]     desc_vseq,
  input  logic [DESCS*LEN_W-1:0]      desc_len,
  output logic [MASK_W*NUM_VC-1:0]    mask,
  output logic [2*LEN_W*NUM_VC-1:0]   len,
  output logic [DESCS-1:0]            stale
);

  localparam int POS_W = $clog2(MASK_W);

  // Mark the positions above a set bit, with a log-depth prefix OR
  function automatic logic [MASK_W-1:0] above(input logic [MASK_W-1:0] bits);
    logic [MASK_W-1:0] result;
    result = bits << 1;
    for (int level = 0; level < POS_W; level++)
      result = result | (result << (1 << level));
    return result;
  endfunction

  function automatic logic [MASK_W-1:0] lowest(input logic [MASK_W-1:0] bits);
    return bits & ~above(bits);
  endfunction

  function automatic logic [POS_W-1:0] position(input logic [MASK_W-1:0] one_hot);
    logic [POS_W-1:0] index;
    index = '0;
    for (int p = 0; p < MASK_W; p++)
      index = index | (one_hot[p] ? POS_W'(p) : '0);
    return index;
  endfunction

  // Split the descriptors by VC
  logic [DESCS-1:0]     of_vc [NUM_VC];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      for (int d = 0; d < DESCS; d++)
        of_vc[v][d] = desc_vc[VC_W*d +: VC_W] == VC_W'(v);
    end
  end

  // Offset each descriptor from the base
  logic [VSEQ_W-1:0]    base [NUM_VC];
  logic [VSEQ_W-1:0]    offset [DESCS];
  logic [DESCS-1:0]     near;
  logic [DESCS-1:0]     behind;
  logic [MASK_W-1:0]    wide [NUM_VC];
  logic [DESCS-1:0]     at_pos [MASK_W];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++)
      base[v] = next[VSEQ_W*v +: VSEQ_W];

    for (int d = 0; d < DESCS; d++) begin
      logic [VSEQ_W-1:0]  vseq;
      logic [VSEQ_W-1:0]  reference;
      vseq = desc_vseq[VSEQ_W*d +: VSEQ_W];
      reference = '0;
      for (int v = 0; v < NUM_VC; v++)
        reference = reference | (of_vc[v][d] ? base[v] : '0);
      offset[d] = vseq - reference;
      near[d] = desc_valid[d] && offset[d] < VSEQ_W'(MASK_W);
      // Mark a descriptor behind the base when its offset lies in the upper half of the number space
      behind[d] = desc_valid[d] && offset[d][VSEQ_W-1] && offset[d][VSEQ_W-2:0] != '0;
    end

    for (int p = 0; p < MASK_W; p++) begin
      for (int d = 0; d < DESCS; d++)
        at_pos[p][d] = near[d] && offset[d][POS_W-1:0] == POS_W'(p);
    end

    for (int v = 0; v < NUM_VC; v++) begin
      for (int p = 0; p < MASK_W; p++)
        wide[v][p] = |(of_vc[v] & at_pos[p]);
    end
  end

  // Register the first stage
  logic [VSEQ_W-1:0]    base_q [NUM_VC];
  logic [VSEQ_W-1:POS_W] base_up_q [NUM_VC];
  logic [MASK_W-1:0]    wide_q [NUM_VC];
  logic [POS_W-1:0]     offset_q [DESCS];
  logic [DESCS-1:0]     near_q;
  logic [DESCS-1:0]     behind_q;
  logic [DESCS-1:0]     behind_qq;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      near_q <= '0;
      behind_q <= '0;
      behind_qq <= '0;
      for (int v = 0; v < NUM_VC; v++)
        wide_q[v] <= '0;
    end else begin
      near_q <= near;
      behind_q <= behind;
      behind_qq <= behind_q;
      for (int v = 0; v < NUM_VC; v++)
        wide_q[v] <= wide[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      base_q[v] <= base[v];
      base_up_q[v] <= base[v][VSEQ_W-1:POS_W] + 1'b1;
    end
    for (int d = 0; d < DESCS; d++)
      offset_q[d] <= offset[d][POS_W-1:0];
  end

  // Require two successive sightings so that a grant still in flight for
  // the same frame wins over the discard.
  assign stale = behind_q & behind_qq;

  // Shift each mask to the latest next and pick the front lengths.
  // The base is one cycle old, and the release unit moves next by at most
  // WINDOW a cycle, so only the low bits of the difference are formed and
  // the upper bits are checked against the base and the base plus one.
  logic [MASK_W*NUM_VC-1:0]   mask_next;
  logic [2*LEN_W*NUM_VC-1:0]  len_next;
  logic [DESCS-1:0]           len_bit [LEN_W];

  always_comb begin
    for (int b = 0; b < LEN_W; b++) begin
      for (int d = 0; d < DESCS; d++)
        len_bit[b][d] = desc_len[LEN_W*d + b];
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic [VSEQ_W-1:0]  now;
      logic               borrow;
      logic               upper_ok;
      logic               reach;
      logic [POS_W-1:0]   shift;
      logic [MASK_W-1:0]  first_one;
      logic [MASK_W-1:0]  second_one;
      logic [POS_W-1:0]   first;
      logic [POS_W-1:0]   second;
      logic               has_first;
      logic               has_second;
      logic               first_gone;
      logic [MASK_W-1:0]  keep;
      logic [DESCS-1:0]   at_first;
      logic [DESCS-1:0]   at_second;
      logic [LEN_W-1:0]   first_len;
      logic [LEN_W-1:0]   second_len;

      now = next[VSEQ_W*v +: VSEQ_W];
      shift = now[POS_W-1:0] - base_q[v][POS_W-1:0];
      borrow = now[POS_W-1:0] < base_q[v][POS_W-1:0];
      upper_ok = borrow ? now[VSEQ_W-1:POS_W] == base_up_q[v] : now[VSEQ_W-1:POS_W] == base_q[v][VSEQ_W-1:POS_W];
      reach = upper_ok && shift <= POS_W'(WINDOW);

      // Find the two lowest frames
      first_one = lowest(wide_q[v]);
      second_one = lowest(wide_q[v] & ~first_one);
      first = position(first_one);
      second = position(second_one);
      has_first = |first_one;
      has_second = |second_one;

      // Read their lengths
      for (int d = 0; d < DESCS; d++) begin
        at_first[d] = near_q[d] && of_vc[v][d] && offset_q[d] == first;
        at_second[d] = near_q[d] && of_vc[v][d] && offset_q[d] == second;
      end
      for (int b = 0; b < LEN_W; b++) begin
        first_len[b] = |(at_first & len_bit[b]);
        second_len[b] = |(at_second & len_bit[b]);
      end

      // Leave out the frames above the second for this cycle when the lowest
      // has fallen behind, since only the second length is known.
      first_gone = has_first && first < shift;
      keep = '1;
      if (first_gone)
        keep = ~above(second_one);

      mask_next[MASK_W*v +: MASK_W] = reach ? (wide_q[v] & keep) >> shift : '0;

      if (!reach) begin
        len_next[2*LEN_W*v +: 2*LEN_W] = '0;
      end else if (first_gone) begin
        len_next[2*LEN_W*v +: LEN_W] = (has_second && second >= shift) ? second_len : '0;
        len_next[2*LEN_W*v + LEN_W +: LEN_W] = '0;
      end else begin
        len_next[2*LEN_W*v +: LEN_W] = has_first ? first_len : '0;
        len_next[2*LEN_W*v + LEN_W +: LEN_W] = has_second ? second_len : '0;
      end
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mask <= '0;
      len <= '0;
    end else begin
      mask <= mask_next;
      len <= len_next;
    end
  end

endmodule
