// Unit testbench of the elastic buffer, its deskew and the lane status crossings.
`timescale 1ps / 1fs
module lcf_elastic_buffer_tb;
  import lcf_pkg::*;

  localparam real CORE_HALF = 677.966 / 2.0;
  localparam real LANE_HALF = 1204.58 / 2.0;
  localparam int  MARKER_WORDS = 96;      // words from marker to marker in this bench

  // CLOCKS
  real  lane_ppm = 100.0;
  logic wclk = 1'b0;
  logic rclk = 1'b0;

  always #(LANE_HALF * (1.0 - lane_ppm * 1.0e-6)) wclk = ~wclk;
  always #(CORE_HALF) rclk = ~rclk;

  // DUT
  logic                  wrst_n = 1'b0;
  logic                  rrst_n = 1'b0;
  logic                  wr_valid = 1'b0;
  logic [ENTRY_BITS-1:0] wr_entry = '0;
  logic                  slip;
  logic [5:0]            wr_occupancy;
  logic                  rd_ready = 1'b0;
  logic                  rd_valid;
  logic [ENTRY_BITS-1:0] rd_entry;
  logic                  deskew_arm = 1'b0;
  logic                  deskew_release = 1'b0;
  logic                  deskew_marker;
  logic                  deskew_timeout;
  logic                  holding;
  logic                  threshold_set;

  // The lane's flush: its lane reset through a reset synchronizer, registered once
  logic lane_reset_core_n;
  logic rd_flush;

  lcf_reset_sync u_flush_sync (
    .clk       (rclk),
    .arst_n    (wrst_n),
    .test_mode (1'b0),
    .rst_n     (lane_reset_core_n)
  );

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rd_flush <= 1'b1;
    end else begin
      rd_flush <= !lane_reset_core_n;
    end
  end

  lcf_elastic_buffer u_dut (
    .test_mode      (1'b0),
    .wclk           (wclk),
    .wrst_n         (wrst_n),
    .wr_valid       (wr_valid),
    .wr_entry       (wr_entry),
    .slip           (slip),
    .wr_occupancy   (wr_occupancy),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .rd_flush       (rd_flush),
    .rd_ready       (rd_ready),
    .rd_valid       (rd_valid),
    .rd_entry       (rd_entry),
    .deskew_arm     (deskew_arm),
    .deskew_release (deskew_release),
    .deskew_marker  (deskew_marker),
    .deskew_timeout (deskew_timeout),
    .holding        (holding),
    .threshold_set  (threshold_set)
  );

  logic        locked = 1'b0;
  logic        lock_lost = 1'b0;
  logic        marker_miss = 1'b0;
  logic [12:0] spacing;
  logic        locked_core;
  logic        lock_lost_core;
  logic        marker_miss_core;
  logic        slip_core;
  logic [5:0]  high_water_core;
  logic        high_water_clear = 1'b0;
  logic [12:0] spacing_core = 13'd16;
  logic        spacing_update = 1'b0;

  lcf_lane_cdc u_cdc (
    .test_mode        (1'b0),
    .lane_clk         (wclk),
    .lane_rst_n       (wrst_n),
    .locked           (locked),
    .lock_lost        (lock_lost),
    .marker_miss      (marker_miss),
    .slip             (slip),
    .occupancy        (wr_occupancy),
    .spacing          (spacing),
    .core_clk         (rclk),
    .core_rst_n       (rrst_n),
    .locked_core      (locked_core),
    .lock_lost_core   (lock_lost_core),
    .marker_miss_core (marker_miss_core),
    .slip_core        (slip_core),
    .high_water_core  (high_water_core),
    .high_water_clear (high_water_clear),
    .spacing_core     (spacing_core),
    .spacing_update   (spacing_update)
  );

  int errors = 0;

  // Bench random numbers from one seed, for all processes
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // WRITER
  // Entries carry a running number; every MARKER_WORDS-th one starts a marker codeword
  int  write_rate = 100;                  // percent of lane cycles with a word
  int  sequence_number = 0;
  logic [ENTRY_BITS-1:0] expected [$];
  int  slips_seen = 0;
  int  lane_events [3];                   // lock losses, marker misses, slips sent
  int  max_write_occupancy = 0;
  bit  slip_expected = 1'b0;
  bit  write_side_up = 1'b0;

  function automatic logic [ENTRY_BITS-1:0] make_entry(int number);
    logic [ENTRY_BITS-1:0] entry;
    entry = {random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)};
    entry[31:0] = number;
    entry[ENTRY_SOP] = number % MARKER_WORDS == 0;
    entry[ENTRY_MARKER] = number % MARKER_WORDS == 0;
    entry[ENTRY_SOP_HALF] = 1'b0;
    return entry;
  endfunction

  always @(posedge wclk) begin
    if (write_side_up && u_dut.write_rst_n && slip !== slip_expected) fail("slip pulse does not match the dropped write");
    if (slip) begin
      slips_seen++;
      lane_events[2]++;
    end
    write_side_up = u_dut.write_rst_n;
    slip_expected = wr_valid && u_dut.write_running && !u_dut.write;
    if (u_dut.write) expected.push_back(wr_entry);
    if (int'(wr_occupancy) > max_write_occupancy) max_write_occupancy = int'(wr_occupancy);
    wr_valid <= random_below(100) < write_rate;
    wr_entry <= make_entry(sequence_number);
    sequence_number++;
  end

  // READER
  int  ready_rate = 90;
  bit  gearbox_pattern = 1'b0;            // take five entries in every eight cycles
  int  read_cycle = 0;
  int  entries_read = 0;
  int  marker_reads = 0;
  int  marker_pulses = 0;
  bit  expect_pulse = 1'b0;
  bit  pulse_last = 1'b0;

  // Entries read after the lane reset falls, before the flush, are dropped by the lane's gearbox
  always @(posedge rclk) begin
    if (rd_valid && rd_ready && wrst_n) begin
      if (expected.size() == 0) begin
        fail("read with nothing written");
      end else begin
        logic [ENTRY_BITS-1:0] want;
        want = expected.pop_front();
        if (rd_entry !== want) fail($sformatf("entry %0d read, %0d expected", rd_entry[31:0], want[31:0]));
      end
      entries_read++;
    end
    // a marker read outside a hold pulses deskew_marker once, in the next cycle
    if (!holding && deskew_marker && !pulse_last) marker_pulses++;
    if (expect_pulse && !deskew_marker) fail("no deskew_marker pulse after a marker read");
    if (!holding && deskew_marker && pulse_last) fail("deskew_marker pulse longer than a cycle");
    expect_pulse = rd_valid && rd_ready && rd_entry[ENTRY_SOP] && rd_entry[ENTRY_MARKER] && !u_dut.u_deskew.held_at_head;
    if (expect_pulse) marker_reads++;
    pulse_last = deskew_marker && !holding;
    read_cycle++;
    rd_ready <= gearbox_pattern ? (read_cycle * 5) % 8 < 5 : random_below(100) < ready_rate;
  end

  // READ RULES
  // After a release the lane reads only while its occupancy is above the threshold
  always @(posedge rclk) begin
    if (threshold_set && u_dut.read && !(u_dut.read_occupancy > u_dut.u_deskew.threshold)) begin
      fail("read at or below the deskew threshold");
    end
    if (holding && rd_valid) fail("rd_valid while holding");
    if (holding && !(rd_entry[ENTRY_SOP] && rd_entry[ENTRY_MARKER])) fail("holding without a marker at the head");
  end

  // Read-side occupancy of the last cycles, for the threshold check
  logic [5:0] occupancy_history [4];

  always @(posedge rclk) begin
    for (int i = 3; i > 0; i--) occupancy_history[i] = occupancy_history[i-1];
    occupancy_history[0] = u_dut.read_occupancy;
  end

  // SCENARIO HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(posedge rclk);
  endtask

  task automatic flush_expected();
    expected.delete();
  endtask

  // Reset of one side or both, held for at least 40 ns
  task automatic reset_sides(bit lane, bit core, int length_ps);
    @(negedge rclk);
    if (lane) wrst_n = 1'b0;
    if (core) rrst_n = 1'b0;
    if (core) spacing_core = 13'(SPACING_RESET);    // the register's reset in the lane registers
    flush_expected();
    #(length_ps);
    if (lane) wrst_n = 1'b1;
    if (core) rrst_n = 1'b1;
  endtask

  task automatic release_pulse();
    @(negedge rclk);
    deskew_release = 1'b1;
    @(negedge rclk);
    deskew_release = 1'b0;
  endtask

  task automatic wait_holding(int limit);
    int cycles = 0;
    while (!holding && cycles < limit) begin
      @(posedge rclk);
      cycles++;
    end
    if (!holding) fail("no hold after arming");
  endtask

  // SCENARIOS
  task automatic free_running(int cycles, string name);
    int slips_before = slips_seen;
    int read_before = entries_read;
    core_cycles(cycles);
    if (slips_seen != slips_before) fail($sformatf("%s: %0d slips", name, slips_seen - slips_before));
    if (entries_read == read_before) fail($sformatf("%s: nothing read", name));
  endtask

  task automatic hold_and_release(int wait_cycles);
    int marker_occupancy [$];
    logic [5:0] threshold_expected;
    @(negedge rclk);
    deskew_arm = 1'b1;
    wait_holding(4 * MARKER_WORDS);
    if (!deskew_marker) fail("deskew_marker low while holding");
    core_cycles(wait_cycles);
    @(negedge rclk);
    deskew_release = 1'b1;
    threshold_expected = occupancy_history[2];
    @(negedge rclk);
    deskew_release = 1'b0;
    @(posedge rclk);
    if (u_dut.u_deskew.threshold !== threshold_expected) begin
      fail($sformatf("threshold %0d, occupancy three cycles before release %0d", u_dut.u_deskew.threshold, threshold_expected));
    end
    if (!threshold_set || holding) fail("no release");
    core_cycles(2);
    if (deskew_marker) fail("deskew_marker high after release");

    // Occupancy at later markers must not grow
    for (int marker = 0; marker < 8; marker++) begin
      @(posedge wclk iff (u_dut.write && wr_entry[ENTRY_MARKER]));
      marker_occupancy.push_back(wr_occupancy);
    end
    if (marker_occupancy[7] > marker_occupancy[1] + 1) begin
      fail($sformatf("occupancy grows from marker to marker: %p", marker_occupancy));
    end
    $display("hold %0d cycles: threshold %0d, write-side occupancy at markers %p", wait_cycles, threshold_expected, marker_occupancy);

    // A release outside a hold changes nothing
    threshold_expected = u_dut.u_deskew.threshold;
    release_pulse();
    core_cycles(2);
    if (u_dut.u_deskew.threshold !== threshold_expected || !threshold_set) fail("release outside a hold taken");

    // Disarming clears the threshold
    @(negedge rclk);
    deskew_arm = 1'b0;
    core_cycles(2);
    if (u_dut.u_deskew.threshold !== '0 || threshold_set) fail("threshold kept after disarming");
  endtask

  task automatic hold_timeout();
    int timeouts = 0;
    int slips_before = slips_seen;
    @(negedge rclk);
    deskew_arm = 1'b1;
    max_write_occupancy = 0;
    wait_holding(4 * MARKER_WORDS);
    for (int cycle = 0; !deskew_timeout; cycle++) begin
      @(posedge rclk);
      if (cycle > 200) begin
        fail("no timeout while holding");
        break;
      end
      if (!holding && !deskew_timeout) begin
        fail("hold ended without release or timeout");
        break;
      end
    end
    timeouts++;
    if (max_write_occupancy < EB_TIMEOUT_OCCUPANCY) fail($sformatf("timeout at write-side occupancy %0d", max_write_occupancy));
    if (max_write_occupancy > EB_TIMEOUT_OCCUPANCY + 3) fail($sformatf("late timeout at write-side occupancy %0d", max_write_occupancy));
    core_cycles(1);
    if (holding || deskew_marker) fail("still holding after timeout");
    if (threshold_set) fail("threshold set by a timeout");
    core_cycles(200);
    if (slips_seen != slips_before) fail($sformatf("timeout hold: %0d slips", slips_seen - slips_before));
    $display("timeout: largest write-side occupancy %0d", max_write_occupancy);
    release_pulse();
    if (threshold_set) fail("release taken after a timeout");
    @(negedge rclk);
    deskew_arm = 1'b0;
    core_cycles(4);
  endtask

  task automatic arm_drop_in_hold();
    @(negedge rclk);
    deskew_arm = 1'b1;
    wait_holding(4 * MARKER_WORDS);
    core_cycles(5);
    @(negedge rclk);
    deskew_arm = 1'b0;
    core_cycles(3);
    if (holding || threshold_set) fail("hold kept after disarming");
    free_running(300, "after disarming in a hold");
  endtask

  // STATUS CROSSINGS
  int core_events [3];

  always @(posedge rclk) begin
    if (lock_lost_core) core_events[0]++;
    if (marker_miss_core) core_events[1]++;
    if (slip_core) core_events[2]++;
  end

  task automatic lane_pulse(int which);
    @(negedge wclk);
    if (which == 0) lock_lost = 1'b1;
    else marker_miss = 1'b1;
    lane_events[which]++;
    @(negedge wclk);
    lock_lost = 1'b0;
    marker_miss = 1'b0;
  endtask

  task automatic status_checks();
    // lock level and event pulses, some on consecutive lane cycles
    @(negedge wclk);
    locked = 1'b1;
    core_cycles(6);
    if (!locked_core) fail("locked not seen in the core domain");
    for (int i = 0; i < 5; i++) lane_pulse(i % 2);
    @(negedge wclk);
    marker_miss = 1'b1;
    repeat (4) begin
      @(negedge wclk);
      lane_events[1]++;
    end
    marker_miss = 1'b0;
    core_cycles(10);
    for (int which = 0; which < 3; which++) begin
      if (core_events[which] != lane_events[which]) begin
        fail($sformatf("event %0d: %0d sent, %0d seen", which, lane_events[which], core_events[which]));
      end
    end

    // high-water mark, cleared from the core side
    core_cycles(40);
    if (int'(high_water_core) < max_write_occupancy) fail($sformatf("high-water %0d below %0d", high_water_core, max_write_occupancy));
    // clear in a cycle that also takes a new sample, which the cleared mark must then show
    @(negedge rclk iff (u_cdc.request_seen && !u_cdc.sample_ack));
    high_water_clear = 1'b1;
    @(negedge rclk);
    high_water_clear = 1'b0;
    if (high_water_core != u_cdc.sample) fail("clear with a new sample does not take the sample");
    max_write_occupancy = 0;
    core_cycles(60);
    if (int'(high_water_core) < max_write_occupancy || high_water_core >= 6'(EB_TIMEOUT_OCCUPANCY)) begin
      fail($sformatf("high-water %0d after clear, %0d seen", high_water_core, max_write_occupancy));
    end

    // spacing update
    @(negedge rclk);
    spacing_core = 13'd17;
    spacing_update = 1'b1;
    @(negedge rclk);
    spacing_update = 1'b0;
    core_cycles(10);
    if (spacing != 13'd17) fail("spacing update not delivered");
  endtask

  // SPACING SENDS
  // The toggle may change only for a spacing write or for the resend at the first core edge that sees
  // the lane running after a lane or core reset. A send can wait seven core cycles for the one before.
  localparam int SPACING_WAIT = 7;

  bit spacing_cause = 1'b0;               // write or resend taken at the last core edge
  bit spacing_due = 1'b0;                 // not sent yet
  int spacing_wait = 0;                   // core edges since the oldest unsent cause
  int spacing_wait_max = 0;
  int spacing_sends = 0;
  bit spacing_toggle_last = 1'b0;
  bit resend_armed = 1'b1;

  always @(posedge rclk) begin
    if (!rrst_n) begin
      spacing_cause = 1'b0;
      spacing_due = 1'b0;
      resend_armed = 1'b1;
    end else begin
      // the toggle read here was set at the last edge, with that edge's cause
      if (spacing_cause && !spacing_due) spacing_wait = 0;
      spacing_due |= spacing_cause;
      if (u_cdc.spacing_toggle != spacing_toggle_last) begin
        if (!spacing_due) fail("spacing toggle changed with no spacing write and no reset to resend");
        if (spacing_due && spacing_wait > spacing_wait_max) spacing_wait_max = spacing_wait;
        spacing_sends++;
        spacing_due = 1'b0;
      end else if (spacing_due) begin
        if (spacing_wait == SPACING_WAIT) fail($sformatf("spacing write or resend not sent within %0d core cycles", SPACING_WAIT));
        spacing_wait++;
      end

      spacing_cause = spacing_update || (resend_armed && u_cdc.lane_running);
      resend_armed = !u_cdc.lane_running;
    end
    spacing_toggle_last = u_cdc.spacing_toggle;
  end

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = seed | 1;
    #(5000);
    wrst_n = 1'b1;
    rrst_n = 1'b1;
    core_cycles(20);
    @(negedge rclk);
    spacing_update = 1'b1;
    @(negedge rclk);
    spacing_update = 1'b0;

    // Free running at +100 ppm with a ready gearbox
    free_running(2000, "free running");
    if (marker_pulses == 0 || marker_pulses != marker_reads) fail($sformatf("%0d marker pulses for %0d marker reads", marker_pulses, marker_reads));

    // Deskew
    hold_and_release(5);
    hold_and_release(17);
    hold_timeout();
    arm_drop_in_hold();
    status_checks();

    // Overflow: the reader stops, writes beyond 32 entries are dropped and counted
    ready_rate = 0;
    core_cycles(200);
    if (slips_seen == 0) fail("no slip with a stopped reader");
    ready_rate = 90;
    core_cycles(200);
    if (expected.size() > 2 * EB_DEPTH) fail("buffer does not drain");

    // Resets alone and together, mid-traffic, at the shortest length
    reset_sides(1'b1, 1'b0, 40000);
    core_cycles(10);
    if (spacing != 13'd17) fail("spacing not sent again after the lane reset");
    free_running(1000, "after lane reset");
    reset_sides(1'b0, 1'b1, 40000);
    core_cycles(10);
    if (spacing != 13'(SPACING_RESET)) fail("reset spacing not sent after the core reset");
    free_running(1000, "after core reset");
    reset_sides(1'b1, 1'b1, 40000);
    free_running(1000, "after both resets");

    // Spacing written in each core cycle after the lane reset's release reaches the core side, where
    // the spacing is sent again
    for (int offset = 0; offset < 10; offset++) begin
      reset_sides(1'b1, 1'b0, 40000);
      @(posedge rclk iff u_cdc.lane_running);
      core_cycles(offset);
      @(negedge rclk);
      spacing_core = 13'(20 + offset);
      spacing_update = 1'b1;
      @(negedge rclk);
      spacing_update = 1'b0;
      core_cycles(20);
      if (spacing != spacing_core) fail($sformatf("spacing %0d in the lane, %0d written %0d core cycles after the lane reset", spacing, spacing_core, offset));
    end
    free_running(1000, "after spacing writes at the lane reset");

    // Lane clock at -100 ppm with a gearbox that takes five entries in eight cycles
    lane_ppm = -100.0;
    gearbox_pattern = 1'b1;
    free_running(4000, "slow lane, narrow gearbox");
    hold_and_release(9);

    $display("%0d entries read, %0d slips", entries_read, slips_seen);
    $display("%0d spacing sends, longest wait %0d core cycles", spacing_sends, spacing_wait_max);
    if (errors == 0) $display("PASS lcf_elastic_buffer_tb");
    else $display("FAIL lcf_elastic_buffer_tb: %0d errors", errors);
    $finish;
  end

  // A hung scenario fails
  initial begin
    #(60_000_000);
    fail("testbench timed out");
    $finish;
  end

  final begin
    if (errors != 0) $fatal(1, "lcf_elastic_buffer_tb failed");
  end

endmodule
