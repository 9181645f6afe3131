// Unit testbench of the lane front end with generated lane streams.
module lcf_frontend_tb;
  import lcf_pkg::*;

  parameter int SEARCH_OFFSETS = 32;

  localparam int BLOCKS = (128 + SEARCH_OFFSETS - 1) / SEARCH_OFFSETS;
  localparam int CODEWORD_BITS = CODEWORD_SYMBOLS * SYMBOL_BITS;

  // CLOCK AND DUT
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [WORD_BITS-1:0]  rx_data = '0;
  logic [12:0]           spacing = 13'd16;
  logic                  wr_valid;
  logic [ENTRY_BITS-1:0] wr_entry;
  logic                  locked;
  logic                  lock_lost;
  logic                  marker_miss;

  always #602 clk = ~clk;

  lcf_frontend #(
    .SEARCH_OFFSETS (SEARCH_OFFSETS)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_data     (rx_data),
    .spacing     (spacing),
    .wr_valid    (wr_valid),
    .wr_entry    (wr_entry),
    .locked      (locked),
    .lock_lost   (lock_lost),
    .marker_miss (marker_miss)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // STREAM GENERATOR
  // Every word sent is kept, so that any stream bit can be looked up later
  logic [WORD_BITS-1:0] sent [$];
  logic [2047:0]        pending;
  int                   pending_bits;
  longint               stream_bits;            // bits generated so far
  int                   lead_bits;              // junk before the first codeword
  int                   symbol_index;           // next symbol of the current codeword
  int                   codeword_index;         // in the marker period
  int                   stream_spacing;
  logic [1:0]           stream_perm [4];
  logic [9:0]           codeword [CODEWORD_SYMBOLS];
  longint               marker_start [$];       // stream bit of every marker sent
  longint               first_codeword;
  int                   wrong_symbols [int];    // marker number to symbols corrupted

  function automatic void build_codeword();
    bit is_marker;
    is_marker = codeword_index == 0;
    for (int j = 0; j < CODEWORD_SYMBOLS; j++) begin
      codeword[j] = 10'($urandom);
    end
    if (is_marker) begin
      for (int group = 0; group < 3; group++) begin
        for (int slot = 0; slot < FEC_LANES; slot++) begin
          codeword[4 * group + slot] = MARKER_PATTERN[stream_perm[slot]][10 * group +: 10];
        end
      end
      if (wrong_symbols.exists(marker_start.size())) begin
        int order [$];
        for (int j = 0; j < MARKER_SYMBOLS; j++) order.push_back(j);
        order.shuffle();
        for (int j = 0; j < wrong_symbols[marker_start.size()]; j++) begin
          codeword[order[j]] = codeword[order[j]] ^ 10'(1 + $urandom_range(1022));
        end
      end
      marker_start.push_back(stream_bits);
    end
  endfunction

  function automatic void push_bits(logic [9:0] value, int count);
    pending[pending_bits +: 10] = value;
    pending_bits += count;
    stream_bits += count;
  endfunction

  function automatic logic [WORD_BITS-1:0] next_word();
    logic [WORD_BITS-1:0] word;
    while (pending_bits < WORD_BITS) begin
      if (lead_bits > 0) begin
        int count = (lead_bits > 10) ? 10 : lead_bits;
        push_bits(10'($urandom) & 10'((1 << count) - 1), count);
        lead_bits -= count;
      end else begin
        if (symbol_index == 0) begin
          if (first_codeword < 0) first_codeword = stream_bits;
          build_codeword();
        end
        push_bits(codeword[symbol_index], 10);
        symbol_index++;
        if (symbol_index == CODEWORD_SYMBOLS) begin
          symbol_index = 0;
          codeword_index = (codeword_index + 1) % stream_spacing;
        end
      end
    end
    word = pending[WORD_BITS-1:0];
    pending = pending >> WORD_BITS;
    pending_bits -= WORD_BITS;
    sent.push_back(word);
    return word;
  endfunction

  function automatic logic [WORD_BITS-1:0] stream_at(longint position);
    logic [2*WORD_BITS-1:0] pair;
    int word = int'(position / WORD_BITS);
    pair = {sent[word + 1], sent[word]};
    return pair[position % WORD_BITS +: WORD_BITS];
  endfunction

  // Marker k of the stream starts at first_marker + k marker periods
  function automatic void start_stream(int new_spacing, longint first_marker);
    int perm_order [$] = '{0, 1, 2, 3};
    perm_order.shuffle();
    for (int slot = 0; slot < 4; slot++) stream_perm[slot] = 2'(perm_order[slot]);
    stream_spacing = new_spacing;
    sent.delete();
    marker_start.delete();
    wrong_symbols.delete();
    pending = '0;
    pending_bits = 0;
    stream_bits = 0;
    symbol_index = 0;
    first_codeword = -1;
    // start with a whole number of codewords ahead of the first marker
    codeword_index = 0;
    begin
      longint ahead = first_marker / CODEWORD_BITS;
      lead_bits = int'(first_marker % CODEWORD_BITS);
      codeword_index = int'((new_spacing - ahead % new_spacing) % new_spacing);
    end
  endfunction

  // DRIVER
  bit driving = 1'b0;
  longint words_driven = 0;

  always @(posedge clk) begin
    if (driving) begin
      rx_data <= next_word();
      words_driven <= words_driven + 1;
    end
  end

  // ENTRY CHECKER
  longint lock_marker = -1;             // stream bit of the marker that gave the current lock
  int     lock_number = -1;             // its marker number
  longint lock_word;                    // words driven when the first entry came out
  longint entry_count = 0;
  int     locks = 0;
  int     misses = 0;
  int     losses = 0;
  longint loss_word;

  always @(posedge clk) begin
    if (driving && rst_n) begin
      if (marker_miss) misses++;
      if (lock_lost) begin
        losses++;
        loss_word = words_driven;
      end
      if (wr_valid) begin
        if (wr_entry[ENTRY_RELOCK]) begin
          lock_marker = -1;
          for (int k = 0; k < marker_start.size(); k++) begin
            if (marker_start[k] / WORD_BITS + 16 >= words_driven && stream_at(marker_start[k]) == wr_entry[127:0]) begin
              lock_marker = marker_start[k];
              lock_number = k;
            end
          end
          if (lock_marker < 0) fail("first entry after lock is not a marker word");
          lock_word = words_driven;
          entry_count = 0;
          locks++;
        end
        if (lock_marker >= 0) check_entry();
        entry_count++;
      end
    end
  end

  task automatic check_entry();
    longint position = lock_marker + entry_count * WORD_BITS;
    longint into = position - first_codeword;
    longint next_start = ((into + CODEWORD_BITS - 1) / CODEWORD_BITS) * CODEWORD_BITS;
    bit start = next_start - into < WORD_BITS;
    bit high = start && (next_start - into == 64);
    bit marker = start && ((next_start + first_codeword - lock_marker) / CODEWORD_BITS) % stream_spacing == 0;
    if (wr_entry[127:0] !== stream_at(position)) fail($sformatf("entry %0d data", entry_count));
    if (wr_entry[ENTRY_SOP] !== start) fail($sformatf("entry %0d start flag", entry_count));
    if (wr_entry[ENTRY_SOP_HALF] !== high) fail($sformatf("entry %0d half flag", entry_count));
    if (wr_entry[ENTRY_MARKER] !== marker) fail($sformatf("entry %0d marker flag", entry_count));
    if (wr_entry[ENTRY_RELOCK] !== (entry_count == 0)) fail($sformatf("entry %0d relock flag", entry_count));
    for (int slot = 0; slot < 3; slot++) begin
      if (wr_entry[ENTRY_PERM_LSB + 2 * slot +: 2] !== stream_perm[slot]) fail($sformatf("entry %0d perm", entry_count));
    end
  endtask

  // SCENARIOS
  function automatic longint period_half_words(int value);
    return longint'(85) * value;
  endfunction

  task automatic reset_and_start(int new_spacing, longint first_marker);
    driving = 1'b0;
    rst_n = 1'b0;
    spacing = 13'(new_spacing);
    repeat (3) @(posedge clk);
    start_stream(new_spacing, first_marker);
    lock_marker = -1;
    locks = 0;
    misses = 0;
    losses = 0;
    words_driven = 0;
    @(negedge clk);
    driving = 1'b1;
    rst_n = 1'b1;
  endtask

  // Lock must come from a marker inside the first BLOCKS + 1 search periods after start_word
  task automatic wait_lock(longint start_word, int expected_locks, string name);
    longint limit = (BLOCKS + 1) * period_half_words(stream_spacing) / 2 + 16;
    while (locks < expected_locks && words_driven - start_word < limit + 16) @(posedge clk);
    if (locks < expected_locks) begin
      fail($sformatf("%s: no lock within %0d words", name, limit));
    end else begin
      if (lock_marker / WORD_BITS - start_word > limit) fail($sformatf("%s: lock too late", name));
      $display("%s: lock on marker %0d at word %0d of %0d", name, lock_number, lock_marker / WORD_BITS - start_word, limit);
    end
  endtask

  task automatic wait_markers(int count);
    int target = marker_start.size() + count;
    while (marker_start.size() < target) @(posedge clk);
    repeat (64) @(posedge clk);
  endtask

  task automatic expect_counts(int expected_misses, int expected_losses, string name);
    if (misses != expected_misses) fail($sformatf("%s: %0d marker misses, expected %0d", name, misses, expected_misses));
    if (losses != expected_losses) fail($sformatf("%s: %0d lock losses, expected %0d", name, losses, expected_losses));
  endtask

  // A marker at half word elapsed of the first search period, which starts two half words ahead of
  // the first word sent, at a bit offset inside its word
  function automatic longint marker_at(longint elapsed, int word_offset);
    longint half_word = elapsed - 2;
    if (half_word % 2 != longint'(word_offset / 64)) half_word++;
    return half_word * 64 + word_offset % 64;
  endfunction

  task automatic lock_case(int new_spacing, longint first_marker, string name);
    reset_and_start(new_spacing, first_marker);
    wait_lock(0, 1, name);
    wait_markers(2);
    expect_counts(0, 0, name);
    if (entry_count < 2 * 85 * new_spacing / 2) fail($sformatf("%s: %0d entries only", name, entry_count));
  endtask

  task automatic tolerance_case(int new_spacing);
    reset_and_start(new_spacing, longint'($urandom_range(200000)));
    wait_lock(0, 1, "tolerance");
    for (int k = 1; k <= 4; k++) wrong_symbols[lock_number + k] = MARKER_MISS_TOLERANCE;
    wait_markers(6);
    expect_counts(0, 0, "three wrong symbols");
    if (!locked) fail("lock lost with three wrong symbols");
  endtask

  task automatic loss_case(int new_spacing);
    int first;
    reset_and_start(new_spacing, longint'($urandom_range(200000)));
    wait_lock(0, 1, "loss");
    first = lock_number;
    wrong_symbols[first + 1] = MARKER_MISS_TOLERANCE + 1;
    wrong_symbols[first + 2] = MARKER_SYMBOLS;
    wrong_symbols[first + 4] = 5;
    wrong_symbols[first + 5] = 7;
    wait_markers(5);
    expect_counts(4, 0, "two misses, a match, two misses");
    if (!locked) fail("lock lost after two misses");
    wrong_symbols[first + 6] = 4;
    wait_markers(1);
    expect_counts(5, 1, "three misses in a row");
    if (locked) fail("lock kept after three misses");
    wait_lock(loss_word, 2, "relock");
    if (lock_number <= first + 6) fail("relock on a corrupted marker");
  endtask

  initial begin
    automatic int trials;
    automatic int seed;
    automatic int value;
    automatic longint halves;
    automatic longint boundary_halves [$];
    automatic int random_spacings [3] = '{16, 17, 23};
    if (!$value$plusargs("trials=%d", trials)) trials = 6;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("SEARCH_OFFSETS %0d, %0d search periods", SEARCH_OFFSETS, BLOCKS);

    // Offsets 70 and 6, and 45 and 109, at spacing 17 around the period boundaries
    halves = period_half_words(17);
    boundary_halves = '{2, 3, halves - 2, halves - 1, halves, halves + 1, halves + 2, 2 * halves - 1, 2 * halves};
    foreach (boundary_halves[i]) begin
      lock_case(17, marker_at(boundary_halves[i], 70), $sformatf("spacing 17 offset 70 at half %0d", boundary_halves[i]));
      lock_case(17, marker_at(boundary_halves[i], 45), $sformatf("spacing 17 offset 45 at half %0d", boundary_halves[i]));
      lock_case(17, marker_at(boundary_halves[i], 109), $sformatf("spacing 17 offset 109 at half %0d", boundary_halves[i]));
    end

    // A period that starts in the middle of a word, marker in its first half word
    lock_case(17, marker_at(halves, 64 + SEARCH_OFFSETS / 2 + 1), "period start in mid word");

    // Random offsets, orders and spacings
    for (int trial = 0; trial < trials; trial++) begin
      value = random_spacings[trial % 3];
      lock_case(value, longint'($urandom_range(2 * 85 * value * 64)), $sformatf("random trial %0d spacing %0d", trial, value));
    end
    tolerance_case(16);
    loss_case(17);

    // Service spacing, marker in the first tested block
    lock_case(SPACING_MAX, marker_at(3, 64 + 2), "spacing 4096");

    if (errors == 0) $display("PASS lcf_frontend_tb");
    else $display("FAIL lcf_frontend_tb: %0d errors", errors);
    $finish;
  end

  final begin
    if (errors != 0) $fatal(1, "lcf_frontend_tb failed");
  end

endmodule
