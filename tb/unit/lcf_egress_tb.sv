// Egress register and skid slots against two read-engine models and a random sink.
`timescale 1ns / 1ps
module lcf_egress_tb;

  localparam int SLOTS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [1:0]        capture_valid;
  logic [1:0]        capture_first;
  logic [1:0][1:0]   capture_pair;
  logic [1:0][1:0]   capture_count;
  logic [1:0][511:0] capture_data;
  logic [1:0]        slot_free;
  logic [1023:0]     egress_tdata;
  logic [127:0]      egress_tkeep;
  logic [2:0]        egress_tdest;
  logic              egress_tvalid;
  logic              egress_tready = 1'b0;
  logic              beat_sent;

  lcf_egress #(
    .SLOTS (SLOTS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .capture_valid (capture_valid),
    .capture_first (capture_first),
    .capture_pair  (capture_pair),
    .capture_count (capture_count),
    .capture_data  (capture_data),
    .slot_free     (slot_free),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tdest  (egress_tdest),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .beat_sent     (beat_sent)
  );

  typedef struct {
    logic [1023:0] data;
    int            words;
    int            pair;
  } beat_t;

  int    failures = 0;
  bit    traffic = 1'b0;
  int    busy_percent = 60;
  beat_t expected [2][$];
  int    made [2];
  int    taken [2];
  int    counted = 0;
  int    both_waiting = 0;
  int    alternated = 0;

  // ENGINE MODELS
  // A beat is two captures, the second one or more cycles after the first, and starts only
  // with a free slot, as the read engine does.
  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    int            credits;
    bit            open;
    int            first_words;
    beat_t         beat;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits <= SLOTS;
        open <= 1'b0;
        capture_valid[engine] <= 1'b0;
        capture_first[engine] <= 1'b0;
        expected[engine].delete();
      end else begin
        automatic int credits_now = credits + int'(slot_free[engine]);
        capture_valid[engine] <= 1'b0;
        capture_first[engine] <= 1'b0;
        if (open && $urandom_range(99) < 70) begin
          automatic logic [511:0] data = {16{$urandom()}} ^ {$urandom(), $urandom(), $urandom()};
          automatic int words = $urandom_range(2);
          capture_valid[engine] <= 1'b1;
          capture_count[engine] <= 2'(words);
          capture_data[engine] <= data;
          for (int word = 0; word < words; word++) begin
            beat.data[256*(first_words + word) +: 256] = data[256*word +: 256];
          end
          beat.words = first_words + words;
          expected[engine].push_back(beat);
          made[engine]++;
          open <= 1'b0;
        end else if (!open && traffic && credits_now > 0 && $urandom_range(99) < busy_percent) begin
          automatic logic [511:0] data = {16{$urandom()}} ^ {$urandom(), $urandom()};
          automatic int words = $urandom_range(1, 2);
          automatic int pair = $urandom_range(3);
          credits_now = credits_now - 1;
          capture_valid[engine] <= 1'b1;
          capture_first[engine] <= 1'b1;
          capture_count[engine] <= 2'(words);
          capture_pair[engine] <= 2'(pair);
          capture_data[engine] <= data;
          beat.data = 'x;
          beat.data[511:0] = data;
          beat.pair = 4 * engine + pair;
          first_words <= words;
          open <= 1'b1;
        end
        credits <= credits_now;
      end
    end
  end

  // SINK
  // tready mostly high, with single-cycle drops, long stalls and long idle runs
  int stall = 0;

  always_ff @(posedge clk) begin
    if (stall > 0) begin
      stall <= stall - 1;
      egress_tready <= 1'b0;
    end else if ($urandom_range(499) == 0) begin
      stall <= $urandom_range(300);
      egress_tready <= 1'b0;
    end else begin
      egress_tready <= $urandom_range(99) >= 15;
    end
  end

  // CHECKS
  logic [1023:0] held_data;
  logic [127:0]  held_keep;
  logic [2:0]    held_dest;
  logic          held = 1'b0;

  always_ff @(posedge clk) begin
    held <= egress_tvalid && !egress_tready && rst_n;
    held_data <= egress_tdata;
    held_keep <= egress_tkeep;
    held_dest <= egress_tdest;
    if (!rst_n && egress_tvalid) begin
      $display("FAIL egress_tvalid high in reset");
      failures++;
    end
    if (rst_n && held && (!egress_tvalid || egress_tdata != held_data || egress_tkeep != held_keep ||
                          egress_tdest != held_dest)) begin
      $display("FAIL beat changed or withdrawn before it was taken");
      failures++;
    end
    if (rst_n && beat_sent) begin
      counted++;
    end
    if (rst_n && egress_tvalid && egress_tready) begin
      automatic int engine = int'(egress_tdest[2]);
      if (expected[engine].size() == 0) begin
        $display("FAIL beat from engine %0d that was never made", engine);
        failures++;
      end else begin
        automatic beat_t beat = expected[engine].pop_front();
        for (int word = 0; word < 4; word++) begin
          if (egress_tkeep[32*word +: 32] != {32{word < beat.words}}) begin
            $display("FAIL tkeep %h for %0d words", egress_tkeep, beat.words);
            failures++;
          end else if (word < beat.words && egress_tdata[256*word +: 256] != beat.data[256*word +: 256]) begin
            $display("FAIL word %0d of a beat from engine %0d", word, engine);
            failures++;
          end
        end
        if (int'(egress_tdest) != beat.pair) begin
          $display("FAIL tdest %0d, expected %0d", egress_tdest, beat.pair);
          failures++;
        end
        taken[engine]++;
      end
    end
  end

  // Both engines with a beat waiting: they take turns
  logic last_known = 1'b0;
  logic check_turn = 1'b0;
  logic turn_from;
  logic last_engine;

  always_ff @(posedge clk) begin
    check_turn <= 1'b0;
    if (check_turn && egress_tdest[2] == turn_from) begin
      $display("FAIL engine %0d sent twice while both had a beat", turn_from);
      failures++;
    end else if (check_turn) begin
      alternated++;
    end
    if (!rst_n) begin
      last_known <= 1'b0;
    end else if (egress_tvalid && egress_tready) begin
      last_engine <= egress_tdest[2];
      last_known <= 1'b1;
    end
    if (rst_n && (egress_tvalid || last_known) && (!egress_tvalid || egress_tready) &&
        dut.ready == 2'b11) begin
      both_waiting++;
      check_turn <= 1'b1;
      turn_from <= egress_tvalid ? egress_tdest[2] : last_engine;
    end
  end

  task automatic drain();
    traffic = 1'b0;
    repeat (1000) @(posedge clk);
  endtask

  initial begin
    made = '{0, 0};
    taken = '{0, 0};
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    traffic = 1'b1;
    repeat (20000) @(posedge clk);

    // Core reset in mid-traffic, then a beat in the first cycle after
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    made = '{0, 0};
    taken = '{0, 0};
    counted = 0;
    rst_n = 1'b1;
    busy_percent = 100;
    repeat (20000) @(posedge clk);
    // Slots come back, so the engines keep up with the sink
    if (taken[0] + taken[1] < 6000) begin
      $display("FAIL %0d beats in 20000 busy cycles", taken[0] + taken[1]);
      failures++;
    end
    busy_percent = 30;
    repeat (20000) @(posedge clk);
    drain();

    for (int engine = 0; engine < 2; engine++) begin
      $display("engine %0d: %0d beats made, %0d taken", engine, made[engine], taken[engine]);
      if (made[engine] != taken[engine] || expected[engine].size() != 0) begin
        $display("FAIL engine %0d: beats lost", engine);
        failures++;
      end
    end
    if (counted != taken[0] + taken[1]) begin
      $display("FAIL beat_sent counted %0d of %0d beats", counted, taken[0] + taken[1]);
      failures++;
    end
    $display("%0d cycles with both engines waiting, %0d alternated", both_waiting, alternated);
    if (both_waiting == 0) begin
      $display("FAIL both engines never waited together");
      failures++;
    end
    if (failures == 0) begin
      $display("PASS lcf_egress_tb");
    end else begin
      $display("FAIL lcf_egress_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
