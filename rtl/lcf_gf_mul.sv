// General GF(2^10) multiplier, partial products then reduction by x^10 + x^3 + 1.
module lcf_gf_mul
  import lcf_gf_pkg::*;
(
  input  logic [9:0] a,
  input  logic [9:0] b,
  output logic [9:0] product
);

  logic [18:0] polynomial;

  // PARTIAL PRODUCTS
  for (genvar degree = 0; degree < 19; degree++) begin : g_degree
    localparam int LOW = (degree > 9) ? degree - 9 : 0;
    localparam int HIGH = (degree < 9) ? degree : 9;
    logic [HIGH-LOW:0] terms;
    for (genvar index = LOW; index <= HIGH; index++) begin : g_term
      assign terms[index-LOW] = a[index] & b[degree-index];
    end
    assign polynomial[degree] = ^terms;
  end

  // REDUCTION
  for (genvar output_bit = 0; output_bit < GF_BITS; output_bit++) begin : g_reduce
    localparam logic [18:0] ROW = gf_reduce_row(output_bit);
    assign product[output_bit] = ^(polynomial & ROW);
  end

endmodule
