// Original against mutant from a start of zeros, in reset for the first cycle.
module single_clock_check (
  input logic rst_n
);

  logic trigger;

  miter compare (
    .in_rst_n (rst_n),
    .trigger  (trigger)
  );

  initial assume (!rst_n);

  always @* assert (!trigger);

endmodule
