// Lane front end: input registers, marker search, lock and slip into elastic buffer entries.
module lcf_frontend
  import lcf_pkg::*;
#(
  parameter int SEARCH_OFFSETS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WORD_BITS-1:0]  rx_data,
  input  logic [12:0]           spacing,
  output logic                  wr_valid,
  output logic [ENTRY_BITS-1:0] wr_entry,
  output logic                  locked,
  output logic                  lock_lost,
  output logic                  marker_miss
);

  localparam int HALF_WORDS_PER_CODEWORD = 85;

  // INPUT REGISTERS
  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] last_word;

  always_ff @(posedge clk) begin
    in_word <= rx_data;
    last_word <= in_word;
  end

  // MARKER SEARCH
  // A new spacing restarts the search at period 0
  logic [18:0] period_next;
  logic [18:0] period_halves;
  logic        search_restart;
  logic        hit;
  logic [6:0]  hit_offset;
  logic [7:0]  hit_perm;

  assign period_next = 19'(spacing) * 19'(HALF_WORDS_PER_CODEWORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_halves <= '0;
      search_restart <= 1'b1;
    end else begin
      period_halves <= period_next;
      search_restart <= period_next != period_halves;
    end
  end

  lcf_marker_search #(
    .SEARCH_OFFSETS (SEARCH_OFFSETS)
  ) u_marker_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (~locked & ~search_restart),
    .window        ({in_word, last_word}),
    .period_halves (period_halves),
    .hit           (hit),
    .hit_offset    (hit_offset),
    .hit_perm      (hit_perm)
  );

  // SEARCH LATENCY
  // The window of a hit reaches the shifter in the cycle after the hit, when the offset is loaded
  logic [WORD_BITS-1:0] delayed_word [4];

  always_ff @(posedge clk) begin
    delayed_word[0] <= last_word;
    for (int stage = 1; stage < 4; stage++) begin
      delayed_word[stage] <= delayed_word[stage-1];
    end
  end

  // LOCK AND CODEWORD COUNT
  logic [6:0]  offset;
  logic [7:0]  perm;
  logic [6:0]  half_position;           // codeword half word at bit 0 of the word
  logic [11:0] codeword_index;          // next codeword to start in the marker period
  logic [12:0] period_spacing;
  logic        first_word;
  logic [1:0]  misses;
  logic        check_pass;
  logic        check_miss;
  logic        start_low;
  logic        start_high;
  logic        start;
  logic        marker;
  logic        lose;

  assign start_low = half_position == 7'd0;
  assign start_high = half_position == 7'(HALF_WORDS_PER_CODEWORD - 1);
  assign start = start_low | start_high;
  assign marker = start & (codeword_index == '0);
  assign lose = check_miss & (misses == 2'(LOCK_LOSS_MISSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      offset <= '0;
      perm <= '0;
      half_position <= '0;
      codeword_index <= '0;
      period_spacing <= 13'(SPACING_RESET);
      first_word <= 1'b0;
      misses <= '0;
      lock_lost <= 1'b0;
      marker_miss <= 1'b0;
    end else begin
      lock_lost <= locked & lose;
      marker_miss <= locked & check_miss;
      if (!locked) begin
        if (hit) begin
          locked <= 1'b1;
          offset <= hit_offset;
          perm <= hit_perm;
          half_position <= '0;
          codeword_index <= '0;
          period_spacing <= spacing;
          first_word <= 1'b1;
          misses <= '0;
        end
      end else begin
        first_word <= 1'b0;
        if (half_position >= 7'(HALF_WORDS_PER_CODEWORD - 2)) begin
          half_position <= half_position - 7'(HALF_WORDS_PER_CODEWORD - 2);
        end else begin
          half_position <= half_position + 7'd2;
        end
        if (start) begin
          if (13'(codeword_index) == period_spacing - 13'd1) begin
            codeword_index <= '0;
            period_spacing <= spacing;
          end else begin
            codeword_index <= codeword_index + 12'd1;
          end
        end
        if (lose) begin
          locked <= 1'b0;
          misses <= '0;
        end else if (check_miss) begin
          misses <= misses + 2'd1;
        end else if (check_pass) begin
          misses <= '0;
        end
      end
    end
  end

  // SLIP
  logic [WORD_BITS-1:0] slipped_word;

  lcf_slip u_slip (
    .clk    (clk),
    .window ({delayed_word[2], delayed_word[3]}),
    .offset (offset),
    .word   (slipped_word)
  );

  // Entry flags travel with the shifter stages
  // The word after a lock loss is written as a break entry, with only the relock flag set. The gearbox
  // then pads the cut codeword while the lane searches, instead of after the relock, when the
  // relocked lane would fill the buffer faster than the gearbox reads it.
  logic [1:0] flags_valid;
  logic [3:0] flags [2];                // first word or break, marker, start at bit 64, start

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_valid <= '0;
    end else begin
      flags_valid <= {flags_valid[0], locked | lock_lost};
    end
  end

  always_ff @(posedge clk) begin
    flags[0] <= lock_lost ? 4'b1000 : {first_word, marker, start_high, start};
    flags[1] <= flags[0];
  end

  // ENTRY
  assign wr_valid = flags_valid[1];
  assign wr_entry = {flags[1][3], perm[5:0], flags[1][2:0], slipped_word};

  // LOCKED MARKER CHECK
  lcf_marker_check u_marker_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (locked),
    .entry_valid (wr_valid),
    .entry       (wr_entry),
    .perm        (perm),
    .check_pass  (check_pass),
    .check_miss  (check_miss)
  );

endmodule
