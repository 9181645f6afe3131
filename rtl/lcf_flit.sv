// Flit stage: trace records from decoded codewords, with idle runs, truncation and credits.
module lcf_flit
  import lcf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // DECODER STREAM
  input  logic         dec_valid,
  input  logic         dec_first,
  input  logic         dec_last,
  input  logic [79:0]  dec_symbols,
  input  logic [33:0]  dec_tag,
  input  logic [4:0]   dec_corrected,
  input  logic         dec_uncorrectable,

  // CONFIGURATION
  input  logic [63:0]  timestamp,
  input  logic [2:0]   lane_index,
  input  logic         capture_en,
  input  logic         idle_suppress,
  input  logic [4:0]   trace_length,

  // TRACE PORT
  input  logic         trace_credit,
  output logic [127:0] trace_data,
  output logic         trace_valid,
  output logic         trace_last,

  // EVENTS
  output logic         record_sent,
  output logic         record_dropped,
  output logic         idle_flit,
  output logic [9:0]   credits
);

  localparam int TAG_MARKER = 32;
  localparam int TAG_INCOMPLETE = 33;
  localparam logic [15:0] RUN_LENGTH_MAX = 16'hFFFF;

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [79:0] in_symbols;
  logic        in_marker;
  logic        in_idle;
  logic        in_incomplete;
  logic [4:0]  in_corrected;
  logic        in_uncorrectable;
  logic [31:0] in_sequence;
  logic [63:0] in_timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= dec_valid;
      in_first <= dec_valid && dec_first;
      in_last <= dec_valid && dec_last;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      in_symbols <= dec_symbols;
      in_incomplete <= dec_tag[TAG_INCOMPLETE];
      in_corrected <= dec_corrected;
      in_uncorrectable <= dec_uncorrectable;
    end
    if (dec_valid && dec_first) begin
      in_marker <= dec_tag[TAG_MARKER];
      in_idle <= dec_symbols[31:0] == IDLE_CODE;
      in_sequence <= dec_tag[31:0];
      in_timestamp <= timestamp;
    end
  end

  // RECORD DECISION
  // Credits and length are compared one cycle ahead. Takes are at least 68 cycles apart, one
  // codeword, so the comparison never sees a stale take.
  logic        enough_record;
  logic        enough_run;
  logic [4:0]  length_checked;
  logic        flit_arrives;
  logic        fold;
  logic        record_try;
  logic        record_go;
  logic        run_begin;
  logic        run_close;
  logic        run_open;
  logic        run_kept;
  logic [15:0] run_length;
  logic        record_active;
  logic [4:0]  record_words;
  logic [4:0]  words_sent;
  logic [63:0] header_timestamp;
  logic [31:0] header_sequence;
  logic [4:0]  take;
  logic        payload_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enough_record <= 1'b0;
      enough_run <= 1'b0;
      length_checked <= '0;
    end else begin
      enough_record <= credits > 10'(trace_length);
      enough_run <= credits != '0;
      length_checked <= trace_length;
    end
  end

  assign flit_arrives = in_first && !in_marker;
  assign fold = flit_arrives && capture_en && idle_suppress && in_idle;
  assign record_try = flit_arrives && capture_en && !fold;
  assign record_go = record_try && enough_record;
  assign run_begin = fold && !run_open;
  assign run_close = run_open
                  && ((flit_arrives && !fold) || !capture_en || !idle_suppress
                      || run_length == RUN_LENGTH_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      run_kept <= 1'b0;
      run_length <= '0;
      record_active <= 1'b0;
      record_words <= '0;
      words_sent <= '0;
      take <= '0;
    end else begin
      take <= '0;

      // Idle runs
      if (run_close) begin
        run_open <= 1'b0;
      end else if (run_begin) begin
        run_open <= 1'b1;
        run_kept <= enough_run;
        run_length <= 16'd1;
        take <= enough_run ? 5'd1 : 5'd0;
      end else if (fold) begin
        run_length <= run_length + 16'd1;
      end

      // Flit records
      if (record_go) begin
        record_active <= 1'b1;
        record_words <= length_checked;
        words_sent <= '0;
        take <= length_checked + 5'd1;
      end else if (in_last) begin
        record_active <= 1'b0;
      end else if (payload_push) begin
        words_sent <= words_sent + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_try || run_begin) begin
      header_timestamp <= in_timestamp;
      header_sequence <= in_sequence;
    end
  end

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 10'(trace_credit) - 10'(take);
    end
  end

  // PAYLOAD WORDS
  logic         word_done;
  logic [255:0] word;

  lcf_flit_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_valid   (in_valid),
    .group_first   (in_first),
    .group_symbols (in_symbols),
    .word_done     (word_done),
    .word          (word)
  );

  assign payload_push = record_active && word_done && words_sent != record_words;

  // HEADER WORD
  logic         header_push;
  logic [127:0] header;

  assign header_push = (record_active && in_last) || (run_close && run_kept);

  always_comb begin
    header = '0;
    header[HDR_TIMESTAMP_LSB +: 64] = header_timestamp;
    header[HDR_SEQUENCE_LSB +: 32] = header_sequence;
    header[HDR_LANE_LSB +: 3] = lane_index;
    if (run_open) begin
      header[HDR_IDLE_RUN] = 1'b1;
      header[HDR_RUN_LENGTH_LSB +: 16] = run_length;
    end else begin
      header[HDR_WORDS_LSB +: 5] = record_words;
      header[HDR_CORRECTED_LSB +: 5] = in_corrected;
      header[HDR_UNCORRECTABLE] = in_uncorrectable;
      header[HDR_INCOMPLETE] = in_incomplete;
    end
  end

  // WORD BUFFER
  // Words come at least three cycles apart (payload words every three or four groups, a header
  // four groups after the last payload word) and leave in two, so one word of buffer is enough.
  logic         buffer_valid;
  logic         buffer_header;
  logic [255:0] buffer_data;
  logic         second_half;
  logic         buffer_pop;

  assign buffer_pop = second_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_header <= 1'b0;
    end else if (payload_push || header_push) begin
      buffer_valid <= 1'b1;
      buffer_header <= header_push;
    end else if (buffer_pop) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      buffer_data <= {128'b0, header};
    end else if (payload_push) begin
      buffer_data <= word;
    end
  end

  // TRACE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      trace_last <= 1'b0;
      second_half <= 1'b0;
    end else begin
      trace_valid <= buffer_valid;
      trace_last <= second_half && buffer_header;
      second_half <= buffer_valid && !second_half;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_valid) begin
      trace_data <= second_half ? buffer_data[255:128] : buffer_data[127:0];
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_sent <= 1'b0;
      record_dropped <= 1'b0;
      idle_flit <= 1'b0;
    end else begin
      record_sent <= header_push;
      record_dropped <= (record_try && !enough_record) || (run_begin && !enough_run);
      idle_flit <= fold;
    end
  end

  // CHECKS
  logic in_codeword;

  // The assertions start on the first clock edge after a reset has been seen. Until then the
  // registers hold any value: in the top's gate-level runs the partition's reset comes from the
  // top's synchronizers, which start from random values too, so the reset pin alone gates nothing.
  // For simulation only; neither register drives logic, and synthesis removes both.
  bit assert_reset_seen = 1'b0;
  bit assert_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assert_reset_seen <= 1'b1;
      assert_armed <= 1'b0;
    end else begin
      assert_armed <= assert_reset_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_codeword <= 1'b0;
    end else begin
      if (in_first) begin
        in_codeword <= 1'b1;
      end else if (in_last) begin
        in_codeword <= 1'b0;
      end
      assert (!assert_armed || !(in_first && in_codeword))
        else $error("decoder stream: first group inside a codeword");
      assert (!assert_armed || !(in_last && !in_codeword))
        else $error("decoder stream: last group outside a codeword");
      assert (!assert_armed || !(dec_valid && dec_last && dec_uncorrectable && dec_corrected != '0))
        else $error("decoder stream: corrected count on an uncorrectable codeword");
      assert (!assert_armed || !(record_active && in_last && words_sent != record_words))
        else $error("header before the last payload word");
      assert (!assert_armed || !(payload_push && header_push))
        else $error("payload and header pushed in one cycle");
      assert (!assert_armed || !((payload_push || header_push) && buffer_valid && !buffer_pop))
        else $error("flit word buffer overflow");
      assert (!assert_armed || !(credits == '1 && trace_credit))
        else $error("credit count overflow");
    end
  end

endmodule
