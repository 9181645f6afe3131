// Unit bench of the key equation solver against vectors from the reference model.
module lcf_kes_tb #(
  parameter int LATENCY_LIMIT = 32
);

  localparam int MAX_CASES = 1000;
  localparam int UNKNOWN_ERRORS = 31;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         synd_valid = 1'b0;
  logic [299:0] syndromes = '0;
  logic [33:0]  synd_tag = '0;
  logic         kes_valid;
  logic [159:0] lambda;
  logic [149:0] omega;
  logic         kes_overflow;
  logic [33:0]  kes_tag;

  logic [299:0] vectors [4 * MAX_CASES];
  int           failures = 0;
  int           overflows = 0;
  int           worst_latency = 0;

  lcf_kes u_dut (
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

  always #1 clk = !clk;

  // FIELD, OWN COPY
  function automatic logic [9:0] times_alpha(input logic [9:0] a);
    return {a[8:0], 1'b0} ^ (a[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic logic [9:0] multiply(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] product = '0;
    logic [9:0] shifted = a;
    for (int index = 0; index < 10; index++) begin
      if (b[index])
        product ^= shifted;
      shifted = times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] power = 10'd1;
    for (int step = 0; step < exponent % 1023; step++)
      power = times_alpha(power);
    return power;
  endfunction

  function automatic logic [9:0] coefficient(input logic [299:0] packed_values, input int index);
    return packed_values[10 * index +: 10];
  endfunction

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

  task automatic fail(input int case_index, input string message);
    failures++;
    $display("FAIL case %0d: %s", case_index, message);
  endtask

  // CHECKS
  task automatic check_case(input int case_index, input int latency);
    logic [299:0] sent;
    logic [299:0] information;
    int           errors;
    logic         expected_overflow;
    int           degree;
    logic [9:0]   value;
    logic [9:0]   point;

    sent = vectors[4 * case_index];
    information = vectors[4 * case_index + 1];
    errors = int'(information[4:0]);
    expected_overflow = information[5];
    overflows += int'(kes_overflow);

    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > LATENCY_LIMIT)
      fail(case_index, $sformatf("result after %0d cycles", latency));
    if (kes_tag !== synd_tag)
      fail(case_index, "tag");
    if (kes_overflow !== expected_overflow)
      fail(case_index, $sformatf("overflow %0d, expected %0d", kes_overflow, expected_overflow));
    if (lambda !== vectors[4 * case_index + 2][159:0])
      fail(case_index, "Lambda differs from the model");
    if (omega !== vectors[4 * case_index + 3][149:0])
      fail(case_index, "Omega differs from the model");

    // Locator: degree, constant term and a root at every error
    if (errors <= 15) begin
      degree = 0;
      for (int index = 0; index < 16; index++)
        if (coefficient(300'(lambda), index) != '0)
          degree = index;
      if (degree != errors)
        fail(case_index, $sformatf("Lambda of degree %0d for %0d errors", degree, errors));
      if (coefficient(300'(lambda), 0) == '0)
        fail(case_index, "Lambda(0) is zero");
      for (int error = 0; error < errors; error++) begin
        point = alpha_power(480 + int'(information[10 * (error + 1) +: 10]));
        value = '0;
        for (int index = 15; index >= 0; index--)
          value = multiply(value, point) ^ coefficient(300'(lambda), index);
        if (value != '0)
          fail(case_index, $sformatf("no root for the error at symbol %0d", int'(information[10 * (error + 1) +: 10])));
      end
    end

    // Evaluator: Omega = S Lambda mod x^30, terms 15 to 29 zero when correctable
    if (!kes_overflow) begin
      for (int term = 0; term < 30; term++) begin
        value = '0;
        for (int index = 0; index <= term && index < 16; index++)
          value ^= multiply(coefficient(300'(lambda), index), coefficient(sent, term - index));
        if (term < 15 && value != coefficient(300'(omega), term))
          fail(case_index, $sformatf("Omega_%0d is not S Lambda", term));
        if (term >= 15 && errors <= 15 && value != '0)
          fail(case_index, $sformatf("S Lambda has a term x^%0d", term));
      end
    end
  endtask

  // STIMULUS
  initial begin
    string path;
    int    cases;
    int    latency;
    int    gap;

    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("cases=%d", cases))
      $fatal(1, "give +vectors=FILE +cases=N");
    if (cases > MAX_CASES)
      $fatal(1, "at most %0d cases", MAX_CASES);
    if (count_lines(path) < 4 * cases)
      $fatal(1, "%s does not hold %0d cases", path, cases);
    $readmemh(path, vectors, 0, 4 * cases - 1);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int case_index = 0; case_index < cases; case_index++) begin
      synd_valid <= 1'b1;
      syndromes <= vectors[4 * case_index];
      synd_tag <= {$urandom, 2'($urandom)};
      @(posedge clk);
      synd_valid <= 1'b0;
      syndromes <= {10{$urandom}};
      latency = 1;
      while (!kes_valid) begin
        @(posedge clk);
        latency++;
        if (latency > 100)
          $fatal(1, "no result for case %0d", case_index);
      end
      check_case(case_index, latency);

      // Next codeword 68 cycles after this one at the earliest
      gap = (case_index % 3 == 0) ? 0 : int'($urandom_range(0, 20));
      repeat (68 - latency - 1 + gap) @(posedge clk);
      if (kes_valid)
        fail(case_index, "second result");
    end

    $display("%0d cases, %0d overflows, latency %0d cycles, %0d failures", cases, overflows, worst_latency, failures);
    if (failures != 0)
      $fatal(1, "lcf_kes_tb FAILED");
    $display("lcf_kes_tb PASSED");
    $finish;
  end

endmodule
