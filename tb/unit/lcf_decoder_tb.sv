// Unit testbench of the decoder, against codewords and results from the reference model.
`timescale 1ns / 1ps
module lcf_decoder_tb;
  import lcf_pkg::*;

  localparam int CODEWORD_BITS = CODEWORD_SYMBOLS * SYMBOL_BITS;
  localparam int RECORD_BITS = 10956;        // fields of tb/unit/lcf_decoder_cases.py, in whole hex digits
  localparam int MAX_CODEWORDS = 512;
  localparam int LATENCY_BOUND = 150;
  localparam int LINE_RATE_SPAN = 75;
  localparam int DRAIN_CYCLES = 400;

  // RECORD FIELDS
  localparam int RECEIVED_LSB = 0;
  localparam int EXPECTED_LSB = RECEIVED_LSB + CODEWORD_BITS;
  localparam int TAG_LSB = EXPECTED_LSB + CODEWORD_BITS;
  localparam int INCOMPLETE_FROM_LSB = TAG_LSB + 34;
  localparam int CORRECTED_LSB = INCOMPLETE_FROM_LSB + 7;
  localparam int UNCORRECTABLE_BIT = CORRECTED_LSB + 5;
  localparam int FEC_LANES_LSB = UNCORRECTABLE_BIT + 1;
  localparam int GAP_LSB = FEC_LANES_LSB + 16;
  localparam int PACING_LSB = GAP_LSB + 8;
  localparam int PRESENT_BIT = PACING_LSB + 2;

  logic [RECORD_BITS-1:0] records [MAX_CODEWORDS];

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         grp_valid = 1'b0;
  logic         grp_first = 1'b0;
  logic         grp_last = 1'b0;
  logic [79:0]  grp_symbols = '0;
  logic [33:0]  grp_tag = '0;
  logic         dec_valid;
  logic         dec_first;
  logic         dec_last;
  logic [79:0]  dec_symbols;
  logic [33:0]  dec_tag;
  logic [4:0]   dec_corrected;
  logic         dec_uncorrectable;
  logic [15:0]  dec_fec_lane_corrected;

  always #0.339 clk = ~clk;

  lcf_decoder dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .grp_valid              (grp_valid),
    .grp_first              (grp_first),
    .grp_last               (grp_last),
    .grp_symbols            (grp_symbols),
    .grp_tag                (grp_tag),
    .dec_valid              (dec_valid),
    .dec_first              (dec_first),
    .dec_last               (dec_last),
    .dec_symbols            (dec_symbols),
    .dec_tag                (dec_tag),
    .dec_corrected          (dec_corrected),
    .dec_uncorrectable      (dec_uncorrectable),
    .dec_fec_lane_corrected (dec_fec_lane_corrected)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // DRIVER
  // Line rate is 68 groups in 75.5 cycles, paced by a fractional count of 136/151 groups a cycle.
  int codewords = 0;
  int first_cycle [MAX_CODEWORDS];
  int last_cycle [MAX_CODEWORDS];

  // Signals change at the falling edge, so the decoder's input register takes them at the next
  // rising edge without a race.
  task automatic send(input int index);
    logic [RECORD_BITS-1:0] record;
    int pacing;
    int credit;
    int incomplete_from;
    record = records[index];
    pacing = int'(record[PACING_LSB +: 2]);
    incomplete_from = int'(record[INCOMPLETE_FROM_LSB +: 7]);
    repeat (int'(record[GAP_LSB +: 8])) @(negedge clk);
    credit = 151;
    for (int group = 0; group < GROUPS_PER_CODEWORD; group++) begin
      while (pacing != 0 && credit < 151) begin
        grp_valid = 1'b0;
        grp_first = 1'b0;
        grp_last = 1'b0;
        credit += 136;
        @(negedge clk);
      end
      credit -= 151;
      grp_valid = 1'b1;
      grp_first = group == 0;
      grp_last = group == GROUPS_PER_CODEWORD - 1;
      grp_symbols = record[RECEIVED_LSB + 80 * group +: 80];
      grp_tag = record[TAG_LSB +: 34] & ~(34'(group < incomplete_from) << 33);
      if (group == 0) first_cycle[index] = cycle + 1;
      if (group == GROUPS_PER_CODEWORD - 1) last_cycle[index] = cycle + 1;
      @(negedge clk);
      credit += 136;
    end
    grp_valid = 1'b0;
    grp_first = 1'b0;
    grp_last = 1'b0;
  endtask

  // MONITOR
  // At a rising edge the output register and the cycle count still hold the cycle that ends there.
  // MONITOR
  int out_index = 0;
  int out_group = 0;
  int worst_back_to_back = 0;
  int worst_line_rate = 0;

  always @(posedge clk) begin
    if (dec_valid) begin
      logic [RECORD_BITS-1:0] record;
      record = records[out_index];
      if (out_index >= codewords) begin
        fail("output beyond the codewords sent");
      end else begin
        if (dec_first != (out_group == 0)) fail($sformatf("codeword %0d group %0d: dec_first %b", out_index, out_group, dec_first));
        if (dec_last != (out_group == GROUPS_PER_CODEWORD - 1)) fail($sformatf("codeword %0d group %0d: dec_last %b", out_index, out_group, dec_last));
        if (dec_symbols != record[EXPECTED_LSB + 80 * out_group +: 80]) begin
          fail($sformatf("codeword %0d group %0d: symbols %h, expected %h (received %h)", out_index, out_group,
                         dec_symbols, record[EXPECTED_LSB + 80 * out_group +: 80], record[RECEIVED_LSB + 80 * out_group +: 80]));
        end
        if (dec_tag != record[TAG_LSB +: 34]) fail($sformatf("codeword %0d: tag %h, expected %h", out_index, dec_tag, record[TAG_LSB +: 34]));
        if (out_group == 0) begin
          int latency;
          int span;
          latency = cycle - first_cycle[out_index];
          span = last_cycle[out_index] - first_cycle[out_index];
          if (record[PACING_LSB +: 2] == 0 && latency > worst_back_to_back) worst_back_to_back = latency;
          if (record[PACING_LSB +: 2] != 0 && latency > worst_line_rate) worst_line_rate = latency;
          if (span <= LINE_RATE_SPAN && latency > LATENCY_BOUND) begin
            fail($sformatf("codeword %0d: latency %0d over %0d cycles", out_index, latency, LATENCY_BOUND));
          end
        end
        if (dec_last) begin
          if (dec_corrected != record[CORRECTED_LSB +: 5] || dec_uncorrectable != record[UNCORRECTABLE_BIT]
              || dec_fec_lane_corrected != record[FEC_LANES_LSB +: 16]) begin
            fail($sformatf("codeword %0d: corrected %0d uncorrectable %b lanes %h, expected %0d %b %h", out_index,
                           dec_corrected, dec_uncorrectable, dec_fec_lane_corrected, record[CORRECTED_LSB +: 5],
                           record[UNCORRECTABLE_BIT], record[FEC_LANES_LSB +: 16]));
          end
        end
      end
      if (out_group == GROUPS_PER_CODEWORD - 1) begin
        out_group = 0;
        out_index++;
      end else begin
        out_group++;
      end
    end
  end

  // RUN
  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/lcf_decoder_mix.mem";
    for (int i = 0; i < MAX_CODEWORDS; i++) records[i][PRESENT_BIT] = 1'b0;
    $readmemh(path, records);
    while (codewords < MAX_CODEWORDS && records[codewords][PRESENT_BIT]) codewords++;
    if (codewords == 0) $fatal(1, "no codewords in %s", path);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int index = 0; index < codewords; index++) send(index);
    for (int wait_cycles = 0; wait_cycles < DRAIN_CYCLES && out_index < codewords; wait_cycles++) @(negedge clk);
    repeat (5) @(negedge clk);

    if (out_index != codewords || out_group != 0) fail($sformatf("%0d of %0d codewords left the decoder", out_index, codewords));
    $display("codewords %0d, worst latency %0d back to back, %0d at line rate", codewords, worst_back_to_back, worst_line_rate);
    if (errors != 0) $fatal(1, "FAIL lcf_decoder_tb: %0d errors", errors);
    $display("PASS lcf_decoder_tb");
    $finish;
  end

endmodule
