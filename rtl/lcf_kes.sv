// Key equation solver, reformulated inversionless Berlekamp-Massey, one iteration a cycle.
module lcf_kes
  import lcf_pkg::*;
  import lcf_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         synd_valid,
  input  logic [299:0] syndromes,
  input  logic [33:0]  synd_tag,
  output logic         kes_valid,
  output logic [159:0] lambda,
  output logic [149:0] omega,
  output logic         kes_overflow,
  output logic [33:0]  kes_tag
);

  localparam int CELLS = 3 * CORRECTABLE + 1;     // discrepancy and locator cells
  localparam int LOW_TERMS = CORRECTABLE;         // S Lambda mod x^15

  // Cell i holds coefficient i + r of Lambda(x) (S(x) + x^45) after iteration r, so Lambda ends in
  // cells 15 to 30. The coefficients that drop out below cell 0 are kept in low_term, since Omega is
  // S Lambda mod x^30 and not the high-order part that the cells leave behind.
  logic [9:0] delta       [CELLS];
  logic [9:0] theta       [CELLS];
  logic [9:0] low_term    [LOW_TERMS];
  logic [9:0] low_partner [LOW_TERMS-1];
  logic [9:0] gamma;
  logic signed [5:0] length_sign;                 // r - 2L, negative once L > r/2
  logic [4:0] iteration;
  logic       busy;
  logic       finishing;

  logic [9:0] delta_next    [CELLS];
  logic [9:0] low_term_next [LOW_TERMS];
  logic       swap;
  logic       last_iteration;
  logic signed [5:0] length_sign_next;

  assign swap = (delta[0] != '0) && !length_sign[5];
  assign last_iteration = busy && (iteration == 5'(PARITY_SYMBOLS - 1));
  assign length_sign_next = swap ? -length_sign - 6'sd1 : length_sign + 6'sd1;

  // DISCREPANCY CELLS
  for (genvar position = 0; position < CELLS; position++) begin : g_cell
    logic [9:0] scaled;
    logic [9:0] correction;
    if (position < CELLS - 1) begin : g_scale
      lcf_gf_mul u_scale (
        .a       (gamma),
        .b       (delta[position+1]),
        .product (scaled)
      );
    end else begin : g_top
      assign scaled = '0;
    end
    lcf_gf_mul u_correct (
      .a       (delta[0]),
      .b       (theta[position]),
      .product (correction)
    );
    assign delta_next[position] = scaled ^ correction;
  end

  // LOW TERMS OF S LAMBDA
  for (genvar term = 0; term < LOW_TERMS; term++) begin : g_low
    logic [9:0] scaled;
    logic [9:0] correction;
    lcf_gf_mul u_scale (
      .a       (gamma),
      .b       (low_term[term]),
      .product (scaled)
    );
    if (term > 0) begin : g_correct
      lcf_gf_mul u_correct (
        .a       (delta[0]),
        .b       (low_partner[term-1]),
        .product (correction)
      );
    end else begin : g_first
      assign correction = '0;
    end
    assign low_term_next[term] = scaled ^ correction;
  end

  // ARRAYS
  always_ff @(posedge clk) begin
    if (synd_valid) begin
      for (int position = 0; position < CELLS; position++) begin
        if (position < PARITY_SYMBOLS) begin
          delta[position] <= syndromes[GF_BITS * position +: GF_BITS];
          theta[position] <= syndromes[GF_BITS * position +: GF_BITS];
        end else if (position == CELLS - 1) begin
          delta[position] <= 10'd1;
          theta[position] <= 10'd1;
        end else begin
          delta[position] <= '0;
          theta[position] <= '0;
        end
      end
      for (int term = 0; term < LOW_TERMS; term++)
        low_term[term] <= syndromes[GF_BITS * term +: GF_BITS];
      for (int term = 0; term < LOW_TERMS - 1; term++)
        low_partner[term] <= syndromes[GF_BITS * term +: GF_BITS];
      gamma <= 10'd1;
    end else if (busy) begin
      for (int position = 0; position < CELLS; position++)
        delta[position] <= delta_next[position];
      for (int term = 0; term < LOW_TERMS; term++)
        low_term[term] <= low_term_next[term];
      if (swap) begin
        for (int position = 0; position < CELLS - 1; position++)
          theta[position] <= delta[position+1];
        theta[CELLS-1] <= '0;
        for (int term = 0; term < LOW_TERMS - 1; term++)
          low_partner[term] <= low_term[term];
        gamma <= delta[0];
      end else begin
        low_partner[0] <= '0;
        for (int term = 1; term < LOW_TERMS - 1; term++)
          low_partner[term] <= low_partner[term-1];
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      iteration <= '0;
      length_sign <= '0;
    end else begin
      finishing <= last_iteration;
      if (synd_valid) begin
        busy <= 1'b1;
        iteration <= '0;
        length_sign <= '0;
      end else if (busy) begin
        busy <= !last_iteration;
        iteration <= iteration + 5'd1;
        length_sign <= length_sign_next;
      end
    end
  end

  // VERDICT
  // The locator is good only when its degree equals the register length L = (30 - length_sign) / 2.
  // Syndromes of more than 15 errors can leave L at 15 or less with a shorter locator, whose roots
  // the Chien search would then find and apply.
  logic [CORRECTABLE:0] coefficient_nonzero;
  logic [5:0]           twice_length;
  logic [4:0]           register_length;
  logic                 degree_matches;

  for (genvar coefficient = 0; coefficient <= CORRECTABLE; coefficient++) begin : g_nonzero
    assign coefficient_nonzero[coefficient] = delta[CORRECTABLE + coefficient] != '0;
  end

  assign twice_length = 6'(PARITY_SYMBOLS) - length_sign;
  assign register_length = 5'(twice_length >> 1);
  assign degree_matches = !register_length[4] &&
                          coefficient_nonzero[register_length[3:0]] &&
                          (coefficient_nonzero >> register_length[3:0]) == 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kes_valid <= 1'b0;
      kes_overflow <= 1'b0;
    end else begin
      kes_valid <= finishing;
      if (finishing)
        kes_overflow <= !degree_matches;
    end
  end

  always_ff @(posedge clk) begin
    if (synd_valid)
      kes_tag <= synd_tag;
  end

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

  // A new codeword may come only every 68 cycles, so it never finds the solver busy
  always_ff @(posedge clk) begin
    if (assert_armed)
      assert (!(synd_valid && busy));
  end

  // RESULT
  for (genvar coefficient = 0; coefficient <= CORRECTABLE; coefficient++) begin : g_lambda
    assign lambda[GF_BITS * coefficient +: GF_BITS] = delta[CORRECTABLE + coefficient];
  end

  for (genvar term = 0; term < LOW_TERMS; term++) begin : g_omega
    assign omega[GF_BITS * term +: GF_BITS] = low_term[term];
  end

endmodule
