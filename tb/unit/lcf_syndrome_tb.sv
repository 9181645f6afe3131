// Unit bench of the syndrome unit against vectors from the reference model.
module lcf_syndrome_tb #(
  parameter int LATENCY = 2
);

  localparam int MAX_CODEWORDS = 400;
  localparam int LINES = 69;                      // 68 groups and the syndromes

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         grp_valid = 1'b0;
  logic         grp_first = 1'b0;
  logic         grp_last = 1'b0;
  logic [79:0]  grp_symbols = '0;
  logic [33:0]  grp_tag = '0;
  logic         synd_valid;
  logic [299:0] syndromes;
  logic [33:0]  synd_tag;

  logic [299:0] vectors [LINES * MAX_CODEWORDS];
  int           failures = 0;
  int           results = 0;
  int           cycle = 0;
  int           expected_cycle [$];
  int           expected_codeword [$];
  logic [33:0]  expected_tag [$];

  lcf_syndrome u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .grp_valid   (grp_valid),
    .grp_first   (grp_first),
    .grp_last    (grp_last),
    .grp_symbols (grp_symbols),
    .grp_tag     (grp_tag),
    .synd_valid  (synd_valid),
    .syndromes   (syndromes),
    .synd_tag    (synd_tag)
  );

  always #1 clk = !clk;

  function automatic int count_lines(input string path);
    int    handle;
    int    lines = 0;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) > 0)
      lines++;
    $fclose(handle);
    return lines;
  endfunction

  // CHECKS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (synd_valid) begin
      results++;
      if (expected_cycle.size() == 0) begin
        failures++;
        $display("FAIL cycle %0d: syndromes without a codeword", cycle);
      end else begin
        int codeword;
        int due;
        codeword = expected_codeword.pop_front();
        due = expected_cycle.pop_front();
        if (cycle != due) begin
          failures++;
          $display("FAIL codeword %0d: syndromes at cycle %0d, due at %0d", codeword, cycle, due);
        end
        if (syndromes !== vectors[LINES * codeword + 68]) begin
          failures++;
          $display("FAIL codeword %0d: syndromes differ from the model", codeword);
        end
        if (synd_tag !== expected_tag.pop_front()) begin
          failures++;
          $display("FAIL codeword %0d: tag", codeword);
        end
      end
    end
  end

  // STIMULUS
  initial begin
    string path;
    int    codewords;
    int    mode;

    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("codewords=%d", codewords))
      $fatal(1, "give +vectors=FILE +codewords=N");
    if (codewords > MAX_CODEWORDS || count_lines(path) < LINES * codewords)
      $fatal(1, "%s does not hold %0d codewords", path, codewords);
    $readmemh(path, vectors, 0, LINES * codewords - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Back to back, line-rate gaps, and gaps inside the codeword with random data on idle cycles
    for (int codeword = 0; codeword < codewords; codeword++) begin
      logic [33:0] tag;
      mode = codeword % 3;
      tag = {$urandom, 2'($urandom)};
      for (int group = 0; group < 68; group++) begin
        grp_valid = 1'b1;
        grp_first = (group == 0);
        grp_last = (group == 67);
        grp_symbols = vectors[LINES * codeword + group][79:0];
        grp_tag = tag;
        if (group == 67) begin
          tag[33] = $urandom_range(0, 1);
          grp_tag = tag;
          expected_cycle.push_back(cycle + LATENCY);
          expected_codeword.push_back(codeword);
          expected_tag.push_back(tag);
        end
        @(negedge clk);
        if ((mode == 1 && $urandom_range(0, 9) < 1) || (mode == 2 && $urandom_range(0, 1) == 0)) begin
          grp_valid = 1'b0;
          grp_first = $urandom_range(0, 1);
          grp_last = $urandom_range(0, 1);
          grp_symbols = {3{$urandom}};
          @(negedge clk);
        end
      end
    end
    grp_valid = 1'b0;
    grp_first = 1'b0;
    grp_last = 1'b0;
    repeat (10) @(posedge clk);

    if (results != codewords) begin
      failures++;
      $display("FAIL %0d results for %0d codewords", results, codewords);
    end
    $display("%0d codewords, %0d failures", codewords, failures);
    if (failures != 0)
      $fatal(1, "lcf_syndrome_tb FAILED");
    $display("lcf_syndrome_tb PASSED");
    $finish;
  end

endmodule
