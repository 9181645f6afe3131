// RS(544,514) decoder, eight symbols a cycle, with symbols held in a delay buffer until corrected.
module lcf_decoder
  import lcf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // GROUPS FROM THE GEARBOX
  input  logic         grp_valid,
  input  logic         grp_first,
  input  logic         grp_last,
  input  logic [79:0]  grp_symbols,
  input  logic [33:0]  grp_tag,

  // CORRECTED GROUPS
  output logic         dec_valid,
  output logic         dec_first,
  output logic         dec_last,
  output logic [79:0]  dec_symbols,
  output logic [33:0]  dec_tag,
  output logic [4:0]   dec_corrected,         // on dec_last
  output logic         dec_uncorrectable,     // on dec_last
  output logic [15:0]  dec_fec_lane_corrected // on dec_last
);

  localparam int LATENCY_BOUND = 150;
  localparam int LINE_RATE_SPAN = 75;         // first to last group of a codeword at line rate

  // INPUT REGISTER
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [79:0]  in_symbols;
  logic [33:0]  in_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= grp_valid;
      in_first <= grp_valid && grp_first;
      in_last <= grp_valid && grp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      in_symbols <= grp_symbols;
      in_tag <= grp_tag;
    end
  end

  // SYNDROMES AND KEY EQUATION
  logic         synd_valid;
  logic [299:0] syndromes;
  logic [33:0]  synd_tag;
  logic         kes_valid;
  logic [159:0] lambda;
  logic [149:0] omega;
  logic         kes_overflow;
  logic [33:0]  kes_tag;

  lcf_syndrome u_syndrome (
    .clk         (clk),
    .rst_n       (rst_n),
    .grp_valid   (in_valid),
    .grp_first   (in_first),
    .grp_last    (in_last),
    .grp_symbols (in_symbols),
    .grp_tag     (in_tag),
    .synd_valid  (synd_valid),
    .syndromes   (syndromes),
    .synd_tag    (synd_tag)
  );

  lcf_kes u_kes (
    .clk          (clk),
    .rst_n        (rst_n),
    .synd_valid   (synd_valid),
    .syndromes    (syndromes),
    .synd_tag     (synd_tag),
    .kes_valid    (kes_valid),
    .lambda       (lambda),
    .omega        (omega),
    .kes_overflow (kes_overflow),
    .kes_tag      (kes_tag)
  );

  // CHIEN SEARCH
  logic         group_valid;
  logic         group_first;
  logic         group_last;
  logic [7:0]   roots;
  logic [79:0]  omega_values;
  logic [79:0]  odd_values;
  logic [4:0]   corrected;
  logic         uncorrectable;
  logic [15:0]  fec_lane_corrected;
  logic [33:0]  codeword_tag;

  lcf_chien u_chien (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (kes_valid),
    .lambda             (lambda),
    .omega              (omega),
    .overflow           (kes_overflow),
    .group_valid        (group_valid),
    .group_first        (group_first),
    .group_last         (group_last),
    .roots              (roots),
    .omega_values       (omega_values),
    .odd_values         (odd_values),
    .corrected          (corrected),
    .uncorrectable      (uncorrectable),
    .fec_lane_corrected (fec_lane_corrected)
  );

  always_ff @(posedge clk) begin
    if (kes_valid) begin
      codeword_tag <= kes_tag;
    end
  end

  // FORNEY
  logic         read_valid;
  logic         read_first;
  logic         correction_valid;
  logic         correction_first;
  logic         correction_last;
  logic [79:0]  correction;

  lcf_forney u_forney (
    .clk              (clk),
    .rst_n            (rst_n),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .group_last       (group_last),
    .roots            (roots),
    .omega_values     (omega_values),
    .odd_values       (odd_values),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .correction_valid (correction_valid),
    .correction_first (correction_first),
    .correction_last  (correction_last),
    .correction       (correction)
  );

  // DELAY BUFFER
  logic [79:0]  buffer_symbols;
  logic [31:0]  buffer_sequence;

  lcf_delay_buffer u_delay_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (in_valid),
    .write_first    (in_first),
    .write_symbols  (in_symbols),
    .write_sequence (in_tag[31:0]),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_symbols   (buffer_symbols),
    .read_sequence  (buffer_sequence)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
    end else begin
      dec_valid <= correction_valid;
      dec_first <= correction_first;
      dec_last <= correction_last;
    end
  end

  always_ff @(posedge clk) begin
    if (correction_valid) begin
      dec_symbols <= buffer_symbols ^ correction;
    end
    if (correction_first) begin
      dec_tag <= codeword_tag;
    end
    if (correction_last) begin
      dec_corrected <= corrected;
      dec_uncorrectable <= uncorrectable;
      dec_fec_lane_corrected <= fec_lane_corrected;
    end
  end

  // CHECKS
  // The delay buffer and the decode pipeline run in step only while every codeword has exactly
  // 68 groups, so the framing at the input and the sequence number of every row read are checked.
  // Latency is measured for every codeword from its first group in the input register to the same
  // group in the output register, and bounded for codewords that arrive at line rate or faster.
  logic [6:0]        frame_group;
  logic [7:0]        cycle;
  logic [3:0][7:0]   arrival;
  logic [3:0][7:0]   span;
  logic [1:0]        arrival_write;
  logic [1:0]        arrival_read;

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
      frame_group <= '0;
      cycle <= '0;
      arrival <= '0;
      span <= '0;
      arrival_write <= '0;
      arrival_read <= '0;
    end else begin
      cycle <= cycle + 8'd1;
      if (in_valid) begin
        framing: assert (!assert_armed || (in_first == (frame_group == '0) && in_last == (frame_group == 7'(GROUPS_PER_CODEWORD - 1))));
        frame_group <= in_last ? 7'd0 : frame_group + 7'd1;
      end
      if (in_valid && in_first) begin
        arrival[arrival_write] <= cycle;
      end
      if (in_valid && in_last) begin
        span[arrival_write] <= cycle - arrival[arrival_write];
        arrival_write <= arrival_write + 2'd1;
      end
      if (correction_valid) begin
        buffer_in_step: assert (!assert_armed || buffer_sequence == (correction_first ? codeword_tag[31:0] : dec_tag[31:0]));
      end
      if (dec_valid && dec_first) begin
        latency_bound: assert (!assert_armed || span[arrival_read] > 8'(LINE_RATE_SPAN) || cycle - arrival[arrival_read] <= 8'(LATENCY_BOUND));
        arrival_read <= arrival_read + 2'd1;
      end
    end
  end

endmodule
