// Unit testbench of the flit stage, driven by a behavioural decoder output.
`timescale 1ns / 1ps
module lcf_flit_tb;
  import lcf_pkg::*;

  localparam logic [2:0] LANE = 3'd5;
  localparam int CODEWORD_BITS = 5440;
  localparam int RUN_MAX = 65535;

  // Header words of the directed records, written out from the specification's header table
  localparam logic [127:0] HEADER_FLIT = 128'h00008D0D_89ABCDEF_FEDCBA98_76543210;
  localparam logic [127:0] HEADER_UNCORRECTABLE = 128'h000020A5_13579BDF_FEDCBA98_76543210;
  localparam logic [127:0] HEADER_RUN = 128'h00034005_2468ACE0_FEDCBA98_76543210;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_first = 1'b0;
  logic         dec_last = 1'b0;
  logic [79:0]  dec_symbols = '0;
  logic [33:0]  dec_tag = '0;
  logic [4:0]   dec_corrected = '0;
  logic         dec_uncorrectable = 1'b0;
  logic [63:0]  timestamp = 64'h0123_4567_0000_0000;
  logic         capture_en = 1'b0;
  logic         idle_suppress = 1'b0;
  logic [4:0]   trace_length = 5'd20;
  logic         trace_credit = 1'b0;
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trace_last;
  logic         record_sent;
  logic         record_dropped;
  logic         idle_flit;
  logic [9:0]   credits;

  always #0.339 clk = ~clk;

  lcf_flit dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .dec_valid         (dec_valid),
    .dec_first         (dec_first),
    .dec_last          (dec_last),
    .dec_symbols       (dec_symbols),
    .dec_tag           (dec_tag),
    .dec_corrected     (dec_corrected),
    .dec_uncorrectable (dec_uncorrectable),
    .timestamp         (timestamp),
    .lane_index        (LANE),
    .capture_en        (capture_en),
    .idle_suppress     (idle_suppress),
    .trace_length      (trace_length),
    .trace_credit      (trace_credit),
    .trace_data        (trace_data),
    .trace_valid       (trace_valid),
    .trace_last        (trace_last),
    .record_sent       (record_sent),
    .record_dropped    (record_dropped),
    .idle_flit         (idle_flit),
    .credits           (credits)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // TIME BASE AND CREDITS
  bit   timestamp_hold = 1'b0;
  int   credit_percent = 100;

  always @(posedge clk) begin
    if (!timestamp_hold) timestamp <= timestamp + 64'd1;
    // The top never grants more than a bank pair holds
    trace_credit <= ($urandom_range(99) < credit_percent) && credits < 10'd500;
  end

  // CODEWORD UNDER WAY
  // Set by the driver before group 0 goes out and read by the model when the flit stage takes it.
  logic [CODEWORD_BITS-1:0] current_bits;
  bit          current_marker;
  bit          current_idle;
  bit          current_uncorrectable;
  bit          current_incomplete;
  logic [4:0]  current_corrected;
  logic [31:0] current_sequence;

  // REFERENCE MODEL
  logic [256:0] expected[$];            // {header, word}
  int   model_credits = 0;
  bit   run_open = 1'b0;
  bit   run_kept = 1'b0;
  int   run_length = 0;
  logic [63:0] run_timestamp;
  logic [31:0] run_sequence;
  int   model_sent = 0;
  int   model_dropped = 0;
  int   model_idle = 0;

  function automatic logic [127:0] pack_header(logic [63:0] stamp, logic [31:0] sequence_number,
                                               int words, logic [4:0] corrected, bit uncorrectable,
                                               bit idle_run, bit incomplete, int length);
    logic [127:0] header;
    header = '0;
    header[63:0] = stamp;
    header[95:64] = sequence_number;
    header[98:96] = LANE;
    header[103:99] = 5'(words);
    header[108:104] = corrected;
    header[109] = uncorrectable;
    header[110] = idle_run;
    header[111] = incomplete;
    header[127:112] = 16'(length);
    return header;
  endfunction

  function automatic void close_run();
    if (run_open && run_kept) begin
      expected.push_back({1'b1, 128'b0,
                          pack_header(run_timestamp, run_sequence, 0, 5'd0, 1'b0, 1'b1, 1'b0,
                                      run_length)});
      model_sent++;
    end
    run_open = 1'b0;
  endfunction

  function automatic void model_take(logic [63:0] stamp);
    bit fold;
    int need;
    if (current_marker) return;
    fold = capture_en && idle_suppress && current_idle;
    if (run_open && !fold) close_run();
    if (fold) begin
      model_idle++;
      if (!run_open) begin
        run_open = 1'b1;
        run_kept = model_credits >= 1;
        run_length = 0;
        run_timestamp = stamp;
        run_sequence = current_sequence;
        if (run_kept) model_credits -= 1;
        else model_dropped++;
      end
      run_length++;
      if (run_length == RUN_MAX) close_run();
    end else if (capture_en) begin
      need = int'(trace_length) + 1;
      if (model_credits >= need) begin
        model_credits -= need;
        for (int w = 0; w < int'(trace_length); w++) begin
          expected.push_back({1'b0, current_bits[256 * w +: 256]});
        end
        expected.push_back({1'b1, 128'b0,
                            pack_header(stamp, current_sequence, int'(trace_length),
                                        current_uncorrectable ? 5'd0 : current_corrected,
                                        current_uncorrectable, 1'b0, current_incomplete, 0)});
        model_sent++;
      end else begin
        model_dropped++;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (dec_valid && dec_first) model_take(timestamp);
      model_credits += int'(trace_credit);
    end
  end

  // CONTROL CHANGES
  // Applied away from a codeword's first group, where the model and the stage agree on order.
  task automatic set_control(input bit capture, input bit suppress);
    capture_en <= capture;
    idle_suppress <= suppress;
    if (run_open && !(capture && suppress)) close_run();
  endtask

  // DECODER DRIVER
  int gap_percent = 0;
  int change_percent = 0;

  task automatic send_codeword(input bit marker, input bit idle, input logic [31:0] sequence_number,
                               input int corrected, input bit uncorrectable, input bit incomplete);
    logic [CODEWORD_BITS-1:0] bits;
    for (int i = 0; i < CODEWORD_BITS / 32; i++) bits[32 * i +: 32] = $urandom;
    if (idle) bits[31:0] = IDLE_CODE;
    else if (bits[31:0] == IDLE_CODE) bits[0] = ~bits[0];
    current_bits = bits;
    current_marker = marker;
    current_idle = idle;
    current_uncorrectable = uncorrectable;
    current_incomplete = incomplete;
    current_corrected = uncorrectable ? 5'd0 : 5'(corrected);
    current_sequence = sequence_number;
    for (int g = 0; g < GROUPS_PER_CODEWORD; g++) begin
      while (g > 0 && $urandom_range(99) < gap_percent) begin
        dec_valid <= 1'b0;
        dec_symbols <= 80'({$urandom, $urandom, $urandom});
        @(negedge clk);
      end
      if (g > 4 && g < 60 && $urandom_range(999) < change_percent) begin
        set_control($urandom_range(9) != 0, $urandom_range(3) != 0);
      end
      dec_valid <= 1'b1;
      dec_first <= g == 0;
      dec_last <= g == GROUPS_PER_CODEWORD - 1;
      dec_symbols <= bits[80 * g +: 80];
      dec_tag <= {incomplete && g == GROUPS_PER_CODEWORD - 1, marker, sequence_number};
      dec_corrected <= g == GROUPS_PER_CODEWORD - 1 ? current_corrected : 5'($urandom);
      dec_uncorrectable <= g == GROUPS_PER_CODEWORD - 1 ? uncorrectable : 1'($urandom);
      @(negedge clk);
    end
    dec_valid <= 1'b0;
    dec_first <= 1'b0;
    dec_last <= 1'b0;
  endtask

  logic [31:0] sequence_next = 32'hFFFF_FF00;

  task automatic send_random(input int marker_percent, input int idle_percent);
    bit marker;
    bit idle;
    bit uncorrectable;
    marker = $urandom_range(99) < marker_percent;
    idle = $urandom_range(99) < idle_percent;
    uncorrectable = $urandom_range(9) == 0;
    send_codeword(marker, idle, sequence_next, $urandom_range(15), uncorrectable,
                  $urandom_range(19) == 0);
    sequence_next++;
  endtask

  // TRACE PORT MONITOR
  bit           high_next = 1'b0;
  logic [127:0] low_half;
  logic [127:0] headers_seen[$];
  int           dut_sent = 0;
  int           dut_dropped = 0;
  int           dut_idle = 0;
  int           words_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      high_next <= 1'b0;
      if (trace_valid) fail("trace_valid during reset");
    end else begin
      dut_sent += int'(record_sent);
      dut_dropped += int'(record_dropped);
      dut_idle += int'(idle_flit);
      if (high_next && !trace_valid) fail("second half of a word did not follow the first");
      if (trace_valid && !high_next) begin
        if (trace_last) fail("trace_last on a first half");
        low_half <= trace_data;
        high_next <= 1'b1;
      end else if (trace_valid) begin
        high_next <= 1'b0;
        words_seen++;
        if (expected.size() == 0) begin
          fail("trace word with none expected");
        end else begin
          logic [256:0] want;
          want = expected.pop_front();
          if ({trace_data, low_half} !== want[255:0]) begin
            fail($sformatf("trace word %0d: got %h want %h", words_seen,
                           {trace_data, low_half}, want[255:0]));
          end
          if (trace_last !== want[256]) begin
            fail($sformatf("trace word %0d: trace_last %b want %b", words_seen, trace_last,
                           want[256]));
          end
          if (trace_last) headers_seen.push_back(low_half);
        end
      end
    end
  end

  task automatic drain();
    repeat (200) @(negedge clk);
    if (expected.size() != 0) fail($sformatf("%0d trace words missing", expected.size()));
  endtask

  task automatic check_counts(input string phase);
    if (dut_sent != model_sent) fail($sformatf("%s: %0d records sent, model %0d", phase, dut_sent, model_sent));
    if (dut_dropped != model_dropped) fail($sformatf("%s: %0d dropped, model %0d", phase, dut_dropped, model_dropped));
    if (dut_idle != model_idle) fail($sformatf("%s: %0d idle flits, model %0d", phase, dut_idle, model_idle));
    if (int'(credits) != model_credits) begin
      fail($sformatf("%s: credits %0d, model %0d", phase, credits, model_credits));
    end
    $display("%s: %0d records, %0d dropped, %0d idle flits, %0d words", phase, dut_sent,
             dut_dropped, dut_idle, words_seen);
  endtask

  // PHASES
  initial begin
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // Header format, field by field against written-out words
    timestamp_hold = 1'b1;
    timestamp <= 64'hFEDC_BA98_7654_3210;
    credit_percent = 100;
    trace_length <= 5'd1;
    set_control(1'b1, 1'b0);
    repeat (40) @(negedge clk);
    send_codeword(1'b0, 1'b0, 32'h89AB_CDEF, 13, 1'b0, 1'b1);
    trace_length <= 5'd20;
    repeat (3) @(negedge clk);
    send_codeword(1'b0, 1'b0, 32'h1357_9BDF, 9, 1'b1, 1'b0);
    repeat (3) @(negedge clk);
    set_control(1'b1, 1'b1);
    repeat (3) @(negedge clk);
    send_codeword(1'b0, 1'b1, 32'h2468_ACE0, 4, 1'b0, 1'b0);
    send_codeword(1'b1, 1'b0, 32'h2468_ACE1, 0, 1'b0, 1'b0);
    send_codeword(1'b0, 1'b1, 32'h2468_ACE2, 7, 1'b1, 1'b1);
    send_codeword(1'b0, 1'b1, 32'h2468_ACE3, 0, 1'b0, 1'b0);
    send_codeword(1'b0, 1'b0, 32'h2468_ACE4, 2, 1'b0, 1'b0);
    drain();
    if (headers_seen.size() < 3) begin
      fail("directed headers missing");
    end else begin
      if (headers_seen[0] !== HEADER_FLIT) fail($sformatf("flit header %h", headers_seen[0]));
      if (headers_seen[1] !== HEADER_UNCORRECTABLE) fail($sformatf("uncorrectable header %h", headers_seen[1]));
      if (headers_seen[2] !== HEADER_RUN) fail($sformatf("run header %h", headers_seen[2]));
    end
    timestamp_hold = 1'b0;
    check_counts("header format");

    // Back to back at length 20, markers and idle runs
    trace_length <= 5'd20;
    set_control(1'b1, 1'b1);
    gap_percent = 0;
    repeat (300) send_random(10, 40);
    drain();
    check_counts("length 20 back to back");

    // Length 1 with gaps and idle suppression off
    set_control(1'b1, 1'b0);
    trace_length <= 5'd1;
    gap_percent = 20;
    repeat (300) send_random(10, 40);
    drain();
    check_counts("length 1 with gaps");

    // Short of credits, so that records drop whole
    credit_percent = 3;
    set_control(1'b1, 1'b1);
    trace_length <= 5'd20;
    gap_percent = 5;
    repeat (300) send_random(5, 30);
    credit_percent = 8;
    trace_length <= 5'd1;
    repeat (300) send_random(5, 30);
    drain();
    check_counts("short of credits");
    if (model_dropped == 0) fail("no record was dropped");

    // Random lengths and control changes during codewords
    credit_percent = 25;
    change_percent = 30;
    for (int i = 0; i < 400; i++) begin
      if (i % 7 == 0) begin
        trace_length <= 5'($urandom_range(1, TRACE_LENGTH_MAX));
        @(negedge clk);
        @(negedge clk);
      end
      send_random(8, 50);
    end
    change_percent = 0;
    drain();
    check_counts("random lengths and controls");

    // Reset in mid-record, then an idle run that starts without credits and is dropped whole
    credit_percent = 100;
    gap_percent = 0;
    send_random(0, 0);
    send_random(0, 0);
    rst_n <= 1'b0;
    credit_percent = 0;
    expected.delete();
    run_open = 1'b0;
    model_credits = 0;
    repeat (4) @(negedge clk);
    if (credits != '0) fail("credits not cleared by reset");
    rst_n <= 1'b1;
    dut_sent = 0;
    dut_dropped = 0;
    dut_idle = 0;
    model_sent = 0;
    model_dropped = 0;
    model_idle = 0;
    set_control(1'b1, 1'b1);
    trace_length <= 5'd3;
    send_codeword(1'b0, 1'b1, sequence_next, 0, 1'b0, 1'b0);
    sequence_next++;
    credit_percent = 100;
    repeat (4) begin
      send_codeword(1'b0, 1'b1, sequence_next, 0, 1'b0, 1'b0);
      sequence_next++;
    end
    send_random(0, 0);
    send_codeword(1'b0, 1'b1, sequence_next, 0, 1'b0, 1'b0);
    sequence_next++;
    send_random(0, 0);
    drain();
    check_counts("reset and dropped idle run");
    if (dut_dropped != 1 || dut_sent != 3) fail("dropped idle run not counted as one record");
    repeat (100) send_random(10, 30);
    drain();
    check_counts("after reset");

    // A run closes at its 65,535th flit
    credit_percent = 50;
    set_control(1'b1, 1'b1);
    trace_length <= 5'd2;
    repeat (3) @(negedge clk);
    for (int i = 0, idle_count = 0; idle_count < RUN_MAX + 2; i++) begin
      send_codeword(i % 4096 == 5, 1'b1, sequence_next, 0, 1'b0, 1'b0);
      sequence_next++;
      if (i % 4096 != 5) idle_count++;
    end
    send_random(0, 0);
    drain();
    check_counts("longest run");
    if (headers_seen[$ - 1][127:112] != 16'd2 || headers_seen[$ - 2][127:112] != 16'hFFFF) begin
      fail("run length limit");
    end

    if (errors == 0) $display("PASS lcf_flit_tb");
    else $display("FAIL lcf_flit_tb: %0d errors", errors);
    $finish;
  end

endmodule
