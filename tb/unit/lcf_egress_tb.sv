// Egress registers A and B against two read-engine models and a random sink.
`timescale 1ns / 1ps
module lcf_egress_tb;

  // The engine model starts a beat with a free slot, at most every other cycle, and shows it
  // five cycles later, as lcf_reader does from grant to a full slot.
  localparam int SLOTS = 3;
  localparam int FILL_CYCLES = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [1:0]         beat_ready;
  logic [1:0][1023:0] beat_data;
  logic [1:0][2:0]    beat_words;
  logic [1:0][1:0]    beat_pair;
  logic [1:0]         beat_take;
  logic [1023:0]      egress_tdata;
  logic [127:0]       egress_tkeep;
  logic [2:0]         egress_tdest;
  logic               egress_tvalid;
  logic               egress_tready = 1'b0;
  logic               beat_sent;

  lcf_egress dut (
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

  typedef struct {
    logic [1023:0] data;
    int            words;
    int            pair;
    int            ready_at;
  } beat_t;

  int    failures = 0;
  bit    traffic = 1'b0;
  int    busy_percent = 60;
  int    cycle = 0;
  beat_t slots [2][$];                  // started, in order, shown once ready_at is reached
  beat_t expected [2][$];
  int    made [2];
  int    taken [2];
  int    counted = 0;
  int    both_waiting = 0;
  int    alternated = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ENGINE MODELS
  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    int credits;
    bit started_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits <= SLOTS;
        started_last <= 1'b0;
        beat_ready[engine] <= 1'b0;
        slots[engine].delete();
        expected[engine].delete();
      end else begin
        automatic int credits_now = credits;
        started_last <= 1'b0;
        if (beat_take[engine]) begin
          if (!beat_ready[engine]) begin
            $display("FAIL engine %0d taken without a beat", engine);
            failures++;
          end else begin
            void'(slots[engine].pop_front());
            credits_now++;
          end
        end
        if (traffic && !started_last && credits > 0 && $urandom_range(99) < busy_percent) begin
          automatic beat_t beat;
          beat.words = $urandom_range(1, 4);
          beat.pair = 4 * engine + $urandom_range(3);
          for (int word = 0; word < 32; word++) begin
            beat.data[32*word +: 32] = $urandom();
          end
          beat.ready_at = cycle + FILL_CYCLES;
          slots[engine].push_back(beat);
          expected[engine].push_back(beat);
          made[engine]++;
          credits_now--;
          started_last <= 1'b1;
        end
        credits <= credits_now;

        // Head slot as the next cycle shows it
        beat_ready[engine] <= 1'b0;
        if (slots[engine].size() != 0 && slots[engine][0].ready_at <= cycle + 1) begin
          beat_ready[engine] <= 1'b1;
          beat_data[engine] <= slots[engine][0].data;
          beat_words[engine] <= 3'(slots[engine][0].words);
          beat_pair[engine] <= 2'(slots[engine][0].pair);
        end
      end
    end
  end

  // SINK
  // tready mostly high, with single-cycle drops, long stalls and long idle runs, or always high
  int stall = 0;
  bit always_ready = 1'b0;

  always_ff @(posedge clk) begin
    if (always_ready) begin
      egress_tready <= 1'b1;
    end else if (stall > 0) begin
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

  // Both engines with a beat waiting and a register to load: they take turns
  logic check_turn = 1'b0;
  logic turn_engine;
  logic last_engine;
  logic last_known = 1'b0;

  always_ff @(posedge clk) begin
    check_turn <= 1'b0;
    if (!rst_n) begin
      last_known <= 1'b0;
    end else if (beat_take != 2'b00) begin
      last_engine <= beat_take[1];
      last_known <= 1'b1;
      if (beat_ready == 2'b11 && last_known) begin
        both_waiting++;
        if (beat_take[1] == last_engine) begin
          $display("FAIL engine %0d loaded twice while both had a beat", last_engine);
          failures++;
        end else begin
          alternated++;
        end
      end
    end
  end

  // Beats taken per cycle while both engines stream and tready stays high
  task automatic measure_rate();
    int start_count;
    always_ready = 1'b1;
    busy_percent = 100;
    repeat (100) @(posedge clk);
    start_count = taken[0] + taken[1];
    repeat (2000) @(posedge clk);
    $display("%0d beats in 2000 cycles with tready high", taken[0] + taken[1] - start_count);
    if (taken[0] + taken[1] - start_count < 1999) begin
      $display("FAIL the egress does not reach one beat a cycle");
      failures++;
    end
    always_ready = 1'b0;
  endtask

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
    measure_rate();
    repeat (20000) @(posedge clk);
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
    $display("%0d loads with both engines waiting, %0d alternated", both_waiting, alternated);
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
