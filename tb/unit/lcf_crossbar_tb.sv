// Trace path from eight lane models through the crossbar, bank pairs, readers and egress.
`timescale 1ns / 1ps
module lcf_crossbar_tb;

  localparam int TRAFFIC_CYCLES = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [7:0]        lane_valid;
  logic [7:0][127:0] lane_data;
  logic [7:0]        lane_last;
  logic [7:0]        lane_credit;
  logic [23:0]       trace_map = 24'hFAC688;
  logic [23:0]       trace_map_applied;
  logic [7:0]        record_dropped;
  logic [7:0]        pair_valid;
  logic [7:0][127:0] pair_data;
  logic [7:0]        pair_last;
  logic [7:0][1:0]   read_count;
  logic [7:0]        read_grant;
  logic [7:0]        write_next;
  logic [7:0]        has_words;
  logic [7:0]        read_valid;
  logic [7:0][511:0] read_data;
  logic [1:0]         beat_ready;
  logic [1:0][1023:0] beat_data;
  logic [1:0][2:0]    beat_words;
  logic [1:0][1:0]    beat_pair;
  logic [1:0]         beat_take;
  logic [1023:0]     egress_tdata;
  logic [127:0]      egress_tkeep;
  logic [2:0]        egress_tdest;
  logic              egress_tvalid;
  logic              egress_tready = 1'b1;
  logic              beat_sent;

  // DESIGN
  lcf_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_last         (lane_last),
    .lane_credit       (lane_credit),
    .trace_map         (trace_map),
    .trace_map_applied (trace_map_applied),
    .record_dropped    (record_dropped),
    .pair_rst_n        ({8{rst_n}}),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data),
    .pair_last         (pair_last),
    .pair_freed        (read_count)
  );

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    lcf_bank_pair u_pair (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (pair_valid[pair]),
      .in_data    (pair_data[pair]),
      .in_last    (pair_last[pair]),
      .read_grant (read_grant[pair]),
      .write_next (write_next[pair]),
      .has_words  (has_words[pair]),
      .read_valid (read_valid[pair]),
      .read_count (read_count[pair]),
      .read_data  (read_data[pair])
    );
  end

  for (genvar engine = 0; engine < 2; engine++) begin : g_reader
    lcf_reader u_reader (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_next    (write_next[4*engine +: 4]),
      .has_words     (has_words[4*engine +: 4]),
      .read_grant    (read_grant[4*engine +: 4]),
      .read_valid    (read_valid[4*engine +: 4]),
      .read_count    (read_count[4*engine +: 4]),
      .read_data     (read_data[4*engine +: 4]),
      .beat_ready    (beat_ready[engine]),
      .beat_data     (beat_data[engine]),
      .beat_words    (beat_words[engine]),
      .beat_pair     (beat_pair[engine]),
      .beat_take     (beat_take[engine])
    );
  end

  lcf_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_words    (beat_words),
    .beat_pair     (beat_pair),
    .beat_take     (beat_take),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tdest  (egress_tdest),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .beat_sent     (beat_sent)
  );

  // RECORDS
  typedef struct {
    int serial;
    int pair;
  } expected_t;

  function automatic logic [255:0] payload_word(input int lane, input int serial, input int index);
    logic [31:0] seed;
    seed = 32'(lane * 32'h9E37_79B9) ^ 32'(serial * 32'h85EB_CA6B) ^ 32'(index * 32'hC2B2_AE35);
    return {8{seed ^ 32'(index)}};
  endfunction

  function automatic logic [255:0] header_word(input int lane, input int serial, input int words);
    logic [255:0] header;
    header = '0;
    header[63:0] = 64'(serial) * 64'd977;
    header[95:64] = 32'(serial);
    header[98:96] = 3'(lane);
    header[103:99] = 5'(words);
    return header;
  endfunction

  int        failures = 0;
  bit        traffic = 1'b0;
  int        start_percent = 5;
  expected_t expected [8][$];
  int        sent [8];
  int        lane_drops [8];
  int        crossbar_drops [8];
  int        received [8];
  int        held_credits [8];

  // LANE MODELS
  // Each lane takes its whole record's credits at the first transfer or drops the record, and
  // sends payload words then the header, two transfers a word.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic         credit_in;
    int           credits;
    int           serial;
    int           length;
    int           index;
    bit           sending;
    bit           second;
    logic [255:0] word;
    logic         first_sent;
    logic         first_at_output;      // first transfer on lane_valid
    logic         first_at_input;
    int           first_serial;
    int           output_serial;
    int           input_serial;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_in <= 1'b0;
        credits <= 0;
        serial <= 0;
        sending <= 1'b0;
        second <= 1'b0;
        lane_valid[lane] <= 1'b0;
        lane_last[lane] <= 1'b0;
        first_sent <= 1'b0;
      end else begin
        automatic int credits_now = credits + int'(credit_in);
        credit_in <= lane_credit[lane];
        lane_valid[lane] <= 1'b0;
        lane_last[lane] <= 1'b0;
        first_sent <= 1'b0;
        if (sending && !second) begin
          lane_valid[lane] <= 1'b1;
          lane_data[lane] <= word[127:0];
          second <= 1'b1;
        end else if (sending) begin
          lane_valid[lane] <= 1'b1;
          lane_data[lane] <= word[255:128];
          lane_last[lane] <= index == length;
          second <= 1'b0;
          index <= index + 1;
          if (index == length) begin
            sending <= 1'b0;
          end else if (index + 1 == length) begin
            word <= header_word(lane, serial - 1, length);
          end else begin
            word <= payload_word(lane, serial - 1, index + 1);
          end
        end else if (traffic && $urandom_range(99) < start_percent) begin
          automatic int words = $urandom_range(20);
          if (credits_now >= words + 1) begin
            credits_now = credits_now - words - 1;
            length <= words;
            index <= 0;
            sending <= 1'b1;
            serial <= serial + 1;
            first_sent <= 1'b1;
            first_serial <= serial;
            word <= (words == 0) ? header_word(lane, serial, 0) : payload_word(lane, serial, 0);
            sent[lane]++;
          end else begin
            lane_drops[lane]++;
          end
        end
        credits <= credits_now;
        held_credits[lane] <= credits_now;
        if (credits_now > 512) begin
          $display("FAIL lane %0d holds %0d credits", lane, credits_now);
          failures++;
        end
      end
    end

    // Ownership as the applied map stands when the first transfer is at the crossbar input, and
    // record_dropped in the cycle after
    logic drop_check;
    logic drop_expected;

    always_ff @(posedge clk) begin
      first_at_output <= first_sent && rst_n;
      output_serial <= first_serial;
      first_at_input <= first_at_output;
      input_serial <= output_serial;
      drop_check <= 1'b0;
      if (drop_check && record_dropped[lane] != drop_expected) begin
        $display("FAIL lane %0d: record_dropped %0b, expected %0b", lane, record_dropped[lane],
                 drop_expected);
        failures++;
      end
      if (first_at_input) begin
        automatic int pair = int'(trace_map_applied[3*lane +: 3]);
        automatic bit owner = 1'b1;
        for (int lower = 0; lower < lane; lower++) begin
          if (int'(trace_map_applied[3*lower +: 3]) == pair) begin
            owner = 1'b0;
          end
        end
        if (owner) begin
          expected[lane].push_back('{serial: input_serial, pair: pair});
        end else begin
          crossbar_drops[lane]++;
        end
        drop_check <= 1'b1;
        drop_expected <= !owner;
      end
    end
  end

  // EGRESS CHECK
  // Each pair's words are parsed back into records: header first, then its payload words.
  int  pending_words [8];
  int  record_lane [8];
  int  record_serial [8];
  int  record_index [8];
  int  beats = 0;
  logic [1023:0] held_data;
  logic [127:0]  held_keep;
  logic [2:0]    held_dest;
  logic          held = 1'b0;

  task automatic take_word(input int pair, input logic [255:0] word);
    if (pending_words[pair] == 0) begin
      record_lane[pair] = int'(word[98:96]);
      record_serial[pair] = int'(word[95:64]);
      record_index[pair] = 0;
      pending_words[pair] = int'(word[103:99]) + 1;
      if (word != header_word(record_lane[pair], record_serial[pair], int'(word[103:99]))) begin
        $display("FAIL pair %0d: bad header %h", pair, word[127:0]);
        failures++;
      end
    end else begin
      if (word != payload_word(record_lane[pair], record_serial[pair], record_index[pair])) begin
        $display("FAIL pair %0d lane %0d record %0d word %0d corrupted", pair, record_lane[pair],
                 record_serial[pair], record_index[pair]);
        failures++;
      end
      record_index[pair]++;
    end
    pending_words[pair]--;
    if (pending_words[pair] == 0) begin
      automatic int lane = record_lane[pair];
      automatic int found = -1;
      for (int entry = 0; entry < expected[lane].size(); entry++) begin
        if (found < 0 && expected[lane][entry].pair == pair) begin
          found = entry;
        end
      end
      if (found < 0 || expected[lane][found].serial != record_serial[pair]) begin
        $display("FAIL pair %0d: record %0d of lane %0d out of order or unexpected", pair,
                 record_serial[pair], lane);
        failures++;
      end else begin
        expected[lane].delete(found);
        received[lane]++;
      end
    end
  endtask

  always_ff @(posedge clk) begin
    if (held && (!egress_tvalid || egress_tdata != held_data || egress_tkeep != held_keep ||
                 egress_tdest != held_dest)) begin
      $display("FAIL egress beat changed before it was taken");
      failures++;
    end
    held <= egress_tvalid && !egress_tready;
    held_data <= egress_tdata;
    held_keep <= egress_tkeep;
    held_dest <= egress_tdest;
    if (egress_tvalid && egress_tready) begin
      automatic int words = 0;
      beats++;
      for (int word = 0; word < 4; word++) begin
        if (egress_tkeep[32*word +: 32] == '1 && words == word) begin
          words++;
        end else if (egress_tkeep[32*word +: 32] != '0) begin
          $display("FAIL egress tkeep %h is not whole words from the low end", egress_tkeep);
          failures++;
        end
      end
      if (words == 0) begin
        $display("FAIL egress beat without words");
        failures++;
      end
      for (int word = 0; word < words; word++) begin
        take_word(int'(egress_tdest), egress_tdata[256*word +: 256]);
      end
    end
  end

  // TREADY
  // Mostly ready, with single-cycle drops and long stalls
  int stall = 0;

  always_ff @(posedge clk) begin
    if (stall > 0) begin
      stall <= stall - 1;
      egress_tready <= 1'b0;
    end else if ($urandom_range(999) == 0) begin
      stall <= $urandom_range(2000);
      egress_tready <= 1'b0;
    end else begin
      egress_tready <= $urandom_range(99) >= 20;
    end
  end

  // SCENARIO
  task automatic set_map(input int lane, input int pair);
    trace_map[3*lane +: 3] = 3'(pair);
  endtask

  int change_cycles = 0;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (trace_map_applied != trace_map) begin
      change_cycles <= change_cycles + 1;
    end
  end

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      sent[lane] = 0;
      lane_drops[lane] = 0;
      crossbar_drops[lane] = 0;
      received[lane] = 0;
      pending_words[lane] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (600) @(posedge clk);
    traffic = 1'b1;
    repeat (5000) @(posedge clk);

    // Two lanes on one pair
    set_map(1, 0);
    repeat (7000) @(posedge clk);

    // Owner moves away with its data in flight, the other lane takes the pair
    set_map(0, 1);
    repeat (8000) @(posedge clk);

    // Exchange of two pairs, one lane at a time
    set_map(2, 3);
    repeat (4000) @(posedge clk);
    set_map(3, 2);
    repeat (6000) @(posedge clk);

    // Each higher lane in turn joins lane 0's pair and owns none, then takes its own pair back
    for (int lane = 1; lane < 8; lane++) begin
      automatic int own = int'(trace_map[3*lane +: 3]);
      set_map(lane, int'(trace_map[2:0]));
      repeat (2000) @(posedge clk);
      set_map(lane, own);
      repeat (1000) @(posedge clk);
    end

    // Random maps, collisions included, and a busier phase
    start_percent = 20;
    for (int step = 0; step < 10; step++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if ($urandom_range(2) == 0) begin
          set_map(lane, $urandom_range(7));
        end
      end
      repeat (TRAFFIC_CYCLES / 20) @(posedge clk);
    end
    start_percent = 5;
    trace_map = 24'hFAC688;
    repeat (3000) @(posedge clk);

    // Drain
    traffic = 1'b0;
    repeat (6000) @(posedge clk);

    if (trace_map_applied != trace_map) begin
      $display("FAIL map %h not applied, %h in use", trace_map, trace_map_applied);
      failures++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      $display("lane %0d: %0d sent, %0d received, %0d dropped at the crossbar, %0d without credits",
               lane, sent[lane], received[lane], crossbar_drops[lane], lane_drops[lane]);
      if (sent[lane] != received[lane] + crossbar_drops[lane] || expected[lane].size() != 0) begin
        $display("FAIL lane %0d: records lost", lane);
        failures++;
      end
      if (received[lane] == 0 || crossbar_drops[lane] == 0 && lane != 0) begin
        $display("FAIL lane %0d: scenario did not exercise receipt and crossbar drops", lane);
        failures++;
      end
      // Every lane owns its own pair again and the pairs are empty
      if (held_credits[lane] != 512) begin
        $display("FAIL lane %0d holds %0d credits after the drain, expected 512", lane,
                 held_credits[lane]);
        failures++;
      end
    end
    $display("%0d beats, %0d cycles with a map change pending", beats, change_cycles);
    if (failures == 0) begin
      $display("PASS lcf_crossbar_tb");
    end else begin
      $display("FAIL lcf_crossbar_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
