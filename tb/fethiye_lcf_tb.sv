module fethiye_lcf_tb;

  import fethiye_lcf_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int LANES = 8;
  localparam int PAIRS = 8;
  localparam int NODE_TOP = 8;
  localparam real RING_PERIOD_PS = 4000.0;
  localparam real SCAN_PERIOD_PS = 5000.0;
  localparam real RESET_MIN_PS = 40000.0;
  localparam real WORKLOAD_SKEW_PS = 25000.0;
  localparam real MARKER_PERIOD_PS = 85.0 * MARKER_SPACING / 2.0 * LANE_PERIOD_PS;
  // Longest search before lock: ceil(128 / 8) + 1 marker periods at the partition's search width
  localparam real LOCK_PS = 17.0 * MARKER_PERIOD_PS;

  // LANE REGISTERS
  localparam logic [7:0] REG_LANE_ID = 8'h00;
  localparam logic [7:0] REG_LANE_CONTROL = 8'h01;
  localparam logic [7:0] REG_MARKER_SPACING = 8'h02;
  localparam logic [7:0] REG_TRACE_LENGTH = 8'h03;
  localparam logic [7:0] REG_LANE_STATUS = 8'h04;
  localparam logic [7:0] REG_LOCK_LOSSES = 8'h05;
  localparam logic [7:0] REG_MARKER_MISSES = 8'h06;
  localparam logic [7:0] REG_EB_SLIPS = 8'h07;
  localparam logic [7:0] REG_DESKEW_TIMEOUTS = 8'h08;
  localparam logic [7:0] REG_CORRECTED_0 = 8'h09;
  localparam logic [7:0] REG_CODEWORDS = 8'h0D;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h0E;
  localparam logic [7:0] REG_INCOMPLETE = 8'h0F;
  localparam logic [7:0] REG_HISTOGRAM_16 = 8'h20;
  localparam logic [7:0] REG_RECORDS = 8'h21;
  localparam logic [7:0] REG_RECORDS_DROPPED = 8'h22;
  localparam logic [7:0] REG_UNMAPPED = 8'h30;

  // TOP REGISTERS
  localparam logic [7:0] REG_TOP_ID = 8'h00;
  localparam logic [7:0] REG_PORT_MODE = 8'h01;
  localparam logic [7:0] REG_TRACE_MAP = 8'h02;
  localparam logic [7:0] REG_TRACE_MAP_APPLIED = 8'h03;
  localparam logic [7:0] REG_DESKEW_STATUS = 8'h04;
  localparam logic [7:0] REG_TIME_LOW = 8'h05;
  localparam logic [7:0] REG_TIME_HIGH = 8'h06;
  localparam logic [7:0] REG_DESKEW_ERRORS_0 = 8'h08;
  localparam logic [7:0] REG_CROSSBAR_DROPPED_0 = 8'h10;
  localparam logic [7:0] REG_RING_DROPPED = 8'h07;
  localparam logic [7:0] REG_EGRESS_BEATS = 8'h18;

  // CLOCKS AND PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic [LANES-1:0] rx_lane_clk = '0;
  logic [LANES-1:0] rx_rst_n = '0;

  logic [1023:0] egress_tdata;
  logic [127:0] egress_tkeep;
  logic egress_tlast;
  logic [2:0] egress_tdest;
  logic egress_tvalid;
  logic egress_tready = 1'b0;

  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [35:0] scan_out;

  fethiye_lcf dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .egress_tdata (egress_tdata),
    .egress_tkeep (egress_tkeep),
    .egress_tlast (egress_tlast),
    .egress_tdest (egress_tdest),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .rx_lane_clk_0 (rx_lane_clk[0]),
    .rx_rst_n_0 (rx_rst_n[0]),
    .rx_data_0 (g_lane[0].rx_word),
    .rx_lane_clk_1 (rx_lane_clk[1]),
    .rx_rst_n_1 (rx_rst_n[1]),
    .rx_data_1 (g_lane[1].rx_word),
    .rx_lane_clk_2 (rx_lane_clk[2]),
    .rx_rst_n_2 (rx_rst_n[2]),
    .rx_data_2 (g_lane[2].rx_word),
    .rx_lane_clk_3 (rx_lane_clk[3]),
    .rx_rst_n_3 (rx_rst_n[3]),
    .rx_data_3 (g_lane[3].rx_word),
    .rx_lane_clk_4 (rx_lane_clk[4]),
    .rx_rst_n_4 (rx_rst_n[4]),
    .rx_data_4 (g_lane[4].rx_word),
    .rx_lane_clk_5 (rx_lane_clk[5]),
    .rx_rst_n_5 (rx_rst_n[5]),
    .rx_data_5 (g_lane[5].rx_word),
    .rx_lane_clk_6 (rx_lane_clk[6]),
    .rx_rst_n_6 (rx_rst_n[6]),
    .rx_data_6 (g_lane[6].rx_word),
    .rx_lane_clk_7 (rx_lane_clk[7]),
    .rx_rst_n_7 (rx_rst_n[7]),
    .rx_data_7 (g_lane[7].rx_word),
    .scan_clk (scan_clk),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (36'd0),
    .scan_out (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  real core_period_ps;
  real lane_period_ps [LANES];
  real lane_phase_ps [LANES];
  real lane_skew_ps [LANES];
  real pause_ps [LANES];               // the lane clock stops low for this long, once
  bit clocks_ready = 1'b0;
  logic [LANES-1:0] lane_active = '1;
  int errors = 0;
  LaneSource source [LANES];
  Random rng;

  initial begin
    real period_ns;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = period_ns * 1000.0;
    else
      core_period_ps = 677.966;
    rng = new(longint'(seed));
    build_tables();
    for (int k = 0; k < LANES; k++) begin
      source[k] = new(k, seed);
      lane_period_ps[k] = LANE_PERIOD_PS;
      lane_phase_ps[k] = 0.0;
      lane_skew_ps[k] = 0.0;
      pause_ps[k] = 0.0;
    end
  end

  // CLOCK GENERATORS
  initial begin
    wait (core_period_ps > 0.0);
    forever #(core_period_ps / 2.0) core_clk = ~core_clk;
  end

  always #(RING_PERIOD_PS / 2.0) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD_PS / 2.0) scan_clk = ~scan_clk;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [127:0] rx_word = '0;

    initial begin
      wait (clocks_ready);
      // lanes left out of a run have no clock, as with their SerDes down
      wait (lane_active[k]);
      #(lane_phase_ps[k]);
      forever begin
        #(lane_period_ps[k] / 2.0) rx_lane_clk[k] = ~rx_lane_clk[k];
        if (!rx_lane_clk[k] && pause_ps[k] > 0.0) begin
          #(pause_ps[k]);
          pause_ps[k] = 0.0;
        end
      end
    end

    always @(posedge rx_lane_clk[k])
      rx_word <= source[k].next_word();
  end

  // ERRORS AND WATCHDOG
  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
    if (errors > 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  real watchdog_ps = 120.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ps)
      #(1.0e6);
    $display("%0t ERROR watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_ps(real delay);
    #(delay);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // RING MASTER MODEL
  // Every packet leaving ring_out is queued whole; a request waits for its own response.
  typedef struct packed {
    logic [15:0] flit0;
    logic [15:0] flit1;
    logic [15:0] flit2;
  } packet_t;

  packet_t ring_received [$];
  logic [15:0] ring_flits [3];
  int ring_flit_count = 0;
  bit ring_busy = 1'b0;
  bit ring_answered = 1'b0;
  bit ring_idle_seen = 1'b1;

  bit ring_checking = 1'b1;             // off while a random start drives the ring
  bit ring_pass_allowed = 1'b0;          // this packet for another block may pass once
  packet_t ring_pass_packet;
  realtime ring_first_flit_at = 0.0;
  realtime ring_last_flit_at = 0.0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_checking) begin
      ring_flit_count <= 0;
    end else if (ring_out_valid) begin
      if (ring_flit_count == 0 && !ring_idle_seen)
        fail("ring_out: packet without an idle cycle before it");
      ring_flits[ring_flit_count] = ring_out_data;
      if (ring_flit_count == 2) begin
        ring_received.push_back({ring_flits[0], ring_flits[1], ring_out_data});
        ring_flit_count <= 0;
      end else begin
        ring_flit_count <= ring_flit_count + 1;
      end
      ring_idle_seen <= 1'b0;
    end else begin
      if (ring_flit_count != 0 && ring_rst_n)
        fail($sformatf("ring_out: packet cut after %0d flits", ring_flit_count));
      ring_flit_count <= 0;
      ring_idle_seen <= 1'b1;
    end
  end

  // Ring inputs change on the falling edge, half a cycle clear of the sampling edge.
  task automatic ring_send(packet_t packet, bit immediate = 1'b0);
    if (!immediate)
      @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = packet.flit0;
    ring_first_flit_at = $realtime;
    @(negedge ring_clk);
    ring_in_data = packet.flit1;
    @(negedge ring_clk);
    ring_in_data = packet.flit2;
    ring_last_flit_at = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic packet_t make_request(int node, bit write, logic [7:0] address, logic [31:0] data);
    packet_t packet;
    packet.flit0 = {node[3:0], write, 1'b0, 1'b0, 1'b0, address};
    packet.flit1 = data[15:0];
    packet.flit2 = data[31:16];
    return packet;
  endfunction

  // Returns 1 when a response came; error_bit and data are its fields.
  task automatic ring_access(input int node, input bit write, input logic [7:0] address,
                             input logic [31:0] write_data, output logic [31:0] read_data,
                             output bit error_bit, input int timeout_cycles = 600,
                             input bit send_now = 1'b0, input bit may_drop = 1'b0);
    packet_t request;
    packet_t response;
    bit found;
    int waited;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    request = make_request(node, write, address, write_data);
    ring_send(request, send_now);
    found = 1'b0;
    waited = 0;
    read_data = '0;
    error_bit = 1'b1;
    while (!found && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
      while (ring_received.size() > 0 && !found) begin
        response = ring_received.pop_front();
        if (response.flit0[10] && response.flit0[15:12] == node[3:0] && response.flit0[7:0] == address
            && response.flit0[11] == write) begin
          found = 1'b1;
          error_bit = response.flit0[9];
          read_data = {response.flit2, response.flit1};
          if (response.flit0[8])
            fail("ring response: bit 8 set");
          if (write && !error_bit && read_data != write_data)
            fail($sformatf("ring write response to node %0d address %02h carries %08h, wrote %08h",
                           node, address, read_data, write_data));
          if (error_bit && read_data != 0)
            fail($sformatf("ring error response from node %0d carries data %08h", node, read_data));
        end else if (ring_pass_allowed && response == ring_pass_packet) begin
          ring_pass_allowed = 1'b0;
        end else begin
          fail($sformatf("ring_out: unexpected packet %04h %04h %04h", response.flit0,
                         response.flit1, response.flit2));
        end
      end
    end
    ring_busy = 1'b0;
    if (!found && !may_drop)
      fail($sformatf("ring: no response from node %0d address %02h after %0d cycles", node, address,
                     timeout_cycles));
    ring_answered = found;
  endtask

  task automatic reg_write(int node, logic [7:0] address, logic [31:0] data);
    logic [31:0] echo;
    bit error_bit;
    ring_access(node, 1'b1, address, data, echo, error_bit);
    if (error_bit)
      fail($sformatf("write of node %0d address %02h answered with an error", node, address));
  endtask

  task automatic reg_read(input int node, input logic [7:0] address, output logic [31:0] data);
    bit error_bit;
    ring_access(node, 1'b0, address, 32'd0, data, error_bit);
    if (error_bit)
      fail($sformatf("read of node %0d address %02h answered with an error", node, address));
  endtask

  task automatic reg_expect(int node, logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(node, address, data);
    if (data != expected)
      fail($sformatf("%s: node %0d address %02h reads %0h, expected %0h", what, node, address, data,
                     expected));
  endtask

  // Requests sent back to back wait in the master's queue, one on the internal ring and four queued.
  // Each gets exactly one response, in order, without an error and with the data given (a write's
  // response carries the written data). Nothing may follow the last response.
  task automatic ring_burst(packet_t requests [$], logic [31:0] expected [$], string what);
    packet_t response;
    packet_t want;
    int answered;
    int waited;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    foreach (requests[i])
      ring_send(requests[i]);
    answered = 0;
    waited = 0;
    while (answered < requests.size() && waited < 300 * requests.size()) begin
      @(posedge ring_clk);
      waited++;
      while (ring_received.size() > 0 && answered < requests.size()) begin
        response = ring_received.pop_front();
        want = requests[answered];
        want.flit0[10] = 1'b1;
        want.flit1 = expected[answered][15:0];
        want.flit2 = expected[answered][31:16];
        if (response != want)
          fail($sformatf("%s: response %04h %04h %04h to request %0d of %0d, expected %04h %04h %04h", what,
                         response.flit0, response.flit1, response.flit2, answered + 1, requests.size(),
                         want.flit0, want.flit1, want.flit2));
        answered++;
      end
    end
    if (answered < requests.size())
      fail($sformatf("%s: %0d responses to %0d requests after %0d ring cycles", what, answered,
                     requests.size(), waited));
    ring_cycles(60);
    while (ring_received.size() > 0) begin
      response = ring_received.pop_front();
      fail($sformatf("%s: packet %04h %04h %04h after the last response", what, response.flit0,
                     response.flit1, response.flit2));
    end
    ring_busy = 1'b0;
  endtask

  // EGRESS SINK
  typedef enum {READY_ALWAYS, READY_RANDOM, READY_DROPS, READY_STALL} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  bit egress_checking = 1'b0;
  bit held_valid = 1'b0;
  logic [1023:0] held_data;
  logic [127:0] held_keep;
  logic [2:0] held_dest;
  int beats_taken = 0;
  int core_cycle_count = 0;
  int reset_cycles = 0;
  int running_cycles = 0;

  always @(posedge core_clk) begin
    core_cycle_count <= core_cycle_count + 1;
    reset_cycles <= core_rst_n ? 0 : reset_cycles + 1;
    running_cycles <= core_rst_n ? running_cycles + 1 : 0;

    if (egress_checking && !core_rst_n && reset_cycles >= 1 && egress_tvalid !== 1'b0)
      fail("egress_tvalid not low during the core reset");

    if (egress_checking && core_rst_n) begin
      if (held_valid && egress_tvalid !== 1'b1)
        fail("egress_tvalid fell before the beat was taken");
      else if (held_valid && (egress_tdata !== held_data || egress_tkeep !== held_keep
                              || egress_tdest !== held_dest))
        fail("egress beat changed while egress_tready was low");

      if (egress_tvalid === 1'b1 && egress_tready)
        take_beat();
      held_valid <= egress_tvalid === 1'b1 && !egress_tready;
      held_data <= egress_tdata;
      held_keep <= egress_tkeep;
      held_dest <= egress_tdest;
    end else begin
      held_valid <= 1'b0;
    end

    case (ready_mode)
      READY_ALWAYS: egress_tready <= 1'b1;
      READY_RANDOM: egress_tready <= rng.below(100) < ready_percent;
      READY_DROPS: egress_tready <= rng.below(6) != 0;
      default: egress_tready <= 1'b0;
    endcase
  end

  // SCOREBOARD
  logic [255:0] pair_words [PAIRS][$];
  bit pair_broken [PAIRS];
  int trace_length [LANES];
  bit [PAIRS-1:0] allowed_pairs [LANES];
  bit base_valid [LANES];
  bit restart_pending [LANES];
  int base [LANES];
  int first_index [LANES];
  int last_seq [LANES];
  longint unsigned last_timestamp [LANES];
  int records_seen [LANES];
  int uncorrectable_seen [LANES];
  int incomplete_seen [LANES];
  int idle_runs_seen [LANES];
  bit idle_suppress [LANES];
  int gaps [LANES];
  bit seen [LANES][int];
  bit expect_incomplete [LANES];
  int lock_marker [LANES];               // codeword that must give the first lock, 0 for any
  int lead_lane [2];
  int trail_lane [2];
  int port_mode_value = 0;

  function automatic void take_beat();
    int count;
    logic [127:0] keep;
    keep = egress_tkeep;
    beats_taken++;
    if (egress_tlast !== 1'b1)
      fail("egress_tlast low on a beat");
    count = 0;
    while (count < 4 && keep[32*count +: 32] == 32'hFFFF_FFFF)
      count++;
    if (count == 0 || (keep >> (32 * count)) != '0)
      fail($sformatf("egress_tkeep %032h is not whole words from the low end", keep));
    for (int w = 0; w < count; w++)
      pair_words[egress_tdest].push_back(egress_tdata[256*w +: 256]);
    parse_pair(int'(egress_tdest));
  endfunction

  function automatic void parse_pair(int pair);
    logic [255:0] header;
    logic [255:0] payload [$];
    int count;
    while (!pair_broken[pair] && pair_words[pair].size() > 0) begin
      header = pair_words[pair][0];
      if (header[255:128] != '0) begin
        fail($sformatf("pair %0d: word where a header belongs has bits 255:128 set", pair));
        pair_broken[pair] = 1'b1;
        return;
      end
      count = header[110] ? 0 : int'(header[103:99]);
      if (pair_words[pair].size() < count + 1)
        return;
      void'(pair_words[pair].pop_front());
      payload.delete();
      for (int w = 0; w < count; w++)
        payload.push_back(pair_words[pair].pop_front());
      check_record(pair, header, payload);
    end
  endfunction

  function automatic void check_record(int pair, logic [255:0] header, logic [255:0] payload [$]);
    int lane;
    int sequence_number;
    int words;
    int corrected;
    int index;
    int error_count;
    int tag_index;
    longint unsigned timestamp;
    logic [FLIT_BITS-1:0] flit;
    lane = int'(header[98:96]);
    sequence_number = int'(header[95:64]);
    words = int'(header[103:99]);
    corrected = int'(header[108:104]);
    timestamp = header[63:0];

    if (!allowed_pairs[lane][pair])
      fail($sformatf("record of lane %0d in pair %0d", lane, pair));
    if (header[110]) begin
      if (source[lane].idle_percent == 0)
        fail($sformatf("lane %0d: idle run record, but no idle flit was sent", lane));
      else
        check_idle_run(lane, header);
      return;
    end
    if (header[127:112] != '0)
      fail($sformatf("lane %0d: run length %0d in a flit record", lane, header[127:112]));
    if (words != trace_length[lane])
      fail($sformatf("lane %0d: record of %0d words, trace_length is %0d", lane, words,
                     trace_length[lane]));
    if (payload.size() == 0)
      return;
    if (header[111]) begin
      if (!expect_incomplete[lane])
        fail($sformatf("lane %0d: incomplete record with no reset", lane));
      incomplete_seen[lane]++;
      return;
    end

    // codeword of this record
    if (!base_valid[lane] || (restart_pending[lane] && sequence_number <= last_seq[lane])) begin
      tag_index = flit_tag_index(payload[0][31:0], lane);
      if (tag_index < 0 || header[109]) begin
        fail($sformatf("lane %0d: first record (sequence %0d) names no codeword", lane, sequence_number));
        return;
      end
      base[lane] = tag_index - sequence_number;
      first_index[lane] = tag_index;
      // sequence 0 is the marker codeword that gave the lock
      if (lock_marker[lane] > 0 && base[lane] != lock_marker[lane])
        fail($sformatf("lane %0d: locked on codeword %0d, the search schedule gives marker codeword %0d", lane,
                       base[lane], lock_marker[lane]));
      lock_marker[lane] = 0;
      base_valid[lane] = 1'b1;
      restart_pending[lane] = 1'b0;
      last_timestamp[lane] = 0;
    end else if (sequence_number <= last_seq[lane]) begin
      fail($sformatf("lane %0d: sequence %0d after %0d", lane, sequence_number, last_seq[lane]));
      return;
    end else begin
      for (int s = last_seq[lane] + 1; s < sequence_number; s++)
        if (!source[lane].is_marker(base[lane] + s))
          gaps[lane]++;
    end
    index = base[lane] + sequence_number;
    last_seq[lane] = sequence_number;

    if (source[lane].is_marker(index)) begin
      fail($sformatf("lane %0d: record for marker codeword %0d", lane, index));
      return;
    end
    if (!source[lane].errors.exists(index)) begin
      fail($sformatf("lane %0d: record for codeword %0d, never sent", lane, index));
      return;
    end
    error_count = source[lane].errors[index];
    if (error_count <= 15) begin
      if (header[109] || corrected != error_count)
        fail($sformatf("lane %0d codeword %0d: %0d errors sent, header says %0d corrected, uncorrectable %0b",
                       lane, index, error_count, corrected, header[109]));
      flit = flit_content(seed, lane, index);
      for (int w = 0; w < words; w++)
        if (payload[w] != flit[256*w +: 256]) begin
          fail($sformatf("lane %0d codeword %0d: payload word %0d differs", lane, index, w));
          break;
        end
    end else begin
      uncorrectable_seen[lane]++;
      if (!header[109] || corrected != 0)
        fail($sformatf("lane %0d codeword %0d: %0d errors sent, header says %0d corrected, uncorrectable %0b",
                       lane, index, error_count, corrected, header[109]));
    end
    if (timestamp <= last_timestamp[lane])
      fail($sformatf("lane %0d codeword %0d: timestamp %0d not after %0d", lane, index, timestamp,
                     last_timestamp[lane]));
    last_timestamp[lane] = timestamp;
    if (seen[lane].exists(index))
      fail($sformatf("lane %0d: codeword %0d recorded twice", lane, index));
    seen[lane][index] = 1'b1;
    records_seen[lane]++;
  endfunction

  // An idle run record names its first flit and how many idle flits it holds. Markers inside the
  // run are passed over.
  function automatic void check_idle_run(int lane, logic [255:0] header);
    int sequence_number;
    int run;
    int index;
    int count;
    longint unsigned timestamp;
    sequence_number = int'(header[95:64]);
    run = int'(header[127:112]);
    timestamp = header[63:0];
    if (header[103:99] != '0 || run == 0)
      fail($sformatf("lane %0d: idle run record of %0d words and %0d flits", lane, header[103:99], run));
    records_seen[lane]++;
    if (!base_valid[lane] || restart_pending[lane])
      return;
    if (sequence_number <= last_seq[lane]) begin
      fail($sformatf("lane %0d: idle run at sequence %0d after %0d", lane, sequence_number, last_seq[lane]));
      return;
    end
    for (int s = last_seq[lane] + 1; s < sequence_number; s++)
      if (!source[lane].is_marker(base[lane] + s))
        gaps[lane]++;
    if (timestamp <= last_timestamp[lane])
      fail($sformatf("lane %0d idle run at sequence %0d: timestamp %0d not after %0d", lane, sequence_number,
                     timestamp, last_timestamp[lane]));
    last_timestamp[lane] = timestamp;

    index = base[lane] + sequence_number;
    count = 0;
    while (count < run) begin
      if (!source[lane].errors.exists(index)) begin
        fail($sformatf("lane %0d: idle run of %0d flits from codeword %0d runs past the codewords sent", lane,
                       run, base[lane] + sequence_number));
        return;
      end
      if (!source[lane].is_marker(index)) begin
        if (!source[lane].idle.exists(index)) begin
          fail($sformatf("lane %0d: idle run of %0d flits from codeword %0d takes in busy codeword %0d", lane,
                         run, base[lane] + sequence_number, index));
          return;
        end
        seen[lane][index] = 1'b1;
        count++;
      end
      index++;
    end
    last_seq[lane] = index - 1 - base[lane];
    idle_runs_seen[lane]++;
  endfunction

  function automatic void scoreboard_reset();
    for (int p = 0; p < PAIRS; p++) begin
      pair_words[p].delete();
      pair_broken[p] = 1'b0;
    end
    for (int k = 0; k < LANES; k++) begin
      base_valid[k] = 1'b0;
      restart_pending[k] = 1'b0;
      last_timestamp[k] = 0;
    end
  endfunction

  // flits sent from the lane's first record on, against those recorded
  function automatic int lost_flits(int lane, int last_index);
    int sent;
    int recorded;
    sent = 0;
    recorded = 0;
    if (!base_valid[lane])
      return -1;
    for (int index = first_index[lane]; index <= last_index; index++)
      if (!source[lane].is_marker(index)) begin
        sent++;
        if (seen[lane].exists(index))
          recorded++;
      end
    return sent - recorded;
  endfunction

  // SET-UP
  // Per lane: prefix bits and skew words. Quick lock puts the first marker at offsets 0 to 31,
  // which the search tests in its first period.
  // A given offset (0 to 31) replaces the random one in its quarter.
  task automatic set_lane_timing(int lane, real period_ps, real skew_ps, int offset_quarter,
                                 int offset_in_quarter = -1);
    int offset;
    lane_period_ps[lane] = period_ps;
    lane_skew_ps[lane] = skew_ps;
    source[lane].skew_words = int'($floor(skew_ps / period_ps));
    lane_phase_ps[lane] = skew_ps - source[lane].skew_words * period_ps;
    offset = 32 * offset_quarter + (offset_in_quarter >= 0 ? offset_in_quarter : rng.below(32));
    source[lane].prefix_bits = (offset + 64) % 128;
    if (source[lane].marker_offset() != offset)
      fail("bench: marker offset arithmetic");
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;
    clocks_ready = 1'b1;
    wait_ps(100000.0);
    egress_checking = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_cycles(4);
  endtask

  // Lanes are configured while in reset, and capture is enabled while they lock.
  task automatic bring_up(int port_mode);
    reset_all();
    configure_and_start(port_mode);
  endtask

  task automatic configure_and_start(int port_mode);
    if (port_mode != 0)
      reg_write(NODE_TOP, REG_PORT_MODE, port_mode);
    for (int k = 0; k < LANES; k++)
      if (lane_active[k]) begin
        reg_write(k, REG_MARKER_SPACING, source[k].spacing);
        if (trace_length[k] != 20)
          reg_write(k, REG_TRACE_LENGTH, trace_length[k]);
      end
    start_lanes(lane_active);
    for (int k = 0; k < LANES; k++)
      if (lane_active[k])
        reg_write(k, REG_LANE_CONTROL, idle_suppress[k] ? 32'h3 : 32'h1);
  endtask

  task automatic start_lanes(logic [LANES-1:0] lanes);
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        rx_rst_n[k] = 1'b1;
        source[k].start();
        restart_pending[k] = base_valid[k];
      end
  endtask

  task automatic wait_deskew(logic [7:0] lanes, real limit_ps, output real released_at);
    logic [31:0] status;
    real give_up;
    give_up = $realtime + limit_ps;
    released_at = -1.0;
    while ($realtime < give_up) begin
      reg_read(NODE_TOP, REG_DESKEW_STATUS, status);
      if ((status[15:8] & lanes) == lanes) begin
        released_at = $realtime;
        return;
      end
    end
    fail($sformatf("deskew of lanes %02h not released after %0.1f us (status %04h)", lanes,
                   limit_ps / 1.0e6, status[15:0]));
  endtask

  task automatic wait_records(int lane, int count, real limit_ps);
    real give_up;
    give_up = $realtime + limit_ps;
    while (records_seen[lane] < count && $realtime < give_up)
      core_cycles(64);
    if (records_seen[lane] < count)
      fail($sformatf("lane %0d: %0d records after %0.1f us, expected %0d", lane, records_seen[lane],
                     limit_ps / 1.0e6, count));
  endtask

  function automatic logic [31:0] map_word(int pairs [LANES]);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < LANES; k++)
      value[3*k +: 3] = pairs[k][2:0];
    return value;
  endfunction

  function automatic void allow_map(int pairs [LANES]);
    for (int k = 0; k < LANES; k++)
      allowed_pairs[k][pairs[k]] = 1'b1;
  endfunction

  task automatic stop_capture(logic [LANES-1:0] lanes);
    for (int k = 0; k < LANES; k++)
      if (lanes[k])
        reg_write(k, REG_LANE_CONTROL, 32'h0);
  endtask

  // The gearbox pads a codeword that a lane reset cuts. Codewords that start at bit 0 of a slipped
  // word are owed an odd number of halves, which is the harder case, so the reset is placed in the
  // middle of one of them (odd index, the markers being odd) while it is still being sent.
  task automatic wait_mid_codeword(int lane);
    do
      @(posedge rx_lane_clk[lane]);
    while (source[lane].index % 2 != 0 || source[lane].position < 380 || source[lane].position > 420);
  endtask

  // A recovered clock that stops for a while delays its lane's words without breaking their framing.
  task automatic pause_lanes(logic [LANES-1:0] lanes, int words);
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        pause_ps[k] = words * lane_period_ps[k];
        lane_skew_ps[k] += words * lane_period_ps[k];
      end
    wait_ps((words + 2) * LANE_PERIOD_PS);
  endtask

  function automatic int skew_spread_words(logic [LANES-1:0] lanes, output int lead, output int trail);
    lead = -1;
    trail = -1;
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        if (lead < 0 || lane_skew_ps[k] < lane_skew_ps[lead])
          lead = k;
        if (trail < 0 || lane_skew_ps[k] > lane_skew_ps[trail])
          trail = k;
      end
    return int'((lane_skew_ps[trail] - lane_skew_ps[lead]) / LANE_PERIOD_PS);
  endfunction

  task automatic wait_counter(int node, logic [7:0] address, int at_least, real limit_ps, string what);
    logic [31:0] value;
    real give_up;
    give_up = $realtime + limit_ps;
    do
      reg_read(node, address, value);
    while (value < at_least && $realtime < give_up);
    if (value < at_least)
      fail($sformatf("%s: counter at node %0d address %02h is %0d after %0.1f us", what, node, address, value,
                     limit_ps / 1.0e6));
  endtask

  task automatic wait_released(logic [7:0] lanes, real limit_ps, string what);
    logic [31:0] status;
    real give_up;
    give_up = $realtime + limit_ps;
    do
      reg_read(NODE_TOP, REG_DESKEW_STATUS, status);
    while ((status[15:8] & lanes) != lanes && $realtime < give_up);
    if ((status[15:8] & lanes) != lanes)
      fail($sformatf("%s: deskew status %04h after %0.1f us", what, status[15:0], limit_ps / 1.0e6));
  endtask

  // ERROR ACCOUNTING
  // The lanes are held in reset so that their counters stand still. The codewords counter says how
  // many codewords were decoded whole from sequence 0 on, and the other counters follow from them.
  task automatic check_accounting(logic [LANES-1:0] lanes);
    logic [31:0] decoded;
    logic [31:0] value;
    bit error_bit;
    int lowest;
    int uncorrectable;
    int corrected [4];
    int index;
    lowest = -1;
    for (int k = LANES - 1; k >= 0; k--)
      if (lanes[k]) begin
        rx_rst_n[k] = 1'b0;
        lowest = k;
      end
    core_cycles(400);
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        if (!base_valid[k]) begin
          fail($sformatf("lane %0d: no record, so no codeword count to check", k));
          continue;
        end
        reg_read(k, REG_CODEWORDS, decoded);
        if (decoded == 0 || !source[k].errors.exists(base[k] + int'(decoded) - 1)) begin
          fail($sformatf("lane %0d: codewords counter %0d, %0d codewords sent from sequence 0", k,
                         decoded, source[k].index - base[k]));
          continue;
        end
        uncorrectable = 0;
        corrected = '{default: 0};
        for (int i = 0; i < int'(decoded); i++) begin
          index = base[k] + i;
          if (source[k].errors[index] > 15)
            uncorrectable++;
          else
            for (int f = 0; f < 4; f++)
              corrected[f] += int'(source[k].fec_errors[index][f]);
        end
        reg_expect(k, REG_UNCORRECTABLE, uncorrectable, $sformatf("lane %0d uncorrectable", k));
        for (int f = 0; f < 4; f++)
          reg_expect(k, REG_CORRECTED_0 + 8'(f), corrected[f],
                     $sformatf("lane %0d corrected symbols on FEC lane %0d", k, f));
        reg_read(k, REG_INCOMPLETE, value);
        if (value > 1)
          fail($sformatf("lane %0d: %0d incomplete codewords after one reset", k, value));

        if (k != lowest)
          continue;

        // a write clears a counter, whatever its data
        reg_write(k, REG_UNCORRECTABLE, 32'(rng.next()));
        reg_expect(k, REG_UNCORRECTABLE, 32'd0, $sformatf("lane %0d uncorrectable after a write", k));
        reg_write(k, REG_RECORDS, 32'(rng.next()));
        reg_expect(k, REG_RECORDS, 32'd0, $sformatf("lane %0d records after a write", k));
        ring_access(k, 1'b0, REG_UNMAPPED, 32'd0, value, error_bit);
        if (!error_bit)
          fail($sformatf("lane %0d: read of address %02h answered without an error", k, REG_UNMAPPED));
      end
  endtask

  // Slips, hold timeouts and deskew errors, counted from the last bring-up
  task automatic check_deskew_events(string what);
    for (int k = 0; k < LANES; k++)
      if (lane_active[k]) begin
        reg_expect(k, REG_EB_SLIPS, 32'd0, $sformatf("%s: lane %0d elastic buffer slips", what, k));
        reg_expect(k, REG_DESKEW_TIMEOUTS, 32'd0, $sformatf("%s: lane %0d deskew timeouts", what, k));
      end
    reg_expect(NODE_TOP, REG_DESKEW_ERRORS_0, 32'd0, $sformatf("%s: deskew errors, port 0", what));
    reg_expect(NODE_TOP, REG_DESKEW_ERRORS_0 + 8'd4, 32'd0, $sformatf("%s: deskew errors, port 4", what));
  endtask

  // TESTS
  task automatic test_workload();
    real released_at;
    real end_at;
    logic [31:0] status;
    int high_water [LANES];
    int baseline [LANES];
    int worst;
    int rounds;
    int lost;
    int last_index [LANES];
    logic [31:0] value;
    logic [31:0] again;
    int seen_then;

    // The two ports at +100 and -100 ppm. In each port a random lane leads and another trails it by
    // exactly 25.0 ns, and the other two fall between them. The leading and trailing lanes share one
    // marker offset, so that their markers, and the slipped words that carry them, are 25.0 ns apart.
    // The whole port starts at a random phase against core_clk.
    for (int port = 0; port < 2; port++) begin
      int order [4];
      int shared_offset;
      real start_ps;
      order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j = rng.below(i + 1);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      shared_offset = rng.below(32);
      start_ps = LANE_PERIOD_PS * rng.below(1000) / 1000.0;
      for (int i = 0; i < 4; i++) begin
        int k = 4 * port + order[i];
        real period_ps = port == 0 ? LANE_PERIOD_PS / 1.0001 : LANE_PERIOD_PS / 0.9999;
        case (i)
          0: set_lane_timing(k, period_ps, start_ps, 0, shared_offset);
          1: set_lane_timing(k, period_ps, start_ps + WORKLOAD_SKEW_PS, 0, shared_offset);
          default: set_lane_timing(k, period_ps, start_ps + WORKLOAD_SKEW_PS * rng.range(1, 999) / 1000.0, 0);
        endcase
      end
      lead_lane[port] = 4 * port + order[0];
      trail_lane[port] = 4 * port + order[1];
      $display("port %0d: lane %0d leads, lane %0d trails by %0.1f ns, period %0.3f ps", port,
               lead_lane[port], trail_lane[port],
               (lane_skew_ps[trail_lane[port]] - lane_skew_ps[lead_lane[port]]) / 1000.0,
               lane_period_ps[lead_lane[port]]);
    end
    for (int k = 0; k < LANES; k++)
      source[k].uncorrectable_period = (k == 0 || k == 5) ? 2 : 0;
    bring_up(32'hA);

    wait_deskew(8'hFF, LOCK_PS + 8.0 * MARKER_PERIOD_PS, released_at);
    if (released_at < 0.0) begin
      check_deskew_events("workload, no release");
      return;
    end
    $display("%0t deskew released on all lanes", $realtime);

    // high-water marks of the first hold, then cleared
    worst = 0;
    for (int k = 0; k < LANES; k++) begin
      reg_read(k, REG_LANE_STATUS, status);
      high_water[k] = int'(status[13:8]);
      if (high_water[k] > worst)
        worst = high_water[k];
      if (!status[0] || !status[2])
        fail($sformatf("lane %0d status %08h after release: not locked or no threshold", k, status));
      reg_write(k, REG_LANE_STATUS, 32'h0);
    end
    $display("%0t high water during the first hold: %p", $realtime, high_water);
    // the leading lane holds its 25.0 ns lead, 20.75 words, on top of the hold's own words
    for (int k = 0; k < LANES; k++)
      if (high_water[k] == 0)
        fail($sformatf("lane %0d: elastic buffer high water 0 after the first hold", k));
    for (int port = 0; port < 2; port++)
      if (high_water[lead_lane[port]] < 21)
        fail($sformatf("port %0d: leading lane %0d reached %0d words in the first hold, it leads by 20.75",
                       port, lead_lane[port], high_water[lead_lane[port]]));

    // Occupancy must not grow from marker to marker. The first mark after the clear, a marker period
    // later, is the baseline; later marks may exceed it by one word of threshold dither.
    end_at = released_at + 10.0 * MARKER_PERIOD_PS;
    rounds = 0;
    while ($realtime < end_at) begin
      for (int k = 0; k < LANES; k++) begin
        reg_read(k, REG_LANE_STATUS, status);
        if (int'(status[13:8]) > worst)
          worst = int'(status[13:8]);
        if (rounds == 0)
          baseline[k] = int'(status[13:8]);
        else if (int'(status[13:8]) > baseline[k] + 1)
          fail($sformatf("lane %0d: elastic buffer high water grew from %0d to %0d", k, baseline[k],
                         status[13:8]));
        if (!status[0])
          fail($sformatf("lane %0d lost lock", k));
        if (rounds == 2)
          reg_expect(k, REG_EB_SLIPS, 32'd0, "elastic buffer slips");
      end
      if (rounds == 0)
        $display("%0t high water after release: %p", $realtime, baseline);
      rounds++;
      reg_read(NODE_TOP, REG_DESKEW_STATUS, status);
      if (status[15:0] != 16'hFFFF)
        fail($sformatf("deskew status %04h during the run", status[15:0]));
    end
    if (rounds < 4)
      fail($sformatf("only %0d rounds of high-water reads", rounds));

    // counters, read while the last records drain
    for (int k = 0; k < LANES; k++)
      last_index[k] = source[k].index - 2;
    check_deskew_events("workload");
    lost = 0;
    for (int k = 0; k < LANES; k++) begin
      int lane_lost = lost_flits(k, last_index[k]);
      if (lane_lost < 0)
        fail($sformatf("lane %0d: no record seen", k));
      else
        lost += lane_lost;
      if (lane_lost != 0)
        fail($sformatf("lane %0d: %0d flits lost", k, lane_lost));
      if (gaps[k] != 0)
        fail($sformatf("lane %0d: %0d gaps in its sequence", k, gaps[k]));
    end
    // The lane keeps decoding, so the counter is compared with the records seen before it is read,
    // and bin 16 is read between two reads of the counter.
    seen_then = uncorrectable_seen[0];
    reg_read(0, REG_UNCORRECTABLE, value);
    reg_read(0, REG_HISTOGRAM_16, status);
    reg_read(0, REG_UNCORRECTABLE, again);
    if (seen_then == 0 || value < seen_then)
      fail($sformatf("lane 0: uncorrectable counter %0d, %0d uncorrectable records", value, seen_then));
    if (status < value || status > again)
      fail($sformatf("lane 0: histogram bin 16 is %0d, uncorrectable counter %0d then %0d", status,
                     value, again));
    $display("FIGURE lost_flits %0d", lost);
    $display("FIGURE eb_max_occupancy %0d", worst);
  endtask

  task automatic test_deskew_late();
    real released_at;
    logic [31:0] status;
    int victim;
    int records_before [LANES];
    int first;
    bit saw_disarm;
    real give_up;
    int spread;
    int lead;
    int trail;
    int stopped;
    int timeouts;

    // One x4 port. Each lane's offsets fall in their own quarter, so each locks in a different
    // search period. Lane 2 takes the first quarter and is reset later, so that it locks again
    // quickly.
    lane_active = 8'h0F;
    first = 2;
    victim = 2;
    for (int k = 0; k < 4; k++)
      set_lane_timing(k, LANE_PERIOD_PS / 1.0001, 20000.0 * rng.below(1000) / 1000.0, (first + k) % 4);
    bring_up(32'h2);
    wait_deskew(8'h0F, LOCK_PS + 7.0 * MARKER_PERIOD_PS, released_at);
    if (released_at < 0.0)
      return;
    $display("%0t deskew released on lanes 0 to 3", $realtime);
    wait_ps(0.25 * MARKER_PERIOD_PS);

    // one lane's reset alone, mid-traffic, at its minimum length
    for (int k = 0; k < LANES; k++)
      records_before[k] = records_seen[k];
    wait_mid_codeword(victim);
    wait_ps(rng.below(1000) * LANE_PERIOD_PS / 1000.0);
    rx_rst_n[victim] = 1'b0;
    expect_incomplete[victim] = 1'b1;
    restart_pending[victim] = 1'b1;
    wait_ps(RESET_MIN_PS);
    rx_rst_n[victim] = 1'b1;
    $display("%0t lane %0d reset for 40 ns", $realtime, victim);

    // the port disarms, and deskews again once the lane has locked
    saw_disarm = 1'b0;
    give_up = $realtime + LOCK_PS + 5.0 * MARKER_PERIOD_PS;
    while ($realtime < give_up) begin
      reg_read(NODE_TOP, REG_DESKEW_STATUS, status);
      if (!status[8 + victim])
        saw_disarm = 1'b1;
      else if (saw_disarm && status[11:8] == 4'hF)
        break;
    end
    if (!saw_disarm)
      fail($sformatf("lane %0d reset: its port was never disarmed", victim));
    else if (status[11:8] != 4'hF)
      fail($sformatf("lane %0d reset: port not deskewed again (status %04h)", victim, status[15:0]));
    else
      $display("%0t port deskewed again", $realtime);
    wait_ps(0.5 * MARKER_PERIOD_PS);

    for (int k = 0; k < 4; k++) begin
      reg_expect(k, REG_EB_SLIPS, 32'd0, "elastic buffer slips");
      if (records_seen[k] < records_before[k] + 10)
        fail($sformatf("lane %0d: only %0d records after the reset", k,
                       records_seen[k] - records_before[k]));
      if (k != victim && gaps[k] != 0)
        fail($sformatf("lane %0d: %0d flits lost while lane %0d was reset", k, gaps[k], victim));
    end
    if (restart_pending[victim])
      fail($sformatf("lane %0d: no record with a new sequence after its reset", victim));

    // The leading lane falls six words behind, so it reads its next marker about ten core cycles
    // late. The port counts a deskew error, is armed again and deskews on the new skew.
    spread = skew_spread_words(8'h0F, lead, trail);
    $display("%0t skew spread %0d words, lane %0d leads, lane %0d trails", $realtime, spread, lead, trail);
    pause_lanes(8'(1 << lead), 6);
    wait_counter(NODE_TOP, REG_DESKEW_ERRORS_0, 1, 3.0 * MARKER_PERIOD_PS, "lane clock stopped for six words");
    wait_released(8'h0F, 4.0 * MARKER_PERIOD_PS, "deskew after a deskew error");

    // A spread of 28 words: the leading lanes reach the hold timeout at every arming, until the
    // other lanes fall back by as much and the port deskews again.
    spread = skew_spread_words(8'h0F, lead, trail);
    stopped = 28 - spread;
    pause_lanes(8'(1 << trail), stopped);
    timeouts = 0;
    give_up = $realtime + 4.0 * MARKER_PERIOD_PS;
    while (timeouts == 0 && $realtime < give_up)
      for (int k = 0; k < 4; k++) begin
        reg_read(k, REG_DESKEW_TIMEOUTS, status);
        timeouts += status;
      end
    if (timeouts == 0)
      fail($sformatf("no deskew timeout with a skew spread of %0d words", spread + stopped));
    pause_lanes(8'h0F & ~8'(1 << trail), stopped);
    wait_released(8'h0F, 4.0 * MARKER_PERIOD_PS, "deskew after timeouts");
    for (int k = 0; k < 4; k++) begin
      reg_expect(k, REG_EB_SLIPS, 32'd0, "elastic buffer slips after timeouts");
      if (gaps[k] != 0)
        fail($sformatf("lane %0d: %0d flits lost while the skew moved", k, gaps[k]));
    end
  endtask

  task automatic test_egress_stall();
    logic [31:0] value;
    int dropped_total;
    lane_active = 8'b1010_0101;
    for (int k = 0; k < LANES; k++)
      set_lane_timing(k, LANE_PERIOD_PS * (1.0 + (rng.below(201) - 100) * 1.0e-6), 0.0, 0);
    trace_length[2] = 1 + rng.below(19);
    ready_mode = READY_ALWAYS;
    // two x2 ports in each half, each with one lane down, so none is ever armed
    bring_up(32'h5);
    wait_records(0, 4, LOCK_PS + 3.0 * MARKER_PERIOD_PS);

    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_ps(0.6 * MARKER_PERIOD_PS);
    ready_mode = READY_DROPS;
    wait_ps(0.5 * MARKER_PERIOD_PS);

    // a stall long enough to fill the pairs, so that records drop whole, and one marker of each
    // lane with four wrong marker symbols
    for (int k = 0; k < LANES; k++)
      source[k].spoil_marker = lane_active[k];
    ready_mode = READY_STALL;
    wait_ps(1600000.0);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_ps(0.5 * MARKER_PERIOD_PS);
    ready_mode = READY_ALWAYS;
    wait_ps(0.25 * MARKER_PERIOD_PS);

    stop_capture(lane_active);
    ready_mode = READY_DROPS;
    wait_ps(300000.0);
    for (int p = 0; p < PAIRS; p++)
      if (pair_words[p].size() != 0)
        fail($sformatf("pair %0d: %0d words left after the drain", p, pair_words[p].size()));
    dropped_total = 0;
    for (int k = 0; k < LANES; k++)
      if (lane_active[k]) begin
        reg_read(k, REG_RECORDS, value);
        if (value != records_seen[k])
          fail($sformatf("lane %0d: records counter %0d, %0d records at the egress", k, value,
                         records_seen[k]));
        reg_read(k, REG_RECORDS_DROPPED, value);
        if (value < gaps[k])
          fail($sformatf("lane %0d: records_dropped %0d, %0d missing at the egress", k, value, gaps[k]));
        dropped_total += value;
      end
    if (dropped_total == 0)
      fail("the stall dropped no record");
    reg_expect(NODE_TOP, REG_EGRESS_BEATS, beats_taken, "egress beats");
    reg_write(NODE_TOP, REG_EGRESS_BEATS, 32'(rng.next()));
    reg_expect(NODE_TOP, REG_EGRESS_BEATS, 32'd0, "egress beats after a write");
    reg_expect(NODE_TOP, REG_DESKEW_STATUS, 32'd0, "deskew status of x2 ports with a lane down");
    for (int k = 0; k < LANES; k++)
      if (lane_active[k]) begin
        reg_expect(k, REG_MARKER_MISSES, 32'd1, $sformatf("lane %0d marker misses", k));
        reg_expect(k, REG_LOCK_LOSSES, 32'd0, $sformatf("lane %0d lock losses", k));
      end

    // Lane 0 well above the decoder's rate, with capture off, until its elastic buffer overflows
    lane_period_ps[0] = 950.0;
    wait_ps(600000.0);
    reg_read(0, REG_EB_SLIPS, value);
    if (value == 0)
      fail("lane 0 at 950 ps: no elastic buffer slip");
    lane_period_ps[0] = LANE_PERIOD_PS;
  endtask

  task automatic test_crossbar();
    int map_one [LANES];
    int map_two [LANES];
    int lane_one_before;
    logic [31:0] value;
    logic [31:0] dropped;

    real give_up;

    lane_active = 8'b0100_0111;
    for (int k = 0; k < LANES; k++) begin
      set_lane_timing(k, LANE_PERIOD_PS * (1.0 + (rng.below(201) - 100) * 1.0e-6), 0.0, 0);
      trace_length[k] = 2 + k;
      map_one[k] = k;
      map_two[k] = k;
    end
    // idle runs on lanes 2 and 6, which swap pairs later
    for (int k = 2; k < LANES; k += 4) begin
      idle_suppress[k] = 1'b1;
      source[k].idle_percent = 20;
    end
    // lanes 0 and 1 on pair 0: lane 0 owns it
    map_one[1] = 0;
    map_two[2] = 6;
    map_two[6] = 2;
    allow_map(map_one);
    allowed_pairs[1] = '0;
    reset_all();
    reg_write(NODE_TOP, REG_TRACE_MAP, map_word(map_one));
    reg_expect(NODE_TOP, REG_TRACE_MAP_APPLIED, map_word(map_one), "trace_map_applied");
    configure_and_start(0);
    wait_records(0, 12, LOCK_PS + 4.0 * MARKER_PERIOD_PS);
    check_ring_sharing();

    // lane 1 drops on, until its counter passes 128
    give_up = $realtime + 10.0 * MARKER_PERIOD_PS;
    do
      reg_read(NODE_TOP, REG_CROSSBAR_DROPPED_0 + 8'd1, dropped);
    while (dropped < 136 && $realtime < give_up);
    reg_read(1, REG_RECORDS, value);
    if (value < dropped || dropped < 136)
      fail($sformatf("lane 1 sent %0d records, crossbar_dropped_1 is %0d", value, dropped));
    if (records_seen[1] != 0)
      fail("lane 1 records reached the egress while lane 0 owns its pair");

    // new map with records in flight
    allow_map(map_two);
    lane_one_before = records_seen[1];
    reg_write(NODE_TOP, REG_TRACE_MAP, map_word(map_two));
    wait_ps(MARKER_PERIOD_PS);
    reg_expect(NODE_TOP, REG_TRACE_MAP_APPLIED, map_word(map_two), "trace_map_applied");
    allowed_pairs[2] = 8'h40;
    allowed_pairs[6] = 8'h04;
    wait_records(1, 6, LOCK_PS + 2.0 * MARKER_PERIOD_PS);
    wait_ps(0.3 * MARKER_PERIOD_PS);

    // While lanes 2 and 6 swap pairs, both can select pair 2 for a moment, and lane 2 owns it
    // then, so a record of lane 6 may be dropped and counted. Every record is delivered or counted.
    stop_capture(lane_active);
    wait_ps(300000.0);
    for (int k = 0; k < LANES; k++)
      if (lane_active[k]) begin
        reg_read(NODE_TOP, REG_CROSSBAR_DROPPED_0 + 8'(k), dropped);
        reg_read(k, REG_RECORDS, value);
        if (value != records_seen[k] + dropped)
          fail($sformatf("lane %0d: %0d records sent, %0d at the egress and %0d dropped at the crossbar",
                         k, value, records_seen[k], dropped));
        if (k != 1 && gaps[k] > dropped)
          fail($sformatf("lane %0d: %0d records missing, %0d dropped at the crossbar", k, gaps[k],
                         dropped));
        if (k == 0 && dropped != 0)
          fail($sformatf("lane 0: crossbar_dropped_0 is %0d", dropped));
        if (idle_suppress[k] && idle_runs_seen[k] == 0)
          fail($sformatf("lane %0d: no idle run record", k));
      end
    check_accounting(lane_active);

    // Lane 6 restarts well above the decoder's rate, with capture off. The gearbox must hold the
    // elastic buffer back, so the buffer fills and slips.
    lane_period_ps[6] = 950.0;
    source[6].prefix_bits = (rng.below(4) + 64) % 128;
    reg_write(6, REG_EB_SLIPS, 32'd0);
    start_lanes(8'h40);
    wait_counter(6, REG_EB_SLIPS, 1, 2.0 * MARKER_PERIOD_PS, "lane 6 at 950 ps");
    check_slow_core_accesses();
  endtask

  // Packets for other blocks pass unchanged, and a burst of requests overflows the master's queue.
  task automatic check_ring_sharing();
    packet_t passing [2];
    packet_t response;
    int answered;
    logic [31:0] dropped;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    passing[0] = make_request(12, 1'b1, 8'h33, 32'h1234_5678);
    passing[1] = passing[0];
    passing[1].flit0[15:12] = 4'd9;
    passing[1].flit0[10] = 1'b1;
    for (int i = 0; i < 2; i++) begin
      ring_send(passing[i]);
      ring_cycles(30);
      if (ring_received.size() != 1 || ring_received[0] != passing[i])
        fail($sformatf("ring: packet %04h %04h %04h for another block did not pass unchanged",
                       passing[i].flit0, passing[i].flit1, passing[i].flit2));
      ring_received.delete();
    end

    for (int i = 0; i < 7; i++)
      ring_send(make_request(7, 1'b0, REG_LANE_ID, 32'd0));
    ring_cycles(300);
    answered = 0;
    while (ring_received.size() > 0) begin
      response = ring_received.pop_front();
      if (response != {16'h7400, 16'h0007, 16'h4C43})
        fail($sformatf("ring: burst response %04h %04h %04h", response.flit0, response.flit1,
                       response.flit2));
      answered++;
    end
    ring_busy = 1'b0;
    reg_read(NODE_TOP, REG_RING_DROPPED, dropped);
    if (answered == 7 || answered + dropped != 7)
      fail($sformatf("ring: burst of 7 requests gave %0d responses and %0d drops", answered, dropped));
  endtask

  // The time base counts core cycles from the core reset. A read of time_low falls between the
  // request and the response, and holds the upper half for time_high.
  task automatic check_time_base();
    logic [31:0] low;
    logic [31:0] high;
    int sent;
    int answered;
    sent = running_cycles;
    reg_read(NODE_TOP, REG_TIME_LOW, low);
    answered = running_cycles;
    reg_read(NODE_TOP, REG_TIME_HIGH, high);
    if (high != 0 || int'(low) < sent || int'(low) > answered)
      fail($sformatf("time base %08h_%08h read between core cycles %0d and %0d of the run", high, low, sent,
                     answered));
  endtask

  // REGISTER HANDSHAKE AT A SLOW CORE CLOCK
  // ring_clk is asynchronous to core_clk, so every bridge must answer each request once, after its
  // handshake has ended, at any ratio of the two clocks. At 64 ns the core side drops its acknowledge
  // later than the master takes to pass a response on and send the node the next queued request, so
  // a bridge that answers before its handshake has ended loses that request or answers it with the
  // data of the one before. The lane clocks stop for good and all resets are applied, so this check
  // ends a run.
  localparam real SLOW_CORE_PERIOD_PS = 64000.0;

  task automatic check_slow_core_accesses();
    real saved_period;
    packet_t requests [$];
    logic [31:0] expected [$];
    logic [31:0] identity;
    logic [7:0] address;
    logic [31:0] value;
    Random values;
    values = new(longint'(seed) * 5 + 3);
    rx_rst_n = '0;
    for (int k = 0; k < LANES; k++)
      pause_ps[k] = 1.0e9;
    wait_ps(4.0 * LANE_PERIOD_PS);

    saved_period = core_period_ps;
    @(negedge core_clk);
    core_period_ps = SLOW_CORE_PERIOD_PS;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_cycles(4);
    ring_received.delete();

    for (int node = 0; node <= NODE_TOP; node++) begin
      identity = node == NODE_TOP ? 32'h4C43_0008 : 32'h4C43_0000 + node;
      address = node == NODE_TOP ? REG_PORT_MODE : REG_TRACE_LENGTH;
      value = node == NODE_TOP ? 32'(values.range(1, 15)) : 32'(values.range(1, 19));
      requests = '{make_request(node, 1'b0, node == NODE_TOP ? REG_TOP_ID : REG_LANE_ID, 32'd0),
                   make_request(node, 1'b1, address, value),
                   make_request(node, 1'b0, address, 32'd0)};
      expected = '{identity, value, value};
      ring_burst(requests, expected, $sformatf("node %0d with core_clk at %0.0f ns", node,
                                               SLOW_CORE_PERIOD_PS / 1000.0));
    end
    @(negedge core_clk);
    core_period_ps = saved_period;
    core_cycles(4);
  endtask

  // RESETS
  // A packet that starts while the ring logic is still held by its reset synchronizer is not taken,
  // so after a ring reset the first access may go unanswered. Any answer must be right.
  task automatic check_first_access(string what, int node, logic [7:0] address, logic [31:0] value,
                                    bit error_allowed, bit may_drop = 1'b0);
    logic [31:0] data;
    bit error_bit;
    ring_access(node, 1'b0, address, 32'd0, data, error_bit, 300, 1'b1, may_drop);
    if (!ring_answered) begin
      $display("%0t %s: first access not taken", $realtime, what);
      return;
    end
    if (error_bit && !error_allowed)
      fail($sformatf("%s: first access answered with an error", what));
    if (!error_bit && data != value)
      fail($sformatf("%s: first access read %08h, expected %08h", what, data, value));
  endtask

  // The front ends keep their lock with the reset spacing, so they are held in reset while the
  // configuration is written again, and search afresh.
  task automatic restore_after_core_reset(logic [LANES-1:0] lanes);
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        rx_rst_n[k] = 1'b0;
        restart_pending[k] = base_valid[k];
      end
    for (int k = 0; k < LANES; k++)
      if (lanes[k]) begin
        reg_write(k, REG_MARKER_SPACING, source[k].spacing);
        reg_write(k, REG_LANE_CONTROL, 32'h1);
      end
    rx_rst_n = rx_rst_n | lanes;
  endtask

  task automatic test_resets();
    logic [LANES-1:0] active;
    logic [31:0] data;
    logic [31:0] value;
    bit error_bit;
    int records_before [LANES];
    int victim;
    logic [LANES-1:0] others;
    active = 8'hFF;
    lane_active = active;
    for (int k = 0; k < LANES; k++)
      set_lane_timing(k, LANE_PERIOD_PS * (1.0 + (rng.below(201) - 100) * 1.0e-6), 0.0, 0);
    // Lane 7 at an odd spacing, with its markers at bits 24 to 27 of a half word. Search period 6 tests
    // them, so the seventh marker gives the lock. Every other search period then starts in the middle
    // of a word, and a period of the wrong length moves the lock to a later marker.
    source[7].spacing = 19;
    source[7].prefix_bits = (24 + rng.below(4) + 64) % 128;
    lock_marker[7] = 1 + 6 * 19;
    reset_all();
    reg_expect(NODE_TOP, REG_TOP_ID, 32'h4C43_0008, "top_id");
    reg_expect(7, REG_LANE_ID, 32'h4C43_0007, "lane_id");
    check_time_base();
    configure_and_start(0);
    wait_records(0, 4, LOCK_PS + 3.0 * MARKER_PERIOD_PS);
    wait_records(7, 4, LOCK_PS + 1.0 * MARKER_PERIOD_PS);
    if (lock_marker[7] != 0)
      fail("lane 7: no lock on its seventh marker");

    // lane reset alone
    victim = 3;
    for (int k = 0; k < LANES; k++)
      records_before[k] = records_seen[k];
    wait_mid_codeword(victim);
    wait_ps(rng.below(1000) * LANE_PERIOD_PS / 1000.0);
    rx_rst_n[victim] = 1'b0;
    expect_incomplete[victim] = 1'b1;
    restart_pending[victim] = 1'b1;
    wait_ps(RESET_MIN_PS);
    @(negedge ring_clk);
    rx_rst_n[victim] = 1'b1;
    check_first_access("lane reset", victim, REG_MARKER_SPACING, MARKER_SPACING, 1'b0);
    wait_records(victim, records_before[victim] + 4, LOCK_PS + 3.0 * MARKER_PERIOD_PS);
    for (int k = 0; k < LANES; k++)
      if (active[k] && k != victim && gaps[k] != 0)
        fail($sformatf("lane %0d: records lost during the reset of lane %0d", k, victim));
    if (restart_pending[victim])
      fail("lane reset: no record with a new sequence");

    // every other lane's reset, together and without the core reset, so that each partition's own
    // flush of its core side is seen at the ports
    others = active & ~(LANES'(1) << victim);
    for (int k = 0; k < LANES; k++)
      records_before[k] = records_seen[k];
    wait_ps(rng.below(1000) * LANE_PERIOD_PS / 1000.0);
    for (int k = 0; k < LANES; k++)
      if (others[k]) begin
        rx_rst_n[k] = 1'b0;
        expect_incomplete[k] = 1'b1;
        restart_pending[k] = 1'b1;
      end
    wait_ps(RESET_MIN_PS);
    @(negedge ring_clk);
    rx_rst_n = rx_rst_n | others;
    for (int k = 0; k < LANES; k++)
      if (others[k])
        wait_records(k, records_before[k] + 4, LOCK_PS + 3.0 * MARKER_PERIOD_PS);
    for (int k = 0; k < LANES; k++)
      if (others[k] && restart_pending[k])
        fail($sformatf("lane %0d: no record with a new sequence after its lane reset", k));

    // ring reset alone, with an access under way
    fork
      begin
        packet_t request = make_request(4, 1'b1, REG_TRACE_LENGTH, 32'd20);
        ring_send(request);
      end
      begin
        ring_cycles(2 + rng.below(8));
        ring_rst_n = 1'b0;
      end
    join
    wait_ps(RESET_MIN_PS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_received.delete();
    check_first_access("ring reset", NODE_TOP, REG_TOP_ID, 32'h4C43_0008, 1'b0, 1'b1);
    ring_cycles(60);
    ring_received.delete();
    reg_expect(0, REG_MARKER_SPACING, MARKER_SPACING, "marker_spacing after the ring reset");
    reg_expect(4, REG_TRACE_LENGTH, 32'd20, "trace_length after the ring reset");
    for (int k = 0; k < LANES; k++)
      if (active[k] && gaps[k] != 0)
        fail($sformatf("lane %0d: records lost during the ring reset", k));

    // core reset alone at its minimum length
    wait_ps(rng.below(1000) * core_period_ps / 1000.0);
    core_rst_n = 1'b0;
    for (int k = 0; k < LANES; k++)
      expect_incomplete[k] = 1'b1;
    wait_ps(RESET_MIN_PS);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    scoreboard_reset();
    check_first_access("core reset", 0, REG_MARKER_SPACING, 32'd4096, 1'b1);
    reg_expect(0, REG_LANE_CONTROL, 32'd0, "lane_control after the core reset");
    restore_after_core_reset(active);
    wait_records(0, records_seen[0] + 4, LOCK_PS + 4.0 * MARKER_PERIOD_PS);

    // a longer core reset, with accesses to blocks in reset
    core_rst_n = 1'b0;
    ring_access(NODE_TOP, 1'b0, REG_TOP_ID, 32'd0, data, error_bit);
    if (!error_bit || data != 0)
      fail($sformatf("top read in core reset: error %0b data %08h", error_bit, data));
    ring_access(5, 1'b1, REG_TRACE_LENGTH, 32'd3, data, error_bit);
    if (!error_bit)
      fail("lane 5 write in core reset: no error");
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    scoreboard_reset();
    ring_cycles(8);
    reg_expect(5, REG_TRACE_LENGTH, 32'd20, "trace_length written during the core reset");

    // every reset together at the minimum length
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ps(RESET_MIN_PS);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = active;
    scoreboard_reset();
    for (int k = 0; k < LANES; k++)
      restart_pending[k] = 1'b0;
    check_first_access("all resets", NODE_TOP, REG_TOP_ID, 32'h4C43_0008, 1'b1, 1'b1);
    restore_after_core_reset(active);
    for (int k = 0; k < LANES; k++)
      records_before[k] = records_seen[k];
    wait_records(0, records_before[0] + 4, LOCK_PS + 4.0 * MARKER_PERIOD_PS);
    wait_records(4, records_before[4] + 4, LOCK_PS + 1.0 * MARKER_PERIOD_PS);
    reg_read(0, REG_EB_SLIPS, value);
    if (value != 0)
      fail($sformatf("lane 0: %0d elastic buffer slips", value));
  endtask

  // RESETS IN EACH CYCLE OF A CROSSING
  // Resets are placed one cycle of their own clock apart over a whole register access, from its last
  // request flit to its response, so that one falls in each cycle of the ring and core handshakes.
  // Every read returns its own register's value from before or after the reset, an error, or, for a
  // ring reset, nothing.

  // Time of a plain read, from its last request flit to the response, in cycles of the given period
  task automatic measure_access(input int node, input logic [7:0] address, input real period_ps,
                                output int cycles);
    logic [31:0] data;
    realtime sent;
    reg_read(node, address, data);
    sent = ring_last_flit_at;
    cycles = int'(($realtime - sent) / period_ps) + 2;
  endtask

  task automatic check_cut_read(string what, int node, logic [7:0] address, logic [31:0] data, bit error_bit,
                                logic [31:0] old_value, logic [31:0] new_value);
    if (!ring_answered)
      return;
    if (!error_bit && data != old_value && data != new_value)
      fail($sformatf("%s: node %0d address %02h read %08h, expected %08h or %08h", what, node, address, data,
                     old_value, new_value));
  endtask

  // One core reset is asserted in a core cycle of one access and released in the same cycle of the next,
  // which the ring sends while the reset is held. A release once the access has reached the top's bridge
  // only gives the error of a core in reset, so the release steps cover the first half of the access.
  task automatic core_reset_in_access(int node, logic [7:0] address, logic [31:0] old_value, int offset,
                                      int timeout_cycles, bit release_too);
    logic [31:0] data;
    bit error_bit;
    realtime sent;
    realtime asserted_at;
    string what;
    for (int access = 0; access < 2; access++) begin
      if (access == 1 && !release_too) begin
        wait_ps(RESET_MIN_PS);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        break;
      end
      sent = ring_last_flit_at;
      fork
        ring_access(node, 1'b0, address, 32'd0, data, error_bit, timeout_cycles);
        begin
          wait (ring_last_flit_at != sent);
          repeat (offset) @(negedge core_clk);
          if (access == 0)
            asserted_at = $realtime;
          else if ($realtime - asserted_at < RESET_MIN_PS)
            fail($sformatf("bench: core reset of %0.1f ns", ($realtime - asserted_at) / 1000.0));
          core_rst_n = access == 0 ? 1'b0 : 1'b1;
        end
      join
      what = $sformatf("core reset %s core cycle %0d of an access", access == 0 ? "at" : "ending at", offset);
      check_cut_read(what, node, address, data, error_bit, access == 0 ? old_value : reset_value(node, address),
                     reset_value(node, address));
    end
    scoreboard_reset();
  endtask

  function automatic logic [31:0] reset_value(int node, logic [7:0] address);
    if (node == NODE_TOP)
      return address == REG_TOP_ID ? 32'h4C43_0008 : 32'd0;
    return address == REG_MARKER_SPACING ? 32'd4096 : 32'h4C43_0000 + node;
  endfunction

  // A ring reset is asserted in a ring cycle of an access, from its last request flit on. Or it ends in
  // a ring cycle of a packet for another block and the access behind it, from the packet's first flit
  // on: that packet comes out whole or not at all. Its data flits look like headers for other blocks, so
  // that a fragment taken for a packet would show.
  task automatic ring_reset_in_access(int node, logic [7:0] address, logic [31:0] value, int offset,
                                      bit at_release, int timeout_cycles);
    logic [31:0] data;
    bit error_bit;
    realtime sent = at_release ? ring_first_flit_at : ring_last_flit_at;
    string what;
    if (at_release) begin
      ring_pass_packet = make_request(9 + rng.below(7), 1'b1, 8'(rng.next()), 32'(rng.next()));
      ring_pass_packet.flit1[15:10] = {4'(9 + rng.below(7)), 2'b10};
      ring_pass_packet.flit2[15:10] = {4'(9 + rng.below(7)), 2'b00};
      ring_pass_allowed = 1'b1;
      ring_rst_n = 1'b0;
      wait_ps(RESET_MIN_PS);
    end
    fork
      begin
        if (at_release)
          ring_send(ring_pass_packet);
        ring_access(node, 1'b0, address, 32'd0, data, error_bit, timeout_cycles, 1'b0, 1'b1);
      end
      begin
        wait ((at_release ? ring_first_flit_at : ring_last_flit_at) != sent);
        repeat (offset) @(negedge ring_clk);
        if (!at_release) begin
          ring_rst_n = 1'b0;
          wait_ps(RESET_MIN_PS);
          @(negedge ring_clk);
        end
        ring_rst_n = 1'b1;
      end
    join
    what = $sformatf("ring reset %s ring cycle %0d of an access", at_release ? "ending at" : "at", offset);
    ring_cycles(4);
    while (ring_received.size() > 0) begin
      packet_t extra = ring_received.pop_front();
      if (ring_pass_allowed && extra == ring_pass_packet)
        ring_pass_allowed = 1'b0;
      else
        fail($sformatf("%s: packet %04h %04h %04h came out", what, extra.flit0, extra.flit1, extra.flit2));
    end
    ring_pass_allowed = 1'b0;
    check_cut_read(what, node, address, data, error_bit, value, value);
    reg_expect(NODE_TOP, REG_PORT_MODE, port_mode_value, $sformatf("port_mode after a %s", what));
  endtask

  // With every reset released, random packets for any node arrive on the ring and egress_tready
  // toggles at random. Then the resets fall one by one, at random times.
  task automatic random_start();
    ring_checking = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = lane_active;
    clocks_ready = 1'b1;
    fork
      repeat (rng.range(8, 24)) begin
        ring_send(make_request(rng.below(16), rng.below(2), 8'(rng.below(64)), 32'(rng.next())));
        ring_cycles(rng.below(3));
      end
      repeat (rng.range(400, 1200)) begin
        @(negedge core_clk);
        egress_tready = rng.below(2);
      end
    join
    for (int step = 0; step < 3; step++) begin
      wait_ps(rng.below(9000));
      case (rng.below(3))
        0: rx_rst_n = '0;
        1: core_rst_n = 1'b0;
        default: ring_rst_n = 1'b0;
      endcase
    end
    ring_received.delete();
    ring_checking = 1'b1;
  endtask

  task automatic test_reset_cycles();
    logic [LANES-1:0] active;
    int span;
    int top_span;
    active = 8'b0010_0010;
    lane_active = active;
    for (int k = 0; k < LANES; k++)
      set_lane_timing(k, LANE_PERIOD_PS * (1.0 + (rng.below(201) - 100) * 1.0e-6), 0.0, 0);
    random_start();
    reset_all();
    configure_and_start(0);
    wait_records(1, 3, LOCK_PS + 3.0 * MARKER_PERIOD_PS);
    port_mode_value = 1 + rng.below(2);
    reg_write(NODE_TOP, REG_PORT_MODE, port_mode_value);

    // The partition's own bench steps the core reset through its bridge, so here the top's bridge alone
    measure_access(NODE_TOP, REG_PORT_MODE, core_period_ps, span);
    $display("%0t core reset in each of %0d core cycles of an access to the top", $realtime, span);
    for (int offset = 0; offset < span; offset++)
      core_reset_in_access(NODE_TOP, offset % 2 == 0 ? REG_PORT_MODE : REG_TOP_ID,
                           offset == 0 ? port_mode_value : reset_value(NODE_TOP, offset % 2 == 0 ? REG_PORT_MODE : REG_TOP_ID),
                           offset, span / 4, offset < span / 2);
    port_mode_value = 0;

    // Ring reset through the master and the top's bridge, asserted in each ring cycle of an access. Then
    // ending in each ring cycle of a packet for another block and an access behind it, to the top or
    // through the internal ring to a partition's node. A reset that ends after the request has come in
    // loses it whole, so those steps stop a few cycles after its last flit.
    measure_access(0, REG_LANE_ID, RING_PERIOD_PS, span);
    measure_access(NODE_TOP, REG_TOP_ID, RING_PERIOD_PS, top_span);
    $display("%0t ring reset in each of %0d ring cycles of an access", $realtime, top_span);
    for (int offset = 0; offset < top_span; offset++)
      ring_reset_in_access(NODE_TOP, REG_TOP_ID, 32'h4C43_0008, offset, 1'b0, top_span + 4);
    for (int offset = 0; offset < 14; offset++)
      ring_reset_in_access(offset % 2 == 0 ? NODE_TOP : 0, offset % 2 == 0 ? REG_TOP_ID : REG_LANE_ID,
                           offset % 2 == 0 ? 32'h4C43_0008 : 32'h4C43_0000, offset, 1'b1, span + 4);

    // the lanes capture again
    restore_after_core_reset(active);
    for (int k = 0; k < LANES; k++)
      if (active[k])
        wait_records(k, records_seen[k] + 4, LOCK_PS + 3.0 * MARKER_PERIOD_PS);
    check_deskew_events("reset cycles");
  endtask

  // MAIN
  initial begin
    real started;
    #1;
    for (int k = 0; k < LANES; k++) begin
      trace_length[k] = 20;
      allowed_pairs[k] = 8'(1 << k);
      base_valid[k] = 1'b0;
      restart_pending[k] = 1'b0;
      expect_incomplete[k] = 1'b0;
      lock_marker[k] = 0;
      base[k] = 0;
      first_index[k] = 0;
      last_seq[k] = 0;
      last_timestamp[k] = 0;
      records_seen[k] = 0;
      uncorrectable_seen[k] = 0;
      incomplete_seen[k] = 0;
      idle_runs_seen[k] = 0;
      idle_suppress[k] = 1'b0;
      gaps[k] = 0;
      seen[k].delete();
    end
    for (int p = 0; p < PAIRS; p++) begin
      pair_words[p].delete();
      pair_broken[p] = 1'b0;
    end
    started = $realtime;
    $display("test %s seed %0d core period %0.3f ps", test_name, seed, core_period_ps);
    case (test_name)
      "workload": test_workload();
      "deskew_late": test_deskew_late();
      "egress_stall": test_egress_stall();
      "crossbar": test_crossbar();
      "resets": test_resets();
      "reset_cycles": test_reset_cycles();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    for (int k = 0; k < LANES; k++)
      if (records_seen[k] != 0)
        $display("lane %0d: %0d records, %0d idle runs, %0d uncorrectable, %0d incomplete, %0d missing", k,
                 records_seen[k], idle_runs_seen[k], uncorrectable_seen[k], incomplete_seen[k], gaps[k]);
    $display("%0t %0d beats taken, %0d errors", $realtime, beats_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
