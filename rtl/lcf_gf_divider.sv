// Pipelined GF(2^10) divider, dividend times the divisor's inverse by Fermat's little theorem.
module lcf_gf_divider
  import lcf_gf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [3:0] in_index,
  input  logic [9:0] divisor,
  input  logic [9:0] dividend,
  output logic       out_valid,
  output logic [3:0] out_index,
  output logic [9:0] quotient            // one multiplier after the last register
);

  // FROBENIUS MAPS
  // x -> x^(2^k) is linear, input bit m contributing alpha^(m 2^k).
  function automatic logic [99:0] frobenius_matrix(input int power_of_two);
    logic [99:0] matrix;
    logic [9:0] column;
    for (int input_bit = 0; input_bit < GF_BITS; input_bit++) begin
      column = gf_alpha_power(input_bit * power_of_two);
      for (int output_bit = 0; output_bit < GF_BITS; output_bit++) begin
        matrix[GF_BITS * output_bit + input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  localparam logic [99:0] SQUARE = frobenius_matrix(2);
  localparam logic [99:0] FOURTH = frobenius_matrix(4);
  localparam logic [99:0] SIXTEENTH = frobenius_matrix(16);

  // STAGES
  // Stage s holds a^3, a^15, a^255 and a^511 of divisor a, and 1/a = (a^511)^2.
  logic [9:0] power_1;
  logic [9:0] power_2;
  logic [9:0] power_3;
  logic [9:0] power_4;
  logic [9:0] product_1;
  logic [9:0] product_2;
  logic [9:0] product_3;
  logic [9:0] product_4;
  logic [9:0] divisor_1;
  logic [9:0] divisor_2;
  logic [9:0] divisor_3;
  logic [9:0] dividend_1;
  logic [9:0] dividend_2;
  logic [9:0] dividend_3;
  logic [9:0] dividend_4;
  logic [3:0] index_1;
  logic [3:0] index_2;
  logic [3:0] index_3;
  logic [3:0] index_4;
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;

  lcf_gf_mul u_cube (
    .a       (gf_apply_matrix(SQUARE, divisor)),
    .b       (divisor),
    .product (product_1)
  );

  lcf_gf_mul u_power_15 (
    .a       (gf_apply_matrix(FOURTH, power_1)),
    .b       (power_1),
    .product (product_2)
  );

  lcf_gf_mul u_power_255 (
    .a       (gf_apply_matrix(SIXTEENTH, power_2)),
    .b       (power_2),
    .product (product_3)
  );

  lcf_gf_mul u_power_511 (
    .a       (gf_apply_matrix(SQUARE, power_3)),
    .b       (divisor_3),
    .product (product_4)
  );

  lcf_gf_mul u_quotient (
    .a       (gf_apply_matrix(SQUARE, power_4)),
    .b       (dividend_4),
    .product (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    power_1 <= product_1;
    power_2 <= product_2;
    power_3 <= product_3;
    power_4 <= product_4;
    divisor_1 <= divisor;
    divisor_2 <= divisor_1;
    divisor_3 <= divisor_2;
    dividend_1 <= dividend;
    dividend_2 <= dividend_1;
    dividend_3 <= dividend_2;
    dividend_4 <= dividend_3;
    index_1 <= in_index;
    index_2 <= index_1;
    index_3 <= index_2;
    index_4 <= index_3;
  end

  assign out_valid = valid_4;
  assign out_index = index_4;

endmodule
