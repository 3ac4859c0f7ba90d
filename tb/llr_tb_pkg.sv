// LLR testbench package

package llr_tb_pkg;

  localparam int LANES = 8;
  localparam int VCS = 4;
  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 1522;

  typedef enum int {KIND_DATA = 0, KIND_CTRL = 1, KIND_SYNC = 2, KIND_MARK = 3} kind_t;
  typedef enum int {LINK_DOWN = 0, LINK_SYNC = 1, LINK_UP = 2} link_state_t;
  typedef enum int {MSG_NONE = 0, MSG_ACK = 1, MSG_NAK_VC = 2, MSG_NAK_ALL = 3} msg_t;
  typedef enum int {LEN_MIN, LEN_MAX, LEN_RANDOM, LEN_MIX, LEN_SHORT, LEN_HALF, LEN_SPREAD, LEN_MEDIUM, LEN_FIXED} length_mode_t;
  typedef enum int {VC_RANDOM, VC_FIXED, VC_ALTERNATE} vc_mode_t;

  // one word on a lane, with bookkeeping for the sender
  typedef struct {
    bit [191:0] data;
    bit sop;
    bit eop;
    bit [4:0] bytes;
    int kind;
    int id;
    bit seen;
    longint produced;
  } lane_word_t;

  // run state
  longint cycle = 0;
  int errors = 0;
  int shown_failures = 25;
  string first_error = "";
  longint first_error_cycle = 0;
  bit dut_in_reset = 1;

  // Announce the failure at the first failed check, and let the run go on for a few cycles
  // only to show the failures that follow from it.
  function automatic void fail(string text);
    errors++;
    if (errors <= shown_failures)
      $display("[%0d] CHECK FAILED: %s", cycle, text);
    if (errors == 1) begin
      first_error = text;
      first_error_cycle = cycle;
      $display("[%0d] BENCH FAIL at the first failed check, stopping the run", cycle);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Read the seed plusarg wherever a generator is built, since static initializers and initial
  // blocks may build one before the bench's top has read it.
  function automatic int unsigned run_seed();
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  // FNV-1a hash of a generator's name
  function automatic longint unsigned name_hash(string name);
    longint unsigned hash = 64'hCBF29CE484222325;
    foreach (name[i]) begin
      hash = hash ^ 64'(name[i]);
      hash = hash * 64'h100000001B3;
    end
    return hash;
  endfunction

  // Give every process, lane or object that draws numbers an xorshift generator of its own, so
  // that what one draws never depends on the order in which a simulator runs the processes of a cycle.
  class random_source;
    longint unsigned state = 0;
    string name = "";

    function new(string source_name);
      name = source_name;
      restart(run_seed());
    endfunction

    // Mix the seed and the name through multiplies. Xorshift is linear, so two states that differ
    // by a constant would give streams whose difference is the same at every seed.
    function void restart(int unsigned seed);
      longint unsigned mixed;
      mixed = name_hash(name) + 64'(seed) * 64'h9E3779B97F4A7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
      mixed = mixed ^ (mixed >> 31);

      // keep clear of the zero state, which xorshift never leaves
      state = mixed == 0 ? 64'h9E3779B97F4A7C15 : mixed;
    endfunction

    function int unsigned random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random32() % limit);
    endfunction

    function bit chance(int per_mille);
      return random_below(1000) < per_mille;
    endfunction
  endclass

  // serial-number arithmetic
  function automatic bit seq_before(int a, int b, int bits);
    int distance = 0;
    distance = (b - a) & ((1 << bits) - 1);
    return distance >= 1 && distance <= (1 << (bits - 1)) - 1;
  endfunction

  function automatic bit seq_before_eq(int a, int b, int bits);
    return ((a ^ b) & ((1 << bits) - 1)) == 0 || seq_before(a, b, bits);
  endfunction

  function automatic int mseq_add(int a, int b);
    return (a + b) & 12'hfff;
  endfunction

  function automatic int vseq_add(int a, int b);
    return (a + b) & 14'h3fff;
  endfunction

  // CRC-8 from bit low upwards
  function automatic bit [7:0] crc8_bits(bit [191:0] value, int low, int count);
    bit [7:0] crc;
    bit feedback = 0;
    crc = 8'h00;
    for (int i = 0; i < count; i++) begin
      feedback = crc[7] ^ value[low + i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Ethernet CRC-32 by table
  bit [31:0] crc32_table [256];
  bit crc32_table_ready = 0;

  function automatic void crc32_setup();
    bit [31:0] c;
    for (int i = 0; i < 256; i++) begin
      c = 32'(i);
      for (int k = 0; k < 8; k++)
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      crc32_table[i] = c;
    end
    crc32_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc32_bytes(byte unsigned bytes [], int first, int count);
    bit [31:0] c;
    if (!crc32_table_ready)
      crc32_setup();
    c = 32'hFFFFFFFF;
    for (int i = first; i < first + count; i++)
      c = crc32_table[(c[7:0] ^ bytes[i])] ^ (c >> 8);
    return ~c;
  endfunction

  // tag fields
  function automatic bit [55:0] make_tag(int kind, int vc, int vseq, int mseq, int msg_type, int msg_mseq, int msg_vc);
    bit [191:0] fields;
    fields = '0;
    fields[1:0] = 2'(kind);
    fields[4:2] = 3'(vc);
    fields[18:5] = 14'(vseq);
    fields[30:19] = 12'(mseq);
    fields[32:31] = 2'(msg_type);
    fields[44:33] = 12'(msg_mseq);
    fields[47:45] = 3'(msg_vc);
    fields[55:48] = crc8_bits(fields, 0, 48);
    return fields[55:0];
  endfunction

  function automatic bit tag_crc_ok(bit [191:0] word);
    return crc8_bits(word, 0, 48) == word[55:48];
  endfunction

  function automatic int tag_kind(bit [191:0] word);
    return int'(word[1:0]);
  endfunction

  function automatic int tag_vc(bit [191:0] word);
    return int'(word[4:2]);
  endfunction

  function automatic int tag_vseq(bit [191:0] word);
    return int'(word[18:5]);
  endfunction

  function automatic int tag_mseq(bit [191:0] word);
    return int'(word[30:19]);
  endfunction

  function automatic int tag_msg_type(bit [191:0] word);
    return int'(word[32:31]);
  endfunction

  function automatic int tag_msg_mseq(bit [191:0] word);
    return int'(word[44:33]);
  endfunction

  function automatic int tag_msg_vc(bit [191:0] word);
    return int'(word[47:45]);
  endfunction

  // control frame words
  function automatic bit [191:0] sync_word(int next_vseq [VCS], bit reset_flag, bit seen);
    bit [191:0] word;
    word = '0;
    word[55:0] = make_tag(KIND_SYNC, 0, 0, 0, MSG_NONE, 0, 0);
    word[63:56] = 8'hD5;
    for (int v = 0; v < VCS; v++)
      word[64 + 14 * v +: 14] = 14'(next_vseq[v]);
    word[176] = reset_flag;
    word[177] = seen;
    word[191:184] = crc8_bits(word, 64, 120);
    return word;
  endfunction

  function automatic bit [191:0] mark_word(int mseq, int from, bit all, int vc, int msg_type, int msg_mseq, int msg_vc);
    bit [191:0] word;
    word = '0;
    word[55:0] = make_tag(KIND_MARK, 0, 0, mseq, msg_type, msg_mseq, msg_vc);
    word[63:56] = 8'hD5;
    word[75:64] = 12'(from);
    word[76] = all;
    word[79:77] = all ? 3'd0 : 3'(vc);
    word[191:184] = crc8_bits(word, 64, 120);
    return word;
  endfunction

  function automatic bit [191:0] ctrl_word(int msg_type, int msg_mseq, int msg_vc);
    bit [191:0] word;
    word = '0;
    word[55:0] = make_tag(KIND_CTRL, 0, 0, 0, msg_type, msg_mseq, msg_vc);
    word[63:56] = 8'hD5;
    return word;
  endfunction

  function automatic bit payload_crc_ok(bit [191:0] word);
    return crc8_bits(word, 64, 120) == word[191:184];
  endfunction

  // frames
  class tb_frame;
    int id = 0;
    int vc = 0;
    int vseq = 0;
    int length = 0;
    int words = 0;
    int last_bytes = 0;
    bit [191:0] data [];
    int lane = 0;
    int lane_seq = 0;
    bit stamped = 0;
    longint eop_cycle = 0;
    int eop_member = -1;
  endclass

  tb_frame registry [int];

  // frame id streams, one for each lane or process that makes frames
  localparam int STREAM_EGRESS = 0;
  localparam int STREAM_INGRESS = LANES;
  localparam int STREAM_TEST = 2 * LANES;
  localparam int STREAM_SPAN = 1 << 20;
  int stream_frames [STREAM_TEST + 1] = '{default: 0};

  // Number frames within their stream, so that two processes making frames in one cycle get the
  // same ids whatever order they run in.
  function automatic tb_frame make_frame(int vc, int length, random_source random, int stream);
    tb_frame f;
    byte unsigned bytes [];
    bit [31:0] fcs;
    bit [31:0] fill;
    int total = 0;
    f = new();
    stream_frames[stream]++;
    f.id = stream * STREAM_SPAN + stream_frames[stream];
    f.vc = vc;
    f.length = length;
    f.lane = -1;
    total = 8 + length;
    bytes = new[total];
    bytes[7] = 8'hD5;

    // identify the frame in its first payload bytes
    bytes[8] = f.id[7:0];
    bytes[9] = f.id[15:8];
    bytes[10] = f.id[23:16];
    bytes[11] = f.id[31:24];
    bytes[12] = 8'(vc);
    for (int i = 13; i < total - 4; i++) begin
      if ((i & 3) == 1)
        fill = random.random32();
      bytes[i] = fill[8 * (i & 3) +: 8];
    end

    // append the FCS, least significant byte first
    fcs = crc32_bytes(bytes, 8, length - 4);
    for (int k = 0; k < 4; k++)
      bytes[total - 4 + k] = fcs[8 * k +: 8];

    f.words = (total + 23) / 24;
    f.last_bytes = total - 24 * (f.words - 1);
    f.data = new[f.words];
    for (int w = 0; w < f.words; w++) begin
      f.data[w] = '0;
      for (int j = 0; j < 24; j++)
        if (24 * w + j < total)
          f.data[w][8 * j +: 8] = bytes[24 * w + j];
    end
    registry[f.id] = f;
    return f;
  endfunction

  // look a frame up without creating an entry
  function automatic tb_frame find_frame(int id);
    if (registry.exists(id))
      return registry[id];
    return null;
  endfunction

  function automatic int frame_id(bit [191:0] first_word);
    return int'(first_word[95:64]);
  endfunction

  function automatic bit [4:0] bytes_field(int last_bytes, random_source random);
    if (last_bytes == 24 && random.chance(500))
      return 5'd0;
    return 5'(last_bytes);
  endfunction

  function automatic int bytes_value(bit [4:0] field);
    return field == 0 ? 24 : int'(field);
  endfunction

  // check a received data frame: FCS and length, independent of the registry
  function automatic bit data_frame_good(bit [191:0] words [$], int last_bytes);
    byte unsigned bytes [];
    int total = 0;
    bit [31:0] fcs;
    bit [31:0] carried;
    if (words.size() < 3 || words.size() > 64 || last_bytes < 1 || last_bytes > 24)
      return 0;
    total = 24 * (words.size() - 1) + last_bytes;
    if (total < 8 + 5)
      return 0;
    bytes = new[total];
    for (int i = 0; i < total; i++)
      bytes[i] = words[i / 24][8 * (i % 24) +: 8];
    fcs = crc32_bytes(bytes, 8, total - 12);
    for (int k = 0; k < 4; k++)
      carried[8 * k +: 8] = bytes[total - 4 + k];
    return fcs == carried;
  endfunction

  // compare a received frame with its registered copy from byte 7 on
  function automatic string frame_mismatch(tb_frame expected, bit [191:0] words [$], int last_bytes);
    bit [191:0] mask;
    if (words.size() != expected.words)
      return $sformatf("frame %0d has %0d words, sent %0d", expected.id, words.size(), expected.words);
    if (last_bytes != expected.last_bytes)
      return $sformatf("frame %0d ends with %0d bytes, sent %0d", expected.id, last_bytes, expected.last_bytes);
    for (int w = 0; w < expected.words; w++) begin
      mask = '1;
      if (w == 0)
        mask[55:0] = '0;
      if (w == expected.words - 1 && last_bytes < 24)
        mask = mask & ((192'd1 << (8 * last_bytes)) - 1);
      if (((words[w] ^ expected.data[w]) & mask) != '0)
        for (int j = 0; j < 24; j++)
          if ((((words[w] ^ expected.data[w]) & mask) >> (8 * j)) & 192'hff)
            return $sformatf("frame %0d differs in word %0d byte %0d: %02h, sent %02h", expected.id, w, j, words[w][8 * j +: 8], expected.data[w][8 * j +: 8]);
    end
    return "";
  endfunction

  // traffic settings for one direction
  class traffic_config;
    bit enable [LANES] = '{default: 0};
    vc_mode_t vc_mode [LANES];
    int vc_first [LANES] = '{default: 0};
    int vc_second [LANES] = '{default: 0};
    length_mode_t length_mode [LANES];
    int gap_rate [LANES] = '{default: 0};
    int budget [LANES] = '{default: -1};
    bit alternate [LANES] = '{default: 0};
    int start_rate [LANES] = '{default: 1000};
    int fixed_length [LANES] = '{default: MIN_LENGTH};
    int frame_budget = -1;
    random_source lane_random [LANES];

    function new(string direction);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_random[lane] = new($sformatf("%s lane %0d", direction, lane));
        enable[lane] = 0;
        vc_mode[lane] = VC_RANDOM;
        vc_first[lane] = 0;
        vc_second[lane] = 1;
        length_mode[lane] = LEN_MIN;
        gap_rate[lane] = 0;
      end
    endfunction

    function void set_all(bit on, vc_mode_t vcs, length_mode_t lengths, int gaps);
      for (int lane = 0; lane < LANES; lane++) begin
        enable[lane] = on;
        vc_mode[lane] = vcs;
        vc_first[lane] = lane % VCS;
        length_mode[lane] = lengths;
        gap_rate[lane] = gaps;
      end
    endfunction

    function int pick_vc(int lane);
      random_source random;
      random = lane_random[lane];
      case (vc_mode[lane])
        VC_FIXED: return vc_first[lane];
        VC_ALTERNATE: begin
          alternate[lane] = !alternate[lane];
          return alternate[lane] ? vc_first[lane] : vc_second[lane];
        end
        default: return random.random_below(VCS);
      endcase
    endfunction

    function int pick_length(int lane);
      random_source random;
      random = lane_random[lane];
      case (length_mode[lane])
        LEN_MIN: return MIN_LENGTH;
        LEN_MAX: return MAX_LENGTH;
        LEN_RANDOM: return MIN_LENGTH + random.random_below(MAX_LENGTH - MIN_LENGTH + 1);
        LEN_MIX: return random.chance(700) ? MIN_LENGTH + random.random_below(9) : MIN_LENGTH + random.random_below(MAX_LENGTH - MIN_LENGTH + 1);
        LEN_HALF: begin
          if (random.chance(500))
            return MIN_LENGTH;
          return random.chance(250) ? MAX_LENGTH : MIN_LENGTH + random.random_below(MAX_LENGTH - MIN_LENGTH + 1);
        end
        LEN_SPREAD: return random.chance(400) ? MIN_LENGTH : MIN_LENGTH + random.random_below(1000 - MIN_LENGTH + 1);
        LEN_MEDIUM: return 200 + random.random_below(401);
        LEN_FIXED: return fixed_length[lane];
        default: return MIN_LENGTH + random.random_below(137);
      endcase
    endfunction

    // Draw for a start only on an idle lane below the full start rate, so that the default
    // settings leave every lane's random stream as it was.
    function bit starts(int lane, bit idle);
      if (frame_budget == 0)
        return 0;
      if (start_rate[lane] < 1000) begin
        if (!idle)
          return 0;
        if (!lane_random[lane].chance(start_rate[lane]))
          return 0;
      end
      if (frame_budget > 0)
        frame_budget--;
      return 1;
    endfunction
  endclass

  traffic_config egress_traffic = new("egress");
  traffic_config ingress_traffic = new("ingress");

  // words per 1000 cycles over whole frames, lane by lane
  class rate_meter;
    bit active = 0;
    bit started [LANES] = '{default: 0};
    longint first [LANES] = '{default: 0};
    longint last_eop [LANES] = '{default: 0};
    longint words [LANES] = '{default: 0};
    longint words_at_eop [LANES] = '{default: 0};

    function void start();
      active = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        started[lane] = 0;
        words[lane] = 0;
        words_at_eop[lane] = 0;
      end
    endfunction

    function void stop();
      active = 0;
    endfunction

    function void word(int lane, bit sop, bit eop);
      if (!active)
        return;
      if (!started[lane]) begin
        if (!sop)
          return;
        started[lane] = 1;
        first[lane] = cycle;
      end
      words[lane]++;
      if (eop) begin
        last_eop[lane] = cycle;
        words_at_eop[lane] = words[lane];
      end
    endfunction

    // shortest span of whole frames over the lanes that carried any
    function longint shortest_span();
      longint span = 0;
      span = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (started[lane] && words_at_eop[lane] > 0)
          if (span < 0 || last_eop[lane] - first[lane] + 1 < span)
            span = last_eop[lane] - first[lane] + 1;
      return span;
    endfunction

    function real per_kcycle();
      real total;
      total = 0.0;
      for (int lane = 0; lane < LANES; lane++)
        if (started[lane] && words_at_eop[lane] > 0)
          total += 1000.0 * real'(words_at_eop[lane]) / real'(last_eop[lane] - first[lane] + 1);
      return total;
    endfunction
  endclass

  rate_meter egress_meter = new();
  rate_meter ingress_meter = new();

  // egress scoreboard: switch core frames on swe against the far end's release
  int egress_sent [LANES][VCS] = '{default: '{default: 0}};
  int egress_expect [LANES][VCS] = '{default: '{default: 0}};
  int egress_forgive [LANES][VCS] = '{default: '{default: 0}};
  int egress_delivered = 0;
  int egress_duplicates = 0;
  int egress_stamped_since_reset [VCS] = '{default: 0};
  int egress_taken [LANES][VCS] = '{default: '{default: 0}};

  function automatic void egress_register(tb_frame f, int lane);
    f.lane = lane;
    f.lane_seq = egress_sent[lane][f.vc];
    egress_sent[lane][f.vc]++;
  endfunction

  function automatic void egress_forgive_all();
    for (int lane = 0; lane < LANES; lane++)
      for (int v = 0; v < VCS; v++)
        egress_forgive[lane][v] = egress_sent[lane][v];
  endfunction

  function automatic int egress_outstanding();
    int total = 0;
    int base = 0;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int v = 0; v < VCS; v++) begin
        base = egress_expect[lane][v] > egress_forgive[lane][v] ? egress_expect[lane][v] : egress_forgive[lane][v];
        total += egress_sent[lane][v] - base;
      end
    return total;
  endfunction

  // check one frame released in order by the far end
  function automatic void egress_release(bit [191:0] words [$], int last_bytes, int vc, int vseq);
    tb_frame expected;
    string problem;
    int id = 0;
    int lane = 0;
    int seq = 0;
    id = frame_id(words[0]);
    expected = find_frame(id);
    if (expected == null) begin
      fail($sformatf("far end released VC %0d vseq %0d carrying no frame of the switch core (id %0d)", vc, vseq, id));
      return;
    end
    if (expected.lane < 0) begin
      fail($sformatf("far end released VC %0d vseq %0d carrying its own frame %0d", vc, vseq, id));
      return;
    end
    problem = frame_mismatch(expected, words, last_bytes);
    if (problem != "")
      fail($sformatf("egress payload: %s", problem));
    if (expected.vc != vc)
      fail($sformatf("egress frame %0d sent on VC %0d arrived as VC %0d", id, expected.vc, vc));
    if (expected.stamped) begin
      fail($sformatf("egress frame %0d (lane %0d VC %0d) released twice, now as vseq %0d", id, expected.lane, vc, vseq));
      return;
    end
    expected.stamped = 1;
    expected.vseq = vseq;
    lane = expected.lane;
    seq = expected.lane_seq;
    if (seq != egress_expect[lane][vc] && !(seq > egress_expect[lane][vc] && seq <= egress_forgive[lane][vc]))
      fail($sformatf("egress order: lane %0d VC %0d released frame %0d of the lane, expected %0d (vseq %0d)", lane, vc, seq, egress_expect[lane][vc], vseq));
    if (seq >= egress_expect[lane][vc])
      egress_expect[lane][vc] = seq + 1;
    egress_delivered++;
  endfunction

  // a duplicate at the far end must repeat the frame that holds its number
  function automatic void egress_duplicate(bit [191:0] words [$], int vc, int vseq);
    tb_frame expected;
    expected = find_frame(frame_id(words[0]));
    egress_duplicates++;
    if (expected == null)
      fail($sformatf("duplicate VC %0d vseq %0d carries unknown frame %0d", vc, vseq, frame_id(words[0])));
    else if (expected.stamped && expected.vseq != vseq)
      fail($sformatf("frame %0d released as vseq %0d came again as vseq %0d", expected.id, expected.vseq, vseq));
  endfunction

  // ingress scoreboard: far end stamps, swi checks
  int ingress_expect [VCS] = '{default: 0};
  bit ingress_rebase_armed [VCS] = '{default: 0};
  int ingress_rebase_value [VCS] = '{default: 0};
  int ingress_released = 0;

  function automatic void ingress_rebase(int base [VCS]);
    for (int v = 0; v < VCS; v++) begin
      ingress_rebase_armed[v] = 1;
      ingress_rebase_value[v] = base[v];
    end
  endfunction

  function automatic int ingress_next(int v);
    return ingress_rebase_armed[v] ? ingress_rebase_value[v] : ingress_expect[v];
  endfunction

  // latency from the last word on mrx to the first word on swi
  bit latency_enable = 0;
  int latency_limit = 0;
  int latency_max = 0;
  longint latency_sum = 0;
  int latency_count = 0;
  longint latency_prefix_eop [VCS] = '{default: 0};

  // frames counted over a limit without a check, and the slowest frame
  int latency_goal = 0;
  int latency_over = 0;
  tb_frame latency_worst = null;
  int latency_worst_lane = 0;
  longint latency_worst_cycle = 0;

  function automatic void latency_clear();
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
    latency_over = 0;
    latency_worst = null;
  endfunction

  // port-side limits that every run checks
  localparam int RING_FRAMES = 64;
  localparam int RING_WORDS = 512;
  localparam int SYNC_INTERVAL = 16;
  localparam int NAK_INTERVAL = 256;
  localparam int IDLE_INTERVAL = 64;
  localparam int MSEQ_HALF = 2048;

  // vseq that each switch frame first carried on mtx
  int carried_vseq [int];

  // What one member sends on mtx and hears on mrx, judged at the ports: frames held without ACK,
  // the unacknowledged mseq span, repeated NAKs, CTRL frames without a cause, SYNC spacing and the
  // replayed frames themselves.
  class member_watch;
    int member = 0;
    int held_mseq [int];
    int held_words [int];
    bit [191:0] words [$];
    bit tx_valid = 0;
    int tx_last = 0;
    bit ack_valid = 0;
    int ack_last = 0;
    bit message_valid = 0;
    int message_type = 0;
    int message_mseq = 0;
    int message_vc = 0;
    int message_ack = 0;
    longint message_cycle = 0;
    longint stall_cycle = 0;
    int closest_repeat = 0;
    bit up = 0;
    bit unseen_heard = 0;
    longint unseen_cycle = 0;
    bit sync_valid = 0;
    longint sync_cycle = 0;
    int sync_stalls = 0;
    bit ring_reported = 0;
    bit span_reported = 0;
    int most_frames = 0;
    int most_span = 0;
    int widest_sync = 0;

    function new(int index);
      member = index;
    endfunction

    function void link_lost();
      held_mseq.delete();
      held_words.delete();
      words.delete();
      tx_valid = 0;
      ack_valid = 0;
      message_valid = 0;
      up = 0;
      unseen_heard = 0;
      sync_valid = 0;
    endfunction

    function void stall();
      stall_cycle = cycle;
      if (sync_valid)
        sync_stalls++;
    endfunction

    // Forget frames up to and including an ACK. An ACK that lies after the last mseq sent is
    // a stale one from before the last SYNC, so it is ignored.
    function void acknowledge(int mseq);
      int freed [$];
      if (!tx_valid || !seq_before_eq(mseq, tx_last, 12))
        return;
      ack_valid = 1;
      ack_last = mseq;
      foreach (held_mseq[id])
        if (seq_before_eq(held_mseq[id], mseq, 12))
          freed.push_back(id);
      foreach (freed[i]) begin
        held_mseq.delete(freed[i]);
        held_words.delete(freed[i]);
      end
    endfunction

    // a frame head taken by the port on mrx
    function void heard(bit [191:0] data);
      int kind = 0;
      if (!tag_crc_ok(data))
        return;
      kind = tag_kind(data);
      if (kind == KIND_SYNC) begin
        if (data[177])
          unseen_heard = 0;
        else if (!unseen_heard) begin
          unseen_heard = 1;
          unseen_cycle = cycle;
        end
        return;
      end
      case (tag_msg_type(data))
        MSG_ACK: acknowledge(tag_msg_mseq(data));
        MSG_NAK_VC, MSG_NAK_ALL: acknowledge(mseq_add(tag_msg_mseq(data), -1));
        default: ;
      endcase
    endfunction

    // A member that has heard a SYNC with SEEN clear and none with SEEN set since is in SYNC state
    // or DOWN, so two SYNCs in a row from it are at most 16 cycles apart, plus any cycles in which
    // mtx was stalled. Allow two intervals after the SYNC was heard for the member to leave UP.
    function void sync_sent();
      int gap = 0;
      if (sync_valid && unseen_heard && sync_cycle >= unseen_cycle + 2 * SYNC_INTERVAL) begin
        gap = int'(cycle - sync_cycle);
        if (gap - sync_stalls > widest_sync)
          widest_sync = gap - sync_stalls;
        if (gap > SYNC_INTERVAL + sync_stalls)
          fail($sformatf("mtx%0d: SYNCs %0d cycles apart in SYNC state, where a member sends a SYNC every %0d cycles and nothing else", member, gap, SYNC_INTERVAL));
      end
      sync_valid = 1;
      sync_cycle = cycle;
      sync_stalls = 0;
      up = 0;
      message_valid = 0;
      held_mseq.delete();
      held_words.delete();
      tx_valid = 0;
      ack_valid = 0;
    endfunction

    function void head_sent(bit [191:0] data);
      int kind = 0;
      int msg_type = 0;
      int span = 0;
      int words_held = 0;
      int ack = 0;
      tb_frame frame;
      kind = tag_kind(data);
      up = 1;
      sync_valid = 0;

      // no NAK twice in a row within its repeat interval
      msg_type = tag_msg_type(data);
      if (msg_type >= MSG_NAK_VC && message_valid && message_type == msg_type && message_mseq == tag_msg_mseq(data)
          && message_vc == tag_msg_vc(data) && cycle - message_cycle < NAK_INTERVAL)
        fail($sformatf("mtx%0d: NAK of %s from mseq %0d sent again in the next frame %0d cycles later, where a NAK repeats only every %0d cycles", member,
                       msg_type == MSG_NAK_ALL ? "all VCs" : $sformatf("VC %0d", tag_msg_vc(data)), tag_msg_mseq(data), cycle - message_cycle, NAK_INTERVAL));

      // A CTRL frame with an ACK that has not moved is due only 64 cycles after the last frame. The
      // port's mtx register can hold the last frame back while mtx is not ready, so a frame taken
      // within 4 cycles of such a cycle starts no check.
      ack = msg_type == MSG_ACK ? tag_msg_mseq(data) : mseq_add(tag_msg_mseq(data), -1);
      if (kind == KIND_CTRL && msg_type == MSG_ACK && message_valid && ack == message_ack && stall_cycle + 4 < message_cycle) begin
        if (closest_repeat == 0 || cycle - message_cycle < closest_repeat)
          closest_repeat = int'(cycle - message_cycle);
        if (cycle - message_cycle < IDLE_INTERVAL)
          fail($sformatf("mtx%0d: CTRL frame repeats ACK %0d %0d cycles after the last frame, where a CTRL frame with an unmoved ACK waits %0d cycles", member, ack, cycle - message_cycle, IDLE_INTERVAL));
      end

      message_valid = 1;
      message_type = msg_type;
      message_mseq = tag_msg_mseq(data);
      message_vc = tag_msg_vc(data);
      message_ack = ack;
      message_cycle = cycle;
      if (kind == KIND_CTRL)
        return;

      // unacknowledged mseq span
      tx_valid = 1;
      tx_last = tag_mseq(data);
      if (ack_valid) begin
        span = mseq_add(tx_last, -ack_last);
        if (span > most_span)
          most_span = span;
        if (span >= MSEQ_HALF && !span_reported) begin
          span_reported = 1;
          fail($sformatf("mtx%0d: mseq %0d sent with the ACK at %0d, so %0d values are unacknowledged; new frames wait at 1024 so that replays stay within half the mseq space", member, tx_last, ack_last, span));
        end
      end
      if (kind != KIND_DATA)
        return;

      // frames of this member's own switch lane held without ACK
      frame = find_frame(frame_id(data));
      if (frame == null || frame.lane != member)
        return;
      held_mseq[frame.id] = tx_last;
      held_words[frame.id] = frame.words;
      foreach (held_words[id])
        words_held += held_words[id];
      if (held_mseq.size() > most_frames)
        most_frames = held_mseq.size();
      if ((held_mseq.size() > RING_FRAMES || words_held > RING_WORDS) && !ring_reported) begin
        ring_reported = 1;
        fail($sformatf("mtx%0d: %0d frames of swe%0d (%0d words) sent without an ACK, more than a retry buffer holds (%0d frames, %0d words)", member, held_mseq.size(), member, words_held, RING_FRAMES, RING_WORDS));
      end
    endfunction

    // every DATA frame on mtx is whole and is the frame that the switch gave, with the vseq it
    // was first sent with
    string cut_problem = "";

    function void data_sent(int last_bytes);
      tb_frame frame;
      string problem;
      int vc = 0;
      int vseq = 0;
      vc = tag_vc(words[0]);
      vseq = tag_vseq(words[0]);
      frame = find_frame(frame_id(words[0]));
      if (frame == null || frame.lane < 0) begin
        fail($sformatf("mtx%0d: DATA frame VC %0d vseq %0d mseq %0d (%0d words) carries no frame that the switch gave", member, vc, vseq, tag_mseq(words[0]), words.size()));
        return;
      end
      problem = frame_mismatch(frame, words, last_bytes);

      // A replayed frame that its member cuts on leaving UP ends at once with a word of zeros, so
      // such a frame is judged by the next frame, which must then be a SYNC.
      if (problem != "" && last_bytes == 24 && words.size() > 1 && words.size() < frame.words && words[words.size() - 1] == '0)
        cut_problem = $sformatf("mtx%0d: DATA frame VC %0d vseq %0d mseq %0d is not the frame that swe%0d gave: %s, and no SYNC follows it", member, vc, vseq, tag_mseq(words[0]), frame.lane, problem);
      else if (problem != "")
        fail($sformatf("mtx%0d: DATA frame VC %0d vseq %0d mseq %0d is not the frame that swe%0d gave: %s", member, vc, vseq, tag_mseq(words[0]), frame.lane, problem));
      if (frame.vc != vc)
        fail($sformatf("mtx%0d: frame %0d of VC %0d sent as VC %0d", member, frame.id, frame.vc, vc));
      if (carried_vseq.exists(frame.id) && carried_vseq[frame.id] != vseq)
        fail($sformatf("mtx%0d: frame %0d sent again as vseq %0d, first sent as vseq %0d", member, frame.id, vseq, carried_vseq[frame.id]));
      else
        carried_vseq[frame.id] = vseq;
    endfunction

    // a word taken from the port on mtx
    function void sent(bit [191:0] data, bit sop, bit eop, bit [4:0] bytes);
      if (sop) begin
        words.delete();
        if (cut_problem != "" && !(tag_crc_ok(data) && tag_kind(data) == KIND_SYNC))
          fail(cut_problem);
        cut_problem = "";
        if (tag_crc_ok(data)) begin
          if (tag_kind(data) == KIND_SYNC)
            sync_sent();
          else
            head_sent(data);
        end
      end
      else if (words.size() == 0)
        return;
      words.push_back(data);
      if (eop) begin
        if (tag_kind(words[0]) == KIND_DATA && tag_crc_ok(words[0]))
          data_sent(bytes_value(bytes));
        words.delete();
      end
    endfunction
  endclass

endpackage
