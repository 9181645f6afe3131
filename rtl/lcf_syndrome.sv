// Reed-Solomon syndromes S_i = r(alpha^i), i = 0 to 29, eight symbols a cycle.
module lcf_syndrome
  import lcf_pkg::*;
  import lcf_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         grp_valid,
  input  logic         grp_first,
  input  logic         grp_last,
  input  logic [79:0]  grp_symbols,
  input  logic [33:0]  grp_tag,
  output logic         synd_valid,
  output logic [299:0] syndromes,
  output logic [33:0]  synd_tag
);

  // Row m selects the group bits whose XOR is bit m of r_0 x^7 + r_1 x^6 + ... + r_7 at x = alpha^i.
  function automatic logic [79:0] group_row(input int syndrome, input int output_bit);
    logic [79:0] row;
    logic [99:0] matrix;
    for (int symbol = 0; symbol < GROUP_SYMBOLS; symbol++) begin
      matrix = gf_const_matrix(gf_alpha_power(syndrome * (GROUP_SYMBOLS - 1 - symbol)));
      row[SYMBOL_BITS * symbol +: SYMBOL_BITS] = matrix[GF_BITS * output_bit +: GF_BITS];
    end
    return row;
  endfunction

  logic [299:0] group_sum;
  logic [299:0] group_sum_q;
  logic [299:0] accumulator;
  logic [299:0] horner;
  logic         sum_valid;
  logic         sum_first;
  logic         sum_last;
  logic [33:0]  sum_tag;

  // GROUP SUM
  for (genvar syndrome = 0; syndrome < PARITY_SYMBOLS; syndrome++) begin : g_group_sum
    for (genvar output_bit = 0; output_bit < GF_BITS; output_bit++) begin : g_bit
      localparam logic [79:0] ROW = group_row(syndrome, output_bit);
      assign group_sum[GF_BITS * syndrome + output_bit] = ^(grp_symbols & ROW);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= grp_valid;
      sum_first <= grp_valid & grp_first;
      sum_last <= grp_valid & grp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      group_sum_q <= group_sum;
      sum_tag <= grp_tag;
    end
  end

  // HORNER STEP OF EIGHT
  for (genvar syndrome = 0; syndrome < PARITY_SYMBOLS; syndrome++) begin : g_horner
    localparam logic [99:0] STEP = gf_const_matrix(gf_alpha_power(GROUP_SYMBOLS * syndrome));
    assign horner[GF_BITS * syndrome +: GF_BITS] =
      gf_apply_matrix(STEP, accumulator[GF_BITS * syndrome +: GF_BITS]) ^ group_sum_q[GF_BITS * syndrome +: GF_BITS];
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first)
        accumulator <= group_sum_q;
      else
        accumulator <= horner;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      synd_valid <= 1'b0;
    else
      synd_valid <= sum_valid & sum_last;
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      syndromes <= horner;
      synd_tag <= sum_tag;
    end
  end

endmodule
