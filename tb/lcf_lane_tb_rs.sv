package lcf_lane_tb_rs;

  // Codeword symbol j sits in bits 10j+9:10j, so the flit is bits 5119:0.
  typedef bit [5439:0] codeword_t;
  typedef bit [9:0] symbol_t;

  int unsigned gf_exp [2046];
  int unsigned gf_log [1024];
  symbol_t generator [31];

  // RESULT OF THE REFERENCE DECODER
  class decode_result;
    codeword_t corrected;                   // received word with every correction applied
    codeword_t root_value;                  // Forney value at each root
    bit [543:0] root;                       // positions where the locator has a root
    int locator_degree;
    int roots;
    bit uncorrectable;
    int fec_lane_corrected [4];
  endclass

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    if (a == 0 || b == 0) return 0;
    return symbol_t'(gf_exp[gf_log[a] + gf_log[b]]);
  endfunction

  function automatic symbol_t gf_inv(symbol_t a);
    return symbol_t'(gf_exp[(1023 - gf_log[a]) % 1023]);
  endfunction

  function automatic symbol_t gf_pow_alpha(int power);
    int reduced = power % 1023;
    if (reduced < 0) reduced += 1023;
    return symbol_t'(gf_exp[reduced]);
  endfunction

  function automatic void build_tables();
    int unsigned value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 1023] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value & 32'h400) value = value ^ 32'h409;
    end
    gf_log[0] = 0;

    // g(x) = (x + alpha^0) ... (x + alpha^29), g[k] is the coefficient of x^k
    foreach (generator[k]) generator[k] = 0;
    generator[0] = 1;
    for (int i = 0; i < 30; i++) begin
      for (int k = i + 1; k >= 1; k--) generator[k] = generator[k - 1] ^ gf_mul(generator[k], symbol_t'(gf_exp[i]));
      generator[0] = gf_mul(generator[0], symbol_t'(gf_exp[i]));
    end
  endfunction

  function automatic symbol_t symbol(codeword_t word, int j);
    return word[10 * j +: 10];
  endfunction

  // SYSTEMATIC ENCODER
  // Message symbols 0 to 513 of the argument are kept, the parity goes into symbols 514 to 543.
  function automatic codeword_t rs_encode(codeword_t message);
    symbol_t parity [30];
    symbol_t feedback;
    codeword_t word = message;
    foreach (parity[k]) parity[k] = 0;
    for (int j = 0; j < 514; j++) begin
      feedback = symbol(message, j) ^ parity[29];
      for (int k = 29; k >= 1; k--) parity[k] = parity[k - 1] ^ gf_mul(feedback, generator[k]);
      parity[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < 30; i++) word[10 * (514 + i) +: 10] = parity[29 - i];
    return word;
  endfunction

  function automatic void syndromes(codeword_t word, output symbol_t s [30]);
    for (int i = 0; i < 30; i++) begin
      symbol_t point = symbol_t'(gf_exp[i]);
      symbol_t sum = 0;
      for (int j = 0; j < 544; j++) sum = gf_mul(sum, point) ^ symbol(word, j);
      s[i] = sum;
    end
  endfunction

  function automatic bit is_codeword(codeword_t word);
    symbol_t s [30];
    syndromes(word, s);
    foreach (s[i]) if (s[i] != 0) return 0;
    return 1;
  endfunction

  // REFERENCE DECODER
  // Berlekamp-Massey, Chien search over the 544 sent positions and Forney with first root alpha^0.
  function automatic decode_result rs_decode(codeword_t received);
    decode_result result = new();
    symbol_t s [30];
    symbol_t lambda [31];
    symbol_t previous [31];
    symbol_t saved [31];
    symbol_t omega [30];
    symbol_t discrepancy;
    symbol_t last_discrepancy = 1;
    int degree = 0;
    int shift = 1;

    syndromes(received, s);
    foreach (lambda[k]) begin
      lambda[k] = 0;
      previous[k] = 0;
    end
    lambda[0] = 1;
    previous[0] = 1;

    for (int n = 0; n < 30; n++) begin
      discrepancy = s[n];
      for (int i = 1; i <= degree; i++) discrepancy = discrepancy ^ gf_mul(lambda[i], s[n - i]);
      if (discrepancy == 0) begin
        shift++;
      end else begin
        symbol_t scale = gf_mul(discrepancy, gf_inv(last_discrepancy));
        saved = lambda;
        for (int k = 0; k + shift < 31; k++) lambda[k + shift] = lambda[k + shift] ^ gf_mul(scale, previous[k]);
        if (2 * degree <= n) begin
          degree = n + 1 - degree;
          previous = saved;
          last_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
      end
    end

    for (int k = 0; k < 30; k++) begin
      omega[k] = 0;
      for (int i = 0; i <= k; i++) omega[k] = omega[k] ^ gf_mul(s[i], lambda[k - i]);
    end

    result.corrected = received;
    result.root = '0;
    result.root_value = '0;
    result.locator_degree = degree;
    result.roots = 0;
    foreach (result.fec_lane_corrected[f]) result.fec_lane_corrected[f] = 0;

    for (int j = 0; j < 544; j++) begin
      symbol_t x_inverse = gf_pow_alpha(-(543 - j));
      symbol_t power = 1;
      symbol_t previous_power = 0;
      symbol_t locator = 0;
      symbol_t derivative = 0;
      symbol_t evaluator = 0;
      for (int k = 0; k <= 30; k++) begin
        locator = locator ^ gf_mul(lambda[k], power);
        if (k % 2 == 1) derivative = derivative ^ gf_mul(lambda[k], previous_power);
        if (k < 30) evaluator = evaluator ^ gf_mul(omega[k], power);
        previous_power = power;
        power = gf_mul(power, x_inverse);
      end
      if (locator == 0) begin
        symbol_t value = 0;
        if (derivative != 0) value = gf_mul(gf_pow_alpha(543 - j), gf_mul(evaluator, gf_inv(derivative)));
        result.root[j] = 1;
        result.root_value[10 * j +: 10] = value;
        result.roots++;
      end
    end

    result.uncorrectable = degree > 15 || result.roots != degree;
    if (!result.uncorrectable) begin
      for (int j = 0; j < 544; j++) begin
        if (result.root[j]) begin
          result.corrected[10 * j +: 10] = received[10 * j +: 10] ^ result.root_value[10 * j +: 10];
          result.fec_lane_corrected[j % 4]++;
        end
      end
    end
    return result;
  endfunction

endpackage
