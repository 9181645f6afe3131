// Arithmetic in GF(2^10) with x^10 + x^3 + 1, alpha = x.
package lcf_gf_pkg;

  localparam int GF_BITS = 10;
  localparam int GF_ORDER = 1023;                   // multiplicative group

  // ELEMENT ARITHMETIC
  function automatic logic [9:0] gf_times_alpha(input logic [9:0] a);
    logic [9:0] shifted;
    shifted = {a[8:0], 1'b0};
    shifted[3] = shifted[3] ^ a[9];
    shifted[0] = a[9];
    return shifted;
  endfunction

  function automatic logic [9:0] gf_alpha_power(input int exponent);
    logic [9:0] power;
    int reduced;
    reduced = exponent % GF_ORDER;
    if (reduced < 0)
      reduced = reduced + GF_ORDER;
    power = 10'd1;
    for (int step = 0; step < reduced; step++)
      power = gf_times_alpha(power);
    return power;
  endfunction

  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] product;
    logic [9:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < GF_BITS; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted;
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // CONSTANT MULTIPLIER AS XOR NETWORK
  // Row m of the matrix (bits 10m+9:10m) selects the input bits whose XOR is product bit m.
  function automatic logic [99:0] gf_const_matrix(input logic [9:0] constant);
    logic [99:0] matrix;
    logic [9:0] column;
    matrix = '0;
    column = constant;
    for (int input_bit = 0; input_bit < GF_BITS; input_bit++) begin
      for (int output_bit = 0; output_bit < GF_BITS; output_bit++)
        matrix[GF_BITS * output_bit + input_bit] = column[output_bit];
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  function automatic logic [9:0] gf_apply_matrix(input logic [99:0] matrix, input logic [9:0] a);
    logic [9:0] product;
    for (int output_bit = 0; output_bit < GF_BITS; output_bit++)
      product[output_bit] = ^(a & matrix[GF_BITS * output_bit +: GF_BITS]);
    return product;
  endfunction

  // POLYNOMIAL REDUCTION
  // Row m selects the coefficients of x^0 .. x^18 that fold into bit m.
  function automatic logic [18:0] gf_reduce_row(input logic [3:0] output_bit);
    logic [18:0] row;
    logic [9:0] power;
    power = 10'd1;
    for (int degree = 0; degree < 19; degree++) begin
      row[degree] = power[output_bit];
      power = gf_times_alpha(power);
    end
    return row;
  endfunction

endpackage
