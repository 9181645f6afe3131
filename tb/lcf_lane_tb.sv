module lcf_lane_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import lcf_pkg::*;
  import lcf_lane_tb_rs::*;

  // BENCH LIMITS
  localparam int SEARCH_WIDTH = 8;                  // SEARCH_OFFSETS of the partition
  localparam int SEARCH_HALF = SEARCH_WIDTH / 2;    // positions tested in each half word
  localparam int LOCK_PERIODS = (128 + SEARCH_WIDTH - 1) / SEARCH_WIDTH;
  localparam int SEARCH_START_WORDS = 6;            // lane reset release to search period 0
  localparam int RESTART_WORDS = 10;                // third missed marker to search period 0
  localparam int LOCK_LATENCY_WORDS = 8;            // marker's last search word to the lock
  localparam int LOCK_LATENCY_CYCLES = 20;          // lock to lane_locked
  localparam int FRONT_END_CYCLES = 40;             // rx_data pin to decoder input, buffer near empty
  localparam int DECODE_CYCLES = 150;
  localparam int CODEWORD_CYCLES = 68;
  localparam int RING_TIMEOUT = 300;                // ring cycles
  localparam int RESET_PS = 40000;
  localparam real LINE_PERIOD_PS = 1.0e6 / 830.08;

  // REGISTER MAP
  localparam bit [7:0] REG_LANE_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_SPACING = 8'h02;
  localparam bit [7:0] REG_TRACE_LENGTH = 8'h03;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_LOCK_LOSSES = 8'h05;
  localparam bit [7:0] REG_MARKER_MISSES = 8'h06;
  localparam bit [7:0] REG_EB_SLIPS = 8'h07;
  localparam bit [7:0] REG_DESKEW_TIMEOUTS = 8'h08;
  localparam bit [7:0] REG_CORRECTED = 8'h09;      // four FEC lanes
  localparam bit [7:0] REG_CODEWORDS = 8'h0D;
  localparam bit [7:0] REG_UNCORRECTABLE = 8'h0E;
  localparam bit [7:0] REG_INCOMPLETE = 8'h0F;
  localparam bit [7:0] REG_HISTOGRAM = 8'h10;      // 17 bins
  localparam bit [7:0] REG_RECORDS = 8'h21;
  localparam bit [7:0] REG_DROPPED = 8'h22;
  localparam bit [7:0] REG_IDLE_FLITS = 8'h23;
  localparam int REG_COUNT = 36;

  typedef enum int {DECODE_NONE, DECODE_CERTAIN, DECODE_POSSIBLE} decode_state_t;
  typedef enum int {CREDIT_OFF, CREDIT_AMPLE, CREDIT_SHORT, CREDIT_MANUAL} credit_mode_t;

  // PORTS
  logic rx_lane_clk = 0;
  logic rx_rst_n = 0;
  logic [127:0] rx_data = '0;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [127:0] trace_data;
  logic trace_valid;
  logic trace_last;
  logic trace_credit = 0;
  logic deskew_arm = 0;
  logic deskew_marker;
  logic deskew_release = 0;
  logic lane_locked;
  logic [63:0] timestamp = '0;
  logic [2:0] lane_index = '0;
  logic scan_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  lcf_lane dut (
    .rx_lane_clk    (rx_lane_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data),
    .trace_valid    (trace_valid),
    .trace_last     (trace_last),
    .trace_credit   (trace_credit),
    .deskew_arm     (deskew_arm),
    .deskew_marker  (deskew_marker),
    .deskew_release (deskew_release),
    .lane_locked    (lane_locked),
    .timestamp      (timestamp),
    .lane_index     (lane_index),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN SETTINGS
  string test_name = "decode";
  longint unsigned seed = 1;
  real core_period_ps = 677.966;
  real lane_period_ps = LINE_PERIOD_PS / 1.0001;
  real ring_period_ps = 4000.0;
  real lane_ppm = 100.0;
  bit clocks_ready = 0;
  int failures = 0;
  longint unsigned core_cycle = 0;
  longint unsigned ring_cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures > 25) return;
    $display("BENCH FAIL %0t ps, cycle %0d: %s", $time, core_cycle, message);
    if (failures == 25) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // CLOCKS
  initial begin : core_clock_source
    realtime edge_time;
    wait (clocks_ready);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + core_period_ps / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : lane_clock_source
    realtime edge_time;
    wait (clocks_ready);
    edge_time = $realtime + real'(random_below(1000));
    forever begin
      edge_time = edge_time + lane_period_ps / 2.0;
      #(edge_time - $realtime);
      rx_lane_clk = ~rx_lane_clk;
    end
  end

  initial begin : ring_clock_source
    realtime edge_time;
    wait (clocks_ready);
    edge_time = $realtime + real'(random_below(4000));
    forever begin
      edge_time = edge_time + ring_period_ps / 2.0;
      #(edge_time - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) core_cycle = core_cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // TIME BASE
  // The count starts from a random value at power-up and from zero after a core reset, as the top's does.
  longint unsigned time_bias = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) timestamp = '0;
    else timestamp = core_cycle + time_bias;
  end

  function automatic longint unsigned cycle_of_stamp(longint unsigned stamp);
    return stamp - time_bias;
  endfunction

  // CODEWORDS OF THE LANE STREAM
  class codeword_info;
    int unsigned index;
    bit marker;
    bit idle;                         // decoded flit carries the idle code
    codeword_t sent;
    codeword_t received;
    decode_result expected;
    int errors;
    int marker_wrong;
    longint unsigned start_bit;
    longint unsigned first_word;
    longint unsigned last_word;
    bit driven_first;
    bit driven_last;
    longint unsigned cycle_first;
    longint unsigned cycle_last;
    decode_state_t state;
    bit miss_noted;
  endclass

  codeword_info stream [$];
  codeword_info awaiting_first [$];
  codeword_info awaiting_last [$];

  // GENERATOR SETTINGS
  int gen_spacing = 16;
  int gen_countdown = 0;                // codewords to the next marker
  int gen_perm [4] = '{0, 1, 2, 3};
  int gen_error_max = 0;                // random errors a codeword, 0 to this
  bit gen_marker_errors = 0;            // random errors also in markers, outside the marker symbols
  int gen_marker_wrong_max = 0;
  int gen_marker_extra = 0;             // errors outside the marker symbols of every marker
  int gen_idle_percent = 0;
  int gen_error_plan [$];               // forced error counts for the next flits
  int gen_marker_wrong_plan [$];        // wrong marker symbols for the next markers
  int gen_idle_plan_length [$];         // idle runs to send
  int gen_idle_plan_countdown [$];      // marker countdown at the run's first flit, -1 for any
  int gen_burst_requests = 0;
  bit gen_burst_second = 0;
  int gen_idle_remaining = 0;
  bit gen_need_flit = 0;
  bit gen_realign = 0;
  int gen_realign_bits = 0;
  int gen_realign_perm [4] = '{0, 1, 2, 3};
  int gen_realign_spacing = 16;
  int gen_realign_countdown = 0;
  int gen_realigned = 0;
  int forced_offset = -1;               // bit offset of the first codeword after a realignment
  bit quick_lock = 1;
  int low_half_block = -1;              // search block of the lower half word that the marker falls in

  // LANE DRIVER
  typedef struct {
    bit [9:0] value;
    int width;
  } stream_item_t;

  stream_item_t stream_items [$];
  bit [255:0] lane_bits = '0;
  int lane_bit_count = 0;
  longint unsigned stream_bit_count = 0;
  longint unsigned words_driven = 0;
  int last_marker_driven = -1;
  bit lane_from_file = 0;
  bit case_start = 0;
  bit [127:0] case_words [4096];
  int case_word_count = 0;
  int case_word_next = 0;
  bit epoch_open = 0;

  function automatic void inject_errors(codeword_info word, ref bit [543:0] used, input int count, input int low,
                                        input int high);
    int placed = 0;
    while (placed < count) begin
      int position = random_range(low, high);
      if (!used[position]) begin
        symbol_t error = symbol_t'(random_range(1, 1023));
        used[position] = 1;
        word.received[10 * position +: 10] = word.received[10 * position +: 10] ^ error;
        placed++;
      end
    end
    word.errors = word.errors + count;
  endfunction

  function automatic int stream_offset(int index);
    return int'(stream[index].start_bit % 128);
  endfunction

  function automatic codeword_info make_codeword();
    codeword_info word = new();
    codeword_t message = '0;
    bit [543:0] used = '0;
    int countdown = gen_countdown;
    int error_count = 0;
    bit burst_first = 0;
    bit burst_second = 0;

    word.index = stream.size();
    word.marker = countdown == 0;
    gen_countdown = word.marker ? gen_spacing - 1 : countdown - 1;
    word.errors = 0;
    word.marker_wrong = 0;
    word.state = epoch_open ? DECODE_CERTAIN : DECODE_NONE;

    if (word.marker) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 3; k++) message[10 * (lane + 4 * k) +: 10] = MARKER_PATTERN[lane][10 * k +: 10];
      end
      word.sent = rs_encode(message);
      word.received = word.sent;
      if (gen_marker_wrong_plan.size() > 0) word.marker_wrong = gen_marker_wrong_plan.pop_front();
      else if (gen_marker_wrong_max > 0 && locked_seen) word.marker_wrong = random_range(0, gen_marker_wrong_max);
      inject_errors(word, used, word.marker_wrong, 0, 11);
      if (gen_marker_errors && gen_error_max > 0) begin
        int extra = random_range(0, gen_error_max);
        if (extra > CORRECTABLE - word.marker_wrong) extra = CORRECTABLE - word.marker_wrong;
        inject_errors(word, used, extra, 12, 543);
      end else if (gen_marker_extra > 0) begin
        inject_errors(word, used, gen_marker_extra, 12, 543);
      end
    end else begin
      bit idle = 0;
      for (int k = 0; k < 170; k++) message[32 * k +: 32] = 32'(random64());
      if (gen_burst_second) begin
        burst_second = 1;
        gen_burst_second = 0;
      end else if (gen_idle_remaining > 0) begin
        idle = 1;
        gen_idle_remaining--;
        gen_need_flit = gen_idle_remaining == 0;
      end else if (!gen_need_flit && gen_idle_plan_length.size() > 0
                   && (gen_idle_plan_countdown[0] < 0 || gen_idle_plan_countdown[0] == countdown)) begin
        idle = 1;
        gen_idle_remaining = gen_idle_plan_length.pop_front() - 1;
        void'(gen_idle_plan_countdown.pop_front());
        gen_need_flit = gen_idle_remaining == 0;
      end else if (gen_burst_requests > 0 && countdown >= 2) begin
        burst_first = 1;
        gen_burst_requests--;
        gen_burst_second = 1;
        gen_need_flit = 0;
      end else if (gen_error_plan.size() > 0) begin
        error_count = gen_error_plan.pop_front();
        gen_need_flit = 0;
      end else begin
        idle = random_below(100) < gen_idle_percent && gen_idle_plan_length.size() == 0;
        if (!idle && gen_error_max > 0) error_count = random_range(0, gen_error_max);
        gen_need_flit = 0;
      end

      if (idle) message[31:0] = IDLE_CODE;
      else if (message[31:0] == IDLE_CODE) message[0] = ~message[0];
      word.sent = rs_encode(message);
      word.received = word.sent;
      if (burst_first) inject_errors(word, used, CORRECTABLE, 528, 543);
      else if (burst_second) inject_errors(word, used, CORRECTABLE, 0, 15);
      else inject_errors(word, used, error_count, 0, 543);
    end

    word.expected = rs_decode(word.received);
    if (word.errors <= CORRECTABLE) begin
      if (word.expected.uncorrectable || word.expected.corrected != word.sent || word.expected.roots != word.errors)
        fail($sformatf("reference decoder failed on codeword %0d with %0d errors", word.index, word.errors));
    end
    word.idle = !word.marker && word.expected.corrected[31:0] == IDLE_CODE;
    return word;
  endfunction

  function automatic void prepare_stream();
    codeword_info word;
    if (gen_realign) begin
      for (int i = 0; i < gen_realign_bits; i++) stream_items.push_back('{value: 10'(random_below(2)), width: 1});
      stream_bit_count = stream_bit_count + longint'(gen_realign_bits);
      gen_perm = gen_realign_perm;
      gen_spacing = gen_realign_spacing;
      gen_countdown = gen_realign_countdown;
      gen_realign = 0;
      gen_realigned++;
      if (gen_realign_bits > 0) return;
    end
    word = make_codeword();
    word.start_bit = stream_bit_count;
    word.first_word = stream_bit_count / 128;
    word.last_word = (stream_bit_count + 5439) / 128;
    for (int group = 0; group < 136; group++) begin
      for (int slot = 0; slot < 4; slot++) begin
        stream_items.push_back('{value: word.received[10 * (4 * group + gen_perm[slot]) +: 10], width: 10});
      end
    end
    stream_bit_count = stream_bit_count + 5440;
    stream.push_back(word);
    awaiting_first.push_back(word);
    awaiting_last.push_back(word);
  endfunction

  always @(negedge rx_lane_clk) begin
    if (clocks_ready) begin
      if (lane_from_file) begin
        if (case_start) begin
          rx_rst_n = 1;
          case_word_next = 0;
          case_start = 0;
        end
        if (case_word_next < case_word_count) rx_data = case_words[case_word_next];
        else rx_data = {random64(), random64()};
        case_word_next++;
      end else begin
        while (lane_bit_count < 128) begin
          stream_item_t item;
          if (stream_items.size() == 0) prepare_stream();
          item = stream_items.pop_front();
          for (int b = 0; b < item.width; b++) lane_bits[lane_bit_count + b] = item.value[b];
          lane_bit_count = lane_bit_count + item.width;
        end
        rx_data = lane_bits[127:0];
        while (awaiting_first.size() > 0 && awaiting_first[0].first_word <= words_driven) begin
          awaiting_first[0].driven_first = 1;
          awaiting_first[0].cycle_first = core_cycle;
          if (awaiting_first[0].marker) last_marker_driven = awaiting_first[0].index;
          void'(awaiting_first.pop_front());
        end
        while (awaiting_last.size() > 0 && awaiting_last[0].last_word <= words_driven) begin
          awaiting_last[0].driven_last = 1;
          awaiting_last[0].cycle_last = core_cycle;
          void'(awaiting_last.pop_front());
        end
        lane_bits = lane_bits >> 128;
        lane_bit_count = lane_bit_count - 128;
        words_driven++;
      end
    end
  end

  // LOCK EPOCHS
  // A lock epoch runs from lane_locked rising to the next lane reset, core reset or loss of lock.
  bit locked_seen = 0;
  longint unsigned lock_cycle = 0;
  longint unsigned unlock_cycle = 0;
  int lock_count = 0;
  int epoch_lock_index = 0;
  longint epoch_base = 0;               // stream index of sequence number 0
  bit epoch_synced = 0;
  bit next_epoch_strict = 1;
  int record_next = 0;                  // stream index where the next record may start
  int sync_from = 0;
  longint unsigned epoch_lock_cycle = 0;
  bit epoch_restart = 1;                // sequence numbers restart in this epoch
  bit epoch_have_sequence = 0;
  int unsigned epoch_last_sequence = 0;

  // The relock run knows which codeword a loss of lock cuts, so it expects exact counts, sequence
  // numbers and records across the relock.
  bit relock_exact = 0;
  int relock_cut = -1;                  // stream index of the codeword cut by the loss of lock
  bit relock_first_seen = 0;

  // The epoch before the current one, for records still in flight at a relock.
  class epoch_state;
    int lock_index;
    longint base;
    bit synced;
    int record_next;
    int sync_from;
    longint unsigned lock_cycle;
    bit restart;
    bit have_sequence;
    int unsigned last_sequence;
  endclass

  epoch_state previous_epoch = null;

  function automatic epoch_state save_epoch();
    epoch_state state = new();
    state.lock_index = epoch_lock_index;
    state.base = epoch_base;
    state.synced = epoch_synced;
    state.record_next = record_next;
    state.sync_from = sync_from;
    state.lock_cycle = epoch_lock_cycle;
    state.restart = epoch_restart;
    state.have_sequence = epoch_have_sequence;
    state.last_sequence = epoch_last_sequence;
    return state;
  endfunction

  function automatic void load_epoch(epoch_state state);
    epoch_lock_index = state.lock_index;
    epoch_base = state.base;
    epoch_synced = state.synced;
    record_next = state.record_next;
    sync_from = state.sync_from;
    epoch_lock_cycle = state.lock_cycle;
    epoch_restart = state.restart;
    epoch_have_sequence = state.have_sequence;
    epoch_last_sequence = state.last_sequence;
  endfunction
  longint unsigned incomplete_until = 0;
  bit sequence_restart = 1;
  bit cut_since_open = 0;

  function automatic longint unsigned decode_deadline(codeword_info word);
    return word.cycle_first + FRONT_END_CYCLES + eb_extra_cycles + DECODE_CYCLES + 2 * CODEWORD_CYCLES + 10;
  endfunction

  // Codewords whose words had all passed the elastic buffer before the cut are still decoded.
  function automatic void cut_epoch(longint unsigned cycle, int margin);
    foreach (stream[i]) begin
      if (stream[i].state == DECODE_CERTAIN) begin
        if (stream[i].driven_last && stream[i].cycle_last + longint'(margin) < cycle) continue;
        stream[i].state = stream[i].driven_first && stream[i].cycle_first < cycle ? DECODE_POSSIBLE : DECODE_NONE;
      end
    end
    if (epoch_open) begin
      incomplete_until = cycle + 2000;
      cut_since_open = 1;
    end
    epoch_open = 0;
  endfunction

  function automatic void open_epoch();
    if (cut_since_open) incomplete_until = core_cycle + 2000;
    cut_since_open = 0;
    previous_epoch = save_epoch();
    epoch_restart = next_epoch_strict;
    epoch_have_sequence = 0;
    epoch_lock_cycle = core_cycle;
    epoch_open = 1;
    epoch_lock_index = last_marker_driven;
    for (int i = epoch_lock_index; i < stream.size(); i++) stream[i].state = DECODE_CERTAIN;
    if (next_epoch_strict) begin
      epoch_base = epoch_lock_index;
      epoch_synced = 1;
    end else if (relock_exact && relock_cut >= 0) begin
      // the cut codeword keeps its number, and the locking marker takes the next
      epoch_base = longint'(epoch_lock_index) - (longint'(relock_cut) - epoch_base) - 1;
      epoch_synced = 1;
    end else begin
      epoch_synced = 0;
      sync_from = epoch_lock_index;
    end
    record_next = epoch_lock_index;
    next_epoch_strict = 0;
  endfunction

  bit eb_extra_set = 0;
  longint unsigned search_start_word = 0;   // lane word at which search period 0 begins
  int search_margin = 8;                    // half words of uncertainty at a period boundary
  longint unsigned eb_extra_cycles = 0;

  always @(negedge core_clk) begin
    if (!sink_on) begin
      locked_seen = 0;
    end else if (lane_locked === 1'b1 && !locked_seen && core_rst_n) begin
      locked_seen = 1;
      lock_cycle = core_cycle;
      lock_count++;
      if (last_marker_driven < 0) fail("lane_locked rose before any marker was sent");
      else if (scoreboard_on) open_epoch();
    end else if (lane_locked !== 1'b1 && locked_seen) begin
      locked_seen = 0;
      unlock_cycle = core_cycle;
      cut_epoch(core_cycle, FRONT_END_CYCLES);
    end
  end

  // RING MASTER
  typedef struct {
    bit [15:0] flit [3];
    longint unsigned cycle;
  } ring_packet_t;

  bit ring_busy = 0;
  bit ring_waiting = 0;
  bit [15:0] ring_request_header = '0;
  bit ring_answered = 0;
  bit [15:0] ring_answer_header = '0;
  bit [31:0] ring_answer_data = '0;
  longint unsigned ring_answer_ring_cycle = 0;
  longint unsigned ring_request_cycle = 0;   // core cycle of the first flit
  longint unsigned ring_response_cycle = 0;  // core cycle of the answer
  longint unsigned ring_last_flit_ring_cycle = 0;
  longint unsigned ring_last_flit_cycle = 0;     // core cycle of the request's last flit
  longint unsigned ring_answer_cycle = 0;        // core cycle of the response's first flit
  longint unsigned ring_out_first_cycle = 0;
  ring_packet_t ring_passing [$];
  bit [15:0] ring_out_flits [3];
  int ring_out_count = 0;
  bit ring_monitor_on = 0;

  task automatic ring_send(input bit [15:0] flit0, input bit [15:0] flit1, input bit [15:0] flit2, input bit aligned = 0);
    if (!aligned) @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = flit0;
    @(negedge ring_clk);
    ring_in_data = flit1;
    @(negedge ring_clk);
    ring_in_data = flit2;
    ring_last_flit_ring_cycle = ring_cycle;
    ring_last_flit_cycle = core_cycle;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'(random64());
  endtask

  // Sends a packet for another node, which must come out unchanged one ring cycle later.
  task automatic ring_pass(input bit [15:0] flit0, input bit [15:0] flit1, input bit [15:0] flit2);
    ring_packet_t packet;
    wait (!ring_busy);
    ring_busy = 1;
    @(negedge ring_clk);
    packet.flit[0] = flit0;
    packet.flit[1] = flit1;
    packet.flit[2] = flit2;
    packet.cycle = ring_cycle + 1;
    ring_passing.push_back(packet);
    ring_send(flit0, flit1, flit2, 1);
    ring_busy = 0;
  endtask

  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit error, output bit answered,
                             input int timeout = RING_TIMEOUT, input bit aligned = 0);
    bit [15:0] header;
    int waited = 0;
    wait (!ring_busy);
    ring_busy = 1;
    header = {1'b0, lane_index, write, 1'b0, 1'b0, 1'b0, address};
    ring_request_header = header;
    ring_answered = 0;
    ring_waiting = 1;
    if (!aligned) @(negedge ring_clk);
    ring_request_cycle = core_cycle;
    ring_send(header, data[15:0], data[31:16], 1);
    while (!ring_answered && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    ring_waiting = 0;
    answered = ring_answered;
    ring_response_cycle = core_cycle;
    read_data = ring_answer_data;
    error = ring_answer_header[RING_HDR_ERROR];
    if (answered) begin
      if (error && ring_answer_data != 0 && !write)
        fail($sformatf("error response to a read of 0x%02x carries data 0x%08x", address, ring_answer_data));
      if (!error && write && ring_answer_data != data)
        fail($sformatf("write response of 0x%02x carries 0x%08x, written 0x%08x", address, ring_answer_data, data));
    end
    ring_busy = 0;
  endtask

  bit ring_reset_held = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_monitor_on && ring_reset_held && ring_out_valid === 1'b1) fail("ring_out_valid high during the ring reset");
      ring_reset_held = 1;
      ring_out_count = 0;
    end else if (ring_monitor_on) begin
      ring_reset_held = 0;
      if (ring_out_valid === 1'b1) begin
        if (ring_out_count == 0) ring_out_first_cycle = core_cycle;
        if (ring_out_count >= 3) fail("ring packet longer than three flits");
        else ring_out_flits[ring_out_count] = ring_out_data;
        ring_out_count++;
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end else if (ring_out_count > 0) begin
        if (ring_out_count != 3) fail($sformatf("ring packet of %0d flits", ring_out_count));
        else ring_packet_out(ring_cycle - 3);
        ring_out_count = 0;
      end
    end
  end

  function automatic void ring_packet_out(longint unsigned first_cycle);
    bit [15:0] header = ring_out_flits[0];
    if (header[RING_HDR_RESPONSE] && header[15:12] == {1'b0, lane_index} && (ring_waiting || ring_passing.size() == 0)) begin
      if (!ring_waiting || ring_answered) begin
        fail($sformatf("response 0x%04x with no request outstanding", header));
      end else if ({header[15:11], header[8:0]} != {ring_request_header[15:11], ring_request_header[8:0]}) begin
        fail($sformatf("response header 0x%04x to request 0x%04x", header, ring_request_header));
      end else begin
        ring_answered = 1;
        ring_answer_header = header;
        ring_answer_data = {ring_out_flits[2], ring_out_flits[1]};
        ring_answer_ring_cycle = first_cycle;
        ring_answer_cycle = ring_out_first_cycle;
      end
    end else if (ring_passing.size() == 0) begin
      fail($sformatf("unexpected ring packet 0x%04x 0x%04x 0x%04x", ring_out_flits[0], ring_out_flits[1],
                     ring_out_flits[2]));
    end else begin
      ring_packet_t packet = ring_passing.pop_front();
      if (packet.flit != ring_out_flits)
        fail($sformatf("passing packet changed: 0x%04x 0x%04x 0x%04x out, 0x%04x 0x%04x 0x%04x in", ring_out_flits[0],
                       ring_out_flits[1], ring_out_flits[2], packet.flit[0], packet.flit[1], packet.flit[2]));
      else if (packet.cycle != first_cycle)
        fail($sformatf("passing packet took %0d ring cycles", first_cycle - packet.cycle + 1));
    end
  endfunction

  // Register accesses that must be answered without error.
  longint unsigned access_from = 0;
  longint unsigned access_to = 0;

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] answer;
    bit error;
    bit answered;
    ring_access(1, address, data, answer, error, answered);
    access_from = ring_request_cycle;
    access_to = ring_response_cycle;
    if (!answered) fail($sformatf("no response to the write of 0x%02x", address));
    else if (error) fail($sformatf("error response to the write of 0x%02x", address));
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit error;
    bit answered;
    ring_access(0, address, 0, data, error, answered);
    access_from = ring_request_cycle;
    access_to = ring_response_cycle;
    if (!answered) fail($sformatf("no response to the read of 0x%02x", address));
    else if (error) fail($sformatf("error response to the read of 0x%02x", address));
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value) fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                                               what, address, data, value, mask));
  endtask

  // CONFIGURATION
  bit cfg_capture = 0;
  bit cfg_idle_suppress = 0;
  int cfg_spacing = SPACING_RESET;
  int cfg_trace_length = TRACE_LENGTH_MAX;
  int cfg_trace_length_old = TRACE_LENGTH_MAX;
  bit trace_length_moving = 0;

  task automatic set_control(input bit capture, input bit idle_suppress);
    reg_write(REG_CONTROL, {30'b0, idle_suppress, capture});
    cfg_capture = capture;
    cfg_idle_suppress = idle_suppress;
  endtask

  task automatic set_spacing(input int spacing);
    reg_write(REG_SPACING, spacing);
    cfg_spacing = spacing;
  endtask

  task automatic set_trace_length(input int length);
    cfg_trace_length_old = cfg_trace_length;
    trace_length_moving = cfg_trace_length != length;
    cfg_trace_length = length;
    reg_write(REG_TRACE_LENGTH, length);
  endtask

  function automatic void reset_configuration();
    cfg_capture = 0;
    cfg_idle_suppress = 0;
    cfg_spacing = SPACING_RESET;
    cfg_trace_length = TRACE_LENGTH_MAX;
    cfg_trace_length_old = TRACE_LENGTH_MAX;
    trace_length_moving = 0;
  endfunction

  // COUNTER EXPECTATIONS
  // Every count is an event with the window in which the partition may count it.
  class count_event;
    int address;
    int amount;
    bit sure;
    longint unsigned earliest;
    longint unsigned latest;
  endclass

  count_event count_events [$];
  longint unsigned clear_from [REG_COUNT];
  longint unsigned clear_to [REG_COUNT];

  function automatic void add_count(int address, int amount, bit sure, longint unsigned earliest, longint unsigned latest);
    count_event item = new();
    item.address = address;
    item.amount = amount;
    item.sure = sure;
    item.earliest = earliest;
    item.latest = latest;
    count_events.push_back(item);
  endfunction

  function automatic void weigh(int address, int target, int amount, bit sure, longint unsigned earliest,
                                longint unsigned latest, longint unsigned read_from, longint unsigned read_to,
                                ref longint low, ref longint high);
    if (address != target || amount == 0) return;
    if (latest <= clear_from[address] || earliest >= read_to) return;
    if (sure && earliest >= clear_to[address] && latest <= read_from) low = low + amount;
    high = high + amount;
  endfunction

  function automatic void expected_count(int address, longint unsigned read_from, longint unsigned read_to,
                                         output longint low, output longint high);
    low = 0;
    high = 0;
    foreach (count_events[i]) begin
      weigh(address, count_events[i].address, count_events[i].amount, count_events[i].sure, count_events[i].earliest,
            count_events[i].latest, read_from, read_to, low, high);
    end
    foreach (stream[i]) begin
      codeword_info word = stream[i];
      bit sure = word.state == DECODE_CERTAIN;
      longint unsigned latest;
      if (word.state == DECODE_NONE || !word.driven_last) continue;
      latest = decode_deadline(word);
      weigh(address, REG_CODEWORDS, 1, sure, word.cycle_last, latest, read_from, read_to, low, high);
      if (word.state == DECODE_POSSIBLE)
        weigh(address, REG_INCOMPLETE, 1, 0, word.cycle_first, latest, read_from, read_to, low, high);
      if (word.expected.uncorrectable) begin
        weigh(address, REG_UNCORRECTABLE, 1, sure, word.cycle_last, latest, read_from, read_to, low, high);
        weigh(address, REG_HISTOGRAM + 16, 1, sure, word.cycle_last, latest, read_from, read_to, low, high);
      end else begin
        weigh(address, REG_HISTOGRAM + word.expected.roots, 1, sure, word.cycle_last, latest, read_from, read_to, low,
              high);
        for (int lane = 0; lane < 4; lane++) begin
          weigh(address, REG_CORRECTED + lane, word.expected.fec_lane_corrected[lane], sure, word.cycle_last, latest,
                read_from, read_to, low, high);
        end
      end
    end
  endfunction

  function automatic void counters_cleared(int address, longint unsigned from, longint unsigned to);
    clear_from[address] = from;
    clear_to[address] = to;
  endfunction

  task automatic clear_counters();
    for (int address = REG_LOCK_LOSSES; address < REG_COUNT; address++) begin
      reg_write(8'(address), 32'(random64()));
      counters_cleared(address, access_from, access_to);
    end
  endtask

  task automatic check_counter(input int address, input string what);
    bit [31:0] value;
    longint low;
    longint high;
    reg_read(8'(address), value);
    expected_count(address, access_from, access_to, low, high);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: counter 0x%02x reads %0d, expected %0d to %0d", what, address, value, low, high));
  endtask

  task automatic check_all_counters(input string what, input bit lock_losses = 1);
    for (int address = REG_LOCK_LOSSES; address < REG_COUNT; address++) begin
      if (address == REG_LOCK_LOSSES && !lock_losses) continue;
      check_counter(address, what);
    end
  endtask

  // TRACE SINK
  credit_mode_t credit_mode = CREDIT_OFF;
  int credit_pool = 0;
  int short_amount = 0;
  int short_interval = 1;
  int short_timer = 0;
  longint credits_given = 0;            // since the last core reset
  longint credits_uncertain = 0;        // given while the core reset was being released
  longint words_received = 0;
  longint record_credit_snapshot = 0;
  longint record_words_before = 0;
  bit [127:0] trace_low = '0;
  bit trace_half = 0;
  bit [255:0] record_words [$];
  longint unsigned record_start_cycle = 0;
  int records_received = 0;
  bit sink_on = 0;
  bit scoreboard_on = 0;
  bit drops_allowed = 0;
  int drops_seen = 0;
  bit stamp_valid = 0;
  longint unsigned last_stamp = 0;
  bit sequence_valid = 0;
  int unsigned last_sequence = 0;
  longint unsigned last_record_cycle = 0;
  longint latency_min = 1000000;        // first word on rx_data to the header's timestamp
  longint latency_max = 0;

  bit core_reset_held = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (sink_on && core_reset_held && (trace_valid !== 1'b0 || deskew_marker !== 1'b0 || lane_locked !== 1'b0))
        fail($sformatf("trace_valid %b, deskew_marker %b, lane_locked %b during the core reset", trace_valid,
                       deskew_marker, lane_locked));
      core_reset_held = 1;
      trace_half = 0;
      record_words.delete();
      credits_given = 0;
      words_received = 0;
      stamp_valid = 0;
      sequence_valid = 0;
      if (credit_mode != CREDIT_MANUAL) trace_credit = 0;
    end else if (sink_on) begin
      core_reset_held = 0;
      sink_cycle();
      credit_cycle();
    end else begin
      core_reset_held = 0;
    end
  end

  function automatic void sink_cycle();
    if (trace_valid === 1'b1) begin
      if (!trace_half) begin
        if (trace_last === 1'b1) fail("trace_last on the first half of a word");
        if (record_words.size() == 0) begin
          record_start_cycle = core_cycle;
          record_credit_snapshot = credits_given + credits_uncertain;
          record_words_before = words_received;
        end
        trace_low = trace_data;
        trace_half = 1;
      end else begin
        record_words.push_back({trace_data, trace_low});
        trace_half = 0;
        words_received++;
        if (credit_mode == CREDIT_AMPLE) credit_pool++;
        if (trace_last === 1'b1) begin
          if (record_credit_snapshot - record_words_before < longint'(record_words.size()))
            fail($sformatf("record of %0d words started with %0d credits", record_words.size(),
                           record_credit_snapshot - record_words_before));
          check_record();
          record_words.delete();
        end else if (record_words.size() > TRACE_LENGTH_MAX + 1) begin
          fail("record longer than 21 words without trace_last");
          record_words.delete();
        end
      end
    end else if (trace_valid !== 1'b0) begin
      fail("trace_valid unknown");
    end else begin
      if (trace_half) fail("second half of a trace word not in the next cycle");
      trace_half = 0;
      if (trace_last === 1'b1) fail("trace_last without trace_valid");
    end
  endfunction

  function automatic void credit_cycle();
    case (credit_mode)
      CREDIT_AMPLE: begin
        trace_credit = credit_pool > 0;
      end
      CREDIT_SHORT: begin
        short_timer++;
        if (short_timer >= short_interval) begin
          short_timer = 0;
          credit_pool = credit_pool + short_amount;
        end
        trace_credit = credit_pool > 0;
      end
      CREDIT_MANUAL: begin
      end
      default: trace_credit = 0;
    endcase
    if (credit_mode != CREDIT_MANUAL && trace_credit) begin
      credit_pool--;
      credits_given++;
    end
  endfunction

  task automatic credits_ample();
    credit_pool = PAIR_WORDS - int'(credits_given - words_received);
    credit_mode = CREDIT_AMPLE;
  endtask

  task automatic credits_short(input int amount, input int interval);
    credit_pool = 0;
    short_amount = amount;
    short_interval = interval;
    short_timer = 0;
    credit_mode = CREDIT_SHORT;
  endtask

  // RECORD CHECKS
  bit cases_mode = 0;
  bit [255:0] case_records [2048];
  int case_record_count = 0;
  int case_record_next = 0;

  function automatic bit payload_matches(codeword_info word, int count);
    for (int w = 0; w < count; w++) begin
      if (record_words[w] != word.expected.corrected[256 * w +: 256]) return 0;
    end
    return 1;
  endfunction

  // Finds the record that can start at or after index: a flit, or an idle run closed by the next flit.
  function automatic bit next_record(int from, output int first, output int stop, output int length, output bit run);
    int i = from;
    first = 0;
    stop = 0;
    length = 0;
    run = 0;
    while (i < stream.size() && stream[i].marker) i++;
    if (i >= stream.size()) return 0;
    first = i;
    if (cfg_idle_suppress && stream[i].idle) begin
      run = 1;
      while (1) begin
        if (i >= stream.size()) return 0;
        if (stream[i].marker) begin
          i++;
          continue;
        end
        if (!stream[i].idle) break;
        length++;
        i++;
      end
    end else begin
      i++;
    end
    stop = i;
    return 1;
  endfunction

  // Skips records that never came, which is allowed only for drops or at a cut.
  function automatic void skip_records(int target);
    int first;
    int stop;
    int length;
    bit run;
    while (record_next < target) begin
      if (!next_record(record_next, first, stop, length, run)) return;
      if (first >= target) begin
        record_next = first;
        return;
      end
      if (stream[first].state == DECODE_CERTAIN) begin
        longint unsigned latest = decode_deadline(stream[stop > first + 1 ? stop - 1 : first]) + 60;
        if (!drops_allowed) fail($sformatf("record of sequence %0d missing", first - epoch_base));
        drops_seen++;
        add_count(REG_DROPPED, 1, 1, stream[first].cycle_last, latest);
        if (run) add_count(REG_IDLE_FLITS, length, 1, stream[first].cycle_last, latest);
      end
      record_next = stop;
    end
  endfunction

  function automatic void check_record();
    bit [255:0] header = record_words[record_words.size() - 1];
    int payload = record_words.size() - 1;
    longint unsigned stamp = header[HDR_TIMESTAMP_LSB +: 64];
    int unsigned sequence_number = header[HDR_SEQUENCE_LSB +: 32];
    int words = header[HDR_WORDS_LSB +: 5];
    int corrected = header[HDR_CORRECTED_LSB +: 5];
    bit uncorrectable = header[HDR_UNCORRECTABLE];
    bit idle_run = header[HDR_IDLE_RUN];
    bit incomplete = header[HDR_INCOMPLETE];
    int run_length = header[HDR_RUN_LENGTH_LSB +: 16];
    string name;

    records_received++;
    last_record_cycle = core_cycle;
    name = $sformatf("record %0d (sequence %0d)", records_received, sequence_number);
    add_count(REG_RECORDS, 1, 1, record_start_cycle - 4, core_cycle + 4);

    if (header[255:128] != 0) fail({name, ": header bits 255:128 not zero"});
    if (header[HDR_LANE_LSB +: 3] != lane_index) fail($sformatf("%s: lane %0d", name, header[HDR_LANE_LSB +: 3]));
    if (words != payload) fail($sformatf("%s: header says %0d words, %0d sent", name, words, payload));
    if (idle_run) begin
      if (payload != 0 || run_length == 0) fail($sformatf("%s: idle run of %0d flits with %0d words", name, run_length,
                                                          payload));
    end else begin
      if (run_length != 0) fail($sformatf("%s: flit record with run length %0d", name, run_length));
      if (payload != cfg_trace_length && !(trace_length_moving && payload == cfg_trace_length_old))
        fail($sformatf("%s: %0d payload words, trace_length %0d", name, payload, cfg_trace_length));
      if (trace_length_moving && payload == cfg_trace_length) trace_length_moving = 0;
    end
    if (stamp_valid && stamp <= last_stamp) fail($sformatf("%s: timestamp %0d after %0d", name, stamp, last_stamp));
    stamp_valid = 1;
    last_stamp = stamp;
    if (!scoreboard_on) begin
      if (sequence_valid && !sequence_restart && sequence_number <= last_sequence)
        fail($sformatf("%s: sequence after %0d", name, last_sequence));
      sequence_valid = 1;
      sequence_restart = 0;
      last_sequence = sequence_number;
    end

    if (cases_mode) begin
      check_case_record();
      return;
    end
    if (!scoreboard_on) return;

    // records whose codeword left the decoder before this epoch's lock belong to the one before
    if (previous_epoch != null && cycle_of_stamp(stamp) < epoch_lock_cycle + 40) begin
      epoch_state current = save_epoch();
      load_epoch(previous_epoch);
      check_epoch_record(name, sequence_number, stamp, payload, corrected, uncorrectable, idle_run, incomplete,
                         run_length);
      previous_epoch = save_epoch();
      load_epoch(current);
    end else begin
      check_epoch_record(name, sequence_number, stamp, payload, corrected, uncorrectable, idle_run, incomplete,
                         run_length);
    end
  endfunction

  function automatic void check_epoch_record(string name, int unsigned sequence_number, longint unsigned stamp,
                                             int payload, int corrected, bit uncorrectable, bit idle_run,
                                             bit incomplete, int run_length);
    longint target;
    int first;
    int stop;
    int length;
    bit run;
    codeword_info word;

    if (epoch_have_sequence && sequence_number <= epoch_last_sequence)
      fail($sformatf("%s: sequence after %0d", name, epoch_last_sequence));
    if (!epoch_have_sequence && !epoch_restart && previous_epoch != null && previous_epoch.have_sequence
        && sequence_number <= previous_epoch.last_sequence)
      fail($sformatf("%s: sequence after %0d before the relock", name, previous_epoch.last_sequence));
    epoch_have_sequence = 1;
    epoch_last_sequence = sequence_number;

    if (incomplete && !relock_exact) begin
      if (core_cycle > incomplete_until) fail({name, ": incomplete with no lane reset or loss of lock before it"});
      return;
    end

    if (!epoch_synced) begin
      int found = 0;
      int candidate = 0;
      if (idle_run || payload == 0) return;
      for (int i = sync_from; i < stream.size(); i++) begin
        if (!stream[i].marker && stream[i].state != DECODE_NONE && payload_matches(stream[i], payload)) begin
          found++;
          candidate = i;
        end
      end
      if (found != 1) begin
        fail($sformatf("%s: payload found at %0d places after the lock", name, found));
        return;
      end
      epoch_base = longint'(candidate) - longint'(sequence_number);
      epoch_synced = 1;
      record_next = candidate;
    end

    target = epoch_base + longint'(sequence_number);
    if (target < record_next || target >= stream.size()) begin
      fail($sformatf("%s: unexpected sequence, next record expected at %0d", name, record_next - epoch_base));
      return;
    end
    skip_records(int'(target));
    if (!next_record(int'(target), first, stop, length, run) || first != target) begin
      fail($sformatf("%s: no record can start at this sequence_number", name));
      return;
    end
    record_next = stop;
    word = stream[first];
    if (relock_cut >= 0 && epoch_lock_index > relock_cut && first == epoch_lock_index + 1) begin
      relock_first_seen = 1;
      name = {name, ", first flit after the relock"};
    end
    if (incomplete) fail({name, ": flagged incomplete"});
    if (word.state == DECODE_NONE) fail({name, ": codeword was not decoded"});

    // header against the stream
    if (run != idle_run) fail($sformatf("%s: idle run flag %0d, expected %0d", name, idle_run, run));
    if (run) begin
      if (run_length != length) fail($sformatf("%s: run of %0d idle flits, expected %0d", name, run_length, length));
      if (corrected != 0 || uncorrectable) fail({name, ": idle run with corrections"});
      add_count(REG_IDLE_FLITS, length, 1, word.cycle_last, decode_deadline(stream[stop - 1]) + 60);
    end else begin
      int expected_corrected = word.expected.uncorrectable ? 0 : word.expected.roots;
      if (uncorrectable != word.expected.uncorrectable || corrected != expected_corrected)
        fail($sformatf("%s: corrected %0d uncorrectable %0d, expected %0d and %0d (%0d errors)", name, corrected,
                       uncorrectable, expected_corrected, word.expected.uncorrectable, word.errors));
      check_payload(word, payload, name);
    end

    // timestamp within the decoder's latency
    begin
      longint unsigned cycle = cycle_of_stamp(stamp);
      longint unsigned earliest = word.cycle_last - 2;
      longint unsigned latest = word.cycle_first + FRONT_END_CYCLES + eb_extra_cycles + DECODE_CYCLES;
      if (cycle < earliest || cycle > latest)
        fail($sformatf("%s: timestamp at cycle %0d, codeword driven from cycle %0d to %0d", name, cycle,
                       word.cycle_first, word.cycle_last));
      if (longint'(cycle - word.cycle_first) > latency_max) latency_max = longint'(cycle - word.cycle_first);
      if (longint'(cycle - word.cycle_first) < latency_min) latency_min = longint'(cycle - word.cycle_first);
    end
    record_sequence_seen(sequence_number);
  endfunction

  function automatic void check_payload(codeword_info word, int payload, string name);
    codeword_t seen = word.received;
    if (!word.expected.uncorrectable) begin
      for (int w = 0; w < payload; w++) begin
        if (record_words[w] != word.expected.corrected[256 * w +: 256])
          fail($sformatf("%s: payload word %0d differs (%0d errors)", name, w, word.errors));
      end
      return;
    end

    // Each symbol of an uncorrectable flit is as received or holds a correction made before the verdict.
    if (word.expected.locator_degree > CORRECTABLE) return;
    for (int w = 0; w < payload; w++) seen[256 * w +: 256] = record_words[w];
    for (int position = 0; 10 * position < 256 * payload && position < FLIT_SYMBOLS; position++) begin
      symbol_t raw = word.received[10 * position +: 10];
      symbol_t fixed = raw ^ word.expected.root_value[10 * position +: 10];
      symbol_t mask = 10'h3FF;
      if (10 * position + 10 > 256 * payload) mask = symbol_t'((1 << (256 * payload - 10 * position)) - 1);
      if ((seen[10 * position +: 10] & mask) != (raw & mask)
          && !(word.expected.root[position] && (seen[10 * position +: 10] & mask) == (fixed & mask)))
        fail($sformatf("%s: symbol %0d of an uncorrectable flit changed", name, position));
    end
  endfunction

  // Capacity window
  int unsigned window_first_sequence = 0;
  longint unsigned window_first_cycle = 0;
  int unsigned window_last_sequence = 0;
  longint unsigned window_last_cycle = 0;
  bit window_open = 0;
  bit window_done = 0;
  int window_start_sequence = 0;
  int window_codewords = 40;

  function automatic void record_sequence_seen(int unsigned sequence_number);
    if (window_done) return;
    if (!window_open) begin
      if (int'(sequence_number) >= window_start_sequence && window_start_sequence > 0) begin
        window_open = 1;
        window_first_sequence = sequence_number;
        window_first_cycle = core_cycle;
      end
    end else if (sequence_number - window_first_sequence >= window_codewords) begin
      window_last_sequence = sequence_number;
      window_last_cycle = core_cycle;
      window_done = 1;
    end
  endfunction

  function automatic void check_case_record();
    foreach (record_words[w]) begin
      bit [255:0] seen = record_words[w];
      if (w == record_words.size() - 1) seen[HDR_TIMESTAMP_LSB +: 64] = '0;
      // records after the last expected one come from the random words that follow the case
      if (case_record_next >= case_record_count) return;
      if (seen != case_records[case_record_next])
        fail($sformatf("case: record word %0d is %h, expected %h", case_record_next, seen,
                       case_records[case_record_next]));
      case_record_next++;
    end
  endfunction

  // At the end of a run every certain record before capture stopped has come or was dropped.
  function automatic void check_records_complete(longint unsigned limit);
    int first;
    int stop;
    int length;
    bit run;
    if (!epoch_synced) return;
    while (next_record(record_next, first, stop, length, run)) begin
      if (decode_deadline(stream[stop - 1]) + 100 > limit) break;
      if (stream[first].state == DECODE_CERTAIN) begin
        if (!drops_allowed) fail($sformatf("record of sequence %0d never came", first - epoch_base));
        add_count(REG_DROPPED, 1, 1, stream[first].cycle_last, decode_deadline(stream[stop - 1]) + 60);
        if (run) add_count(REG_IDLE_FLITS, length, 1, stream[first].cycle_last, decode_deadline(stream[stop - 1]) + 60);
      end
      record_next = stop;
    end
  endfunction

  // DESKEW MONITOR
  typedef struct {
    longint unsigned rise;
    longint unsigned width;
    bit armed;
  } marker_event_t;

  marker_event_t marker_events [$];
  bit marker_level = 0;
  longint unsigned marker_rise = 0;
  bit marker_rise_armed = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      marker_level = 0;
    end else if (sink_on) begin
      if (deskew_marker === 1'b1 && !marker_level) begin
        marker_level = 1;
        marker_rise = core_cycle;
        marker_rise_armed = deskew_arm;
      end else if (deskew_marker !== 1'b1 && marker_level) begin
        marker_event_t item;
        marker_level = 0;
        item.rise = marker_rise;
        item.width = core_cycle - marker_rise;
        item.armed = marker_rise_armed;
        if (item.width != 1 && !item.armed) fail($sformatf("deskew_marker high for %0d cycles while not armed", item.width));
        marker_events.push_back(item);
      end
    end
  end

  // Lag from a marker codeword's first word on rx_data to the pulse as it is read.
  function automatic longint marker_lag(longint unsigned rise);
    for (int i = stream.size() - 1; i >= 0; i--) begin
      if (stream[i].marker && stream[i].driven_first && stream[i].cycle_first <= rise) return longint'(rise - stream[i].cycle_first);
    end
    return -1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Waits for the stream to carry the given number of further codewords.
  task automatic wait_codewords(input int count);
    int target = stream.size() + count;
    while (stream.size() < target) @(negedge rx_lane_clk);
  endtask

  // Waits until a codeword and the decoder's latency behind it have passed.
  task automatic wait_decoded(input int index);
    while (index >= stream.size() || !stream[index].driven_last) @(negedge core_clk);
    while (core_cycle < decode_deadline(stream[index]) + 60) @(negedge core_clk);
  endtask

  // RESETS AND LOCK
  task automatic lane_reset_assert();
    @(negedge rx_lane_clk);
    rx_rst_n = 0;
    cut_epoch(core_cycle, FRONT_END_CYCLES);
    sequence_restart = 1;
    next_epoch_strict = 1;
  endtask

  // The reset synchronizer and the spacing that the core sends again after the reset restart the
  // search a few words after the release.
  task automatic lane_reset_release();
    @(negedge rx_lane_clk);
    rx_rst_n = 1;
    search_start_word = words_driven + SEARCH_START_WORDS;
    search_margin = 8;
  endtask

  // Changes perm, bit offset, spacing and marker phase while the lane is in reset.
  task automatic realign_stream(input int spacing);
    int order [4] = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j = random_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    gen_realign_perm = order;
    gen_realign_bits = random_range(1, 127);
    gen_realign_countdown = quick_lock ? 2 : random_range(0, spacing - 1);
    // Runs that do not test the search lock at once, on a position of search period 0.
    if (quick_lock) gen_realign_bits = bits_to_offset(random_range(0, SEARCH_HALF - 1) + 64 * random_range(0, 1));
    if (forced_offset >= 0) gen_realign_bits = bits_to_offset(forced_offset);
    // The marker moves by 64 bits for every codeword ahead of it.
    if (low_half_block >= 0)
      gen_realign_bits = bits_to_offset((SEARCH_HALF * low_half_block + random_range(0, SEARCH_HALF - 1)
                                         + 64 * gen_realign_countdown) % 128);
    gen_realign_spacing = spacing;
    gen_realign = 1;
    while (gen_realign) @(negedge rx_lane_clk);
    repeat (4) @(negedge rx_lane_clk);
  endtask

  // Random bits to insert so that the next codeword starts at the given bit offset of a word.
  function automatic int bits_to_offset(int offset);
    return 1 + int'((longint'(offset) + 127 - longint'(stream_bit_count % 128)) % 128);
  endfunction

  function automatic longint unsigned marker_period_cycles(int spacing);
    return longint'(85.0 * spacing / 2.0 * lane_period_ps / core_period_ps) + 1;
  endfunction

  // Every offset is tested within LOCK_PERIODS search periods of the search start.
  task automatic wait_lock(input longint unsigned from_cycle, input string what);
    longint unsigned last_word = search_start_word + longint'(search_margin / 2)
                                 + longint'(LOCK_PERIODS) * 85 * longint'(gen_spacing) / 2 + LOCK_LATENCY_WORDS;
    longint unsigned limit;
    while (!locked_seen && words_driven <= last_word) @(negedge core_clk);
    limit = core_cycle + LOCK_LATENCY_CYCLES;
    while (!locked_seen && core_cycle < limit) @(negedge core_clk);
    if (!locked_seen) begin
      fail($sformatf("%s: no lock within %0d search periods (%0d cycles)", what, LOCK_PERIODS, core_cycle - from_cycle));
      return;
    end
    $display("lcf_lane_tb: %s, lock after %0d cycles at codeword %0d, bit offset %0d", what, lock_cycle - from_cycle,
             last_marker_driven, stream_offset(last_marker_driven));
    check_lock_schedule(what);
  endtask

  // A marker is found in the search period of the half word where it starts, when its bit in that
  // half word is one of the period's positions (the specification, Lane front end). Returns 1 when
  // it is found, 0 when not, 2 near a period boundary.
  function automatic int marker_found(int index);
    longint half_word = longint'(stream[index].start_bit / 64) - 2 * longint'(search_start_word);
    longint period_length = 85 * longint'(gen_spacing);
    longint phase;
    longint period;
    int position = int'(stream[index].start_bit % 64);
    int first_position;
    if (stream[index].marker_wrong != 0 || half_word < -longint'(search_margin)) return 0;
    if (half_word < longint'(search_margin)) return 2;
    period = half_word / period_length;
    phase = half_word % period_length;
    if (phase < search_margin || phase > period_length - search_margin) return 2;
    first_position = int'(period % LOCK_PERIODS) * SEARCH_HALF;
    if (first_position > 64 - SEARCH_HALF) first_position = 64 - SEARCH_HALF;
    return position >= first_position && position < first_position + SEARCH_HALF;
  endfunction

  function automatic void check_lock_schedule(string what);
    int lock_index = last_marker_driven;
    for (int i = 0; i < lock_index; i++) begin
      if (stream[i].marker && marker_found(i) == 1)
        fail($sformatf("%s: marker %0d at bit offset %0d was searched for and missed, lock came at marker %0d", what, i,
                       stream_offset(i), lock_index));
    end
    if (marker_found(lock_index) == 0)
      fail($sformatf("%s: lock at marker %0d, bit offset %0d, in a search period that does not test that offset", what,
                     lock_index, stream_offset(lock_index)));
  endfunction

  task automatic lane_restart(input int spacing, input string what);
    longint unsigned start;
    lane_reset_assert();
    if (cfg_spacing != spacing) set_spacing(spacing);
    realign_stream(spacing);
    #(RESET_PS);
    if (locked_seen) fail({what, ": lane_locked high at the end of the lane reset"});
    lane_reset_release();
    start = core_cycle;
    wait_lock(start, what);
  endtask

  task automatic power_up();
    clocks_ready = 1;
    rx_rst_n = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_PS + 10000);
    @(negedge core_clk);
    core_rst_n = 1;
    time_bias = random64() - core_cycle;
    for (int address = 0; address < REG_COUNT; address++) counters_cleared(address, core_cycle, core_cycle);
    @(negedge ring_clk);
    ring_rst_n = 1;
    sink_on = 1;
    ring_monitor_on = 1;
    wait_ring_cycles(4);
  endtask

  // Configures a locked lane with the stream that the test set up.
  task automatic bring_up(input int spacing, input int trace_length, input bit idle_suppress, input string what,
                         input bit credits = 1);
    set_spacing(spacing);
    if (trace_length != cfg_trace_length) set_trace_length(trace_length);
    trace_length_moving = 0;
    set_control(1, idle_suppress);
    if (credits) credits_ample();
    scoreboard_on = 1;
    realign_stream(spacing);
    next_epoch_strict = 1;
    lane_reset_release();
    wait_lock(core_cycle, what);
  endtask

  // Stops capture with nothing left in flight and checks the record and counter totals.
  task automatic finish_traffic(input string what, input bit lock_losses = 1);
    int last;
    gen_error_max = 0;
    gen_idle_percent = 0;
    gen_error_plan.delete();
    gen_marker_wrong_max = 0;
    gen_marker_errors = 0;
    wait_codewords(3);
    credits_ample();
    wait_codewords(2);
    last = stream.size() - 1;
    wait_decoded(last);
    set_control(0, cfg_idle_suppress);
    wait_cycles(300);
    check_records_complete(access_from);
    check_all_counters(what, lock_losses);
  endtask

  // RUNS
  task automatic run_decode();
    gen_error_max = CORRECTABLE;
    gen_marker_errors = 1;
    gen_marker_wrong_max = 3;
    gen_idle_percent = 5;
    bring_up(16, TRACE_LENGTH_MAX, 0, "decode");
    for (int round = 0; round < 4; round++) begin
      gen_error_plan.push_back(16);
      gen_error_plan.push_back(17);
      gen_error_plan.push_back(random_range(0, 15));
      gen_error_plan.push_back(16);
      gen_error_plan.push_back(CORRECTABLE);
      gen_error_plan.push_back(0);
      gen_burst_requests = gen_burst_requests + 1;
      wait_codewords(24);
    end
    wait_codewords(40);
    finish_traffic("decode");
    if (drops_seen != 0) fail("decode: records dropped with ample credits");
  endtask

  task automatic run_idle_trunc();
    gen_error_max = 8;
    bring_up(16, TRACE_LENGTH_MAX, 1, "idle_trunc", 0);
    drops_allowed = 1;
    credits_short(TRACE_LENGTH_MAX + 1, 260);
    for (int round = 0; round < 2; round++) begin
      gen_idle_plan_length = '{1, 3, 40, 3, 1, 2};
      gen_idle_plan_countdown = '{-1, 1, -1, 2, 1, -1};
      while (gen_idle_plan_length.size() > 0) wait_codewords(1);
      wait_codewords(24);
      if (round == 0) begin
        set_trace_length(1);
        credits_short(3, 260);
      end
    end
    finish_traffic("idle_trunc");
    if (drops_seen == 0) fail("idle_trunc: no record was dropped with short credits");
  endtask

  task automatic run_capacity();
    real cw_cycles;
    lane_period_ps = 1079.0;
    eb_extra_cycles = longint'(EB_DEPTH * lane_period_ps / core_period_ps) + 2;
    gen_error_max = CORRECTABLE;
    gen_burst_requests = 3;
    bring_up(16, 1, 0, "capacity");
    window_start_sequence = 8;
    window_codewords = 48;
    while (!window_done) wait_codewords(1);
    cw_cycles = real'(window_last_cycle - window_first_cycle) / real'(window_last_sequence - window_first_sequence);
    $display("FIGURE cw_cycles %0.2f", cw_cycles);
    finish_traffic("capacity");
    if (drops_seen != 0) fail("capacity: records dropped with ample credits");

    // overrun the buffer so that it fills and slips
    begin
      bit [31:0] value;
      scoreboard_on = 0;
      lane_period_ps = 900.0;
      cut_epoch(core_cycle, 0);
      wait_codewords(8);
      lane_period_ps = LINE_PERIOD_PS;
      reg_read(REG_EB_SLIPS, value);
      if (value == 0) fail("capacity: no elastic buffer slip with the lane at 900 ps");
      reg_read(REG_STATUS, value);
      if (value[13:8] != EB_DEPTH) fail($sformatf("capacity: high-water mark %0d after slips", value[13:8]));
    end
  endtask

  // Counts every marker with more than three wrong symbols that the lane checked while locked.
  function automatic void note_marker_misses();
    foreach (stream[i]) begin
      if (stream[i].marker && stream[i].marker_wrong > MARKER_MISS_TOLERANCE && stream[i].driven_first
          && !stream[i].miss_noted && stream[i].state != DECODE_NONE) begin
        stream[i].miss_noted = 1;
        add_count(REG_MARKER_MISSES, 1, 1, stream[i].cycle_first, stream[i].cycle_first + 80);
      end
    end
  endfunction

  task automatic run_lock_search();
    longint unsigned start;
    longint unsigned bound;
    int third;
    quick_lock = 0;
    bring_up(16, 1, 0, "lock_search first lock");
    wait_codewords(8);
    // Locks at spacing 16 on a random offset come from the first lock and the block sweep below.
    for (int episode = 1; episode < 4; episode++) begin
      int spacing = episode < 2 ? 16 : 17;
      quick_lock = episode == 1;
      lane_restart(spacing, $sformatf("lock_search episode %0d", episode));
      wait_codewords(3 * spacing + 4);
      if (locked_seen == 0 || unlock_cycle > lock_cycle) fail($sformatf("lock_search episode %0d: lock lost", episode));
      if (episode != 1) continue;

      // three wrong marker symbols keep lock and count no miss
      clear_counters();
      gen_marker_wrong_plan = '{3, 3, 3, 3, 2};
      wait_codewords(5 * spacing + 2);
      if (!locked_seen || unlock_cycle > lock_cycle) fail("lock_search: lock lost with three wrong marker symbols");
      note_marker_misses();
      check_counter(REG_MARKER_MISSES, "three wrong symbols");
      check_counter(REG_LOCK_LOSSES, "three wrong symbols");

      // two misses in a row never lose lock
      gen_marker_wrong_plan = '{4, 5, 0, 12, 4, 0};
      wait_codewords(6 * spacing + 2);
      if (!locked_seen || unlock_cycle > lock_cycle) fail("lock_search: lock lost after two misses in a row");
      note_marker_misses();
      check_counter(REG_MARKER_MISSES, "two misses in a row");

      // three misses in a row lose lock
      gen_marker_wrong_plan = '{4, 6, 4};
      third = -1;
      while (third < 0) begin
        wait_codewords(1);
        foreach (stream[i]) if (stream[i].marker && stream[i].marker_wrong == 6) third = i + spacing;
      end
      while (third >= stream.size() || !stream[third].driven_first) @(negedge core_clk);
      if (!locked_seen) fail("lock_search: lock lost before the third miss");
      note_marker_misses();
      add_count(REG_LOCK_LOSSES, 1, 1, stream[third].cycle_first, stream[third].cycle_first + 80);
      bound = stream[third].cycle_first + 80;
      while (locked_seen && core_cycle < bound) @(negedge core_clk);
      if (locked_seen) fail("lock_search: lock kept 80 cycles after the third miss in a row");
      start = core_cycle;
      search_start_word = stream[third].first_word + RESTART_WORDS;
      search_margin = 8;
      wait_lock(start, "lock_search relock after three misses");
      check_counter(REG_MARKER_MISSES, "three misses in a row");
      check_counter(REG_LOCK_LOSSES, "three misses in a row");
      wait_codewords(2 * spacing);
    end

    // Every block of the lower half word, each found in the search period that tests it. The
    // upper half is left to the random offsets above.
    for (int block = 1; block < 64 / SEARCH_HALF; block++) begin
      low_half_block = block;
      lane_restart(16, $sformatf("lock_search block %0d", block));
    end
    low_half_block = -1;
    wait_codewords(4);
    finish_traffic("lock_search", 0);
  endtask

  // Three markers in a row with 6 of 12 symbols wrong lose lock at the third, which cuts that marker
  // codeword. The lane then locks again at a later clean marker.
  task automatic run_relock();
    int from;
    int first = -1;
    int third;
    int lock_marker;
    longint unsigned bound;
    relock_exact = 1;
    bring_up(16, TRACE_LENGTH_MAX, 0, "relock first lock");
    wait_codewords(8);

    // three misses in a row
    from = stream.size();
    gen_marker_wrong_plan = '{6, 6, 6};
    while (first < 0) begin
      wait_codewords(1);
      for (int i = from; i < stream.size() && first < 0; i++) if (stream[i].marker) first = i;
    end
    third = first + 2 * gen_spacing;
    while (third >= stream.size()) wait_codewords(1);
    while (!stream[third].driven_first) @(negedge core_clk);
    if (!locked_seen || unlock_cycle > lock_cycle) fail("relock: lock lost before the third miss");
    note_marker_misses();
    add_count(REG_LOCK_LOSSES, 1, 1, stream[third].cycle_first, stream[third].cycle_first + 80);
    bound = stream[third].cycle_first + 80;
    while (locked_seen && core_cycle < bound) @(negedge core_clk);
    if (locked_seen) begin
      fail("relock: lock kept 80 cycles after the third miss in a row");
      return;
    end

    // Every codeword before the third marker was written whole and none after it, so the marker is
    // the only codeword cut.
    for (int i = epoch_lock_index; i < third; i++) stream[i].state = DECODE_CERTAIN;
    for (int i = third; i < stream.size(); i++) stream[i].state = DECODE_NONE;
    relock_cut = third;

    // Later markers carry 9 errors outside their marker symbols, a count that no other codeword of
    // the run has, so histogram_9 counts the locking marker alone until the next marker.
    gen_marker_extra = 9;

    // relock at a later clean marker
    search_start_word = stream[third].first_word + RESTART_WORDS;
    search_margin = 8;
    wait_lock(core_cycle, "relock after three misses");
    if (!locked_seen) return;
    lock_marker = last_marker_driven;
    if (lock_marker <= third || stream[lock_marker].marker_wrong != 0)
      fail($sformatf("relock: locked at codeword %0d, cut marker %0d", lock_marker, third));
    add_count(REG_INCOMPLETE, 1, 1, stream[third].cycle_first, decode_deadline(stream[lock_marker]));

    // the cut marker alone is incomplete, and the locking marker and the flit after it are whole
    wait_decoded(lock_marker + 2);
    check_counter(REG_HISTOGRAM + 9, "relock, histogram_9 with the locking marker alone");
    check_counter(REG_EB_SLIPS, "relock, eb_slips");
    check_counter(REG_INCOMPLETE, "relock, incomplete");
    check_counter(REG_CODEWORDS, "relock, codewords");
    check_counter(REG_MARKER_MISSES, "relock, marker_misses");
    check_counter(REG_LOCK_LOSSES, "relock, lock_losses");
    if (!relock_first_seen) fail($sformatf("relock: no record of codeword %0d, the first flit after the relock",
                                           lock_marker + 1));

    wait_codewords(2 * gen_spacing);
    finish_traffic("relock");
    if (drops_seen != 0) fail("relock: records dropped with ample credits");
  endtask

  // DESKEW
  longint free_lag = 0;

  task automatic next_marker_event(output marker_event_t item);
    int seen = marker_events.size();
    longint unsigned limit = core_cycle + 2 * marker_period_cycles(gen_spacing);
    while (marker_events.size() == seen && core_cycle < limit) @(negedge core_clk);
    if (marker_events.size() == seen) begin
      fail("deskew: no deskew_marker event within two marker periods");
      item.rise = 0;
      item.width = 0;
      item.armed = 0;
    end else begin
      item = marker_events[marker_events.size() - 1];
    end
  endtask

  // Checks the later markers' pulses against the free-running lag plus the hold the lane keeps.
  task automatic check_pulses(input int count, input longint extra, input string what);
    marker_event_t item;
    for (int k = 0; k < count; k++) begin
      longint lag;
      next_marker_event(item);
      lag = marker_lag(item.rise);
      if (item.width != 1) fail($sformatf("%s: deskew_marker high for %0d cycles at a later marker", what, item.width));
      if (lag < free_lag + extra - 5 || lag > free_lag + extra + 5)
        fail($sformatf("%s: marker read %0d cycles after it was sent, expected %0d", what, lag, free_lag + extra));
    end
  endtask

  // Waits for the hold at the next marker and releases it as the top would, after an extra delay.
  task automatic hold_and_release(input int delay, input string what);
    longint unsigned rise;
    longint unsigned limit = core_cycle + 2 * marker_period_cycles(gen_spacing);
    longint lag;
    marker_event_t item;
    while (deskew_marker !== 1'b1 && core_cycle < limit) @(negedge core_clk);
    if (deskew_marker !== 1'b1) begin
      fail({what, ": no hold"});
      return;
    end
    rise = core_cycle;
    lag = marker_lag(rise);
    if (lag < free_lag - 5 || lag > free_lag + 5) fail($sformatf("%s: hold began %0d cycles after the marker", what, lag));
    wait_cycles(2 + delay);
    deskew_release = 1;
    @(negedge core_clk);
    deskew_release = 0;
    next_marker_event(item);
    if (item.width < 4 + delay || item.width > 7 + delay)
      fail($sformatf("%s: deskew_marker high for %0d cycles, released after %0d", what, item.width, 2 + delay));
  endtask

  task automatic release_pulse();
    @(negedge core_clk);
    deskew_release = 1;
    @(negedge core_clk);
    deskew_release = 0;
  endtask

  // A hold with no release ends when the write side holds 28 words behind the marker.
  task automatic hold_to_timeout(output bit status_seen);
    longint unsigned predicted;
    longint unsigned rise;
    longint unsigned fall;
    real words;
    bit [31:0] value;
    marker_event_t item;
    int seen;
    status_seen = 0;
    next_marker_event(item);
    seen = marker_events.size();
    predicted = item.rise + marker_period_cycles(gen_spacing);
    deskew_arm = 1;
    while (longint'(core_cycle) + 20 < longint'(predicted) + longint'(hold_read_offset)) @(negedge core_clk);
    reg_read(REG_STATUS, value);
    while (marker_events.size() == seen && core_cycle < predicted + 400) @(negedge core_clk);
    if (marker_events.size() == seen) begin
      fail("deskew: no hold after arming");
      return;
    end
    item = marker_events[seen];
    rise = item.rise;
    fall = item.rise + item.width;
    // The hold starts with the marker word and one or two behind it, and ends once the write side holds 28.
    words = real'(fall - rise) * core_period_ps / lane_period_ps;
    if (words < 25.0 || words > 29.0)
      fail($sformatf("deskew: hold ended after %0.1f words, expected a timeout at 28 words", words));
    add_count(REG_DESKEW_TIMEOUTS, 1, 1, rise, fall + 10);
    // The read samples the register between its last request flit and its answer.
    if (value[1]) begin
      if (ring_answer_cycle < rise || ring_last_flit_cycle > fall)
        fail($sformatf("deskew: lane_status 0x%08x shows a hold outside one", value));
      if (value[2]) fail($sformatf("deskew: lane_status 0x%08x shows a threshold during a hold", value));
      status_seen = 1;
    end else if (ring_last_flit_cycle >= rise && ring_answer_cycle <= fall) begin
      fail($sformatf("deskew: lane_status 0x%08x read inside a hold", value));
    end
  endtask

  int hold_read_offset = 0;

  // After near_full the write side goes on writing a word at every lane edge until it sees the first
  // read, and the word of the edge that sees it still counts. The read comes more than two core cycles
  // after near_full (its synchronizer, then the timeout edge, which can already read) and is seen a lane
  // cycle later at the soonest (the read pointer's second synchronizer edge).
  function automatic int timeout_peak_min();
    real loop_ps = 2.0 * core_period_ps + lane_period_ps;
    return EB_TIMEOUT_OCCUPANCY + int'($floor(loop_ps / lane_period_ps)) + 1;
  endfunction

  task automatic run_deskew();
    marker_event_t item;
    longint sum = 0;
    bit [31:0] value;
    bit status_seen = 0;
    eb_extra_cycles = longint'(EB_DEPTH * lane_period_ps / core_period_ps) + 2;
    gen_error_max = 4;
    bring_up(16, 1, 0, "deskew");

    // free running
    for (int k = 0; k < 4; k++) begin
      next_marker_event(item);
      if (item.width != 1) fail("deskew: free-running marker held");
      if (k > 0) sum = sum + marker_lag(item.rise);
    end
    free_lag = (sum + 1) / 3;
    if (free_lag < 1 || free_lag > FRONT_END_CYCLES) fail($sformatf("deskew: marker read %0d cycles after it was sent", free_lag));

    // release outside a hold
    wait_cycles(random_range(20, 400));
    release_pulse();
    check_pulses(1, 0, "release while free running");
    reg_expect(REG_STATUS, 32'h6, 0, "release while free running");

    // arm and release at once
    next_marker_event(item);
    deskew_arm = 1;
    wait_cycles(random_range(20, 400));
    release_pulse();
    hold_and_release(0, "release at once");
    reg_expect(REG_STATUS, 32'h6, 32'h4, "after release");
    check_pulses(4, 0, "after release at once");

    // threshold cleared when disarmed
    deskew_arm = 0;
    wait_cycles(8);
    reg_expect(REG_STATUS, 32'h6, 0, "disarmed");

    // late release keeps the skew in the buffer
    next_marker_event(item);
    deskew_arm = 1;
    hold_and_release(24, "late release");
    check_pulses(3, 24, "after late release");
    reg_read(REG_STATUS, value);
    if (value[13:8] >= EB_TIMEOUT_OCCUPANCY) fail($sformatf("deskew: high-water mark %0d after a late release", value[13:8]));
    deskew_arm = 0;
    next_marker_event(item);
    check_pulses(2, 0, "disarmed after late release");

    // timeouts, with a status read aimed into the hold
    for (int attempt = 0; attempt < 4 && !status_seen; attempt++) begin
      reg_write(REG_STATUS, 32'(random64()));
      hold_read_offset = 12 * attempt - 24;
      hold_to_timeout(status_seen);

      // The peak comes up to five lane cycles after near_full and reaches lane_status with the next round
      // of the status handshake, so the read waits.
      wait_cycles(40);
      reg_read(REG_STATUS, value);
      if (value[13:8] < timeout_peak_min() || value[13:8] > EB_DEPTH)
        fail($sformatf("deskew: high-water mark %0d after a timeout, expected %0d to %0d", value[13:8],
                       timeout_peak_min(), EB_DEPTH));
      if (value[2:1] != 0) fail($sformatf("deskew: lane_status 0x%08x after a timeout", value));
      check_pulses(1, 0, "after a timeout");
      release_pulse();
      check_pulses(1, 0, "release after a timeout");
      reg_expect(REG_STATUS, 32'h6, 0, "release after a timeout");
      deskew_arm = 0;
      reg_write(REG_STATUS, 32'(random64()));
      reg_read(REG_STATUS, value);
      if (value[13:8] >= EB_TIMEOUT_OCCUPANCY) fail($sformatf("deskew: high-water mark %0d after it was cleared", value[13:8]));
    end
    if (!status_seen) fail("deskew: no status read fell inside a hold");

    // armed again after a timeout
    next_marker_event(item);
    deskew_arm = 1;
    hold_and_release(0, "rearmed after a timeout");
    reg_expect(REG_STATUS, 32'h6, 32'h4, "rearmed after a timeout");
    deskew_arm = 0;
    check_counter(REG_DESKEW_TIMEOUTS, "deskew");
    check_counter(REG_EB_SLIPS, "deskew");
    finish_traffic("deskew");
  endtask

  // RING
  task automatic expect_error(input bit write, input bit [7:0] address, input bit [31:0] data, input string what,
                              input int latency = RING_TIMEOUT, input bit zero_data = 0);
    bit [31:0] answer;
    bit error;
    bit answered;
    ring_access(write, address, data, answer, error, answered);
    if (!answered) fail($sformatf("%s: no response at 0x%02x", what, address));
    else if (!error) fail($sformatf("%s: no error at 0x%02x", what, address));
    else if (answer != 0 && (!write || zero_data)) fail($sformatf("%s: error response with data 0x%08x", what, answer));
    else if (ring_answer_ring_cycle > ring_last_flit_ring_cycle + latency)
      fail($sformatf("%s: error response %0d ring cycles after the request", what, ring_answer_ring_cycle - ring_last_flit_ring_cycle));
  endtask

  task automatic run_ring();
    bit [31:0] value;
    int unmapped [$] = '{'h24, 'h25, 'h3F, 'h40, 'h7F, 'h80, 'hC3, 'hFF};
    int spacing_values [9] = '{16, 4096, 17, 15, 0, 4097, 8191, 1000, 1};
    int length_values [6] = '{1, 20, 0, 21, 31, 7};

    // reset values
    reg_expect(REG_LANE_ID, '1, 32'h4C43_0000 + lane_index, "lane_id");
    reg_expect(REG_CONTROL, '1, 0, "lane_control reset");
    reg_expect(REG_SPACING, '1, SPACING_RESET, "marker_spacing reset");
    reg_expect(REG_TRACE_LENGTH, '1, TRACE_LENGTH_MAX, "trace_length reset");
    reg_expect(REG_STATUS, '1, 0, "lane_status reset");
    for (int address = REG_LOCK_LOSSES; address < REG_COUNT; address++) reg_expect(8'(address), '1, 0, "counter reset");

    // addresses that are not registers
    repeat (4) unmapped.push_back(random_range('h24, 'hFF));
    foreach (unmapped[i]) begin
      expect_error(0, 8'(unmapped[i]), 0, "read outside the map");
      expect_error(1, 8'(unmapped[i]), 32'(random64()), "write outside the map");
    end

    // read-write registers and writes out of range
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    reg_expect(REG_CONTROL, '1, 0, "lane_control");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, '1, 3, "lane_control");
    reg_write(REG_CONTROL, 2);
    reg_expect(REG_CONTROL, '1, 2, "lane_control");
    reg_write(REG_CONTROL, 0);
    value = SPACING_RESET;
    foreach (spacing_values[i]) begin
      int expected = spacing_values[i] >= SPACING_MIN && spacing_values[i] <= SPACING_MAX ? spacing_values[i] : int'(value);
      reg_write(REG_SPACING, spacing_values[i]);
      reg_expect(REG_SPACING, '1, expected, $sformatf("marker_spacing after writing %0d", spacing_values[i]));
      value = expected;
    end
    value = TRACE_LENGTH_MAX;
    foreach (length_values[i]) begin
      int expected = length_values[i] >= 1 && length_values[i] <= TRACE_LENGTH_MAX ? length_values[i] : int'(value);
      reg_write(REG_TRACE_LENGTH, length_values[i]);
      reg_expect(REG_TRACE_LENGTH, '1, expected, $sformatf("trace_length after writing %0d", length_values[i]));
      value = expected;
    end
    cfg_trace_length = value;
    reg_write(REG_LANE_ID, 32'(random64()));
    reg_expect(REG_LANE_ID, '1, 32'h4C43_0000 + lane_index, "lane_id after a write");

    // packets for other nodes pass unchanged, and so do responses that carry this node's number
    for (int k = 0; k < 14; k++) begin
      bit [15:0] header = 16'(random64());
      if (header[15:12] == {1'b0, lane_index}) header[15:12] = 4'd8 + 4'(k % 8);
      header[RING_HDR_RESPONSE] = k[0];
      if (k >= 12) begin
        header[15:12] = {1'b0, lane_index};
        header[RING_HDR_RESPONSE] = 1'b1;
      end
      ring_pass(header, 16'(random64()), 16'(random64()));
    end
    wait_ring_cycles(8);
    if (ring_passing.size() != 0) fail("ring: passing packets lost");

    // counters under traffic, and clear on write
    gen_error_max = CORRECTABLE;
    gen_marker_errors = 1;
    gen_error_plan = '{16, 17};
    bring_up(16, 2, 0, "ring");
    wait_codewords(40);
    finish_traffic("ring counters");
    clear_counters();
    check_all_counters("ring counters cleared");

    // credits held by the lane when nothing moves
    credit_mode = CREDIT_OFF;
    trace_credit = 0;
    wait_cycles(20);
    reg_read(REG_STATUS, value);
    if (value[0] != 1) fail("ring: lane_status not locked");
    if (value[31:16] != credits_given - words_received)
      fail($sformatf("ring: lane_status shows %0d credits, %0d held", value[31:16], credits_given - words_received));

    // accesses while the core domain is in reset
    @(negedge core_clk);
    core_rst_n = 0;
    cut_epoch(core_cycle, FRONT_END_CYCLES + DECODE_CYCLES + CODEWORD_CYCLES + 80);
    wait_cycles(8);
    expect_error(0, REG_LANE_ID, 0, "read in core reset", 16, 1);
    expect_error(1, REG_TRACE_LENGTH, 5, "write in core reset", 16, 1);
    expect_error(0, 8'h7F, 0, "unmapped read in core reset", 16, 1);
    @(negedge core_clk);
    core_rst_n = 1;
    core_reset_released();
    wait_cycles(20);
    reg_expect(REG_TRACE_LENGTH, '1, TRACE_LENGTH_MAX, "trace_length after a write in core reset");
    reg_expect(REG_SPACING, '1, SPACING_RESET, "marker_spacing after core reset");
  endtask

  // RESETS
  function automatic void core_reset_released();
    time_bias = -core_cycle;
    for (int address = 0; address < REG_COUNT; address++) counters_cleared(address, core_cycle, core_cycle);
    reset_configuration();
    sequence_restart = 1;
  endfunction

  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n = 0;
    cut_epoch(core_cycle, FRONT_END_CYCLES + DECODE_CYCLES + CODEWORD_CYCLES + 80);
    #(RESET_PS);
    @(negedge core_clk);
    core_rst_n = 1;
    core_reset_released();
  endtask

  task automatic random_start();
    rx_rst_n = 1;
    core_rst_n = 1;
    ring_rst_n = 1;
    clocks_ready = 1;
    repeat (random_range(20, 120)) begin
      @(negedge core_clk);
      ring_in_valid = random_below(2);
      ring_in_data = 16'(random64());
      trace_credit = random_below(2);
      deskew_arm = random_below(2);
      deskew_release = random_below(2);
    end
    ring_in_valid = 0;
    trace_credit = 0;
    deskew_arm = 0;
    deskew_release = 0;
    for (int k = 0; k < 3; k++) begin
      #(real'(random_below(9000)));
      case (random_below(3))
        0: rx_rst_n = 0;
        1: core_rst_n = 0;
        default: ring_rst_n = 0;
      endcase
    end
    rx_rst_n = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
  endtask

  // Restarts the lane after its configuration was lost.
  task automatic reconfigure(input string what);
    longint unsigned start;
    lane_reset_assert();
    set_spacing(16);
    set_trace_length(4);
    trace_length_moving = 0;
    set_control(1, 0);
    credits_ample();
    scoreboard_on = 1;
    realign_stream(16);
    #(RESET_PS);
    lane_reset_release();
    start = core_cycle;
    wait_lock(start, what);
    wait_codewords(4);
    clear_counters();
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit [31:0] answer;
    bit error;
    bit answered;
    longint unsigned start;
    gen_error_max = 8;
    bring_up(16, 4, 0, "resets first lock");
    wait_codewords(12);

    // lane reset alone, twice at different phases
    for (int round = 0; round < 2; round++) begin
      gen_error_max = 0;
      wait_codewords(3);
      lane_reset_assert();
      start = core_cycle;
      #(RESET_PS);
      if (locked_seen) fail("resets: lane_locked high at the end of the lane reset");
      lane_reset_release();
      start = core_cycle;
      ring_access(0, REG_STATUS, 0, answer, error, answered);
      if (!answered || error) fail("resets: no answer to a read right after the lane reset");
      else if (answer[0] && !locked_seen)
        fail($sformatf("resets: lane_status 0x%08x right after the lane reset, lane_locked low", answer));
      wait_lock(start, "relock after the lane reset");
      gen_error_max = 8;
      wait_codewords(10 + random_range(0, 20));
    end

    // lane reset as a hold times out
    // The reset empties the buffer within a few words of its peak, before the status handshake has
    // sampled it, so the high-water mark must come from the lane side's running maximum.
    eb_extra_cycles = longint'(EB_DEPTH * lane_period_ps / core_period_ps) + 2;
    for (int round = 0; round < 3; round++) begin
      marker_event_t item;
      longint unsigned limit;
      longint unsigned rise;
      gen_error_max = 0;
      reg_write(REG_STATUS, 32'(random64()));
      next_marker_event(item);
      deskew_arm = 1;
      limit = core_cycle + 2 * marker_period_cycles(gen_spacing);
      while (deskew_marker !== 1'b1 && core_cycle < limit) @(negedge core_clk);
      rise = core_cycle;
      while (deskew_marker === 1'b1 && core_cycle < limit) @(negedge core_clk);
      if (core_cycle >= limit) begin
        fail("resets: no hold timeout after arming");
        deskew_arm = 0;
        break;
      end
      add_count(REG_DESKEW_TIMEOUTS, 1, 1, rise, core_cycle + 10);

      // The held marker word may carry the end of the codeword before it, so the cut allows for the hold.
      @(negedge rx_lane_clk);
      rx_rst_n = 0;
      cut_epoch(core_cycle, FRONT_END_CYCLES + int'(eb_extra_cycles));
      sequence_restart = 1;
      next_epoch_strict = 1;
      deskew_arm = 0;
      #(RESET_PS);
      lane_reset_release();
      start = core_cycle;
      wait_lock(start, "relock after a lane reset at a hold timeout");
      reg_read(REG_STATUS, value);
      if (value[13:8] < EB_TIMEOUT_OCCUPANCY || value[13:8] > EB_DEPTH)
        fail($sformatf("resets: high-water mark %0d after a lane reset at a hold timeout", value[13:8]));
      gen_error_max = 8;
      wait_codewords(4);
    end
    eb_extra_cycles = 0;
    finish_traffic("after lane resets", 0);

    // core reset alone, with records on the trace port
    scoreboard_on = 0;
    cut_epoch(core_cycle, 0);
    set_control(1, 0);
    credits_ample();
    gen_error_max = 0;
    wait_codewords(6);
    @(negedge core_clk);
    core_rst_n = 0;
    cut_epoch(core_cycle, FRONT_END_CYCLES + DECODE_CYCLES + CODEWORD_CYCLES + 80);
    credit_mode = CREDIT_MANUAL;
    for (int k = 0; k < 6; k++) begin
      trace_credit = k % 2 == 0;
      @(negedge core_clk);
    end
    trace_credit = 0;
    expect_error(0, REG_CONTROL, 0, "read in core reset", 16, 1);
    #(RESET_PS);
    @(negedge core_clk);
    core_rst_n = 1;
    trace_credit = 1;
    core_reset_released();
    start = core_cycle;
    fork
      begin
        @(negedge core_clk);
        trace_credit = 0;
        while (!locked_seen && core_cycle < start + 40) @(negedge core_clk);
        if (!locked_seen) fail("resets: lane_locked not back 40 cycles after the core reset");
      end
      begin
        ring_access(1, REG_TRACE_LENGTH, 7, answer, error, answered);
      end
    join
    if (!answered) fail("resets: no response to a write right after the core reset");
    reg_expect(REG_TRACE_LENGTH, '1, error ? TRACE_LENGTH_MAX : 7, "trace_length written right after the core reset");
    reg_expect(REG_CONTROL, '1, 0, "lane_control after the core reset");
    reg_expect(REG_SPACING, '1, SPACING_RESET, "marker_spacing after the core reset");
    for (int address = REG_LOCK_LOSSES; address < REG_COUNT; address++) begin
      if (address == REG_CODEWORDS || address == REG_HISTOGRAM || address == REG_INCOMPLETE) continue;
      reg_expect(8'(address), '1, 0, "counter after the core reset");
    end
    @(negedge core_clk);
    repeat (5) begin
      trace_credit = 1;
      @(negedge core_clk);
      trace_credit = 0;
      @(negedge core_clk);
    end
    wait_cycles(10);
    reg_read(REG_STATUS, value);
    if (value[31:16] != 5 && value[31:16] != 6)
      fail($sformatf("resets: %0d credits after the core reset, 5 or 6 given", value[31:16]));
    credits_given = value[31:16];
    words_received = 0;
    reconfigure("relock after the core reset");
    gen_error_max = 8;
    wait_codewords(12);

    // ring reset alone under traffic, during a write
    begin
      bit idle_bit = 1;
      fork
        ring_access(1, REG_CONTROL, 32'h3, answer, error, answered, 60);
        begin
          wait_ring_cycles(random_range(1, 8));
          @(negedge ring_clk);
          ring_rst_n = 0;
          start = ring_cycle;
          #(RESET_PS);
          @(negedge ring_clk);
          ring_rst_n = 1;
        end
      join
      if (answered && ring_answer_ring_cycle >= start) fail("resets: response sent after the ring reset");
      reg_read(REG_CONTROL, value);
      if (value != 1 && value != 3) fail($sformatf("resets: lane_control 0x%08x after a write cut by the ring reset", value));
      reg_expect(REG_SPACING, '1, 16, "marker_spacing kept over the ring reset");
      reg_expect(REG_TRACE_LENGTH, '1, 4, "trace_length kept over the ring reset");
    end

    // access in the first ring cycle after the ring reset
    @(negedge ring_clk);
    ring_rst_n = 0;
    #(RESET_PS);
    @(negedge ring_clk);
    ring_rst_n = 1;
    $display("lcf_lane_tb: write in the first ring cycle after a ring reset");
    ring_access(1, REG_CONTROL, 32'h1, answer, error, answered, 60, 1);
    reg_read(REG_CONTROL, value);
    if (answered && (error || value != 1)) fail("resets: write right after the ring reset answered but not done");
    if (!answered && value != 1 && value != 3) fail($sformatf("resets: lane_control 0x%08x after an ignored write", value));
    reg_write(REG_CONTROL, 1);

    // ring reset in each cycle of an access
    for (int offset = 0; offset < 16; offset++) begin
      bit [31:0] written = {30'b0, offset[0], 1'b1};
      $display("lcf_lane_tb: ring reset at ring cycle %0d of a write", offset);
      reg_read(REG_CONTROL, value);
      fork
        ring_access(1, REG_CONTROL, written, answer, error, answered, 60);
        begin
          wait_ring_cycles(offset);
          ring_rst_n = 0;
          start = ring_cycle;
          #(RESET_PS);
          @(negedge ring_clk);
          ring_rst_n = 1;
        end
      join
      if (answered && ring_answer_ring_cycle >= start)
        fail($sformatf("resets: response sent after a ring reset at ring cycle %0d of the access", offset));
      wait_ring_cycles(2);
      reg_read(REG_CONTROL, answer);
      if (answer != value && answer != written)
        fail($sformatf("resets: lane_control 0x%08x after a write of 0x%08x cut at ring cycle %0d", answer, written, offset));
    end
    reg_write(REG_CONTROL, 1);
    cfg_idle_suppress = 0;
    finish_traffic("after ring resets", 0);

    // core reset in each cycle of an access
    scoreboard_on = 0;
    for (int offset = 0; offset < 16; offset++) begin
      $display("lcf_lane_tb: core reset at ring cycle %0d of a read", offset);
      fork
        ring_access(0, REG_LANE_ID, 0, answer, error, answered, 60);
        begin
          wait_ring_cycles(offset);
          @(negedge core_clk);
          core_rst_n = 0;
          cut_epoch(core_cycle, FRONT_END_CYCLES + DECODE_CYCLES + CODEWORD_CYCLES + 80);
          #(RESET_PS);
          @(negedge core_clk);
          core_rst_n = 1;
          core_reset_released();
        end
      join
      if (!answered) fail($sformatf("resets: no response to an access cut by the core reset at ring cycle %0d", offset));
      else if (error && answer != 0) fail("resets: error response with data");
      else if (!error && answer != 32'h4C43_0000 + lane_index) fail($sformatf("resets: lane_id read 0x%08x", answer));
      wait_ring_cycles(4);
    end

    // all three together
    @(negedge core_clk);
    rx_rst_n = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    cut_epoch(core_cycle, FRONT_END_CYCLES + DECODE_CYCLES + CODEWORD_CYCLES + 80);
    sequence_restart = 1;
    next_epoch_strict = 1;
    #(RESET_PS);
    @(negedge core_clk);
    rx_rst_n = 1;
    core_rst_n = 1;
    ring_rst_n = 1;
    core_reset_released();
    wait_ring_cycles(4);
    reconfigure("relock after all resets");
    gen_error_max = 8;
    gen_error_plan = '{16, 17};
    wait_codewords(30);
    finish_traffic("after all resets", 0);
  endtask

  // RESETS IN EACH CYCLE OF A CROSSING
  // The bench cannot see the synchronizers, so each sweep starts at an event that it drives and steps the
  // reset's assertion one core cycle at a time over the whole transfer that follows it.

  // The lane reset is asserted at a core clock edge, in any phase of the lane clock.
  task automatic lane_reset_now(input int margin);
    rx_rst_n = 0;
    cut_epoch(core_cycle, margin);
    sequence_restart = 1;
    next_epoch_strict = 1;
  endtask

  task automatic core_reset_now();
    core_rst_n = 0;
    deskew_arm = 0;
    cut_epoch(core_cycle, FRONT_END_CYCLES + DECODE_CYCLES + CODEWORD_CYCLES + 80);
    #(RESET_PS);
    @(negedge core_clk);
    core_rst_n = 1;
    core_reset_released();
  endtask

  // Each read returns its own register's value from before or after the reset, or an error.
  task automatic read_cut_by_core_reset(input int offset);
    bit [7:0] address = offset % 2 == 0 ? REG_LANE_ID : REG_SPACING;
    bit [31:0] value_before = offset % 2 == 0 ? 32'h4C43_0000 + lane_index : cfg_spacing;
    bit [31:0] answer;
    bit [31:0] value;
    bit error;
    bit answered;
    longint unsigned last_flit = ring_last_flit_cycle;
    fork
      ring_access(0, address, 0, answer, error, answered, 60);
      begin
        wait (ring_last_flit_cycle != last_flit);
        wait_cycles(offset);
        core_reset_now();
      end
    join
    if (!answered) fail($sformatf("reset cycles: no response to a read cut by the core reset at core cycle %0d", offset));
    else if (!error && answer != value_before && answer != (offset % 2 == 0 ? value_before : SPACING_RESET))
      fail($sformatf("reset cycles: read of 0x%02x cut at core cycle %0d returned 0x%08x", address, offset, answer));
    if (lane_locked !== 1'b1) begin
      wait_cycles(40);
      if (lane_locked !== 1'b1) fail($sformatf("reset cycles: lane_locked low 40 cycles after a core reset at core cycle %0d", offset));
    end
    reg_expect(REG_SPACING, '1, SPACING_RESET, "marker_spacing after the core reset");
    reg_read(REG_STATUS, value);
    if (value[13:8] > EB_DEPTH) fail($sformatf("reset cycles: high-water mark %0d after a core reset", value[13:8]));
    cfg_spacing = SPACING_RESET;
  endtask

  // Holds at the next marker and releases the hold. The read pointer then moves for the first time since
  // the hold began, and the reset is asserted in one cycle of its way to the write side.
  task automatic reset_after_release(input bit core, input int offset);
    longint unsigned limit = core_cycle + 3 * marker_period_cycles(gen_spacing);
    deskew_arm = 1;
    while (deskew_marker !== 1'b1 && core_cycle < limit) @(negedge core_clk);
    if (deskew_marker !== 1'b1) begin
      fail($sformatf("reset cycles: no hold before a reset at core cycle %0d of the release", offset));
      deskew_arm = 0;
      return;
    end
    wait_cycles(random_range(2, 6));
    deskew_release = 1;
    @(negedge core_clk);
    deskew_release = 0;
    wait_cycles(offset);
    if (core) begin
      core_reset_now();
      reconfigure($sformatf("relock after a core reset at core cycle %0d of the release", offset));
    end else begin
      lane_reset_now(FRONT_END_CYCLES + int'(eb_extra_cycles));
      deskew_arm = 0;
      realign_stream(gen_spacing);
      #(RESET_PS);
      lane_reset_release();
      wait_lock(core_cycle, $sformatf("relock after a lane reset at core cycle %0d of the release", offset));
    end
    deskew_arm = 0;
    wait_codewords(2);
  endtask

  // A new spacing crosses to the lane domain while the lane reset cuts in. The lane must search and check
  // its markers at the new spacing, sent again after the reset.
  task automatic reset_in_spacing_update(input int offset);
    int spacing = gen_spacing == 16 ? 17 : 16;
    longint unsigned last_flit = ring_last_flit_cycle;
    longint unsigned start;
    fork
      set_spacing(spacing);
      begin
        wait (ring_last_flit_cycle != last_flit);
        wait_cycles(offset);
        lane_reset_now(FRONT_END_CYCLES);
      end
    join
    realign_stream(spacing);
    #(RESET_PS);
    lane_reset_release();
    start = core_cycle;
    wait_lock(start, $sformatf("relock after a lane reset at core cycle %0d of a spacing update", offset));
    wait_codewords(3 * spacing + 4);
    if (!locked_seen || unlock_cycle > start)
      fail($sformatf("reset cycles: lock lost after a lane reset at core cycle %0d of a spacing update", offset));
  endtask

  // A new spacing reaches the core side in each cycle around the resend that follows the lane reset's
  // release, and must not be lost to it. The release is stepped one core cycle at a time after the
  // write's last flit. The search restarts at the resend and again at the new spacing, up to about ten
  // words after the release.
  task automatic spacing_after_release(input int offset);
    int spacing = gen_spacing == 16 ? 17 : 16;
    longint unsigned last_flit = ring_last_flit_cycle;
    longint unsigned start;
    string what = $sformatf("lane reset released %0d core cycles after a spacing write's last flit", offset);
    @(negedge core_clk);
    lane_reset_now(FRONT_END_CYCLES);
    realign_stream(spacing);
    #(RESET_PS);
    fork
      set_spacing(spacing);
      begin
        wait (ring_last_flit_cycle != last_flit);
        wait_cycles(offset);
        lane_reset_release();
        start = core_cycle;
        search_start_word += 5;
        search_margin = 12;
      end
    join
    wait_lock(start, {"relock, ", what});
    wait_codewords(3 * spacing + 4);
    if (!locked_seen || unlock_cycle > lock_cycle) fail({"reset cycles: lock lost, ", what});
  endtask

  // The ring reset ends in each ring cycle around a packet for another node, whose data flits look like
  // headers for other nodes too. The packet comes out whole and on time or not at all, so a fragment
  // passed on would show. The node's synchronizer releases it two ring cycles after ring_rst_n, so the
  // steps start three cycles before the first flit.
  task automatic ring_release_in_packet(input int offset);
    ring_packet_t packet;
    wait (!ring_busy);
    ring_busy = 1;
    packet.flit[0] = {1'b1, 3'(random64()), 1'b1, 1'b0, 2'b00, 8'(random64())};
    packet.flit[1] = {1'b1, 3'(random64()), 1'b0, 1'b0, 2'b00, 8'(random64())};
    packet.flit[2] = {1'b1, 3'(random64()), 1'b1, 1'b0, 2'b00, 8'(random64())};
    @(negedge ring_clk);
    ring_rst_n = 0;
    #(RESET_PS);
    fork
      begin
        repeat (3) @(negedge ring_clk);
        packet.cycle = ring_cycle + 1;
        ring_passing.push_back(packet);
        ring_send(packet.flit[0], packet.flit[1], packet.flit[2], 1);
      end
      begin
        repeat (offset) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    wait_ring_cycles(12);
    if (ring_passing.size() > 0) void'(ring_passing.pop_front());
    ring_busy = 0;
  endtask

  task automatic run_reset_cycles();
    eb_extra_cycles = longint'(EB_DEPTH * lane_period_ps / core_period_ps) + 2;
    gen_error_max = 4;
    bring_up(16, 3, 0, "reset cycles first lock");
    wait_codewords(6);

    // ring handshake: request in, acknowledge out, about six ring cycles
    scoreboard_on = 0;
    for (int offset = 0; offset < 44; offset++) read_cut_by_core_reset(offset);
    reconfigure("relock after the core resets in an access");

    for (int offset = 0; offset < 9; offset++) ring_release_in_packet(offset);

    // pointer synchronizers: the first read after a hold
    for (int offset = 0; offset < 12; offset++) reset_after_release(0, offset);
    for (int offset = 0; offset < 12; offset++) reset_after_release(1, offset);
    set_trace_length(3);

    // configuration handshake
    for (int offset = 0; offset < 32; offset++) reset_in_spacing_update(offset);
    for (int offset = 0; offset < 16; offset++) spacing_after_release(offset);
    eb_extra_cycles = 0;
    finish_traffic("after resets in crossings", 0);
  endtask

  // CASES

  task automatic run_cases();
    string names [6] = '{"burst_r5", "decode_mix", "idle_runs", "odd_spacing", "truncation", "truncation_20"};
    bit [31:0] settings [5];
    string only = "";
    void'($value$plusargs("case=%s", only));
    cases_mode = 1;
    scoreboard_on = 0;
    credits_ample();
    foreach (names[n]) begin
      string prefix = {"tests/cases/lane_", names[n]};
      if (only != "" && only != names[n]) continue;
      foreach (settings[i]) settings[i] = 0;
      foreach (case_records[i]) case_records[i] = '0;
      $readmemh({prefix, ".cfg.mem"}, settings);
      $readmemh({prefix, ".words.mem"}, case_words);
      $readmemh({prefix, ".records.mem"}, case_records);
      case_word_count = settings[3];
      case_record_count = settings[4];
      case_record_next = 0;
      if (case_word_count == 0 || case_word_count > 4096 || case_record_count > 2048) begin
        fail($sformatf("case %s: settings unreadable", names[n]));
        continue;
      end
      if (!rx_rst_n) ;
      else lane_reset_assert();
      lane_from_file = 1;
      case_word_next = case_word_count + 2;
      set_spacing(settings[0]);
      set_trace_length(settings[1]);
      trace_length_moving = 0;
      set_control(1, settings[2][0]);
      #(RESET_PS);
      case_start = 1;
      while (case_start) @(negedge rx_lane_clk);
      while (case_word_next < case_word_count + 2) @(negedge rx_lane_clk);
      wait_cycles(700);
      set_control(0, 0);
      wait_cycles(400);
      if (case_record_next != case_record_count)
        fail($sformatf("case %s: %0d record words of %0d", names[n], case_record_next, case_record_count));
      else $display("lcf_lane_tb: case %s, %0d record words", names[n], case_record_count);
      lane_reset_assert();
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    longint unsigned limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1000);
    fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
    $finish;
  end

  // MAIN
  initial begin : main
    real period_ns;
    build_tables();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = period_ns * 1000.0;
    if ($value$plusargs("ppm=%f", lane_ppm)) ;
    void'($value$plusargs("offset=%d", forced_offset));
    lane_period_ps = LINE_PERIOD_PS / (1.0 + lane_ppm * 1.0e-6);
    random_state = random_state ^ (seed * 64'hD1B5_4A32_D192_ED03);
    repeat (4) void'(random64());
    lane_index = test_name == "cases" ? 3'd0 : 3'(random_below(8));
    $display("lcf_lane_tb: test %s seed %0d core %0.3f ps lane %0.3f ps lane_index %0d", test_name, seed, core_period_ps,
             lane_period_ps, lane_index);

    if (test_name == "resets" || test_name == "reset_cycles") random_start();
    power_up();
    case (test_name)
      "lock_search": run_lock_search();
      "relock": run_relock();
      "decode": run_decode();
      "idle_trunc": run_idle_trunc();
      "capacity": run_capacity();
      "deskew": run_deskew();
      "ring": run_ring();
      "resets": run_resets();
      "reset_cycles": run_reset_cycles();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("lcf_lane_tb: %0d records, %0d drops, %0d codewords sent, %0d core cycles", records_received, drops_seen,
             stream.size(), core_cycle);
    if (latency_max > 0)
      $display("lcf_lane_tb: first word sent to timestamp %0d to %0d cycles", latency_min, latency_max);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
