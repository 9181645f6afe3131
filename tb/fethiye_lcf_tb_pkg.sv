package fethiye_lcf_tb_pkg;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int N_SYMBOLS = 544;
  localparam int K_SYMBOLS = 514;
  localparam int PARITY = 30;
  localparam int CODEWORD_BITS = 5440;
  localparam int FLIT_BITS = 5120;
  localparam int MARKER_SPACING = 16;
  localparam real LANE_PERIOD_PS = 1.0e6 / 830.08;
  localparam logic [31:0] IDLE_CODE = 32'hC3C3_C3C3;

  // Marker symbols of FEC lanes 0 to 3, in the order they are sent
  localparam int MARKER_SYMBOL [4][3] = '{
    '{'h2A5, 'h1C3, 'h0F6},
    '{'h35A, 'h0E9, 'h2D1},
    '{'h16C, 'h3B2, 'h074},
    '{'h0D3, 'h25E, 'h39B}
  };

  // GF(2^10), x^10 + x^3 + 1
  int gf_exp [2046];
  int gf_log [1024];
  int generator [PARITY + 1];
  int marker_codeword [N_SYMBOLS];
  bit tables_ready = 1'b0;

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void build_tables();
    int value;
    int message [K_SYMBOLS];
    int product [PARITY + 1];
    if (tables_ready)
      return;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 1023] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value & 'h400)
        value = value ^ 'h409;
    end

    // g(x) = (x - a^0) ... (x - a^29), lowest coefficient first
    generator = '{default: 0};
    generator[0] = 1;
    for (int i = 0; i < PARITY; i++) begin
      product = '{default: 0};
      for (int j = 0; j <= i; j++) begin
        product[j + 1] ^= generator[j];
        product[j] ^= gf_mul(generator[j], gf_exp[i]);
      end
      generator = product;
    end
    tables_ready = 1;

    message = '{default: 0};
    for (int f = 0; f < 4; f++)
      for (int i = 0; i < 3; i++)
        message[f + 4 * i] = MARKER_SYMBOL[f][i];
    encode(message, marker_codeword);
  endfunction

  // Sent symbol j is the coefficient of x^(543-j)
  function automatic void encode(input int message [K_SYMBOLS], output int codeword [N_SYMBOLS]);
    int remainder [PARITY];
    int feedback;
    remainder = '{default: 0};
    for (int j = 0; j < K_SYMBOLS; j++) begin
      feedback = message[j] ^ remainder[0];
      for (int i = 0; i < PARITY - 1; i++)
        remainder[i] = remainder[i + 1] ^ gf_mul(feedback, generator[PARITY - 1 - i]);
      remainder[PARITY - 1] = gf_mul(feedback, generator[0]);
    end
    for (int j = 0; j < K_SYMBOLS; j++)
      codeword[j] = message[j];
    for (int i = 0; i < PARITY; i++)
      codeword[K_SYMBOLS + i] = remainder[i];
  endfunction

  function automatic bit syndromes_zero(int codeword [N_SYMBOLS]);
    int value;
    for (int i = 0; i < PARITY; i++) begin
      value = 0;
      for (int j = 0; j < N_SYMBOLS; j++)
        value = gf_mul(value, gf_exp[i]) ^ codeword[j];
      if (value != 0)
        return 0;
    end
    return 1;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every stream depends on +seed alone.
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // FLIT CONTENT
  // Bits 31:0 name the lane and codeword index, so a record identifies its codeword; the rest is
  // a function of the seed, lane and index, so the scoreboard regenerates it.
  function automatic logic [FLIT_BITS-1:0] flit_content(int seed, int lane, int index);
    logic [FLIT_BITS-1:0] flit;
    Random source;
    source = new(longint'(seed) * 1000003 + longint'(lane) * 7919 + longint'(index) * 104729 + 17);
    flit[31:0] = {4'hA, lane[3:0], index[23:0]};
    for (int i = 1; i < FLIT_BITS / 32; i++)
      flit[32*i +: 32] = source.next()[47:16];
    return flit;
  endfunction

  function automatic int flit_tag_index(logic [31:0] tag, int lane);
    if (tag[31:28] != 4'hA || tag[27:24] != lane[3:0])
      return -1;
    return int'(tag[23:0]);
  endfunction

  // LANE SOURCE
  // One lane's transmitter: junk words for its skew, then prefix bits, then back-to-back codewords
  // striped over the four FEC lanes in perm order. Codeword 1 is the first marker.
  class LaneSource;
    int lane;
    int seed;
    int perm [4];
    int prefix_bits;
    int skew_words;
    int spacing;                       // codewords from one marker to the next
    int max_errors;
    int uncorrectable_period;          // marker periods between 16/17-error codewords, 0 for none
    bit spoil_marker;                  // the next marker gets four wrong marker symbols
    int idle_percent;                  // chance that a run of idle flits starts at a flit
    int idle_left;
    bit running;
    int index;
    int errors [int];
    logic [3:0][7:0] fec_errors [int]; // errors by FEC lane
    bit idle [int];
    int symbols [N_SYMBOLS];
    int position;
    logic [255:0] pending;
    int pending_bits;
    Random rng;

    function new(int lane, int seed);
      this.lane = lane;
      this.seed = seed;
      rng = new(longint'(seed) * 31 + lane + 1);
      for (int i = 0; i < 4; i++)
        perm[i] = i;
      for (int i = 3; i > 0; i--) begin
        int j = rng.below(i + 1);
        int swap = perm[i];
        perm[i] = perm[j];
        perm[j] = swap;
      end
      spacing = MARKER_SPACING;
      max_errors = 15;
      uncorrectable_period = 0;
      spoil_marker = 1'b0;
      idle_percent = 0;
      idle_left = 0;
      prefix_bits = 0;
      skew_words = 0;
      running = 1'b0;
      index = 0;
      position = N_SYMBOLS;
      pending = '0;
      pending_bits = 0;
    endfunction

    function bit is_marker(int codeword_index);
      return codeword_index >= 1 && (codeword_index - 1) % spacing == 0;
    endfunction

    // the first marker's bit offset in its word
    function int marker_offset();
      return (prefix_bits + CODEWORD_BITS) % 128;
    endfunction

    function void start();
      running = 1;
      index = 0;
      position = N_SYMBOLS;
      pending = '0;
      pending_bits = 0;
      errors.delete();
      fec_errors.delete();
      idle.delete();
      idle_left = 0;
    endfunction

    function int error_count_for(int codeword_index);
      if (is_marker(codeword_index))
        return rng.range(0, 3);
      if (uncorrectable_period > 0 && codeword_index % (spacing * uncorrectable_period) == 7)
        return rng.range(16, 17);
      case (rng.below(4))
        0: return 0;
        1: return rng.range(0, 3);
        2: return rng.range(0, max_errors);
        default: return rng.range(max_errors > 12 ? 12 : 0, max_errors);
      endcase
    endfunction

    function void next_codeword();
      int message [K_SYMBOLS];
      int codeword [N_SYMBOLS];
      logic [FLIT_BITS-1:0] flit;
      int count;
      int first;
      int burst_start;
      int spoiled;
      logic [3:0][7:0] lanes;
      bit hit [N_SYMBOLS];
      if (is_marker(index)) begin
        codeword = marker_codeword;
      end else begin
        flit = flit_content(seed, lane, index);
        if (idle_percent > 0 && idle_left == 0 && rng.below(100) < idle_percent)
          idle_left = rng.range(1, 12);
        if (idle_left > 0) begin
          idle_left--;
          idle[index] = 1'b1;
          flit[31:0] = IDLE_CODE;
        end
        for (int j = 0; j < 512; j++)
          message[j] = int'(flit[10*j +: 10]);
        message[512] = rng.below(1024);
        message[513] = rng.below(1024);
        encode(message, codeword);
      end

      // Marker codewords keep their marker symbols intact, so that the search always sees them,
      // unless a spoiled marker is asked for. A third of the other codewords take their errors as
      // one burst, at the start, at the end or anywhere, so that groups hold up to eight of them.
      count = error_count_for(index);
      first = is_marker(index) ? 12 : 0;
      hit = '{default: 0};
      lanes = '0;
      spoiled = 0;
      if (is_marker(index) && spoil_marker) begin
        spoil_marker = 1'b0;
        spoiled = 4;
        for (int where = 0; where < 4; where++) begin
          hit[where] = 1;
          codeword[where] = codeword[where] ^ rng.range(1, 1023);
          lanes[where % 4]++;
        end
      end
      burst_start = -1;
      if (!is_marker(index) && count > 1 && rng.below(3) == 0)
        case (rng.below(3))
          0: burst_start = 0;
          1: burst_start = N_SYMBOLS - count;
          default: burst_start = rng.range(0, N_SYMBOLS - count);
        endcase
      for (int e = 0; e < count; e++) begin
        int where;
        if (burst_start >= 0)
          where = burst_start + e;
        else
          do
            where = rng.range(first, N_SYMBOLS - 1);
          while (hit[where]);
        hit[where] = 1;
        codeword[where] = codeword[where] ^ rng.range(1, 1023);
        lanes[where % 4]++;
      end
      errors[index] = count + spoiled;
      fec_errors[index] = lanes;

      for (int g = 0; g < N_SYMBOLS / 4; g++)
        for (int k = 0; k < 4; k++)
          symbols[4 * g + k] = codeword[4 * g + perm[k]];
      position = 0;
      index++;
    endfunction

    function logic [127:0] next_word();
      logic [127:0] word;
      if (!running || skew_words > 0) begin
        if (running)
          skew_words--;
        return {rng.next(), rng.next()};
      end
      if (prefix_bits > 0 && pending_bits == 0 && index == 0 && position == N_SYMBOLS) begin
        pending[127:0] = {rng.next(), rng.next()};
        pending[255:128] = '0;
        pending_bits = prefix_bits;
        pending[255:0] = pending & ((256'd1 << prefix_bits) - 1);
      end
      while (pending_bits < 128) begin
        if (position == N_SYMBOLS)
          next_codeword();
        pending[pending_bits +: 10] = symbols[position][9:0];
        pending_bits += 10;
        position++;
      end
      word = pending[127:0];
      pending = pending >> 128;
      pending_bits -= 128;
      return word;
    endfunction
  endclass

endpackage
