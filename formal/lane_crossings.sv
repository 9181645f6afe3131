// Lane registers and crossings against the mutant, on two free clocks, from a start of zeros in reset.
module lane_crossings_check (
  input logic lane_clk,
  input logic core_clk,
  input logic lane_rst_n,
  input logic core_rst_n
);

  logic trigger;

  // Functional mode: test_mode low
  miter compare (
    .in_test_mode  (1'b0),
    .in_lane_clk   (lane_clk),
    .in_lane_rst_n (lane_rst_n),
    .in_core_clk   (core_clk),
    .in_core_rst_n (core_rst_n),
    .trigger       (trigger)
  );

  initial assume (!lane_rst_n && !core_rst_n);

  always @* assert (!trigger);

endmodule
