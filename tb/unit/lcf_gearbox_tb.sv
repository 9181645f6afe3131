// Unit bench of the gearbox: framing, FEC lane order, tags, breaks and throughput.
module lcf_gearbox_tb #(
  parameter int PIPELINE = 3
);

  localparam int CODEWORD_BITS = 5440;
  localparam int MAX_RESULTS = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lane_reset_seen = 1'b0;
  logic         rd_valid = 1'b0;
  logic [137:0] rd_entry = '0;
  logic         rd_ready;
  logic         grp_valid;
  logic         grp_first;
  logic         grp_last;
  logic [79:0]  grp_symbols;
  logic [33:0]  grp_tag;

  lcf_gearbox u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_reset_seen (lane_reset_seen),
    .rd_valid        (rd_valid),
    .rd_entry        (rd_entry),
    .rd_ready        (rd_ready),
    .grp_valid       (grp_valid),
    .grp_first       (grp_first),
    .grp_last        (grp_last),
    .grp_symbols     (grp_symbols),
    .grp_tag         (grp_tag)
  );

  always #1 clk = !clk;

  // EXPECTED CODEWORDS
  // Bits in stream order as the gearbox receives them, zero beyond what it received.
  typedef struct {
    logic [CODEWORD_BITS-1:0] bits;
    int                       received;
    logic [5:0]               perm;
    logic                     marker;
    int                       sequence_number;
    logic                     cut;
  } codeword_t;

  codeword_t   expected [$];
  logic [137:0] entries [$];
  int          failures = 0;
  int          checked = 0;
  int          next_sequence = 0;

  task automatic fail(input string message);
    failures++;
    if (failures < 20)
      $display("FAIL %0t: %s", $time, message);
  endtask

  // RUN OF LOCKED WORDS
  // A run starts with a relock entry, the first codeword at bit 0 or 64, and stops after a whole
  // number of words, possibly inside a codeword. One word without a codeword start may be left out:
  // the rest of its codeword moves up, and the next start finds it short and breaks it.
  task automatic build_run(input int words, input logic start_half, input int skip_word);
    logic [127:0]             word;
    logic [127:0]             owned_by_new;
    logic [5:0]               perm;
    logic [1:0]               lanes [4];
    int                       offset;
    codeword_t                current;
    logic [CODEWORD_BITS-1:0] source;
    logic [9:0]               symbols [544];
    logic                     open;

    lanes = '{2'd0, 2'd1, 2'd2, 2'd3};
    lanes.shuffle();
    perm = {lanes[2], lanes[1], lanes[0]};
    open = 1'b0;
    offset = start_half ? -64 : 0;                // stream bit of word bit 0, from the first codeword
    for (int index = 0; index < words; index++) begin
      logic sop;
      logic half;
      logic marker;
      sop = 1'b0;
      half = 1'b0;
      marker = 1'b0;
      owned_by_new = '0;
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        int position;
        position = offset + bit_index;
        if (position < 0) begin
          word[bit_index] = 1'($urandom);
          continue;
        end
        if (position % CODEWORD_BITS == 0) begin
          if (open)
            expected.push_back(current);
          for (int symbol = 0; symbol < 544; symbol++)
            symbols[symbol] = 10'($urandom);
          for (int group = 0; group < 136; group++)
            for (int slot_index = 0; slot_index < 4; slot_index++)
              source[10 * (4 * group + slot_index) +: 10] = symbols[4 * group + int'(lanes[slot_index])];
          current.bits = '0;
          current.received = 0;
          current.perm = perm;
          current.marker = ($urandom_range(0, 3) == 0);
          current.sequence_number = next_sequence++;
          current.cut = 1'b0;
          open = 1'b1;
          sop = 1'b1;
          half = bit_index == 64;
          marker = current.marker;
        end
        owned_by_new[bit_index] = sop;
        word[bit_index] = source[position % CODEWORD_BITS];
      end
      offset += 128;

      if (index == skip_word && !sop) begin
        current.cut = 1'b1;
        continue;
      end
      entries.push_back({index == 0, perm, marker, half, sop, word});

      // Bits as the gearbox takes them
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (offset - 128 + bit_index < 0)
          continue;
        if (!sop || owned_by_new[bit_index]) begin
          current.bits[current.received] = word[bit_index];
          current.received++;
        end else if (!expected[$].cut && index != 0) begin
          codeword_t previous;
          previous = expected.pop_back();
          previous.bits[previous.received] = word[bit_index];
          previous.received++;
          expected.push_back(previous);
        end
      end
    end
    if (open)
      expected.push_back(current);
  endtask

  // DRIVER
  // The entries wait in a queue like the elastic buffer, filled at line rate or kept full.
  int  backlog_worst = 0;
  int  accepted = 0;
  int  offered_cycles = 0;
  logic full_rate = 1'b0;
  logic measure_backlog = 1'b0;
  int   cycle = 0;
  int   relock_cycle = 0;
  int   first_group_latency = -1;
  real phase = 0.0;
  logic [137:0] pending [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rd_valid && rd_ready && rd_entry[137])
      relock_cycle = cycle;
    if (rd_valid && rd_ready) begin
      accepted++;
      void'(pending.pop_front());
    end
    if (full_rate) begin
      while (pending.size() < 4 && entries.size() != 0)
        pending.push_back(entries.pop_front());
      if (pending.size() != 0)
        offered_cycles++;
    end else begin
      if (entries.size() != 0)
        phase += 830.08 / 1475.0;
      if (phase >= 1.0) begin
        phase -= 1.0;
        pending.push_back(entries.pop_front());
      end
    end
    if (measure_backlog && pending.size() > backlog_worst)
      backlog_worst = pending.size();
    rd_valid <= pending.size() != 0;
    rd_entry <= (pending.size() != 0) ? pending[0] : {138{1'bx}};
  end

  // CHECKER
  logic [CODEWORD_BITS-1:0] seen_bits;
  logic [33:0]              seen_tag;
  int                       group_count = -1;

  always @(posedge clk) begin
    if (grp_valid) begin
      if (grp_first != (group_count == -1))
        fail("grp_first out of place");
      if (group_count == -1) begin
        group_count = 0;
        first_group_latency = cycle - relock_cycle;
        seen_tag = grp_tag;
      end
      if (grp_tag[32:0] !== seen_tag[32:0] || (seen_tag[33] && !grp_tag[33]))
        fail("tag changes inside the codeword");
      seen_tag = grp_tag;
      seen_bits[80 * group_count +: 80] = grp_symbols;
      if (grp_last != (group_count == 67))
        fail("grp_last out of place");
      group_count++;
      if (grp_last)
        compare(seen_bits, grp_tag);
      if (grp_last || group_count == 68)
        group_count = -1;
    end
  end

  task automatic compare(input logic [CODEWORD_BITS-1:0] bits, input logic [33:0] tag);
    codeword_t                want;
    logic [CODEWORD_BITS-1:0] ordered;
    logic [1:0]               lanes [4];
    if (expected.size() == 0) begin
      fail("codeword out of nothing");
      return;
    end
    want = expected.pop_front();
    checked++;
    lanes[0] = want.perm[1:0];
    lanes[1] = want.perm[3:2];
    lanes[2] = want.perm[5:4];
    lanes[3] = lanes[0] ^ lanes[1] ^ lanes[2];
    for (int group = 0; group < 136; group++)
      for (int slot_index = 0; slot_index < 4; slot_index++)
        ordered[10 * (4 * group + int'(lanes[slot_index])) +: 10] = want.bits[10 * (4 * group + slot_index) +: 10];
    if (bits !== ordered)
      fail($sformatf("codeword %0d symbols differ (%0d bits received)", want.sequence_number, want.received));
    if (tag[31:0] !== 32'(want.sequence_number))
      fail($sformatf("sequence %0d, expected %0d", tag[31:0], want.sequence_number));
    if (tag[32] !== want.marker)
      fail($sformatf("codeword %0d marker flag", want.sequence_number));
    if (tag[33] !== (want.received < CODEWORD_BITS || want.cut))
      fail($sformatf("codeword %0d incomplete flag %0d (%0d bits received)", want.sequence_number, tag[33],
                     want.received));
  endtask

  task automatic drain();
    while (entries.size() != 0 || pending.size() != 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // SCENARIOS
  initial begin
    int first_group_cycle;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Words before the first lock carry no codeword start and are dropped.
    for (int index = 0; index < 3; index++)
      entries.push_back({10'd0, 128'($urandom)});

    // Line rate: runs cut inside codewords, at a codeword end, and after the first half word of a
    // codeword, with a left-out word.
    build_run(200, 1'b0, -1);
    build_run(130, 1'b1, 60);
    build_run(85, 1'b0, -1);
    build_run(43, 1'b1, -1);
    build_run(43, 1'b0, -1);
    build_run(300, 1'b1, 170);
    drain();

    // Lane reset inside a codeword, then numbering from 0.
    build_run(100, 1'b0, -1);
    drain();
    lane_reset_seen = 1'b1;
    repeat (30) @(negedge clk);
    lane_reset_seen = 1'b0;
    next_sequence = 0;
    build_run(90, 1'b1, -1);
    drain();

    // Line rate without breaks: the queue in front must stay short.
    build_run(85, 1'b0, -1);
    drain();
    measure_backlog = 1'b1;
    build_run(850, 1'b0, -1);
    drain();
    measure_backlog = 1'b0;

    // Full rate: the gearbox sets the pace, one group a cycle at best.
    full_rate = 1'b1;
    accepted = 0;
    offered_cycles = 0;
    build_run(595, 1'b0, -1);
    drain();
    $display("full rate: %0d entries in %0d cycles, %.3f a cycle (line rate 0.563)", accepted, offered_cycles,
             real'(accepted) / real'(offered_cycles));
    if (real'(accepted) / real'(offered_cycles) < 0.6)
      fail("entries taken below 0.6 a cycle");

    // Latency from a relock entry at the input to its first group at the output.
    full_rate = 1'b0;
    build_run(4, 1'b0, -1);
    drain();
    if (first_group_latency != PIPELINE)
      fail($sformatf("first group %0d cycles after its entry", first_group_latency));

    // The codeword left open is completed by a lane reset.
    lane_reset_seen = 1'b1;
    repeat (80) @(negedge clk);
    lane_reset_seen = 1'b0;
    repeat (5) @(negedge clk);

    if (expected.size() != 0)
      fail($sformatf("%0d codewords never came out", expected.size()));
    $display("%0d codewords checked, worst backlog at line rate %0d entries, %0d failures", checked, backlog_worst,
             failures);
    if (backlog_worst > 3)
      fail("the gearbox throttles the elastic buffer at line rate");
    if (failures != 0)
      $fatal(1, "lcf_gearbox_tb FAILED");
    $display("lcf_gearbox_tb PASSED");
    $finish;
  end

endmodule
